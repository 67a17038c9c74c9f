Integration notes
=================

The cluster is handed over as one hardened block, gba_cluster, which holds
eight placed copies of the hardened slice gba_slice and, in the spine between
their two rows, the top's own logic. The accelerator places four clusters,
each fed by its scan-and-filter units. Port behaviour is defined in the
Cilacapa-GBA interface document, and budgets, floorplan and clocking in the
Cilacapa-GBA specification.

Every figure below is read from a view or report that make writes, and names
the run that made it and the file that holds it, so that it can be read again
from a later layout. The figures come from the record run of run R32, in
which both levels were rebuilt with the link inputs' hold split anew and the
top's recovery under the slice budgets, and ``make signoff`` at commit
5a6795c passed sign-off at both levels with every own check. The release run
of release 1.7, R33, builds the same layouts, and its package is the one this
document describes. Figures still marked R29 were read on release 1.6's
layouts and were not read again: the abstract's pins and outline shares, the
clock entries and clock table, the mean arrival's reference and the scan
chains.


Hand-off package
----------------

``make handoff`` collects the package into handoff/ in the build folder. Its
MANIFEST.txt gives the commit that built it, whether that tree was clean,
each level's sign-off verdict, and the SHA-256 and size of every file. The
package is built and never committed. It is made from the routed layouts, the
top's views (``make routed-views-gba_cluster``, which reads every view back in
a session of its own), the comparison of the top's models with its routed
timing (``make check-model-gba_cluster``), both levels' whole sign-off runs
and the project's power and IR checks, which ``make signoff`` runs. A missing
report stops it with the command that writes the report, and so does a
sign-off run that judged another layout than the one in the package.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - folder
     - files
     - content
   * - gba_cluster
     - gba_cluster.gds, gba_cluster.lef
     - the layout with the slices merged in, and its abstract
   * -
     - gba_cluster_SS.lib, gba_cluster_TT.lib, gba_cluster_FF.lib
     - timing models, one corner each
   * -
     - gba_cluster.v
     - the routed netlist with its scan chains, without taps, fillers and
       decaps
   * -
     - gba_cluster_SS.spef, gba_cluster_TT.spef, gba_cluster_FF.spef
     - routed parasitics. The kit has one set of extraction rules, so the
       three files hold the same extraction under each corner's name.
   * -
     - gba_cluster_func.sdc, gba_cluster_shift.sdc
     - the constraints of each mode as read on the routed clock tree, without
       input drivers
   * -
     - bumps.csv, model_vs_routed.txt
     - the bump map, and the models' port timing against the routed top's
   * - gba_slice
     - the same views of the slice, and gba_slice.sdc with its copy
       gba_slice_views.sdc, which drops the input drivers
     - for reference only, since the cluster's views contain the slices
   * - power, activity
     - idle, partial and sustained (.txt, .rpt, .saif)
     - power at SS of the cluster bench's three workloads on the routed
       netlists, and the activity of each run
   * - ir_workload/LEVEL
     - VDD.log, VSS.log, the voltage maps, activity.tcl
     - sign-off's static IR at the sustained run, with the activity that it
       read
   * - ir_cluster
     - ir_cluster.rpt, ir_cluster.setup, ir_slices.setup, VDD_drop.png,
       VSS_drop.png, the voltage maps and sources
     - static IR at 1.25 times full load of the whole cluster with every
       slice's own grid, which the limit is judged on, and its split into
       the levels' parts
   * - ir_125/LEVEL
     - ir_125.rpt, ir_125.result, ir_125.log, the voltage maps
     - static IR at 1.25 times full load of each level on its own, the top on
       the slice abstract, from activity/sustained.saif
   * - signoff/LEVEL
     - report.json, power.log
     - each level's sign-off verdict, figures and power
   * - doc
     - the specification, the interface document and these notes
     -


Outline and pins
----------------

