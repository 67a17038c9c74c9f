Integration notes
=================

The cluster is handed over as one hardened block, gba_cluster, which holds
eight placed copies of the hardened slice gba_slice and, in the spine between
their two rows, the top's own logic. The accelerator places four clusters,
each fed by its scan-and-filter units. Port behaviour is defined in the
Cilacapa-GBA interface document, and budgets, floorplan and clocking in the
Cilacapa-GBA specification.

Every figure below is read from a file of the hand-off package of release
2.0, which run R37 built from a clean checkout (``make signoff``, then
``make handoff``). Each figure names that file by its place in the package,
and its corner and mode where it has them. The top is laid out from its RTL,
and the slice's files are release 1.8's layouts.


What changed in release 2.0
---------------------------

Release 2.0 changes the link ready in reset. link{i}_ready is slice i's
in_ready ANDed with the reset register near slice i, so it is 0 at every clk
edge at which slice i samples its reset low, and a beat that a sender holds
across rst_n transfers in the new stream (interface document, section Resets,
and Resets below). The register bank is release 1.9's (interface document,
section Registers). ID reads 0x47420204, and a write of CTRL bit 8 clears all
eight OOO_COUNT_i at one clk edge. The register bank and the link ready both
stand in the RTL, and the top is laid out anew from it, where release 1.9's
top was release 1.8's routed top with a functional ECO.

The top's netlist, SPEF, GDS, abstract, timing models, SDCs, power and IR
reports are therefore new. Its setup and hold repairs keep the slice budgets,
and the routed hold pass sizes the scan enable's buffers for sign-off's slew
limit (specification, sections Hold margins and Setup margin of the power
recovery). The outline, the supply straps and the bumps keep their figures
(gba_cluster/abstract.txt). The link pins and clk keep their places, and the
other pins of the east and west edges are placed anew within the same spans,
as the final DEFs of R35 and R37 show. The slice's GDS, abstract, netlist and
timing models equal release 1.9's byte for byte, and its SPEF differs only in
its date line.

The main figures that moved against release 1.9 are listed below. Every
reference register of the top's port budgets is another (see Clocks), and the
slice's own figures keep their values. The sections below give every figure
of release 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9
     - release 2.0
     - package file
   * - pclk pin, centre of its shape
     - y = 120.492 um
     - y = 130.284 um
     - gba_cluster/abstract.txt
   * - M7 obstructed
     - 42.7%
     - 43.2%
     - gba_cluster/abstract.txt
   * - latest and mean clk arrival at SS
     - 536.79, 451.08 ps
     - 527.94, 448.18 ps
     - gba_cluster/gba_cluster_origin.txt
   * - latest pclk arrival at SS
     - 114.29 ps
     - 125.69 ps
     - gba_cluster/gba_cluster_origin.txt
   * - func model at SS, link input setup and stream clock to output, latest
     - -111.9, 906.2 ps
     - -76.4, 770.8 ps
     - gba_cluster/model_vs_routed.txt
   * - the top's setup at SS, func and shift
     - +15.28, +169.61 ps
     - +16.02, +53.06 ps
     - signoff/worst_paths.txt
   * - link inputs at the slice pins, latest at SS and spare
     - 630.47, 44.53 ps
     - 671.08, 3.92 ps
     - budgets/census.txt
   * - the top's RVT and LVT cells
     - 29,422 and 823
     - 29,511 and 1,031
     - cells/gba_cluster.counts
   * - standard cells at full load
     - 71.040 mW
     - 70.800 mW
     - power/sustained.txt
   * - the cluster at the sustained run
     - 171.77 mW
     - 171.532 mW
     - signoff/gba_cluster/report.json
   * - the top's part of static IR at 1.25 times full load, VDD and VSS
     - 1.367%, 1.039%
     - 1.333%, 1.107%
     - ir_cluster/ir_cluster.rpt


Hand-off package
----------------

