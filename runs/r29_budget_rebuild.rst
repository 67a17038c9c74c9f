R29 both levels rebuilt under the derived slice budgets, record renewed
=======================================================================

Both levels were rebuilt from synthesis under the slice budgets derived in
R28 (link inputs 645 ps, out_ready, sleep_req and rst_n 530 ps, scan_in
760 ps, in_ready 450 ps, stream 705 ps, status 730 ps, scan_out 705 ps in
func; 3175, 3660, 3070 and 3605 ps in shift where the census passed 3.0 ns;
minimums 55, 20, -5 and 15 ps, 0 elsewhere). The slice's setup repairs, power
recovery and last hold pass count its port budgets 5 ps larger, so its port
paths are recovered at 15.5 ps, and the top's recovery leaves its paths to
and from the slice pins as routed (2bd7bd6). The slice's core is fixed at
R27's size.

A first attempt
---------------

``make signoff`` from a clean clone of 2bd7bd6 with an empty home folder and
the release bars stopped at the slice after 12 minutes, SIGNOFF FAIL on three
checks:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed
         fail output_delay/func: in_ready: [-0.005, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.5); scan_out[0], scan_out[1]: [0.015, 0.705] ns ...
   FAIL  routing      5 of 6 items passed
         fail rules/Min_Area/M5: 1 in .../routing/violations.txt: u_in_fifo._0752_ at 30.108 62.416 um
   FAIL  record       16 of 17 items passed
         fail wire_length_um: 1.516e+05, recorded as 1.5514e+05 (within 3.1e+03)

The slice's sign-off configuration still declared the first budgets, against
which in_ready's tighter 450 ps and scan_out's minimum of 15 ps are
refused; it now declares the derived ones (709d59d). The record compares a
new layout with the old record, as it must; it was renewed below.

The M5 shape was a via landing at the pin of SRAM u_in_fifo.g_bank[1]
(rdata_out[28]), on the first M5 track outside the pin edge, 14 nm from the
SRAM's own obstruction, 24 x 54 nm against the 0.002 um2 minimum, between the
landings of the neighbouring pins. The router left it in every stage after
detailed routing, and again when the net's wire was destroyed and routed
anew and with two other seeds (-or_seed 1 and 2). That track is now closed
along every SRAM pin edge (flow/slice/macros.tcl, ``sram_edge_keepout``
25 nm), after which the slice routed with no violation in every stage.

Link budget of 670 ps
---------------------

The rebuilt top delivered the link inputs up to 660.7 ps (below), 32.8 ps
later than R27's top, which by the guard's rule of R28 would give 670 ps. A
rebuild of the slice with 670 ps (and 3200 ps in shift) stopped in the power
recovery: after the routed stage's repairs the path from in_key[200] to
u_link_in.link_key[200] kept -5.42 ps with the 5 ps port allowance, through
the port buffer (41.7 ps) and two hold buffers that its minimum of 0 needs at
FF (HB4xp67 105.8 ps and HB2xp67 62.8 ps at SS). The link budget stays at
645 ps, and the link inputs are a listed miss of check-port-budgets of up to
20 ps (725ca55).

The record run
--------------

``make signoff`` with ``--record`` at 709d59d, in the working build, 56
minutes: SIGNOFF PASS gba_slice (28 checks) and gba_cluster (29 checks), and
runs/signoff.csv renewed (b9f768c). Of the 18 own checks, 16 passed.
check-floorplan-gba_slice could not read the starting utilization that the
fixed core no longer set (restored, 3c3fbf2), and check-port-budgets failed
on the link inputs before they were listed; both passed on the same build
afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - R27
     - R29
   * - sign-off setup at SS, slice / top (ps)
     - +10.58 / +15.07
     - +10.69 / +15.85
   * - sign-off hold at FF, slice / top (ps)
     - +10.68 / +11.53
     - +10.60 / +10.84
   * - flat timing setup at SS: within the slices, the top, the crossings (ps)
     - +10.5, +15.2, +36.9
     - +10.6, +15.8, +45.8
   * - flat timing hold at FF: slices, top, crossings (ps)
     - +10.6, +11.6, +12.7
     - +10.6, +10.9, +12.2
   * - cells, slice / top / cluster
     - 19,209 / 27,999 / 181,671
     - 19,491 / 30,301 / 186,229
   * - hold buffers, slice / top / cluster
     - 802 / 1,905 / 8,321
     - 831 / 3,060 / 9,708
   * - cell area, slice / top (um2)
     - 3,225.8 / 3,565.4
     - 3,239.0 / 3,761.9
   * - slice recovery: LVT cells open, to RVT; back to LVT; cells left
     - 1,703, 1,219; 33; 2,465 on port paths
     - 4,203, 3,655; 59; 208 behind the scan enable
   * - slice cells on port paths: changed by the recovery, LVT after it
     - 0 of 2,328, 242
     - 1,093 of 2,323, 6
   * - top recovery: LVT cells open, to RVT; cells left
     - 2,622, 2,515; 306
     - 1,791, 1,653; 14,596 on port and slice-pin paths
   * - standard-cell power, sustained / idle / partial (mW)
     - 71.070 / 1.433 / 18.900
     - 71.730 / 1.394 / 19.010
   * - idle and partial share of full load
     - 2.02%, 26.59%
     - 1.94%, 26.50%
   * - leakage at SS in sign-off, cluster (mW)
     - 0.474
     - 0.462
   * - LVT cells, cluster
     - 8,940
     - 8,521
   * - power at the workload, cluster, SRAMs included (mW)
     - 171.73
     - 172.49