The abstract is a block of 482.832 x 250.830 um (121,109 um2), the outline
frozen at RTL freeze. Every signal pin lies on the die edge as a shape of its
layer's minimum area.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
   * - north
     - link 0 to 3, 391 pins each, every link over its slice
     - M5
     - x = 7.2 to 475.6
   * - south
     - link 4 to 7, at the same x as links 0 to 3
     - M5
     - x = 7.2 to 475.6
   * - east
     - m0_axis and m1_axis, stream 0 above stream 1
     - M4, M6
     - y = 105.3 to 145.5
   * - west
     - clk, pclk, rst_n, presetn, the APB ports, scan_en, scan_in, scan_out
     - M4, M6
     - y = 105.3 to 145.5

Pin shapes are 0.024 x 0.096 um on M5, 0.084 x 0.024 um on M4 and
0.069 x 0.032 um on M6, where clk's is 0.070 um wide (abstract, R29). The
cluster is placed R0 or MX. MX swaps the north and south edges and keeps the
bump sites and the M9 straps in place, since both are symmetric about the
middle bump row. Mirrored about the vertical axis, the cluster would move its
bump sites by 0.032 um and swap VDD and VSS on them, and would need a bump
grid of its own.


Halo and keep-outs
------------------

The abstract obstructs M1 to M7 where the cluster has metal, with shapes
grown to merge with their neighbours, and M8 over the slices, whose own
abstracts close that layer. Every signal pin is kept clear along its edge by
its layer's spacing, so that a wire of the integrating level reaches it from
outside the die. M9 carries only the supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
   * - share of the outline obstructed (R29)
     - 96.2%
     - 96.7%
     - 88.7%
     - 91.7%
     - 85.5%
     - 92.0%
     - 42.9%
     - 75.5%

The shares are those that scripts/lef_obstruction.py reads from the
abstract. M7 is open over about half of the outline, mostly over the slices between the
grid's via landings, and wires of the integrating level may cross the cluster
there. The rest of M8 holds the cluster's own straps, which are supply pins.
Standard cells of the integrating level should keep 1.08 um from the outline,
the halo that the cluster leaves around each of its slices. The cluster's own
rows end about 0.55 um inside the outline.


Supply straps and bumps
-----------------------

VDD and VSS are pins on M8 and M9. The M9 straps run north to south over the
whole height, 0.48 um wide with 0.12 um between them, and alternate every
0.6 um, so each net repeats every 1.2 um: VDD from x = 1.44 um to 481.44 um
(401 straps) and VSS from x = 2.04 um to 480.84 um (400). The M8 straps have
the same width and period from west to east, VDD from y = 0.90 um and VSS
from y = 1.50 um, across the spine, the channels and the edges. Over the
slices M8 belongs to the slices' own grid.