``make handoff`` collects the package into handoff/ in the build folder. Its
MANIFEST.txt gives the commit that built it, whether that tree was clean,
each level's sign-off verdict, and the SHA-256 and size of every file. The
package is built and never committed.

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
     - gba_cluster_func_SS.lib, _TT, _FF and gba_cluster_shift_SS.lib, _TT,
       _FF
     - timing models, one mode and corner each
   * -
     - gba_cluster.v
     - the routed netlist with its scan chains, without taps, fillers and
       decaps
   * -
     - gba_cluster_SS.spef, gba_cluster_TT.spef, gba_cluster_FF.spef
     - routed parasitics. The kit has one set of extraction rules, so the
       three files hold the same extraction under each corner's name.
   * -
     - gba_cluster_func_SS.sdc, _TT, _FF and gba_cluster_shift_SS.sdc, _TT,
       _FF
     - the constraints of each mode and corner, with every port budget
       counted from the register that sign-off picks in that mode and corner,
       without input drivers
   * -
     - gba_cluster_origin.txt
     - that register and the clock arrivals for each clock, mode and corner
   * -
     - model_vs_routed.txt
     - the models' port timing against the routed top's, in both modes
   * -
     - abstract.txt, scan_chains.txt, bumps.csv
     - the abstract's outline, pins, obstructions, straps and bump landings;
       the scan chains read from the netlists; the bump map
   * - gba_slice
     - the same views of the slice, with gba_slice_origin.txt
     - for reference only, since the cluster's views contain the slices
   * - signoff
     - LEVEL/report.json, LEVEL/power.log, worst_paths.txt
     - each level's sign-off verdict, figures and power, and its worst paths
       and clock figures by mode and corner
   * - flat_timing
     - func_SS, func_FF, shift_SS, shift_FF (.result, .rpt)
     - timing of the top with its eight slices, flat, on sign-off's netlists
       and parasitics
   * - budgets
     - census.txt, census.tsv
     - the slice pins' figures in the slice's frame, every pin of every copy
   * - cells
     - gba_slice.counts, gba_cluster.counts
     - cells by threshold voltage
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
   * - doc
     - the specification, the interface document and these notes
     -

Every report and activity file outside signoff/ and ir_workload/ carries a
sidecar, REPORT.layout, written by the rule that made the report. It gives
the report's own SHA-256 and that of each layout file that the report was
made from, under the file's name in the package (gba_slice/gba_slice.v), or
under the level's name for a database, a DEF or one of sign-off's netlists
and parasitics, which the package does not hold. ``make handoff`` stops,
naming the report and the command that remakes it, where a report has no
sidecar, has changed since its sidecar was written, or records a layout file
that differs from the package's copy or from the database, DEF or sign-off
run that the package was made from. The files in signoff/LEVEL/ and
ir_workload/ are sign-off's own, and each run's report.json records the
SHA-256 of the DEF and GDS that it judged, which ``make handoff`` compares
with the package's layouts.


Outline and pins
----------------

The abstract is a block of 482.832 x 250.830 um (121,109 um2), the outline
frozen at RTL freeze. Every signal pin lies on the die edge as one shape
(gba_cluster/abstract.txt).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span of the shapes (um)
   * - north
     - link 0 to 3, 391 pins each, every link over its slice
     - M5
     - x = 7.200 to 475.608
   * - south
     - link 4 to 7, at the same x as links 0 to 3
     - M5
     - x = 7.200 to 475.608
   * - east
     - m0_axis (y = 126.432 to 145.440) and m1_axis (y = 105.312 to
       124.344)
     - M4, M6
     - y = 105.312 to 145.440
   * - west
     - clk, pclk, rst_n, presetn, the APB ports, scan_en, scan_in, scan_out
     - M4, M6
     - y = 105.312 to 145.464

Pin shapes are 0.024 x 0.096 um on M5, 0.084 x 0.024 um on M4 and
0.069 x 0.032 um on M6, where clk's is 0.070 um wide. clk enters on M6 at
y = 125.392 um and pclk on M4 at y = 130.284 um, the centres of their shapes.
The cluster is placed R0 or MX. MX swaps the north and south edges and keeps
every bump site with its net and every M9 strap on itself. Mirrored about the
vertical axis, the cluster would move its bump sites by 0.032 um and swap
VDD and VSS on them, and would need a bump grid of its own.


Halo and keep-outs
------------------

