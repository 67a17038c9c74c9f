R32 the link inputs' hold split and the top's recovery under the budgets
=========================================================================

From the link-path record (R31): the slice's link pads at FF are sized by
its link registers' clock, 18 ps after the registers' mean; the top's link
pads by each copy's clock at FF and by the slice's own hold slack through the
pins, which fell when the slice was rebuilt for its budgets; and slice 7 is
the latest copy at SS because the top pads its link inputs most. This run
takes out the first cause in the slice's clock tree, keeps the split of
section Slice budgets (link minimum 0, the top padding the rest), derives the
link budget by the guard's rule from a trial of both levels, times the top's
recovery against the slice budgets, and derives the routed hold pass's
margins again from the trial, before the record run.

The slice's clock tree
----------------------

Each idea was judged at the clock tree stage on the placed slice (estimated
wires, SS and FF in one session), where the link registers' offset from the
registers' mean, the enable of their gate and the hold buffers that the
stage's repair adds can be read in seconds. The stage's figures at SS:

.. list-table::
   :header-rows: 1

   * - the link gate's clock and the input FIFO SRAMs' clock buffers
     - link registers against the mean
     - hold buffers at the stage
     - outcome
   * - as in R30: the gate on a leaf 55 um from the root, the SRAM buffers on the root's net
     - +17.2 ps
     - 819
     - the R30 tree
   * - the gate on its own BUFx16f beside the root, on the clock port's net
     - -63 ps
     - n/m
     - outside the 47 ps that sign-off allows port registers
   * - the gate on its own BUFx8 there; the SRAM buffers BUFx12f, fed the same way
     - -37.3 ps
     - 160
     - the gate's enable, from in_valid, missed setup by 10.8 ps after repair,
       since its clock moved 54 ps earlier with the registers
   * - the gate as in R30; the SRAM buffers BUFx12f, fed by a BUFx16f half way from the root to them
     - -0.3 ps
     - 400
     - the root's net no longer carries the SRAMs' six long wires
   * - the same, and the gate's LVT twin
     - -8.0 ps
     - 399
     - built (43de659); the gate's enable 13 ps better

The first rows were tried in a scratch copy of the stage and are not
committed. In the built tree the input FIFO SRAMs' clocks arrive 69.5 to
74.2 ps ahead of the registers (10.4 to 13.8 ps in R30), and their data
inputs, which the link registers drive, meet the SRAMs' 50 ps of hold by
skew with 38.4 ps to spare. The stage stops if the link registers lie more
than 30 ps from the mean; with the window set to 5 ps it stopped (the
registers at -8.5 ps). The SRAM clock case no longer failed once the input
FIFO SRAMs had their own feed (its lead of 0 then acts on the output FIFO's
alone), and now also gives the feed and those buffers the smallest cell: it
fails, an SRAM input 118 ps under its hold before repair (ab06d06).

The split and the link budget
-----------------------------

The link minimum stays 0, with the top padding the copy-specific rest: on
R31's figures the minimums below 0 cost 8% to 72% more pad delay, and those
above 0 need the top to deliver the minimum at every position, which its
hold repair, padding against the slice's timing view, does not
(specification, Slice budgets). The link minimum is therefore still judged
by flat timing, as are the stream and status outputs'.

The trial built the slice with the new tree under a link budget of 675 ps
(3205 ps in shift): the slice met it with 16.2 ps of its own setup through
the link pins at SS, the 15.5 ps of its recovery's margin on port paths,
where in R29 it had missed 670 ps by 0.4 ps. The top was then built again on
its views. The budget census on the flow's own netlists and parasitics
(``make budget-census BUDGET_STAGE=routed``) of each trial top:

.. list-table:: the trial's tops, func setup at SS
   :header-rows: 1

   * - top
     - recovery
     - link inputs' latest figure
     - top hold buffers
     - top cells
   * - R30
     - slice-pin paths left as routed
     - 660.7 ps, slice 7
     - 3,060
     - 30,301
   * - first trial top
     - slice-pin paths left as routed
     - 629.6 ps, slice 7
     - 3,716
     - 30,286
   * - recovery under the budgets less 7 ps
     - every slice pin within its budget less the margin
     - 629.7 ps, slice 3
     - 3,689
     - 30,259
   * - less 10.5 ps
     - the same
     - 629.1 ps, slice 3
     - n/m
     - n/m
   * - less 12 ps, the record build
     - the same
     - 630.3 ps, slice 3
     - 3,706
     - 30,276

The first trial top delivered the link inputs 31.1 ps earlier than R30's, so
by the rule the guard is its floor of 12.1 ps and the budget 660.7 + 12.1 ps
rounded up to 5 ps, 675 ps, the value that the trial was built at. The top's
link pads spread over the copies (337 to 385 each in the first trial top,
against 13 to 750 in R30), since every copy's link paths now carry about one
slice pad each, and slice 7 is no longer the latest. The other groups'
budgets are unchanged.

The top's reading of the slice pins
-----------------------------------

The top's recovery counts each slice pin's figure as the pin's budget plus
the slice's own setup slack through it, from the slice's frame file, less
the top's slack through the pin on the slice's timing view
(``make slice-pin-gap`` compares it with the budget census on the same
layout). A first version counted the figure from the slice's reference
register's arrival; on the first trial top it read the outputs 24.7 to
38.0 ps and the inputs up to 8.6 ps early of the census and others up to
13.8 ps late, since the slice's tree starts after its clock port's wire,
which the top's clock pin does not carry, and an edge's arrival is not the
worst path's. The pin-by-pin version reads each group with a constant
offset (within 0.8 ps in a group) that comes from the slice's timing view:

.. code-block:: text

   group             reading - census (ps), recovery margin 12 ps (the record build)
   held_inputs         -2.73 ..   -2.58
   in_ready            +6.43 ..   +6.67
   link_inputs         -5.36 ..   -5.20
   out_stream          +3.40 ..   +4.23
   scan_in             -5.37 ..   -5.24
   scan_out            +5.83 ..   +6.39
   status              +3.42 ..   +3.85

The reading fell early of the census by up to 5.5 ps (margin 7 ps) and
6.7 ps (margin 10.5 ps) on the trial's tops and 5.4 ps on the record build;
the margin is the 5 ps port allowance plus 7 ps (45aa5ce). The recovery
found every slice pin within its limit before it started and left none past
it.

The routed hold pass's margins
------------------------------

Sign-off's timing of the trial's build (``signoff run --only timing``, each
level with its own --out, on the layouts with the recovery margin at
10.5 ps) against each routed hold pass's report at FF
(scripts/timing_agreement.py with --repaired): the slice's pass repaired 48
ends, which gained up to 0.02 ps to sign-off (least slack 15.96 ps); the
top's repaired 3,008, whose largest loss was 1.50 ps (24.16 ps in the pass,
22.66 ps at sign-off, least slack 15.18 ps). By section Hold margins the
margins are 10 ps plus the loss rounded up to half a ps: 10.0 and 11.5 ps.
The slice's stays at 10.5 ps, since no margin is lowered, and the top's is
its 11.5 ps. The record run's losses follow below.

The record runs
---------------

``make signoff`` with ``--record`` at 45aa5ce, in the working build, 62
minutes: SIGNOFF PASS at both levels, and 16 of the 18 own checks passed.
check-timing-agreement stopped in the top's flow session at func SS, which
found no register within 0.05 ps of the mean to tabulate as the reference
ties (it now writes the ties as none, 5a6795c). check-model-gba_cluster
failed: the top's timing model read the clock to output of m1_axis_tdata[42]
10.6 ps early of the routed top, against its 10 ps allowance, since the
model leaves out the wire from the driver to the pin and that driver sat
16 um from it (R30 had read 9.0 ps). The top now moves each output port's
driver to its pin before legalisation at global route (2b8488d): every
driver lies within 4 um of its pin, and the model's largest clock-to-output
error fell to 2.4 ps.