Fifty bumps sit on a 50 um pitch with 16 um pads, at x = 16.4 + 50i um
(i = 0 to 9) and y = 25.415 + 50j um (j = 0 to 4), VDD where i + j is even
and VSS where it is odd, as bumps.csv lists. Every pad crosses at least 13 M9
straps of its own net (the abstract's read-back, R29). The integrating
level's bump grid must fall on these points, so the origins of two clusters
must lie whole multiples of 50 um apart in x and in y, with an even number of
bumps between them in x and y together, to keep VDD on VDD. A pitch of 500 um
along x and 300 um along y does so.


Clocks
------

clk enters on the west edge on M6 at y = 125.4 um, beside the gate bank, and
pclk on M4 at y = 129.2 um (abstract, R29). They are asynchronous to each
other. In shift both are driven at 100 MHz. No clock leaves the cluster. Each
model gives the insertion delay of its clock as min_clock_tree_path and
max_clock_tree_path, over the transition at the port. With a sharp edge the
rising edge reaches the earliest and the latest register as follows (R29,
the models):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest register (ps)
     - latest register (ps)
     - mean arrival (ps)
   * - clk
     - SS
     - 297.5
     - 504.2
     - 465.8
   * - clk
     - TT
     - 217.7
     - 371.8
     - 342.0
   * - clk
     - FF
     - 170.7
     - 303.3
     - 270.9
   * - pclk
     - SS
     - 88.5
     - 109.4
     - 112.9
   * - pclk
     - TT
     - 61.9
     - 79.5
     - 80.1
   * - pclk
     - FF
     - 47.6
     - 62.6
     - 61.9

The earliest clk registers are the gate-enable registers at the west entry,
which are clocked ahead on purpose. The latest are the slices' registers,
behind each slice's own tree, and the top's registers that the tree balances
against them. The routed top's clock report gives late arrivals of the rising
edge, which are longer than the models' delays. At SS it reaches the slices'
registers at 482.8 to 512.9 ps and the top's own at 322.9 to 536.7 ps
(gba_cluster/pnr/reports/6_final_clock.txt, R32). The mean arrival over the
top's registers is sign-off's figure (signoff/gba_cluster/report.json, R29),
taken with BUFx4_ASAP7_75t_R driving the clock port, and is the point from
which the port budgets count.


Timing models
-------------

Each model is written from the routed database with the routed parasitics,
one corner a session, with the clock tree propagated, and from the
constraints without their input drivers, so that its arcs follow the
transition that the integrating level delivers. Its setup and hold checks
hold the cluster's 5% derates, which an integrating level's derates do not
reach, while its clock-to-output and insertion delays leave them out, so that
the integrating level's derates scale them once. Clock uncertainty is left to
the user. The model holds no path exception. The only ones, between clk and
pclk, lie inside the cluster.

.. list-table::
   :header-rows: 1

   * - corner
     - link input setup, latest (ps)
     - link input hold, latest (ps)
     - stream clock to output, latest (ps)
     - stream clock to output, earliest (ps)
   * - SS
     - -111.9
     - 372.5
     - 906.2
     - 580.5
   * - TT
     - -108.8
     - 273.3
     - 634.6
     - 421.0
   * - FF
     - -102.7
     - 222.4
     - 481.8
     - 330.1

The figures are at a sharp edge on every input and 10 fF on every output
(model_vs_routed.txt, R32). A negative setup time means that a link input may
arrive that long after the capturing edge at the clk pin, because the tree
delays the edge at the slices' registers by about 0.5 ns at SS, as given
under Clocks. The 98 constant outputs (m{s}_axis_tdata[255:208] and
m{s}_axis_tid[2]) have no arc.
``make check-model-gba_cluster`` times the routed top at each corner in the
models' terms and fails where a model is off by more than 2 ps on a check or
an insertion delay, or by more than 10 ps on a clock to output, whose model is
the driver's table over its load without the wire to the pin. Each output
port's driver therefore sits within 4 um of its pin (R32). In R32 the checks
and insertion delays agree to within 0.05 ps, and the clock to output to
2.4 ps (SS, m1_axis_tdata[45]); with a driver 16 um from its pin a first
build had read 10.6 ps.


Port budgets
------------

The cluster is constrained with these budgets (constraints of the cluster,
func and shift). Each counts from the mean clock arrival given under Clocks,
the minimum delay of every port is 0, every input is driven by
BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - func
     - shift
   * - link{i}_valid, _key, _value, _row_valid, _eos
     - in
     - clk
     - 470 ps
     - 3.0 ns
   * - link{i}_ready
     - out
     - clk
     - 380 ps
     - 3.0 ns
   * - m{s}_axis_tvalid, _tdata, _tlast, _tid
     - out
     - clk
     - 380 ps
     - 3.0 ns
   * - m{s}_axis_tready, rst_n, scan_en
     - in
     - clk
     - 470 ps
     - 3.0 ns
   * - paddr, psel, penable, pwrite, pwdata, pstrb, presetn
     - in
     - pclk
     - 2.25 ns
     - 3.0 ns
   * - prdata, pready, pslverr
     - out
     - pclk
     - 2.25 ns
     - 3.0 ns
   * - scan_in, scan_out (bit 19 on pclk, the others on clk)
     - in, out
     - clk, pclk
     - 100 ps
     - 3.0 ns

The hand-off SDC of each mode holds these budgets with the reference register
resolved on the routed tree, times in ps and capacitances in fF. With them the
worst margins of either mode are as follows, in sign-off of the top and in
flat timing of the top with its eight slices on sign-off's netlists and
parasitics (signoff/gba_cluster/report.json and check-flat-timing, R32).

.. list-table::
   :header-rows: 1

   * - timing
     - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - sign-off
     - the top
     - +15.3
     - +11.6
   * - flat timing
     - within the top
     - +15.2
     - +11.6
   * - flat timing
     - between the top and a slice
     - +38.0
     - +11.4
   * - flat timing
     - within a slice
     - +10.6
     - +10.9

The flow trades setup slack above its margin for power on the routed layout
of each level (specification, Setup margin of the power recovery), so setup
at SS sits near that margin throughout. Sign-off's worst setup path runs from
the bridge's register u_bridge.access_addr[4] to bit 28 of slice 7's
out-of-order total (u_regs.g_ooo[7].total[28]), and its worst hold path is a
scan hop in stream 0's first hop (g_stream[0].u_hop0.head_data[72] to
tail_data[71]). The thinnest
hold of flat timing lies inside a slice, on a scan hop. Both levels and flat
timing keep the specification's 10 ps of hold in both modes. A link input must
not change before its minimum delay of 0 after the mean clock arrival.