The abstract obstructs M1 to M7 where the cluster has metal, with shapes
grown to merge with their neighbours, and M8 over the eight slices, whose own
abstracts close that layer. Every signal pin is kept clear along its edge by
its layer's spacing (0.024 um on M4 and M5, 0.032 um on M6), so that a wire
of the integrating level reaches it from outside the die. M9 carries only the
supply pins.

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
   * - share of the outline obstructed
     - 96.2%
     - 96.6%
     - 87.5%
     - 91.5%
     - 85.5%
     - 91.6%
     - 43.2%
     - 75.5%

The shares are gba_cluster/abstract.txt's, which reads them with the
project's obstruction script. M7 is open over 56.8% of the outline, mostly
over the slices between the grid's via landings, and wires of the
integrating level may cross the cluster there. Standard cells of the
integrating level should keep 1.08 um from the outline, the halo that the
cluster leaves around each of its slices: the abstract shows 1.071 to
1.128 um between each slice's M1 obstruction and the one around it. The
cluster's own rows end 0.531 to 0.558 um inside the outline.


Supply straps and bumps
-----------------------

VDD and VSS are pins on M8 and M9 (gba_cluster/abstract.txt). The M9 straps
run north to south over the whole height, 0.48 um wide with 0.12 um between
them, and alternate every 0.6 um, so each net repeats every 1.2 um: VDD from
x = 1.44 um to 481.44 um (401 straps) and VSS from x = 2.04 um to 480.84 um
(400). The M8 straps have the same width and period from west to east, VDD
from y = 0.90 um and VSS from y = 1.50 um, across the spine, the channels and
the edges, 205 for each net. Of these, 38 VDD and 37 VSS straps run the whole
width, and the rest are cut into five pieces by the slices, over which M8
belongs to the slices' own grid. Three positions of each net carry no M8
strap (VDD at y = 4.5, 144.9 and 245.7 um, VSS at y = 105.9, 144.3 and
246.3 um).

Fifty bumps sit on a 50 um pitch with 16 um pads, at x = 16.4 + 50i um
(i = 0 to 9) and y = 25.415 + 50j um (j = 0 to 4), VDD where i + j is even
and VSS where it is odd, as gba_cluster/bumps.csv lists. Every pad covers 13
whole M9 straps of its own net. The integrating level's bump grid must fall
on these points, so the origins of two clusters must lie whole multiples of
50 um apart in x and in y, with an even number of bumps between them in x and
y together, to keep VDD on VDD. A pitch of 500 um along x and 300 um along y
does so.


Clocks
------

clk and pclk are asynchronous to each other. In shift both are driven at
100 MHz. No clock leaves the cluster. The table gives the rising edge's
arrival at the top's own registers, in ps after the edge at the clock port,
with the port driven by BUFx4_ASAP7_75t_R as the constraints set it and the
routed parasitics (gba_cluster/gba_cluster_origin.txt, func). The earliest
and latest columns are over the registers that the clock reaches on its
rising edge, at their early and late arrivals, and the mean is sign-off's,
taken midway between each register's early and late arrival. Shift gives the
same figures. The register counts equal the flops of the top's chains in
gba_cluster/scan_chains.txt: 1,569 on each of chains 16 to 18 for clk and 86
on chain 19 for pclk.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - reference register, early and late (ps)
   * - clk
     - SS
     - 4,707
     - 276.28
     - 527.94
     - 448.18
     - 414.31, 481.98
   * - clk
     - TT
     - 4,707
     - 201.36
     - 381.64
     - 329.25
     - 304.98, 353.40
   * - clk
     - FF
     - 4,707
     - 157.63
     - 296.50
     - 261.08
     - 242.31, 279.71
   * - pclk
     - SS
     - 86
     - 86.22
     - 125.69
     - 107.26
     - 96.73, 114.41
   * - pclk
     - TT
     - 86
     - 60.79
     - 90.03
     - 76.47
     - 70.33, 82.45
   * - pclk
     - FF
     - 86
     - 46.79
     - 70.15
     - 59.39
     - 55.06, 64.00

The reference registers are those from which the port budgets count (see
Port budgets), in both modes: for clk g_stream[1].u_hop1.u_skid
.tail_data[11] at SS, g_stream[0].u_hop2.u_skid.tail_data[19] at TT and
g_stream[1].u_hop3.u_skid.head_data[147] at FF, and for pclk
u_apb_if.pready at SS and TT and u_bridge.request at FF, each at its clock
pin CLK. The instance names end in $_DFF_P_ for the clk registers and in
$_SDFF_PP0_ and $_SDFFE_PP0P_ for the two pclk registers.

