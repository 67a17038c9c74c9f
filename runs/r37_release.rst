R37 release run 2.0: the top laid out from its RTL, link ready held in reset
============================================================================

Release 2.0 holds link{i}_ready at 0 at every edge at which slice i samples
its reset low, and lays the top out from its RTL, which now holds release
1.9's register bank (CTRL bit 8 clears every OOO_COUNT_i, ID reads
0x47420204). The top's setup and hold repairs keep the slice budgets and the
routed pass sizes the scan enable's buffers for sign-off's slew limit
(R36). A fresh clone of commit 71db2a8 beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff`` and then
``make handoff``, from 23:57 to 00:56 UTC, 60 minutes, both with exit status
0: the slice's run, the top's run, then the 20 own checks.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed (slice, top)
   PASS  record       17 of 17 items passed (slice), 19 of 19 (top)
   PASS  electrical   13 of 13 items passed (top)
   PASS check-flat-timing      PASS check-timing-agreement   PASS check-ir-cluster
   PASS check-ir-125           PASS check-idle-power         PASS check-partial-power
   PASS check-clock-gating     PASS check-sram-enables       PASS check-cell-mix
   PASS check-scan             PASS check-reset-x            PASS check-wake
   PASS check-floorplan-gba_slice   PASS check-floorplan-gba_cluster   PASS proof-idle-ctrl
   PASS check-model-gba_cluster     PASS check-port-budgets   PASS check-signoff-margins
   PASS check-budget-origin    PASS check-regs-mutants
   ci: 20 passed, 0 failed
   build/handoff: 143 files, of which 46 reports tied to their layouts, commit 71db2a846549, tree clean

The layouts
-----------

The slice's layout equals R34's, and the top's equals that of R36's record
run, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16)
   * - slice DEF (build/gba_slice/pnr/6_final.def)
     - 77a45a63e0472826, equal to R34's
   * - slice netlist (build/gba_slice/pnr/gba_slice_final.v)
     - a0bcef2cdac44d19, equal to R34's
   * - slice GDS (build/gba_slice/pnr/gba_slice.gds)
     - 698cd6b390e7016a, equal to R34's
   * - top DEF (build/gba_cluster/pnr/6_final.def)
     - 9afef807d2c73c29, equal to R36's record run
   * - top netlist (build/gba_cluster/pnr/gba_cluster_final.v)
     - baa2df5bbb861d47, equal to R36's record run
   * - top GDS (build/gba_cluster/pnr/gba_cluster.gds)
     - 3a9eee700c8a6223, equal to R36's record run

The top's sign-off lists 98 constant outputs, the 96 tdata bits 208 to 255
of both streams among them, each by name.

Checks by target
----------------