The power census (scripts/power_census.tcl and .py, as in R24) splits the
change at full load: the clock network 16.217 to 16.602 mW, the registers
32.366 to 32.379 mW, combinational cells 22.015 to 22.295 mW and leakage
0.469 to 0.455 mW. Each slice copy takes about 0.04 mW more (7.78 to 7.82 mW
for slice 0) and the top 0.37 mW more (8.681 to 9.048 mW), whose recovery now
leaves more than half its logic as routed. The slice's port paths, recovered
now, went from 242 LVT cells to 6 (scripts/port_path_cells.tcl on the
databases before and after the recovery). The slice grew by 282 cells: its
setup repairs built the stream, status and link paths faster for budgets
that leave the slice 30 to 230 ps less than before.

The hold census (``make hold-census``, R26's layouts for R27) by kind of
path at FF:

.. list-table::
   :header-rows: 1

   * - level, kind
     - buffers R27
     - buffers R29
   * - slice, link inputs
     - 741
     - 738
   * - slice, registers and scan hops
     - 61
     - 93
   * - top, link paths
     - 1,014
     - 2,057
   * - top, slice outputs
     - 270
     - 256
   * - top, hop to hop
     - 465
     - 575
   * - top, registers and scan hops
     - 156
     - 172

The top's pads on its link paths doubled, and its routed hold pass added
1,478 cells. The slice's link paths are faster at both corners for their
new budget, so the top pads more of the link inputs' hold, and at SS those
pads carry slice 7's link inputs past the budget.

The budget census of the record run (sign-off's netlists and parasitics),
func:

.. code-block:: text

   mode   check  corner group          budget top worst  copy                   pin                 spare slice slack flat slack  verdict
   func   setup  SS     link_inputs     645.0    660.69  g_slice[7].u_slice     in_key[110]        -15.69       24.58      45.76  OUTSIDE
   func   setup  SS     held_inputs     530.0    459.85  g_slice[1].u_slice     out_ready           70.15       29.94     100.09  within
   func   setup  SS     scan_in         760.0    638.32  g_slice[3].u_slice     scan_in[1]         121.68       35.57     157.25  within
   func   setup  SS     scan_en      untimed (held by case analysis)
   func   setup  SS     in_ready        450.0    419.39  g_slice[4].u_slice     in_ready            30.61      160.04     190.66  within
   func   setup  SS     out_stream      705.0    612.00  g_slice[5].u_slice     out_valid           93.00       40.93     133.93  within
   func   setup  SS     status          730.0    590.36  g_slice[3].u_slice     empty              139.64       30.02     170.10  within
   func   setup  SS     scan_out        705.0    617.95  g_slice[4].u_slice     scan_out[1]         87.05       24.47     112.45  within
   func   hold   SS     link_inputs       0.0    -28.23  g_slice[0].u_slice     in_key[90]         -28.23       59.60      68.61  OUTSIDE
   func   hold   SS     held_inputs      55.0    157.57  g_slice[5].u_slice     out_ready          102.57       74.01     198.81  within
   func   hold   SS     scan_in          20.0     42.01  g_slice[0].u_slice     scan_in[0]          22.01       29.80      53.02  within
   func   hold   SS     scan_en      untimed (held by case analysis)
   func   hold   SS     in_ready         -5.0      0.61  g_slice[2].u_slice     in_ready             5.61      251.37     256.98  within
   func   hold   SS     out_stream        0.0    -89.49  g_slice[0].u_slice     out_data[186]      -89.49      123.39      35.98  OUTSIDE
   func   hold   SS     status            0.0    -76.38  g_slice[0].u_slice     ooo_count[0]       -76.38      104.94      38.34  OUTSIDE
   func   hold   SS     scan_out         15.0    138.15  g_slice[5].u_slice     scan_out[1]        123.15      168.16     291.31  within
   func   hold   FF     link_inputs       0.0    -10.45  g_slice[0].u_slice     in_key[94]         -10.45       11.31      14.62  OUTSIDE
   func   hold   FF     held_inputs      55.0     66.52  g_slice[5].u_slice     out_ready           11.52       53.22      77.28  within
   func   hold   FF     scan_in          20.0     25.20  g_slice[4].u_slice     scan_in[0]           5.20       19.55      25.90  within
   func   hold   FF     scan_en      untimed (held by case analysis)
   func   hold   FF     in_ready         -5.0      4.63  g_slice[1].u_slice     in_ready             9.63      114.31     123.95  within
   func   hold   FF     out_stream        0.0    -40.14  g_slice[0].u_slice     out_data[186]      -40.14       49.74      12.21  OUTSIDE
   func   hold   FF     status            0.0    -33.94  g_slice[0].u_slice     ooo_count[0]       -33.94       44.04      14.52  OUTSIDE
   func   hold   FF     scan_out         15.0     81.29  g_slice[5].u_slice     scan_out[1]         66.29       80.11     146.40  within

Every group but the link inputs keeps its maximum budget, by 30.6 ps
(in_ready) or more; 327 of the 3,120 link pins pass 645 ps, all on slice 7.
For hold, out_ready, scan_in, in_ready and scan_out keep 5.2 ps or more past
their minimums, and the link, stream and status groups are padded by the
top. check-timing-agreement passed in func and shift at SS, FF and TT (0.51 ps
at most, port paths 0.45 ps). The routed hold pass's largest loss to sign-off
was 0.58 ps in the slice and 2.21 ps at the top, above the 0.5 and 1.5 ps
that the margins of section Hold margins allow for; those ends kept 15.35 and
11.68 ps at sign-off. The margins were not derived again.

Not done
--------

The margins of the routed hold pass were not derived again from these
losses. The budgets were not derived again from R29's top, since the link
budget cannot rise (above) and every other group has room.