The earliest clk registers are the gate-enable registers at the west entry,
which are clocked ahead on purpose. The slices' registers lie behind each
slice's own tree and are not in the table. The timing models give the
insertion delay to every register, the slices' included, at a sharp edge
(see Timing models).


Timing models
-------------

Each model is written from the routed database with the routed parasitics,
one mode and corner a session, with the clock tree propagated, and from the
constraints without their input drivers, so that its arcs follow the
transition that the integrating level delivers. The func models hold scan_en
at 0, with clk at 943 ps and pclk at 5 ns. The shift models hold scan_en at
1, which opens every clock gate through its test enable, with both clocks at
10 ns. Their setup and hold checks hold the cluster's 5% derates, which an
integrating level's derates do not reach, while their clock-to-output and
insertion delays leave them out, so that the integrating level's derates
scale them once. Clock uncertainty is left to the user. The models hold no
path exception. The only ones, between clk and pclk, lie inside the cluster.

The figures below are the models' arcs at a sharp edge on every input and
10 fF on every output, the latest or earliest over the ports named
(gba_cluster/model_vs_routed.txt). A negative setup time means that an input
may arrive that long after the capturing edge at the clock pin, because the
tree delays the edge at the registers, the slices' by about 0.5 ns at SS.
The insertion delays are min_clock_tree_path and max_clock_tree_path, over
every register that the clock reaches, the slices' included.

.. list-table:: func models
   :header-rows: 1

   * - corner
     - link input setup, latest (ps)
     - link input hold, latest (ps)
     - stream clock to output, latest and earliest (ps)
     - clk insertion, min and max (ps)
     - pclk insertion, min and max (ps)
   * - SS
     - -76.4
     - 343.7
     - 770.8, 590.5
     - 282.0, 531.6
     - 78.6, 113.0
   * - TT
     - -84.7
     - 261.6
     - 545.3, 428.7
     - 206.3, 374.1
     - 56.2, 79.4
   * - FF
     - -86.2
     - 219.1
     - 418.1, 336.2
     - 161.8, 307.1
     - 43.3, 61.3

The shift models have the same link and stream arcs as the func models, and
the comparison in shift takes every port but the clocks: the APB, reset,
ready and scan ports too. scan_en, held at 1, has no arc. The scan arcs are
these, on clk for bits 0 to 18 and on pclk for bit 19.

.. list-table:: shift models
   :header-rows: 1

   * - corner
     - scan_in setup, clk and pclk (ps)
     - scan_in hold, clk and pclk (ps)
     - scan_out clock to output on clk, latest and earliest (ps)
     - scan_out clock to output on pclk, latest and earliest (ps)
     - clk insertion, min and max (ps)
   * - SS
     - 243.4, 22.9
     - 359.6, 29.3
     - 1168.2, 624.0
     - 314.5, 300.4
     - 282.0, 531.2
   * - TT
     - 122.7, 11.3
     - 267.4, 25.9
     - 818.2, 441.4
     - 211.9, 202.1
     - 206.3, 373.9
   * - FF
     - 55.3, 5.1
     - 213.0, 24.8
     - 622.8, 336.0
     - 154.2, 147.6
     - 161.8, 306.9

The func models carry 270 arcs of other ports (APB, scan, rst_n and the link
and stream ready ports) that the comparison in func leaves out. The
comparison in shift times those ports on the shift models. The 98 constant
outputs (m{s}_axis_tdata[255:208] and m{s}_axis_tid[2]) have no arc in either
mode. Inside the top, the slices are timed on the slice's func models in both
modes.

``make check-model-gba_cluster`` times the routed top at each mode and
corner in the models' terms and fails where a model is off by more than 2 ps
on a check or an insertion delay, or by more than 10 ps on a clock to
output, whose model is the driver's table over its load without the wire to
the pin, or where a model lacks an arc that the routed top times or has one
that it does not time. Each output port's driver therefore sits within 4 um
of its pin. It also fails where the conditions of a model's session (mode,
scan_en, the clock periods) differ from the routed session's. In R37, 102
figures over both modes and three corners are within: the checks and
insertion delays to 0.05 ps, and the clock to output to 1.9 ps
(m0_axis_tdata[28] at SS, in both modes). The models' minimum period and
pulse width of each clock are not compared.