``make signoff`` with ``--record`` at 5a6795c, in the working build, 70
minutes (a CI run shared the machine): SIGNOFF PASS gba_slice (28 checks)
and gba_cluster (29 checks), all 18 own checks passed, and runs/signoff.csv
was renewed (3af013d). Its layouts are release 1.7's.

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - this record run
   * - sign-off setup at SS, slice / top (ps)
     - +10.69 / +15.85
     - +10.66 / +15.29
   * - sign-off hold at FF, slice / top (ps)
     - +10.60 / +10.84
     - +10.92 / +11.55
   * - flat setup at SS: slices, top, crossings (ps)
     - +10.6, +15.8, +45.8
     - +10.6, +15.2, +38.0
   * - flat hold at FF: slices, top, crossings (ps)
     - +10.6, +10.9, +12.2
     - +10.9, +11.6, +11.4
   * - cells, slice / top / cluster
     - 19,491 / 30,301 / 186,229
     - 19,060 / 30,225 / 182,705
   * - hold buffers, slice / top / cluster
     - 831 / 3,060 / 9,708
     - 402 / 3,655 / 6,871
   * - link pads: slice (each copy), top, cluster
     - 738, 2,057, 7,961
     - 377, 2,818, 5,834
   * - their hold delay at FF: slice (each copy), top, cluster (ps)
     - 19,852, 37,442, 196,258
     - 11,310, 55,979, 146,459
   * - standard-cell power, sustained / idle / partial (mW)
     - 71.730 / 1.394 / 19.010
     - 71.040 / 1.389 / 18.910
   * - by group at full load: clock, registers, combinational, leakage (mW)
     - 16.602, 32.379, 22.295, 0.455
     - 16.537, 32.299, 21.756, 0.445
   * - the top's own logic at full load (mW)
     - 9.048
     - 9.087
   * - sign-off leakage at SS, cluster (mW)
     - 0.462
     - 0.450
   * - LVT cells, cluster
     - 8,521
     - 7,863
   * - cell area, slice / top (um2)
     - 3,239.0 / 3,761.9
     - 3,197.5 / 3,744.6
   * - power at the workload, cluster with SRAMs (mW)
     - 172.49
     - 171.77
   * - static IR of the cluster, VDD / VSS; slice's part (VDD)
     - 1.504% / 1.428%; 0.482%
     - 1.435% / 1.480%; 0.539%

The top's link pads by copy at FF, 381, 340, 295, 368, 364, 335, 343 and 392
(R30: 329, 13, 16, 380, 357, 54, 158, 750), now follow the slice's own hold
slack through each pin, which is near its margin on every pin: the slice
pads each link input to its own 10.5 ps at FF once (377 of 390 ends padded,
30.0 ps on average, against 50.9 ps in R30), and the top pads each position
to its own 11.5 ps on the slice's view. The slice's part of the IR drop rose
to 0.539% at the input FIFO SRAMs' new BUFx12f clock buffers, within its
0.75% share.

The hold census by kind at FF (``make hold-census``):

.. list-table::
   :header-rows: 1

   * - level, kind
     - R30
     - this record run
   * - slice, link inputs
     - 738
     - 377
   * - slice, registers and scan hops
     - 46 and 47
     - 3 and 22
   * - top, link paths
     - 2,057
     - 2,818
   * - top, slice outputs
     - 256
     - 167
   * - top, hop to hop
     - 575
     - 535
   * - top, registers and scan hops
     - 65 and 107
     - 65 and 69
   * - top, scan inputs
     - 0
     - 1

