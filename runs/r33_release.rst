R33 release run 1.7: make signoff and make handoff from a clean checkout
========================================================================

Release 1.7 splits the link inputs' hold padding anew with the slice's link
registers at their clock's mean, derives the link budget again (675 ps, no
miss) and times the top's power recovery against the slice budgets (R31,
R32). A fresh clone of commit 2244e7c, with an empty build folder and an
empty home folder, ran ``make signoff`` and then ``make handoff``. Both levels
were built from the RTL to GDS, each level's whole sign-off run ran under the
release bars (``--release``, with runs/signoff.csv as R32's record run
renewed it and no signoff/pending), and the project's own checks ran on the
routed layouts. It took 73 minutes and ended with exit status 0; a copy of
the working build ran the failing cases on the machine at the same time.
``make handoff`` built build/handoff/ with 69 files and a MANIFEST.txt that
names 2244e7c with a clean tree.

.. code-block:: text

   SIGNOFF PASS gba_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed (slice), 19 of 19 (top)
   PASS check-flat-timing      PASS check-timing-agreement   PASS check-ir-cluster
   PASS check-ir-125           PASS check-idle-power         PASS check-partial-power
   PASS check-clock-gating     PASS check-sram-enables       PASS check-cell-mix
   PASS check-scan             PASS check-reset-x            PASS check-wake
   PASS check-floorplan-gba_slice   PASS check-floorplan-gba_cluster   PASS proof-idle-ctrl
   PASS check-model-gba_cluster     PASS check-port-budgets   PASS check-signoff-margins
   ci: 18 passed, 0 failed
   build/handoff: 69 files, commit 2244e7c31899, tree clean

The sign-off command's lock check is not applicable in a clone without the
locked limits beside it; ``make lock`` passes in the working checkout.

The layouts are R32's
---------------------

The release run rebuilt everything from synthesis. Its layouts equal those of
R32's record run at 5a6795c; the commits between change the record and
documents.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (R32's record run and R33)
   * - gba_slice 6_final.def
     - 77a45a63e0472826018e873a2827d7d3556cd82730cdae245fe1e0c643cf72f3
   * - gba_slice_final.v
     - a0bcef2cdac44d195d997201e5f58ce734e814eed00a724fd105792c4dc0c4a1
   * - gba_cluster 6_final.def
     - 83e71b9aaa302012c4a86cec0177ffcbc17156ad2a20718ac67d728b0916fc6d
   * - gba_cluster_final.v
     - f2491e2d1fb95edf39c123b41ffa21c695aeadf9387d69cb7c5656568a9a0fa8
   * - gba_slice.gds
     - 698cd6b390e7016a83abaa3cd90fc4203cf6e14bd4214b1ebd4cce72a60071e0
   * - gba_cluster.gds
     - 996517951176fc9bba65b45912e78a77e8cd650780d0730d0c4a6992534e4f4d

Checks by target
----------------

.. list-table::
   :header-rows: 1

   * - target
     - check and report
     - R33
   * - sign-off, both levels, release bars
     - signoff/gba_slice.toml and gba_cluster.toml (report.json)
     - PASS, 28 and 29 checks
   * - setup and hold margins of each level's sign-off
     - check-signoff-margins (report.json of both levels)
     - setup at SS +10.66 and +15.29 ps, hold at FF +10.92 and +11.55 ps
   * - flat timing, 10 ps of setup and hold
     - check-flat-timing (checks/flat_timing/signoff)
     - setup +10.6 ps (slices), +15.2 (top), +38.0 (crossings); hold at FF
       +10.9, +11.6, +11.4 ps
   * - slice pins within their budgets
     - check-port-budgets (checks/budget_census/signoff/census.txt)
     - every group within at every pin of every copy, no group listed; link
       inputs 630.4 ps against 675 ps
   * - the flow's routed timing against sign-off's
     - check-timing-agreement (checks/agreement)
     - within, 0.47 ps at most; port paths 1.47 ps; the routed hold passes'
       largest losses none (slice) and 1.26 ps (top)
   * - idle and partial power
     - check-idle-power, check-partial-power (checks/targets/routed/power)
     - 1.389 and 18.910 mW, 1.96% and 26.62% of 71.040 mW
   * - static IR
     - check-ir-cluster, check-ir-125 (checks/ir_cluster, checks/ir_125)
     - VDD 1.435%, VSS 1.480%
   * - the top's timing models against the routed top
     - check-model-gba_cluster (routed_views/model_vs_routed.txt)
     - 24 figures within; clock to output 2.4 ps
   * - clock gating, SRAM enables, cell mix, scan, reset, wake, floorplans,
       the idle controller's proof
     - the checks of those names
     - all pass, SLVT 0%

Every own check's failing case was run on a copy of R32's record build,
whose layouts are these, with the release run's check settings
(``MEASURE_STAGE=routed FLAT_STAGE=signoff`` and the routed netlists): all 26
case targets ended as they must, each with its check failing, among them the
port budgets' cases (a stream output and a link input 1 ps past their
budgets) and the SRAM clock case with its new input FIFO feed.

CI
--

``.ci/run`` with an empty home folder passed on a clean checkout of 5a6795c
(13 checks, none failed, 22 minutes while R32's record run shared the
machine), and on a clean checkout of ebe0401, which adds the record and this
release's documents (13 checks, none failed, 20 minutes). Later commits
change documents only.

Not checked
-----------

The census, hold census, slice-pin reading and power census figures of the
release are those of R32's record run, whose layouts are the same files;
they were not run again on R33's own build. The integration notes keep
release 1.6's figures where they say so.