Port budgets
------------

The cluster is constrained with these budgets (constraints of the cluster).
Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.
Each budget counts from the origin that the specification defines (section
Port budgets): for each clock, mode and corner, the clock pin of the register
that sign-off picks nearest the mean arrival, a maximum budget from its late
arrival and a minimum budget from its early arrival. The register differs
between corners, and the hand-off SDC of each mode and corner names it. The
registers and their arrivals are those under Clocks, and
gba_cluster/gba_cluster_origin.txt gives them for both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - func
     - shift
     - minimum delay
   * - link{i}_valid, _key, _value, _row_valid, _eos
     - in
     - clk
     - 470 ps
     - 3.0 ns
     - 0
   * - link{i}_ready
     - out
     - clk
     - 380 ps
     - 3.0 ns
     - 0
   * - m{s}_axis_tvalid, _tdata, _tlast, _tid
     - out
     - clk
     - 380 ps
     - 3.0 ns
     - 0
   * - m{s}_axis_tready, rst_n, scan_en
     - in
     - clk
     - 470 ps
     - 3.0 ns
     - 0
   * - paddr, psel, penable, pwrite, pwdata, pstrb, presetn
     - in
     - pclk
     - 2.25 ns
     - 3.0 ns
     - 0
   * - prdata, pready, pslverr
     - out
     - pclk
     - 2.25 ns
     - 3.0 ns
     - 0
   * - scan_in, scan_out (bit 19 on pclk, the others on clk)
     - in, out
     - clk, pclk
     - 100 ps
     - 3.0 ns
     - 0

A link input must not change before its minimum delay of 0 after the early
arrival at its corner's reference register. With these budgets the worst
margins are as follows, in sign-off of each level (signoff/worst_paths.txt)
and in flat timing of the top with its eight slices on sign-off's netlists
and parasitics (flat_timing/MODE_CORNER.rpt).

.. list-table::
   :header-rows: 1

   * - timing
     - paths
     - setup, func SS (ps)
     - hold, func FF (ps)
     - setup, shift SS (ps)
     - hold, shift FF (ps)
   * - sign-off
     - the slice
     - +10.66
     - +10.92
     - +6,185.60
     - +10.92
   * - sign-off
     - the top
     - +16.02
     - +11.50
     - +53.06
     - +11.50
   * - flat timing
     - within the top
     - +16.0
     - +11.5
     - +53.1
     - +11.5
   * - flat timing
     - between the top and a slice
     - +34.0
     - +11.6
     - +6,229.6
     - +11.6
   * - flat timing
     - within a slice
     - +10.6
     - +10.9
     - +9,067.6
     - +10.9

The flow trades setup slack above its margin for power on the routed layout
of each level (specification, Setup margin of the power recovery), so func
setup at SS sits near that margin throughout. In func at SS, the slice's
worst setup path runs inside the prefix tree (u_prefix.g_level[0].g_lane[1]
.g_node.min_q[3] to u_prefix.g_level[1].g_lane[3].g_node.min_q[1]) and the
top's from slice 6's out-of-order tap into its total (u_regs.ooo_tap[6][0]
to u_regs.g_ooo[6].total[31]). In shift at SS, where both clocks run at
10 ns, the top's worst path is a crossing from pclk to clk under the bound of
0.943 ns (specification, section Clocks and modes). It runs from the bridge's
request word (u_bridge.access_addr[4]) through the register bank's decode to
slice 6's out-of-order total (u_regs.g_ooo[6].total[20]), and is the worst
crossing in func too, with the same slack. At FF both levels' worst hold
paths are scan hops: in the slice from u_in_fifo.g_flag_row[73].flags_q[3]
to u_in_fifo.read_flags[1], and in the top in stream 1's hop 3
(g_stream[1].u_hop3.u_skid.tail_data[63] to head_data[47]).
signoff/worst_paths.txt gives every level, mode and corner, TT included.
Both levels and flat timing keep the specification's 10 ps of hold in both
modes.