.. list-table::
   :header-rows: 1

   * - target
     - check and report (package file where there is one)
     - release 1.9 (R35, the ECO'd top)
     - release 2.0 (R37)
   * - sign-off, release bars
     - signoff/LEVEL.toml (signoff/LEVEL/report.json)
     - PASS, 29, 30 (base top) and 31 (ECO'd top) checks
     - PASS, 29 and 30 checks
   * - setup and hold margins of each level's sign-off
     - check-signoff-margins (signoff/worst_paths.txt)
     - setup at SS +10.66 and +15.28 ps, hold at FF +10.92 and +11.55 ps
     - setup at SS +10.66 and +16.02 ps, hold at FF +10.92 and +11.50 ps
   * - the top's shift setup at SS
     - sign-off (signoff/worst_paths.txt)
     - +169.61 ps
     - +53.06 ps, u_bridge.access_addr[4] to u_regs.g_ooo[6].total[20] under
       the 943 ps crossing bound
   * - flat timing, 10 ps of setup and hold
     - check-flat-timing (flat_timing/MODE_CORNER.rpt)
     - setup +10.6 ps, hold at FF +10.9 ps
     - setup +10.6 ps (func) and +53.1 ps (shift), hold at FF +10.9 ps
   * - slice pins within their budgets
     - check-port-budgets (budgets/census.txt)
     - within at every pin of every copy; link inputs 630.47 ps
     - within at every pin of every copy; link inputs 671.08 ps, in_ready
       420.07 ps, held inputs' minimum at FF met
   * - the flow's routed timing against sign-off's
     - check-timing-agreement (its log in the run)
     - 0.45 ps at most; port paths 1.47 ps
     - 0.49 ps at most (top); port paths 1.47 ps (slice), 0.75 ps (top)
   * - slice floorplan
     - check-floorplan-gba_slice
     - 54.1% placed, the start not judged
     - 52.9% at the start (limit 52 to 54%), 54.1% placed
   * - idle and partial power
     - check-idle-power, check-partial-power (power/LOAD.txt)
     - 1.389 and 18.910 mW, 1.96% and 26.62% of 71.040 mW
     - 1.392 and 18.810 mW, 1.97% and 26.57% of 70.800 mW
   * - cluster leakage at SS
     - sign-off (signoff/LEVEL/report.json)
     - 0.450 mW
     - 0.448 mW (top 0.06301 mW)
   * - static IR
     - check-ir-cluster, check-ir-125 (ir_cluster/ir_cluster.rpt, ir_125/LEVEL/ir_125.result)
     - VDD 1.435%, VSS 1.480%; parts 0.539% and 1.367% (VDD)
     - VDD 1.434%, VSS 1.481%; parts 0.539% and 1.333% (VDD); at 1.25
       times full load on the abstract VDD 2.794%, VSS 2.807%
   * - IR at the workload
     - sign-off
     - 0.41% and 1.52%
     - 0.41% and 1.52%
   * - the top's timing models, func and shift
     - check-model-gba_cluster (gba_cluster/model_vs_routed.txt)
     - 102 figures within; clock to output 2.4 ps
     - 102 figures within; clock to output 1.9 ps
   * - the port budgets' origin
     - check-budget-origin (gba_LEVEL/gba_LEVEL_origin.txt)
     - sign-off's register in all 12 SDCs
     - sign-off's register in all 12 SDCs, means within 0.5 ps
   * - cells, hold buffers, SLVT share
     - sign-off (placed_cells), the netlists' hold instances, check-cell-mix (cells/LEVEL.counts)
     - 182,725 cells (30,245 top), 6,871 hold buffers, SLVT 0%
     - 183,022 cells (30,542 top), 7,925 hold buffers (402 a slice, 4,709
       top), SLVT 0%
   * - throughput
     - sign-off (bench figures)
     - 1.0000 beats a cycle, 32.0 rows a cycle
     - the same
   * - link ready in reset
     - sign-off's bench check, resets run; check-reset-x
     - link{i}_ready 1 at edge A + 2, the held beat lost (not checked)
     - 0 from A + 2 to R + 2 in every reset, six held-beat trials on all
       eight links each taken at R + 3; link ready known after edge A + 1
       on the RTL and the netlists
   * - mutants and coverage
     - sign-off; check-regs-mutants
     - slice 30 and 20, top 28 and 20; 100%; 9 of 9 hand-made mutants
     - the same; 9 of 9 hand-made mutants of rtl/gba_regs.sv
   * - clock gating, SRAM enables, scan, reset, wake, floorplans, the idle controller's proof
     - the checks of those names
     - all pass; flops behind gates 98.6% and 96.5%, all 20 chains, wake at edge 4
     - the same

The top's hold buffers rose from 3,655 to 4,709 with its new layout, and its
cells from 30,245 to 30,542, 297 more. Sustained standard-cell power fell
from 71.040 to 70.800 mW. The worst shift path of the top now runs from the
bridge's request word into a counter's clear, the decode of CTRL bit 8 that
the RTL now synthesizes. In func the same path keeps +53.1 ps under the
same bound, above the top's worst func path (+16.0 ps). Flat timing gives
+10.6 and +53.1 ps of setup at SS in func and shift, and +10.9 ps of hold at
FF in both (flat_timing/MODE_CORNER.rpt).

Report excerpts
---------------

The top's worst paths from the package's signoff/worst_paths.txt (slack in
ps; the slice's lines equal R35's):

.. code-block:: text

   func   SS      setup         16.02    0   pass    u_regs.ooo_tap[6][0]$_DFF_P_/QN                     u_regs.g_ooo[6].total[31]$_SDFF_PP0_/D
   func   SS      hold          15.00    0   pass    g_slice[4].u_slice/ooo_count[1]                     u_regs.ooo_tap[4][1]$_DFF_P_/D
   func   FF      hold          11.50    0   pass    g_stream[1].u_hop3.u_skid.tail_data[63]$_DFF_P_/QN  g_stream[1].u_hop3.u_skid.head_data[47]$_DFF_P_/SI
   shift  SS      setup         53.06    0   pass    u_bridge.access_addr[4]$_DFF_P_/QN                  u_regs.g_ooo[6].total[20]$_SDFF_PP0_/D

check-port-budgets on sign-off's parasitics (build/checks/budget_census/signoff/verdict.txt;
groups that the top pads are reported and not judged for hold):

.. code-block:: text

   func   setup  SS     link_inputs     675.0    671.08  g_slice[7].u_slice     in_value[43]         3.92  within
   func   setup  SS     in_ready        450.0    420.07  g_slice[7].u_slice     in_ready            29.93  within
   func   hold   FF     held_inputs      55.0     71.78  g_slice[7].u_slice     out_ready           16.78  within
   func   hold   FF     link_inputs       0.0     -3.36  g_slice[3].u_slice     in_key[128]         -3.36  top pads
   shift  setup  SS     link_inputs    3205.0   3201.08  g_slice[7].u_slice     in_value[43]         3.92  within
   PASS budget_census

Power and IR from the own checks' reports:

.. code-block:: text

   PASS idle_power_ratio: idle 1.392 mW of full load 70.800 mW, 1.97% (limit 12%), routed netlists
   PASS partial_power_ratio: partial 18.810 mW of full load 70.800 mW, 26.57% (limit 35%), routed netlists
   PASS ir_cluster: VDD 1.434% (top 1.333%, slice 0.539%), VSS 1.481% (top 1.107%, slice 0.512%), limit 3%, shares 2.25% and 0.75%
   PASS utilization: 52.9% at the start (16630 cells of the netlist, the SRAMs among them and 4867 flops at their scan twins' size; limit 52 to 54%), 54.1% placed

The package
-----------

``make handoff`` built build/handoff/ from the routed top: 143 files and
MANIFEST.txt, which names commit 71db2a8 with a clean tree and the verdicts
"gba_slice PASS, gba_cluster PASS". Every package report's sidecar ties it to
the release's layout files. The integration notes read every figure from this
package; the notes that do so came after the release commit (f248689), so
the package's doc/ holds those of release 1.9.

Failing cases
-------------

Every own check's failing case (29 targets; those of the ECO's checks are no
longer built) was run on a copy of R37's build, in a clone of 71db2a8, with
the release run's check settings (``MEASURE_STAGE=routed FLAT_STAGE=signoff``
and the routed netlists). In the copy, make's dates rebuilt the top from its
recovery stage on: DEF, netlist and GDS came out equal to the release run's,
and the package's reports then counted as older than the layouts. 27 targets
ended as they must at once, the new slice floorplan case among them (25.6% at
the start). Two did not:

- check-reset-x-case: check-reset-x failed on the edited netlists, as it
  must (RESET X FAIL, 9,139 four-state checks, "in_ready x" from the slice X
  monitor on all eight copies), but the target looked for "link ready is
  xxxxxxxx", which the bench no longer prints, since the gate holds the
  cluster port at 0 through the reset. e2a1b81 makes the target look for the
  monitor's message; run again on the copy, it passes.
- check-handoff-case stopped on the first report older than the rebuilt
  layouts, before its cases. With the 20 own checks run again on the copy
  (all pass), its two cases each stop make handoff on the one report that
  they change, a power report made from the slice's placed netlist and one
  made from the top's synthesized netlist:

.. code-block:: text

   make handoff stops on power/idle.txt made from build/gba_slice/pnr/gba_slice_placed.v, as it must
   make handoff stops on power/partial.txt made from build/gba_cluster/synth/gba_cluster.v, as it must

check-regs-mutants-case (a mutant that changes only a comment survives, so the
check fails) ended as it must, as it had on R36's build. The patched bench's
check that link ready is 0 from A + 2 was seen to fail on the RTL before the
gate, in its resets run on the working tree: link0_ready to link5_ready at 1
at edge A + 2 of the first reset, then rows of the lost beats, until the
bench's limit of ten errors (BENCH FAIL).

CI
--

``.ci/run`` with an empty home folder passed on a clean checkout of 71db2a8,
the release commit (13 checks, none failed, 1,291 s, while the release run
used eight threads beside it). CI runs 13 checks where R35 ran 14: the
design check of release 1.8's frozen top is gone, and function-gba_cluster
checks the top that ships. It passed again on a clean checkout of 73ebca8,
which adds this record and the release's documents and fixes
check-reset-x-case (13 checks, none failed, 1,110 s on an otherwise idle
machine).

Not checked
-----------

- The link inputs keep 3.92 ps of their budget at sign-off, under the 5 ps
  port allowance that the recovery's 17 ps include; the recovery's reading
  of a slice pin moves against the census between builds (8.7 to 11.7 ps on
  R36's tops).
- The top's hold buffers were not split by kind of path (make hold-census
  was not run).
- The slice's throughput for groups of mixed length is derived from the hold
  rule; no bench run measures it.
- The held-beat case relies on link ready at edges A and A + 1, and the
  bench's earlier reset cases let a sender withdraw its beat during rst_n.
- The drop maps in doc/images were not compared with the run's.
- The ECO's scripts and patches kept in the tree were not run.
- Older items stand as in R34's record: the slice has func models only, the
  models' minimum period and pulse width are not compared, sidecars tie
  reports to layout files only, and scan chain 16 starts on a
  synchronizer's first stage.
