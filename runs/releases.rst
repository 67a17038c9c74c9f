Releases
========

Each release is one ``make signoff`` from a clean checkout with an empty home
folder, under the release bars (``--release``, nothing open), followed by
``make handoff``, and its run record gives its figures and what went
unchecked. Every release up to 1.8 has the RTL of commit f0224fd and the
outlines frozen with it. The scripts that place the outlines, pins, bump
sites and grids (flow/slice and flow/cluster: floorplan, pins, grid, and the
committed bump map) had not changed since R15's commit 43815b3 until release
1.6, which fixes the slice's core at the size that its derivation gave and
closes the next layer's first track along each SRAM pin edge. Release 1.7
moves each of the top's output port drivers to its pin. Release 2.0 is the
first whose RTL differs from f0224fd's, in the register bank and the gate
on link{i}_ready; the outlines stay, and the top's pin script finds
link{i}_ready's port behind that gate and keeps it over the slice pin.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - commit
     - sign-off, slice and top
     - cells, cluster
     - hold buffers, cluster
     - setup at SS, slice and top (ps)
     - standard-cell power, sustained / idle / partial (mW)
   * - 1.0
     - R15
     - 43815b3
     - PASS, 29 and 30 checks
     - 204,793
     - 25,679
     - +46.2 and +38.2
     - 75.400 / 1.625 / 20.110
   * - 1.1
     - R17
     - a87ade8
     - PASS, 29 and 30 checks
     - 204,793
     - 25,679
     - +46.2 and +38.2
     - 75.400 / 1.625 / 20.110
   * - 1.2
     - R20
     - c877aac
     - PASS, 29 and 30 checks
     - 184,919
     - 11,058
     - +44.0 and +48.3
     - 73.170 / 1.517 / 19.470
   * - 1.3
     - R23
     - a5eed7d
     - PASS, 29 and 30 checks
     - 182,013
     - 8,403
     - +58.9 and +55.8
     - 72.050 / 1.560 / 19.220
   * - 1.4
     - R26
     - 1cbe83b
     - PASS, 28 and 29 checks
     - 181,671
     - 8,321
     - +10.6 and +15.1
     - 71.070 / 1.433 / 18.900
   * - 1.5
     - R27
     - 274828b
     - PASS, 28 and 29 checks
     - 181,671
     - 8,321
     - +10.6 and +15.1
     - 71.070 / 1.433 / 18.900
   * - 1.6
     - R30
     - b9f768c
     - PASS, 28 and 29 checks
     - 186,229
     - 9,708
     - +10.7 and +15.9
     - 71.730 / 1.394 / 19.010
   * - 1.7
     - R33
     - 2244e7c
     - PASS, 28 and 29 checks
     - 182,705
     - 6,871
     - +10.7 and +15.3
     - 71.040 / 1.389 / 18.910
   * - 1.8
     - R34
     - 5bd1a13
     - PASS, 29 and 30 checks
     - 182,705
     - 6,871
     - +10.7 and +15.3
     - 71.040 / 1.389 / 18.910
   * - 1.9
     - R35
     - 6b4c67b
     - PASS, 29 and 30 checks, and 31 for the ECO'd top
     - 182,725
     - 6,871
     - +10.7 and +15.3
     - 71.040 / 1.389 / 18.910
   * - 2.0
     - R37
     - 71db2a8
     - PASS, 29 and 30 checks
     - 183,022
     - 7,925
     - +10.7 and +16.0
     - 70.800 / 1.392 / 18.810

Release 1.0
-----------

The first release built both levels from the RTL to GDS, ran each level's
whole sign-off run and every own check on the routed layouts, and built the
hand-off package. CI passed on a clean checkout of 43815b3 (13 checks, 16
minutes).

Release 1.1
-----------

The same layouts as release 1.0. The static IR at 1.25 times full load is
judged on check-ir-cluster, which solves the whole cluster with every slice
copy's own grid in place of its abstract, fed at bump pads that the
specification derives (R16). The top's part of the drop is within its share
on it, so the pending row that held it is gone. CI passed on a clean checkout
of a87ade8 (13 checks, 18 minutes).

Release 1.2
-----------

Release 1.2 takes back the hold buffers that release 1.1 carried, by their
causes (R18, R19). The slice's scan chains are ordered by clock net once its
tree is built, its hold repair pads only the ends that miss the margin and
ends with a pass on the routed slice at FF, both levels pad with the kit's
hold buffers, ties are shared, and three slice inputs take minimum delays
that the routed top guarantees. The cluster holds 11,058 hold buffers against
25,679 and 184,919 cells against 204,793. Against R17 the cluster's power at
the workload fell from 175.3 to 172.7 mW and its leakage at SS from 0.620 to
0.540 mW. The slice's cell area fell from 3,443.5 to 3,241.8 um2 and the
top's rose from 3,777.4 to 3,836.6 um2. R20 built the same layouts, DEF for
DEF, as the record run R19.