Slice pins
~~~~~~~~~~

Inside the cluster each slice is a hardened block with its own budgets, and
the top's sign-off times the eight copies on the slice's timing model. The
budgets count from the slice's origin as the specification defines it: the
register that the slice's sign-off picks nearest the mean arrival of the
slice's own tree in each mode and corner (gba_slice/gba_slice_origin.txt).
A level that places the slice, this top or another, must deliver each input
no later than its budget and no earlier than its minimum delay, and take each
output no later than its budget, in the slice's frame: the figure that flat
timing gives at the pin, with the variation of the placing level's clock
branch counted (specification, Slice budgets). The last three columns are
this top's figures in func over the eight copies, as input or output delays
in the slice's frame (budgets/census.txt): the latest at SS, and the earliest
at SS and at FF.

.. list-table::
   :header-rows: 1

   * - slice pins
     - direction
     - budget, func
     - budget, shift
     - minimum delay
     - latest, SS
     - earliest, SS
     - earliest, FF
   * - in_valid, in_key, in_value, in_row_valid, in_eos
     - in
     - 675 ps
     - 3205 ps
     - 0
     - 671.08 ps
     - -4.36 ps
     - -3.36 ps
   * - out_ready, sleep_req, rst_n
     - in
     - 530 ps
     - 3.0 ns
     - 55 ps
     - 464.82 ps
     - 162.52 ps
     - 71.78 ps
   * - scan_in
     - in
     - 760 ps
     - 3660 ps
     - 20 ps
     - 716.28 ps
     - 72.02 ps
     - 38.60 ps
   * - scan_en
     - in
     - 500 ps
     - 3.0 ns
     - 0
     - constant
     - constant
     - constant
   * - in_ready
     - out
     - 450 ps
     - 3070 ps
     - -5 ps
     - 420.07 ps
     - 29.97 ps
     - 12.67 ps
   * - out_valid, out_data, out_last
     - out
     - 705 ps
     - 3.0 ns
     - 0
     - 666.23 ps
     - -89.51 ps
     - -41.51 ps
   * - sleep_ack, empty, ooo_count
     - out
     - 730 ps
     - 3.0 ns
     - 0
     - 702.32 ps
     - -96.79 ps
     - -42.22 ps
   * - scan_out
     - out
     - 705 ps
     - 3605 ps
     - 15 ps
     - 657.07 ps
     - 82.31 ps
     - 33.07 ps

In shift every group keeps at least the spare that it has in func, and the
earliest figures are the same. The census reads SS and FF, the corners that
bound the budgets, and not TT. This top delivers every group within its
budget at every pin of every copy, the link inputs by 3.92 ps. Its setup and
hold repairs and its power recovery keep each slice pin within its budget
less 17 ps in their own reading of the pin, and each input with a minimum
delay above zero at that minimum plus 2 ps or later (specification, sections
Hold margins and Setup margin of the power recovery). Where a placing level
delivers an input earlier, or needs an output held longer, than the minimum
delays allow, as this top does for the link inputs and the stream and status
outputs, that level pads each position against the slice's timing model,
whose hold checks and clock-to-output arcs carry the slice's paths inside.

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
interface document, section Resets. m{s}_axis_tvalid and every
link{i}_ready fall at the second clk edge at which rst_n is sampled low, so no
link beat transfers while its slice is in reset, and a beat that a sender
holds across rst_n transfers in the new stream. link{i}_ready rises at the
third edge at which rst_n is sampled high, and the earliest link transfer is
at the fourth. Rows and beats in flight when rst_n is asserted are lost. The
streams' AXI4-Stream reset is rst_n delayed by one clk edge, so a stream
receiver reset by rst_n itself discards the rows that transfer at the first
two edges at which rst_n is sampled low. Asserted together at their minimum
lengths, presetn ends first, and an APB access started right after it may meet
the clk side still in reset and then completes with PSLVERR = 1.


Scan
----

