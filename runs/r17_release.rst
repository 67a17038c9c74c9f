R17 release run 1.1: make signoff and make handoff from a clean checkout
==========================================================================

A fresh clone of commit a87ade8, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make handoff``, as R15 did for release
1.0. The first built both levels from the RTL to GDS, ran each level's whole
sign-off run under the release bars (``signoff run ... --release``, with
runs/signoff.csv as R13 recorded it and no signoff/pending), and ran the
project's own checks on the routed layouts, check-ir-cluster among them. It
took 60 minutes and ended with exit status 0. Both levels' DEF came out with
the same SHA-256 as in R15 (and R13). ``make handoff`` then built
build/handoff/ with 69 files and MANIFEST.txt in 3 s.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing: worst setup 29.0 ps, worst hold 10.0 ps, signoff netlists
   PASS ir_cluster: VDD 1.425% (top 1.221%, slice 0.502%), VSS 1.492% (top 1.039%, slice 0.506%), limit 3%, shares 2.25% and 0.75%
   PASS ir_125: VDD 2.795%, VSS 2.830% (limit 3%), power saif:sustained.saif, on 6_final.odb, 6_final.odb
     note: gba_cluster VDD 2.294% is above its share of 2.25%
     note: gba_cluster VSS 2.335% is above its share of 2.25%
   PASS idle_power_ratio: idle 1.625 mW of full load 75.400 mW, 2.16% (limit 12%), routed netlists
   PASS partial_power_ratio: partial 20.110 mW of full load 75.400 mW, 26.67% (limit 35%), routed netlists
   PASS model_vs_routed: 24 figures within their limits at SS, TT, FF
   build/handoff: 69 files, commit a87ade86be6d, tree clean
   ci: 15 passed, 0 failed

The other own checks (clock gating, SRAM enables, cell mix, scan shift,
four-state reset, wake-up, both floorplan checks, the idle controller's
proof) passed as well, with the same figures as in R15. Sign-off's figures
are those of R15 to the last digit: setup +46.2 and +38.2 ps at SS, hold
+10.0 and +10.3 ps at FF, power 20.76 and 175.30 mW, IR at the workload
0.39% and 1.55%, for the slice and the top.

The failing cases of the IR checks ran on the R15 layouts, which are the
same, at commit a87ade8: check-ir-cluster-case (a slice grid without its M8
to M9 vias: the solve finds the slices cut off from the feed),
check-ir-cluster-case-scope (a power table without the slices: no slice copy
has power), check-ir-cluster-case-feed (the west column of bumps alone: VDD
83.6%, over the limit and the top's share), check-ir-125-case and
check-ir-125-case-scope. Each failed the check as it should. CI (``.ci/run``
with an empty home folder) on clean clones of a87ade8 and of 43d984e, which
adds the IR study's last variant and documents: 13 passed, none failed, in
18 minutes each.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times full load
     - R15 (release 1.0)
     - R17 (release 1.1)
   * - whole cluster with every slice's own grid, VDD and VSS (check-ir-cluster)
     - not measured
     - 1.425% and 1.492%
   * - top's part on that solve
     - not measured
     - 1.221% and 1.039%
   * - slice's part on that solve
     - not measured
     - 0.502% and 0.506%
   * - check-ir-125, top on the slice abstract
     - 2.325% and 2.367% (feed at points)
     - 2.294% and 2.335% (feed at the derived pads)
   * - check-ir-125, slice fed over its M9 pins
     - 0.501% and 0.495%
     - 0.501% and 0.495%
   * - check-ir-125, levels added
     - 2.826% and 2.862%
     - 2.795% and 2.830%
   * - sign-off at the workload, slice and top (worse rail)
     - 0.39% and 1.55%
     - 0.39% and 1.55%
   * - limit the exit criterion reads
     - check-ir-125, levels added
     - check-ir-cluster, whole cluster
   * - pending rows
     - ir_125_top_share (the top's part above its share)
     - none
   * - layouts
     - R13's
     - unchanged, same DEF SHA-256 at both levels

The hand-off package gains ir_cluster/ (report, set-up of both solves, the
voltages and sources of both rails and the two drop maps). Its doc/ holds the
documents of commit a87ade8; the specification's derivation of the bump pad,
the integration notes' IR section and this record were committed after the
run, and change documents only.