Release 1.3
-----------

Release 1.3 makes the flow's routed timing agree with sign-off's and takes
back the margin that the agreement makes unnecessary. R21 set every endpoint
of release 1.2's layouts beside sign-off's and found three causes: the
router's extraction, which spread each wire's capacitance where sign-off's
lumps it at the wire's ends and so read the top's long clock branches up to
11 ps early, the router's timer, which took a gate's joined inputs as
switching together, and output budgets against a reference pin, which the
router's timer read as a capture clock path. The routed stages now extract
with sign-off's extractor, time joined inputs one by one and move output
budgets by the reference pin's arrival, and every class of path then agrees
within 0.45 ps. The routed hold passes keep 10 ps plus their measured loss
(10.5 ps in the slice, 12 ps at the top) and the top's 10 ps lead on the link
inputs is gone (R22). Against R20 the cluster holds 8,403 hold buffers against
11,058 (the top 1,971 against 4,546) and 182,013 cells against 184,919. The
top's cell area fell from 3,836.6 to 3,671.3 um2 while the slice's stayed at
3,236.5 um2 (3,241.8). The cluster's power at the workload is 172.73 mW
(172.71) and its leakage at SS rose from 0.540 to 0.582 mW. R23 built R22's
layouts, DEF for DEF, in 50 minutes.

Release 1.4
-----------

Release 1.4 recovers standard-cell power on the routed layouts. R24 measured
where release 1.3's power went: every LVT cell had 50 ps or more of setup
slack at SS that no stage traded back. A recovery stage on the routed layout
of each level takes LVT cells to RVT and cells to smaller drives, one at a
time, where every path through the cell, its drivers and its loads keeps the
margin that the specification derives from measured losses, routes the
resized cells' nets again, extracts and times again, and gives LVT back where
a path fell under the margin. The clock network, the scan enable's nets and
the slice's paths from or to a port keep their cells. The last hold pass of
each level times setup at SS and hold at FF in one session and keeps the
recovery's margin (R25).

Against release 1.3 (R22) the cluster's standard-cell power fell from 72.050
to 71.070 mW at full load, from 1.560 to 1.433 mW idle and from 19.220 to
18.900 mW at partial load. Its leakage at SS in sign-off fell from 0.582 to
0.474 mW, its power at the workload from 172.74 to 171.73 mW, and its LVT
cells from 20,930 to 8,940. Cells fell from 182,013 to 181,671 and hold
buffers from 8,403 to 8,321. The slice's cell area fell from 3,236.5 to
3,225.8 um2 and the top's from 3,671.3 to 3,565.4 um2. Setup at SS sits near
the margin at each level (+10.6 ps in the slice, +15.1 ps at the top,
+10.5 ps flat), as the recovery intends. CI passed on clean checkouts of
fa01c6b and 5ac3700 (13 checks, 17 and 18 minutes). The release run took 56
minutes.

Release 1.5
-----------

The layouts of release 1.4, file for file: release 1.5 removes leftovers from
the flow and scripts, brings the documents up to date with the released
layouts and moves their histories here and to the run records. The
agreement of the flow's routed timing with sign-off's is now checked in func
and shift at SS, FF and TT, within the bounds it had (largest 0.57 ps). The
release run's DEFs, netlists and GDS equal those of a clean rebuild of the
release 1.4 commit 0818d36. The README shrank from 15,967 to 7,577
characters; the release history it carried is the sections above. The
release run took 58 minutes, and CI passed on clean checkouts of 274828b
and a417318 (13 checks, 18 and 17 minutes).

Release 1.6
-----------

Release 1.6 derives the slice's port budgets from the routed top. A census
of release 1.5's layouts (R28) counted what the top delivers at every slice
pin of the eight copies in the slice's frame, and found six of the seven
timed groups' first budgets too kind, by up to 245.5 ps, and the link inputs
arriving up to 34.5 ps before their minimum. The budgets are now the top's
worst figure plus a guard from a trial rebuild, the minimums follow the
earliest figures where that pads fewer buffers, and the slice's setup
repairs, power recovery and last hold pass keep 15.5 ps on its port paths,
which the recovery now takes (1,093 of their 2,323 cells changed, LVT cells
there from 242 to 6). The top's recovery leaves its slice-pin paths as
routed. check-port-budgets and check-signoff-margins are new own checks. The
rebuilt top delivers slice 7's link inputs 15.7 ps past their 645 ps, a
listed miss, because the 670 ps that the guard asks for cannot be met by the
slice's hold-padded link paths (R29).