scan_en is 1 in shift and 0 in functional operation, and opens every clock
gate. Both clocks shift at the rate given under Clocks. The kit's scan flop
has only an inverted output, and timing repair placed inverters on the slice
chains, so a chain returns its data inverted when its flops and inverters
together are odd in number.

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bits
     - chains
     - clock
     - flops a chain
     - returns data inverted
   * - 2i
     - slice i, west half
     - clk, through slice i's gate
     - 2,433
     - yes
   * - 2i + 1
     - slice i, east half
     - clk, through slice i's gate
     - 2,434
     - no
   * - 16, 17, 18
     - top
     - clk
     - 1,569
     - yes
   * - 19
     - top
     - pclk
     - 86
     - no

The 20 chains hold all 43,729 flops and no latch (gba_cluster/scan_chains.txt,
read from the package's two netlists). Each slice chain is stitched by
location and then reordered by clock net once the slice's tree is built, so
that it runs through the flops of one clock net after another and crosses
between nets 175 times (chain 2i) or 171 times (chain 2i + 1). The top's
chains are stitched by location alone, each running east and back west
through a band of the spine (specification, Scan).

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
     - source
   * - idle
     - 1.392
     - 1.97%
     - 12%
     - power/idle.txt
   * - partial, slices 0 and 5 streaming
     - 18.810
     - 26.57%
     - 35%
     - power/partial.txt
   * - sustained
     - 70.800
     - 100%
     -
     - power/sustained.txt

At the sustained run sign-off gives the cluster 171.532 mW, of which
162.747 mW are the slices at 20.343 mW each and 8.785 mW the top's own cells
(signoff/LEVEL/report.json). These totals include the SRAMs at the
specification's 1.5 mW selected and 0.05 mW deselected and are estimates.
The SRAM power in power/ comes from the kit's placeholder view and is no
figure of the design. Sign-off's leakage at SS is 0.048 mW a slice and
0.063 mW in the top's own cells, 0.448 mW for the cluster. The standard cells
are 174,951 RVT and 8,071 LVT cells, and no cell is SLVT: a slice has 18,180
RVT and 880 LVT cells, the top 29,511 and 1,031 (cells/LEVEL.counts). The
standard cells leak 0.443 mW at full load (power/sustained.txt).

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
     - source
   * - 1.25 times
     - VDD
     - 1.434%
     - 0.539%
     - 1.333%
     - ir_cluster/ir_cluster.rpt
   * - 1.25 times
     - VSS
     - 1.481%
     - 0.512%
     - 1.107%
     - ir_cluster/ir_cluster.rpt
   * - 1.25 times
     - VDD, VSS
     -
     - 0.533%, 0.506%
     - 2.261%, 2.301%
     - ir_125/LEVEL/ir_125.result (slice abstract)
   * - sustained run
     - worse rail
     -
     - 0.41%
     - 1.52%
     - signoff/LEVEL/report.json

The slice's part is each copy alone, fed over its M9 pins, and the top's part
is each instance's drop in the whole solve less its drop in its copy alone.
Both are within their shares. ir_cluster/ holds the report, both rails'
voltages at every instance pin, the sources and a drop map of each rail
(doc/images/ir_cluster_VDD.png and ir_cluster_VSS.png in the repository are
copies of them). The worst drops lie at the input FIFO SRAMs' clock buffers on the
north edge of the slices: VDD at g_slice[1].u_slice/u_in_fifo.g_bank[0]
.u_sram.u_ram_clock_buffer (x = 135.92 um, y = 235.98 um), VSS at
g_slice[2].u_slice/u_in_fifo.g_bank[5].u_sram.u_ram_clock_buffer
(x = 346.85 um, y = 235.71 um). check-ir-125 solves the top on the slice
abstract, which leaves the slice's M8 under an obstruction, and reads the
top's part 0.93 points higher than the whole solve on VDD and 1.19 points on
VSS. An integrating level that analyses its own grid on the cluster's
abstract will see the same: the abstract's M9 straps are tied inside each
slice every 1.2 um by M8, which the abstract does not show. Every IR figure
rests on the SRAM power above and is an estimate. Drop above the bumps, in
the package and the board, is not part of the budget.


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
- The slice pins' figures at TT, which the census does not read.
- Crosstalk, electromigration, which the kit gives no current limits for,
  and antennas, for which the kit has no rules and the abstract no values.
- IR drop above the bumps, and dynamic drop. The bump pads and their V9
  cuts are not in the layouts: the IR analyses draw them as the
  specification derives them.