Slice pins
~~~~~~~~~~

Inside the cluster each slice is a hardened block with its own budgets, and
the top's sign-off times the eight copies on the slice's timing model. The
budgets count from the slice's reference register, the register nearest the
mean arrival of the slice's own tree. A level that places the slice, this top
or another, must deliver each input no later than its budget and no earlier
than its minimum delay, and take each output no later than its budget, in the
slice's frame: the figure that flat timing gives at the pin, with the
variation of the placing level's clock branch counted (specification, Slice
budgets). ``make budget-census`` gives these figures for every pin of every
copy.

.. list-table::
   :header-rows: 1

   * - slice pins
     - direction
     - budget, func
     - budget, shift
     - minimum delay
     - this top, latest
     - this top, earliest
   * - in_valid, in_key, in_value, in_row_valid, in_eos
     - in
     - 675 ps
     - 3205 ps
     - 0
     - 630.4 ps
     - -11.6 ps
   * - out_ready, sleep_req, rst_n
     - in
     - 530 ps
     - 3.0 ns
     - 55 ps
     - 512.3 ps
     - 61.3 ps
   * - scan_in
     - in
     - 760 ps
     - 3660 ps
     - 20 ps
     - 713.0 ps
     - 28.7 ps
   * - scan_en
     - in
     - 500 ps
     - 3.0 ns
     - 0
     - constant
     - constant
   * - in_ready
     - out
     - 450 ps
     - 3070 ps
     - -5 ps
     - 426.8 ps
     - 9.5 ps
   * - out_valid, out_data, out_last
     - out
     - 705 ps
     - 3.0 ns
     - 0
     - 673.3 ps
     - -99.8 ps
   * - sleep_ack, empty, ooo_count
     - out
     - 730 ps
     - 3.0 ns
     - 0
     - 695.0 ps
     - -95.1 ps
   * - scan_out
     - out
     - 705 ps
     - 3605 ps
     - 15 ps
     - 650.1 ps
     - 53.0 ps

The last two columns are this top's figures in func on the layouts of run
R32, as input or output delays in the slice's frame: the latest at SS over the
eight copies, the earliest over FF and SS.

