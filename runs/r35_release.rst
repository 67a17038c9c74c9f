R35 release run 1.9: a functional ECO on the routed top
=======================================================

Release 1.9 changes the top's register bank: a write to CTRL bit 8 clears
every OOO_COUNT_i at one clk edge, and ID reads 0x47420204 (interface,
section Registers). The change is a functional ECO on release 1.8's routed
top (specification, section Functional ECO): rtl/, tb/, constraints/ and the
layout scripts of release 1.8 are unchanged, the change and the benches'
changes are patches in eco/, and flow/cluster/functional_eco.tcl applies the
change to release 1.8's final database. A fresh clone of commit 6b4c67b
beside the locked limits, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make handoff``. The run took 112
minutes and ended with exit status 0: the slice's run, release 1.8's top's
run, the ECO and its own run (gba_cluster_eco), then the 21 own checks on the
ECO'd top, two of them new (check-eco-cone, check-eco-mutants). The ECO's
configuration had one record run before it, on the working build, whose
figures the release run met (record 19 of 19); the ECO'd top's DEF, netlist
and GDS of that build equal the release run's.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gba_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed (slice, base top), 2 of 2 (ECO'd top)
   PASS  frozen       6 of 6 items passed (ECO'd top)
   PASS  goals        6 of 6 items passed (ECO'd top)
   PASS  record       17 of 17 items passed (slice), 19 of 19 (base top), 19 of 19 (ECO'd top)
   PASS check-flat-timing      PASS check-timing-agreement   PASS check-ir-cluster
   PASS check-ir-125           PASS check-idle-power         PASS check-partial-power
   PASS check-clock-gating     PASS check-sram-enables       PASS check-cell-mix
   PASS check-scan             PASS check-reset-x            PASS check-wake
   PASS check-floorplan-gba_slice   PASS check-floorplan-gba_cluster   PASS proof-idle-ctrl
   PASS check-model-gba_cluster     PASS check-port-budgets   PASS check-signoff-margins
   PASS check-budget-origin    PASS check-eco-cone           PASS check-eco-mutants
   ci: 21 passed, 0 failed
   build/handoff: 143 files, of which 46 reports tied to their layouts, commit 6b4c67be111a, tree clean

The base layouts are release 1.8's
----------------------------------

The release run rebuilt everything from synthesis. The slice's and release
1.8's top's layouts equal those of R34 byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16), R34 and R35
   * - slice DEF (build/gba_slice/pnr/6_final.def)
     - 77a45a63e0472826, equal
   * - slice netlist (build/gba_slice/pnr/gba_slice_final.v)
     - a0bcef2cdac44d19, equal
   * - slice GDS (build/gba_slice/pnr/gba_slice.gds)
     - 698cd6b390e7016a, equal
   * - release 1.8's top, DEF (build/gba_cluster/pnr/6_final.def)
     - 83e71b9aaa302012, equal
   * - release 1.8's top, netlist (build/gba_cluster/pnr/gba_cluster_final.v)
     - f2491e2d1fb95edf, equal
   * - release 1.8's top, GDS (build/gba_cluster/pnr/gba_cluster.gds)
     - 996517951176fc9b, equal
   * - the ECO'd top, DEF (build/gba_cluster_eco/pnr/6_final.def)
     - 363fc49afbb5f6d9, new
   * - the ECO'd top, netlist (build/gba_cluster_eco/pnr/gba_cluster_final.v)
     - 23f188361618e1ba, new
   * - the ECO'd top, GDS (build/gba_cluster_eco/pnr/gba_cluster.gds)
     - f87e21b455444d97, new

signoff/gba_cluster.toml, now split into the locked limits, the settings
that it shares with the ECO's configuration (signoff/gba_cluster.common.toml)
and its own design and files, gives SIGNOFF PASS on the rebuilt base top with
the same 30 checks as in R34.

The ECO
-------

The stage's log (build/gba_cluster_eco/pnr/logs/5_4_functional_eco.log)
names what its queries found and what it did:

.. code-block:: text

   eco: access start _4369_
   eco: counter 0 clear u_regs._0038_ (inverted), driven by u_regs._0959_
   eco: counter 1 clear u_regs._0044_ (inverted), driven by u_regs._0965_
   eco: counter 2 clear u_regs._0051_ (inverted), driven by u_regs._0972_
   eco: counter 3 clear u_regs._0060_ (true), driven by u_regs._0981_
   eco: counter 4 clear u_regs._0062_ (inverted), driven by u_regs._0983_
   eco: counter 5 clear u_regs._0068_ (inverted), driven by u_regs._0989_
   eco: counter 6 clear u_regs._0074_ (inverted), driven by u_regs._0995_
   eco: counter 7 clear u_regs._0080_ (inverted), driven by u_regs._1001_
   eco: cone before, setup 127.8 ps at SS, hold 50.4 ps at FF
   eco: 20 cells added
   eco: cone placed, setup 89.5 ps at SS, hold 72.0 ps at FF
   eco: 20 new cells placed, at most 1.18 um from their pins' middle; 198 fillers lifted
   eco: 44 nets to route
   eco: cone routed (before extraction), setup 89.6 ps at SS, hold 71.7 ps at FF

Sign-off's frozen check compares the ECO'd top with release 1.8's final DEF
and keeps ports, pins, pin order, outline, clock tree and placement:

.. list-table::
   :header-rows: 1

   * - figure
     - R35
     - bound
   * - cells_added
     - 20
     - 24
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - none set
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 47
     - 56

The stage destroys and routes 44 nets (the nets of the new cells and those
whose loads moved); sign-off counts 47 nets rerouted, three more. Which
three, and why the detailed route touched them, was not looked into. No start cell changed: the stage stops on any start cell that moved or
changed its cell, and none did. The router ended with no violation, and
DRT-1231 did not occur. The fillers lifted around the new cells (198) were
put back in 217 pieces, so the layout holds 19 fillers more than release
1.8's.

The cone's slack
~~~~~~~~~~~~~~~~

check-eco-cone times the cone (each counter's clear, the access start, the
request word's bits that the decode reads, the response register's bits 8
and 9, and the nets of the new cells) on each top's own routed parasitics:

.. code-block:: text

   check-eco-cone (R35):
   before: setup_SS_ps 127.79 u_regs.g_ooo[7].u_ooo_gate.u_icg/ENA hold_FF_ps 21.76 u_bridge.access_wdata[30]$_DFF_P_/SI
   after: setup_SS_ps 87.75 u_regs.g_ooo[7].u_ooo_gate.u_icg/ENA hold_FF_ps 26.64 u_bridge.access_wdata[30]$_DFF_P_/SI
   PASS eco_cone: the cone keeps the routed margins

The cone keeps the routed margins, 15 ps of setup at SS and 11.5 ps of hold
at FF, by far, and the stage's repair did not run. The setup path is the
gate enable of counter 7, which the clear-all now also reaches; hold is set
by a scan hop off the request word's bit 30, whose neighbour bit 8 now drives
a decode gate. The stage's own "cone before" line (127.8 and 50.4 ps) counts
a smaller cone, without the request word's bits. check-eco-cone's failing
case puts 60 fF on the clear-all's net and reads setup at -230.52 ps.

Equivalence and function
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's equiv check proves the ECO'd netlist equal to the patched RTL as
the project's synthesis builds it (make synth-gba_cluster_eco), and its rtl
check the netlist against the patched RTL, both with scan_en at 0 as in the
base configuration. ``make equiv-gba_cluster_eco`` proves the same netlist
equal to the patched RTL, and fails (NOT-EQUIVALENT, exit 1, 83 s on the
working build) on release 1.8's netlist against the patched RTL.

The patched cluster bench passes all 11 runs on the patched RTL, the
synthesized and the ECO'd netlists (gatesim), with 100% of lines and
branches, and catches 28 of 30 drawn mutants and 20 of 20 in control logic;
one of the 30 lies in the register bank and is caught. check-eco-mutants
applies nine hand-made mutants of the patched register bank and passes only
when each makes a run of the ooo, apb or resets tests fail:

.. code-block:: text

   patched: 3 runs pass (+test=ooo +test=apb,+seed=17 +test=resets,+seed=19)
   caught clear_at_any_address
     +test=ooo: ERROR 4478.388 ns cycle 4749 [ooo]: OOO_COUNT_0 is 0, the model counted 9
     +test=apb +seed=17: ERROR 3514.715 ns cycle 3727 [apb]: apb read of 024 gave 00000000, expected 00000001
   caught clear_drops_increment
     +test=ooo: ERROR 3193.388 ns cycle 3386 [ooo]: OOO_COUNT_1 is 6, the model counted 7
   caught clear_gate_without_counter_3
     +test=ooo: ERROR 3263.388 ns cycle 3461 [ooo]: OOO_COUNT_3 is 33, the model counted 7
     +test=apb +seed=17: ERROR 3994.715 ns cycle 4236 [apb]: OOO_COUNT_3 is 3, the model counted 0
   caught clear_on_read
     +test=ooo: ERROR 4478.388 ns cycle 4749 [ooo]: OOO_COUNT_0 is 0, the model counted 9
   caught clear_without_access
     +test=ooo: ERROR 3158.388 ns cycle 3349 [ooo]: OOO_COUNT_0 is 0, the model counted 7
     +test=resets +seed=19: ERROR 13706.536 ns cycle 14535 [resets]: OOO_COUNT_0 is 0, the model counted 3
   caught clear_without_data
     +test=ooo: ERROR 4478.388 ns cycle 4749 [ooo]: OOO_COUNT_0 is 0, the model counted 9
     +test=apb +seed=17: ERROR 4864.715 ns cycle 5159 [apb]: OOO_COUNT_0 is 0, the model counted 3
   caught clear_without_strobe
     +test=ooo: ERROR 4478.388 ns cycle 4749 [ooo]: OOO_COUNT_0 is 0, the model counted 9
     +test=apb +seed=17: ERROR 4459.715 ns cycle 4729 [apb]: OOO_COUNT_0 is 0, the model counted 3
   caught ctrl_bit_8_stored
     +test=ooo: ERROR 2408.388 ns cycle 2554 [ooo]: apb read of 004 gave 00000100, expected 00000000
     +test=apb +seed=17: ERROR 1269.715 ns cycle 1346 [apb]: apb read of 004 gave 0000011e, expected 0000001e
   caught id_version_1
     +test=apb +seed=17: ERROR 119.715 ns cycle 127 [apb]: apb read of 000 gave 47420104, expected 47420204
     +test=resets +seed=19: ERROR 296.536 ns cycle 314 [resets]: apb read of 000 gave 47420104, expected 47420204
   PASS check-eco-mutants: 9 of 9 mutants caught in 17 s

Mission targets on the ECO'd top
--------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - check and report (package file where there is one)
     - release 1.8 (R34)
     - release 1.9 (R35)
   * - sign-off, release bars
     - signoff/LEVEL.toml (signoff/LEVEL/report.json)
     - PASS, 29 and 30 checks
     - PASS, 29, 30 (base top) and 31 (ECO'd top) checks
   * - the ECO frozen
     - sign-off's frozen and goals checks of gba_cluster_eco
     - n/a
     - 20 cells added, 0 removed, resized or moved, 47 nets rerouted
   * - setup and hold margins of each level's sign-off
     - check-signoff-margins (signoff/worst_paths.txt)
     - setup at SS +10.66 and +15.29 ps, hold at FF +10.92 and +11.55 ps
     - setup at SS +10.66 and +15.28 ps, hold at FF +10.92 and +11.55 ps
   * - flat timing, 10 ps of setup and hold
     - check-flat-timing (flat_timing/MODE_CORNER.rpt)
     - setup +10.6 (slices), +15.2 (top), +38.0 ps (crossings); hold at FF +10.9, +11.6, +11.4 ps
     - setup +10.6, +15.2, +38.2 ps; hold at FF +10.9, +11.6, +11.4 ps
   * - the top's shift setup at SS
     - sign-off (signoff/worst_paths.txt)
     - +218.25 ps
     - +169.61 ps (u_bridge.access_addr[0] to response_rdata[25])
   * - the ECO's cone
     - check-eco-cone
     - n/a
     - setup +87.75 ps (127.79 before), hold +26.64 ps (21.76 before)
   * - slice pins within their budgets
     - check-port-budgets (budgets/census.txt)
     - within at every pin of every copy; link inputs 630.38 ps against 675 ps
     - within at every pin of every copy; link inputs 630.47 ps
   * - the flow's routed timing against sign-off's
     - check-timing-agreement (its log in the run)
     - 0.47 ps at most; port paths 1.47 ps
     - 0.45 ps at most; port paths 1.47 ps; the routed hold passes' largest losses -0.02 (slice) and 1.26 ps (top), as R34's
   * - idle and partial power
     - check-idle-power, check-partial-power (power/LOAD.txt)
     - 1.389 and 18.910 mW, 1.96% and 26.62% of 71.040 mW
     - the same to the last digit
   * - cluster leakage at SS
     - sign-off (signoff/LEVEL/report.json)
     - 0.450 mW
     - 0.450 mW (top 0.06510 mW, 0.06506 in R34)
   * - static IR
     - check-ir-cluster, check-ir-125 (ir_cluster/ir_cluster.rpt, ir_125/LEVEL/ir_125.result)
     - VDD 1.435%, VSS 1.480%; parts 0.539% and 1.367% (VDD)
     - the same
   * - IR at the workload
     - sign-off
     - 0.41% and 1.52%
     - 0.41% and 1.52%
   * - the top's timing models, func and shift
     - check-model-gba_cluster (gba_cluster/model_vs_routed.txt)
     - 102 figures within; clock to output 2.4 ps
     - 102 figures within; clock to output 2.4 ps
   * - the port budgets' origin
     - check-budget-origin (gba_LEVEL/gba_LEVEL_origin.txt)
     - sign-off's register in all 12 SDCs
     - sign-off's register in all 12 SDCs; at FF clk now g_stream[1].u_hop3.u_skid.head_data[54]
   * - cells, hold buffers, SLVT share
     - sign-off (placed_cells), the netlists' hold instances, check-cell-mix (cells/LEVEL.counts)
     - 182,705 cells (30,225 top), 6,871 hold buffers, SLVT 0%
     - 182,725 cells (30,245 top), 6,871 hold buffers, SLVT 0%
   * - throughput
     - sign-off (bench figures)
     - 1.0000 beats a cycle, 32.0 rows a cycle
     - the same
   * - mutants and coverage
     - sign-off; check-eco-mutants
     - slice 30 and 20, top 28 and 20; 100%
     - the same; 9 of 9 hand-made mutants of the patched register bank
   * - clock gating, SRAM enables, scan, reset, wake, floorplans, the idle controller's proof
     - the checks of those names
     - all pass; flops behind gates 98.6% and 96.5%, all 20 chains, wake at edge 4
     - the same, on the ECO'd top with the patched benches

The package
-----------

``make handoff`` built build/handoff/ from the ECO'd top: 143 files and
MANIFEST.txt, which names commit 6b4c67b with a clean tree and the verdicts
"gba_slice PASS, gba_cluster_eco PASS". Its folders:

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - content
   * - gba_cluster
     - 27
     - the ECO'd top's GDS, abstract, netlist, SPEF at SS, TT and FF, models
       in func and shift at each corner, the SDC of each mode and corner with
       their origin, the bump map, the model comparison, the abstract's and
       the scan chains' reports
   * - gba_slice
     - 17
     - the slice's views and SDCs, release 1.8's
   * - power, activity
     - 12, 6
     - idle, partial and sustained power of the patched bench's runs on the
       ECO'd top's netlist, with their activity files
   * - ir_cluster, ir_125, ir_workload
     - 18, 20, 10
     - static IR at 1.25 times full load, both checks, and sign-off's IR at
       the workload
   * - flat_timing, budgets, cells
     - 16, 4, 4
     - flat timing in func and shift at SS and FF, the budget census, the
       cell counts
   * - signoff
     - 6
     - each level's sign-off report and power log (gba_cluster: the ECO'd
       top's run), and the worst paths
   * - doc
     - 3
     - specification, interface, integration notes

Against R34's package, 43 files are equal and 100 differ. Equal: the slice's
GDS, abstract, netlist, models and SDCs, its origin and cell counts, the bump
map, the top's SDCs at SS and TT, the scan chains' report, the two drop maps,
the slice's IR reports and the func results of flat timing. Differing: the
top's layout, netlist, SPEF, abstract (its M3 to M7 obstructions at the
spine's west end), models, FF SDCs (another reference register for clk) and
their reports; the power and IR reports and activity files, all made on the
ECO'd top; the slice's SPEF copies, in their date line only; the documents;
and 41 sidecars, whose digests follow the files above.
The integration notes read every figure from this package (the notes' new
section "What changed in release 1.9" and 71 figures moved, nearly all by
0.3 ps or less).

Failing cases
-------------

Every own check's failing case was run on a copy of R35's build, in a clone
of 6b4c67b, with the release run's check settings (``MEASURE_STAGE=routed
FLAT_STAGE=signoff`` and the routed netlists, the top's the ECO'd one). 30 of
the 31 case targets ended as they must, each with its check failing, among
them the new ones: check-eco-cone with 60 fF on the clear-all's net (setup
-230.52 ps) and check-eco-mutants with a mutant that changes only a comment
(survives, so the check fails). check-handoff-case did not run: its case
definition escaped the shell's dollar signs twice, and its first case stopped
on a shell syntax error, which the target reported as a failure. b29cffe
escapes them once; run again on the same build copy, the target's two cases
each stop make handoff on the one report that they change, a power report
made from the slice's placed netlist and one made from release 1.8's top:

.. code-block:: text

   FAIL handoff: power/idle.txt was made from another gba_slice/gba_slice.v than build/handoff_case/slice_placed/package/gba_slice/gba_slice.v (5b1b812cbdf2 against a0bcef2cdac4); remake it: rm -f build/handoff_case/slice_placed/measure/power/idle.txt && make check-idle-power MEASURE_STAGE=routed
   make handoff stops on power/idle.txt made from build/gba_slice/pnr/gba_slice_placed.v, as it must
   FAIL handoff: power/partial.txt was made from another gba_cluster/gba_cluster.v than build/handoff_case/base_top/package/gba_cluster/gba_cluster.v (f2491e2d1fb9 against 23f188361618); remake it: rm -f build/handoff_case/base_top/measure/power/partial.txt && make check-partial-power MEASURE_STAGE=routed
   make handoff stops on power/partial.txt made from build/gba_cluster/pnr/gba_cluster_final.v, as it must

make equiv-gba_cluster_eco was seen to fail (NOT-EQUIVALENT, exit 1) on
release 1.8's netlist against the patched RTL, by hand on the working build.

CI
--

``.ci/run`` with an empty home folder passed on a clean checkout of 4817d4d
(14 checks, none failed, 23 minutes while the ECO's record run used eight
threads beside it) and on a clean checkout of 6b4c67b, the release commit
(14 checks, none failed, 21 minutes; it shared the machine with the failing
cases for its first seven). The patched top's bench, coverage and mutants
(function-gba_cluster_eco) took 935 s of it, the lock and design check of the
frozen top 11 s. CI's time stays near the 18 to 19 minutes of R33 and R34,
which ran the frozen top's whole function check instead. Later commits fix
check-handoff-case's definition, which CI does not run, and change documents
and records; CI passed again on a clean checkout of 251c437, which adds this
record (14 checks, none failed, 20 minutes on an otherwise idle machine).

Not checked
-----------

- The ECO stage finds the counters' clears by the structure of release
  1.8's netlist: each gate enable's OR, the term beside the tap bits, and in
  it the input other than the synchronized reset. Counter 3's clear comes in
  the other polarity from the other seven's, which the stage handles. It
  stops with an error where the structure is not found; another synthesis of
  the base would need the query looked at again. Sign-off's equiv and rtl
  checks prove the result, not the query.
- The clear-all's decode leaves out the reset, which clears the counts and
  opens their gates by itself; sign-off's equiv proves the registers' next
  state equal to the patched RTL's, which qualifies the clear by the reset.
  The crossing check passes with the decode qualified by the access start.
- check-eco-cone guards func setup at SS and hold at FF. In shift at SS the
  top's worst path lost 48.64 ps (+218.25 to +169.61 ps), a crossing from
  u_bridge.access_addr[0] to u_bridge.response_rdata[25] under the 943 ps
  bound, because the decode taps that register's output; check-signoff-margins
  and flat timing cover it.
- The stage puts back the fillers it lifted in more pieces (198 lifted, 217
  placed); their count is not bounded.
- The sign-off command's mutants check drew one mutant in the register bank
  (caught). The hand-made mutants of check-eco-mutants cover the new logic;
  a mutant of the ECO'd netlist itself was not run.
- designs/gba_cluster_eco.json names its patched files under build/eco, so
  the ECO's configuration needs the build folder at build/.
- The scan bench runs unpatched: it reads SLICE_STATE only.
- make equiv-gba_cluster_eco's failing case (release 1.8's netlist against
  the patched RTL) was run by hand on the working build and has no make
  target.
- Older items stand as in R34's record: the slice has func models only, the
  models' minimum period and pulse width are not compared, sidecars tie
  reports to layout files only, and scan chain 16 starts on a
  synchronizer's first stage.