Against release 1.5 the cluster's standard-cell power rose from 71.070 to
71.730 mW at full load and from 18.900 to 19.010 mW at partial load, and fell
from 1.433 to 1.394 mW idle; leakage at SS in sign-off fell from 0.474 to
0.462 mW and LVT cells from 8,940 to 8,521. Cells rose from 181,671 to
186,229 and hold buffers from 8,321 to 9,708, above release 1.3's figures:
the slice grew by 282 cells for its tighter budgets, and the top's hold pads
on its link paths doubled. Flat timing across the crossings keeps +45.8 ps
of setup (+36.9 ps before). The first clean ``make signoff`` (2bd7bd6)
failed the slice's sdc, routing and record checks, which R29 fixed. The
release run took 53 minutes, and CI passed on clean checkouts of b9f768c and
c528ab5 (13 checks, 18 minutes each).

Release 1.7
-----------

Release 1.7 pads the link inputs' hold at each level for its own frame once,
and takes out the cause that the slice's pads covered. A record of release
1.6's layouts (R31) found the slice's link registers clocked 18 ps after the
registers' mean, through a leaf buffer slowed by the input FIFO SRAMs' clock
wires on the root's net, and slice 7's link inputs late at SS because the
top padded its FF-late copy most. Those SRAMs' clock buffers now hang on a
feed buffer of their own, which brings the link registers 8.5 ps ahead of
the mean; the slice's link pads fell from 738 to 377 a copy, and the slice
meets a link budget of 675 ps, which the guard's rule gives from a trial
that delivered 629.6 ps. check-port-budgets lists no miss. The top's power
recovery now opens its slice-pin paths and keeps every slice pin within its
budget less 12 ps (R32).

Against release 1.6 the cluster's standard-cell power fell from 71.730 to
71.040 mW at full load, 1.394 to 1.389 mW idle and 19.010 to 18.910 mW at
partial load; leakage at SS in sign-off from 0.462 to 0.450 mW and LVT cells
from 8,521 to 7,863. Cells fell from 186,229 to 182,705 and hold buffers from
9,708 to 6,871, within the release's goals of 183,927 and 8,553; link pads
over both levels from 7,961 to 5,834. Flat timing across the crossings keeps
+38.0 ps of setup (+45.8 ps before), since the top's recovery now spends the
slack of its slice-pin paths. A first record run failed
check-timing-agreement, which stopped on an empty list of reference ties,
and check-model-gba_cluster, whose clock to output read 10.6 ps early at an
output driven from 16 um away; both were mended before the record run that
the release repeats (R32).

Release 1.8
-----------

The layouts of release 1.7, byte for byte: release 1.8 changes the hand-off
as the integrating level reads it. The port budgets of both levels count
from one origin, the register that sign-off picks nearest the mean clock
arrival in each mode and corner, and the package carries an SDC for each mode
and corner that names it; release 1.7's single SDC a mode named a register
resolved at SS without parasitics, 3.1 ps early of the mean at SS and 2.0 ps
at FF. The top's timing models now come in func and shift at SS, TT and FF,
each checked against the routed top. Every report and activity file of the
package carries the digests of the layout files that it was made from, and
make handoff stops on one from another layout. The integration notes read
every figure from the package, among them a pclk entry that had been given
8.7 um off and a clock table whose means came from release 1.6's layouts.
check-budget-origin is a new own check (R34).

Release 1.9
-----------

Release 1.8's layouts, byte for byte, and on its routed top a functional
ECO of the register bank: a write to CTRL bit 8 clears every out-of-order
count at one clk edge, where clearing them one by one put the first and the
last count about 245 ns apart, and ID reads version 2. The RTL, benches,
constraints and layout scripts of release 1.8 stay as they are; the change
and the benches' changes are patches in eco/, and a scripted stage adds 20
cells to release 1.8's final database, places only them and routes 44 nets
incrementally. The ECO'd top has its own sign-off configuration with a
frozen table (ports, pins, pin order, outline, clock tree and placement
kept; no cell moved, removed or resized), passes sign-off, and is the top
that every own check reads and that the package holds. check-eco-cone and
check-eco-mutants are new own checks. Timing, power and IR keep release
1.8's figures but for the top's worst shift path at SS, +218.25 to
+169.61 ps (R35).

Release 2.0
-----------

The top is laid out from its RTL again, which now holds release 1.9's change
to the register bank, and link{i}_ready is slice i's in_ready ANDed with the
reset register near the slice, so that no link beat transfers at an edge at
which its slice samples its reset low; a beat that a sender holds across
rst_n transfers at R + 3 in the new stream. The benches stay at release
1.9's text, with their changes as patches in tb/patches/. The top's setup and
hold repairs keep the slice budgets, the routed pass trims hold pads on slice
inputs past their budget and sizes the scan enable's buffers for sign-off's
slew limit, and the recovery's slice pin margin is 17 ps. The constant-output
waiver names each tdata bit that it covers, and the slice's floorplan check
judges the starting utilization computed from the netlist (52.9%). The
slice's layout is release 1.8's; the top's cells rose to 30,542 and its hold
buffers to 4,709. The ECO's scripts stay in the tree as they ran at 6b4c67b.
check-regs-mutants replaces check-eco-mutants and check-eco-cone (R36, R37).