This top delivers every group within its budget at every pin of every copy,
the link inputs by 44.6 ps; its power recovery keeps each slice pin within
its budget less 12 ps in its own reading of the pin (specification, Setup
margin of the power recovery). Where a placing level delivers an input earlier, or needs an
output held longer, than the minimum delays allow, as this top does for the
link inputs and the stream and status outputs, that level pads each position
against the slice's timing model, whose hold checks and clock-to-output arcs
carry the slice's paths inside.

Resets
------

Both resets are synchronous and active low, and are driven in step with their
clocks. The cluster registers rst_n but does not synchronize it. Both must be
asserted at power-up, because the APB bridge's clk side settles only once the
pclk side drives a known request level. presetn's first low edge must come
within one pclk period after rst_n is asserted, which the length of rst_n
allows for.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - rst_n
     - sampled low at 32 consecutive clk edges
   * - presetn
     - sampled low at 4 consecutive pclk edges

Either reset may later be asserted alone, with the outcome given in the
interface document, section Resets. m{s}_axis_tvalid falls at the second clk
edge at which rst_n is sampled low and link{i}_ready at the third.
link{i}_ready rises at the third edge at which rst_n is sampled high, and the
earliest link transfer is at the fourth. Rows and beats in flight when rst_n
is asserted are lost, so the stream receivers are reset with the cluster or
discard rows up to its reset. Asserted together at their minimum lengths,
presetn ends first, and an APB access started right after it may meet the clk
side still in reset and then completes with PSLVERR = 1.


Scan
----

scan_en is 1 in shift and 0 in functional operation, and opens every clock
gate. Both clocks shift at the rate given under Clocks. The kit's scan flop
has only an inverted output, so a chain of odd length returns its data
inverted.

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bits
     - chains
     - clock
     - flops a chain (R29)
   * - 2i, 2i + 1
     - slice i
     - clk, through slice i's gate
     - 2,433 and 2,434
   * - 16, 17, 18
     - top
     - clk
     - 1,569
   * - 19
     - top
     - pclk
     - 86

The 20 chains hold all 43,729 flops, as the scan shift check traced them on
the routed netlists (check-scan, R29). Inside each slice the chain runs
through the flops of one clock net after another, in the order that the
slice's clock tree stage gave it.