The budget census of the record run (sign-off's netlists and parasitics),
func:

.. code-block:: text

   mode   check  corner group          budget top worst  copy                   pin                 spare slice slack flat slack  verdict
   func   setup  SS     link_inputs     675.0    630.38  g_slice[3].u_slice     in_key[204]         44.62       17.20      83.47  within
   func   setup  SS     held_inputs     530.0    512.26  g_slice[0].u_slice     out_ready           17.74       17.90      35.64  within
   func   setup  SS     scan_in         760.0    712.97  g_slice[7].u_slice     scan_in[1]          47.03       28.56      83.69  within
   func   setup  SS     in_ready        450.0    426.78  g_slice[0].u_slice     in_ready            23.22      159.22     182.44  within
   func   setup  SS     out_stream      705.0    673.28  g_slice[7].u_slice     out_valid           31.72       29.71      68.81  within
   func   setup  SS     status          730.0    694.98  g_slice[3].u_slice     empty               35.02       34.23      69.58  within
   func   setup  SS     scan_out        705.0    650.08  g_slice[3].u_slice     scan_out[0]         54.92       24.35      79.58  within
   func   hold   FF     link_inputs       0.0     -7.43  g_slice[6].u_slice     in_key[120]         -7.43       11.10      18.19  OUTSIDE
   func   hold   FF     held_inputs      55.0     61.34  g_slice[7].u_slice     rst_n                6.34       63.30      79.45  within
   func   hold   FF     scan_in          20.0     28.71  g_slice[4].u_slice     scan_in[1]           8.71       11.39      20.11  within
   func   hold   FF     in_ready         -5.0      9.50  g_slice[2].u_slice     in_ready            14.50      111.90     126.40  within
   func   hold   FF     out_stream        0.0    -46.54  g_slice[4].u_slice     out_data[177]      -46.54       57.90      14.26  OUTSIDE
   func   hold   FF     status            0.0    -39.79  g_slice[4].u_slice     ooo_count[1]       -39.79       51.21      11.41  OUTSIDE
   func   hold   FF     scan_out         15.0     53.03  g_slice[0].u_slice     scan_out[0]         38.03       84.54     122.57  within

Every group keeps its maximum budget at every pin of every copy, the link
inputs by 44.6 ps, and check-port-budgets passed with no group listed. In
shift the link inputs reach 3160.4 ps against 3205 ps, scan_in 3613.0 ps
against 3660 ps, in_ready 3046.8 ps against 3070 ps and scan_out 3550.1 ps
against 3605 ps. The groups whose hold the top pads (link, stream, status)
are judged by flat timing, which keeps 11.4 ps there at FF. The recovery's
reading of the slice pins differs from this census by a constant offset a
group: up to 6.14 ps early (link inputs and scan_in), within its 7 ps.

The routed hold passes' losses to sign-off on these layouts
(check-timing-agreement, func at FF): the slice's 48 repaired ends gained up
to 0.02 ps, the top's 2,946 lost at most 1.26 ps (least slack at sign-off
15.49 ps), within the 10.5 and 11.5 ps margins. The agreement in func and
shift at SS, FF and TT stayed within 0.47 ps (ports 1.47 ps, allowed 5 ps).

Against the goals
-----------------

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - this record run
   * - cluster cells
     - 183,927
     - 182,705, met
   * - hold buffers
     - 8,553
     - 6,871, met
   * - standard-cell power at full load
     - 71.36 mW
     - 71.040 mW, met
   * - idle and partial
     - 1.394 and 19.010 mW
     - 1.389 and 18.910 mW, met

Not done
--------

The top's link pads, now 2,818, are sized by each copy's clock branch: the
copy's branch and the top's reference register share only the root, so the
5% derates act on about 310 ps of insertion at FF, and the top pads about
one HB cell a position. The branches were not shortened. The copies' branch
balance at FF (11.6 ps apart in R30) was not changed either, since with the
slice near its own margin on every link pin the top's pads no longer follow
it. The three listed gaps of the agreement check keep their allowances.