The kit's clock gate (ICGx*_ASAP7_75t_R) has a falling arc from CLK to GCLK
under the condition (ENA) + (!ENA * SE). With scan_en, and so SE, held at 1,
OpenSTA takes that condition as true and disables the gate's arc without a
condition, which carries the rising edge, so no register behind a gate is
clocked in shift. To time the shift SDC in OpenSTA, remove the condition (the
arc's ``when`` line) in a run-time copy of the kit's SEQ Liberty, as the
project's flat timing check does. The read-back of the hand-off views reads
the kit's libraries through such a copy and holds the SDC of both modes to
``check_setup``. The sign-off timer times the gates from the kit's Liberty as
it stands.


Power and IR drop
-----------------

Power is taken at SS with the activity of each cluster bench run on the
routed netlists. Full load is the sustained run, every slice streaming at one
beat per cycle with 16-row groups.

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - share of full load
     - limit
     - source (R32)
   * - idle
     - 1.389
     - 1.96%
     - 12%
     - power/idle.txt
   * - partial, slices 0 and 5 streaming
     - 18.910
     - 26.62%
     - 35%
     - power/partial.txt
   * - sustained
     - 71.040
     - 100%
     -
     - power/sustained.txt

At the sustained run sign-off gives the cluster 171.8 mW, of which 162.7 mW
are the slices at 20.34 mW each and 9.0 mW the top's own cells
(signoff/LEVEL/report.json, R32). These totals include the SRAMs at the
specification's 1.5 mW selected and 0.05 mW deselected and are estimates.
The SRAM power in power/ comes from the kit's placeholder view and is no
figure of the design. Sign-off's leakage at SS is 0.048 mW a slice and
0.065 mW in the top's own cells, 0.450 mW for the cluster. The standard cells
are 174,842 RVT and 7,863 LVT cells, and no cell is SLVT (the routed power
check's sustained.instances.tsv, R32). The clock trees' buffers are LVT but
for the output FIFO SRAMs' own clock buffers. The standard cells leak
0.445 mW at full load (power/sustained.txt, R32), 0.133 mW of it in LVT
cells, of which 2,466 are in the clock network (power census of R32's
layouts).

The static IR limit of 3% per rail at 1.25 times full load is shared between
the levels, whose drops add: 0.6% for the slice and 1.8% for the top at full
load, 0.75% and 2.25% at 1.25 times. The figure that the limit is judged on
comes from one solve of the whole cluster, the routed top with every slice
copy's own grid and cells drawn in place of its abstract, each cell at its
power in the sustained run, fed at the bump pads (check-ir-cluster). The
specification (sections Grid and bumps, IR budget) derives the pads: each
bump's pad (see Supply straps and bumps) is drawn on the Pad layer, joined by
V9 cut arrays to the M9 straps of its net beneath it, and fed over its
central 8 um. An integrating level that draws pads and cuts of its own should
keep them at least this large.

.. list-table::
   :header-rows: 1

   * - load
     - rail
     - whole cluster
     - gba_slice part
     - gba_cluster part
     - source (R32)
   * - 1.25 times
     - VDD
     - 1.435%
     - 0.539%
     - 1.367%
     - ir_cluster, check-ir-cluster
   * - 1.25 times
     - VSS
     - 1.480%
     - 0.512%
     - 1.039%
     - ir_cluster, check-ir-cluster
   * - 1.25 times
     - VDD, VSS
     - 
     - 0.533%, 0.506%
     - 2.261%, 2.303%
     - ir_125, check-ir-125 (slice abstract)
   * - sustained run
     - worse rail
     - 
     - 0.41%
     - 1.52%
     - ir_workload, sign-off

The slice's part is each copy alone, fed over its M9 pins, and the top's part
is each instance's drop in the whole solve less its drop in its copy alone.
Both are within their shares. ir_cluster/ holds the report, both rails'
voltages at every instance pin, the sources and a drop map of each rail
(doc/images/ir_cluster_VDD.png and ir_cluster_VSS.png show the same).
The worst drops lie at the input FIFO SRAMs' clock buffers, on the north
edge of slices 1 (VDD, x = 135.9 um, y = 236.0 um) and 2 (VSS). check-ir-125 solves the top on the slice abstract, which
leaves the slice's M8 under an obstruction, and reads the top's part about
0.8 to 1.1 points higher than the whole solve. An integrating level that
analyses its own grid on the cluster's abstract will see the same: the
abstract's M9 straps are tied inside each slice every 1.2 um by M8, which the
abstract does not show. Every IR figure rests on the SRAM power above and is
an estimate. Drop above the bumps, in the package and the board, is not part
of the budget.


SRAM abstract
-------------

The 80 SRAMs are the kit's fakeregfile_128x64: an abstract layout that stays
an empty cell in the GDS, and a single typical Liberty view. Timing through
them carries a 10% derate. Resting on this model are the timing of every
SRAM path inside the slices, every power and IR figure that includes the
SRAMs, and DRC and LVS within the SRAM outlines, which see no SRAM layout.


What was not checked
--------------------

- Placing four clusters and routing to the abstract's pins with a router of
  the integrating level. The abstract's pins were checked only for their
  place on the edge, their clearance from the obstructions and the bumps'
  landing on the M9 straps.
- The models against the routed top at input transitions other than a sharp
  edge and at loads other than 10 fF.
- Crosstalk, electromigration, which the kit gives no current limits for,
  and antennas, for which the kit has no rules and the abstract no values.
- IR drop above the bumps, and dynamic drop. The bump pads and their V9
  cuts are not in the layouts: the IR analyses draw them as the
  specification derives them.
