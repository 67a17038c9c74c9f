R27 release run 1.5: make signoff and make handoff from a clean checkout
========================================================================

Release 1.5 changes no RTL, constraint value, limit or layout. It removes
leftovers from the flow and scripts (c841350, 35159e3), extends
check-timing-agreement to shift and TT (51563b2) and brings the documents up
to date. A fresh clone of commit 274828b, with an empty build folder and an
empty home folder, ran ``make signoff`` and then ``make handoff``. Both levels
were built from the RTL to GDS, each level's whole sign-off run ran under the
release bars (``--release``, with runs/signoff.csv as R25 renewed it and no
signoff/pending), and the project's own checks ran on the routed layouts. It
took 58 minutes and ended with exit status 0. ``make handoff`` built
build/handoff/ with 69 files and a MANIFEST.txt that names 274828b with a
clean tree.

.. code-block:: text

   SIGNOFF PASS gba_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed (slice), 19 of 19 (top)
   PASS flat_timing: worst setup 10.5 ps (margin 10 ps), worst hold 10.6 ps (margin 10 ps), signoff netlists
   PASS timing_agreement
   PASS ir_cluster: VDD 1.407% (top 1.206%, slice 0.501%), VSS 1.406% (top 1.007%, slice 0.455%), limit 3%, shares 2.25% and 0.75%
   PASS ir_125: VDD 2.754%, VSS 2.739% (limit 3%), power saif:sustained.saif, on 6_final.odb, 6_final.odb
   PASS idle_power_ratio: idle 1.433 mW of full load 71.070 mW, 2.02% (limit 12%), routed netlists
   PASS partial_power_ratio: partial 18.900 mW of full load 71.070 mW, 26.59% (limit 35%), routed netlists
   PASS model_vs_routed: 24 figures within their limits at SS, TT, FF
   build/handoff: 69 files, commit 274828b69223, tree clean
   ci: 16 passed, 0 failed

The sign-off command's lock check is not applicable in a clone without the
locked limits beside it; ``make lock`` passes in the working checkout.

The layouts did not move
------------------------

The leftover removal changed flow scripts and make rules, so every stage's
digest changed and the release run rebuilt everything from synthesis on. Its
layouts were compared with a clean rebuild of the released commit 0818d36
(a fresh clone, ``make gds-gba_slice routed-views-gba_slice`` and then
``make gds-gba_cluster``, empty home folder), and with a rebuild of 5538d14,
the cleaned flow before the documents, made the same way. All three give the
same files, and so does R26's own build of 1cbe83b:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (0818d36 rebuild, 5538d14 rebuild, R27, R26)
   * - gba_slice 6_final.def
     - 1b2189bf0566a39fe9f4cf7db1db3485f9970f1730ea55cc5ae4bbdd865e2d06
   * - gba_slice_final.v
     - ead91891974a6f7a8a6075d9faa5dc4bc22e6fcb6e40f1e2f7526df788d27e35
   * - gba_cluster 6_final.def
     - 21b116e69c93b2d9219b03c03d742719f4bcae0d030d4cb51a0486ac3349b122
   * - gba_cluster_final.v
     - d8ee71b03a42bed1db07e43e58869cee77e46aa1e8a45acb98d4e9ace40d7695
   * - gba_slice.gds
     - f1577505c6f77938c98ce2c1f03eb35aadabb6308e1734151afe6720a002ac53
   * - gba_cluster.gds
     - 031275df10dcd745879e2c3a34aed2120056c90ed8a6070bfdd2f796b1a6e158

The synthesized netlists and the slice's placed and routed views are equal
in all three rebuilds, and the top's routed views (abstract, netlist, timing
models, SDC) equal R26's; the reference rebuilds did not build the top's
views. The SPEF files differ only in the date line that the extractor
writes. Sign-off's timing tables of every mode and corner equal R26's but for
the checkout's path in the constraint lines, and flat timing's reports equal
R26's, so every figure of R26 stands for R27. The layout pictures and drop
maps that R27 drew equal those in doc/images byte for byte.

The flow's timing in shift and at TT
------------------------------------

check-timing-agreement now times every mode and corner that sign-off times
(func at SS, FF and TT, shift at SS and FF) and judges setup and hold in
each, with the classes, statistics and bounds that it had: 2 ps in every
class, with the listed gaps of 3 ps on SRAM pins, 5 ps on paths from or to a
port, and 14 ps where the slice's registers read less slack in the flow.
Every session is within them. The largest difference per session, over the
classes that the 2 ps limit holds, and the listed gaps:

.. list-table::
   :header-rows: 1

   * - level, session
     - largest (ps)
     - SRAM pins (ps)
     - port paths (ps)
     - slice registers, flow behind (ps)
   * - gba_slice, func SS
     - 0.24
     - 2.48
     - 4.38
     - 13.43
   * - gba_slice, func FF
     - 0.20
     - 2.58
     - 0.16
     - 0.30
   * - gba_slice, func TT
     - 0.22
     - 2.57
     - 0.22
     - 0.32
   * - gba_slice, shift SS
     - 0.24
     - 2.48
     - 4.38
     - 13.43
   * - gba_slice, shift FF
     - 0.20
     - 2.58
     - 0.16
     - 0.30
   * - gba_cluster, func SS
     - 0.57
     - none
     - 0.42
     - n/a
   * - gba_cluster, func FF
     - 0.26
     - none
     - 0.16
     - n/a
   * - gba_cluster, func TT
     - 0.26
     - none
     - 0.35
     - n/a
   * - gba_cluster, shift SS
     - 0.57
     - none
     - 0.42
     - n/a
   * - gba_cluster, shift FF
     - 0.26
     - none
     - 0.16
     - n/a

Shift gives the figures of func at the same corner, since the paths and
their delays are the same and only the period and scan_en's case differ. At
SS the slice's port paths read about 4.2 ps apart on both sides (median
-4.12 ps on the link inputs' setup, +4.28 ps on the outputs' hold): the
registers that tie for the reference there span 4.8 ps, and the two timers
count from different ones (the listed gap of the review table, DR-25). TT
lies between the corners. The item that release 1.4 left open closes.

Extending the check found two faults of its own, both fixed before the run.
Sign-off lists 379 of the top's ends twice on the setup side, once for a max
delay and once for the clock's path, all on paths through the APB bridge's
clock crossing, and the check kept the last row of each, so on 93 ends it
compared the better path. It now keeps each end's worst row in both tables,
which changed no figure on these layouts (worst setup at the top in shift at
SS: flow 156.90 ps, sign-off 157.05 ps, where the last row had read 771 ps).
The slice's one-sided allowance also covered the top's registers, since the
class has the same name at both levels; it now applies to the slice alone.
check-timing-agreement-case-duplicate lowers the first and worse row of such
an end by 5 ps and must fail: on R27's build it failed with 5.15 ps over the
2 ps limit, and with the last row kept it passed (review table, DR-37 and
DR-38). check-timing-agreement-case failed as it must, with link inputs
19.82 ps, outputs 15.07 ps and registers 15.58 ps over their listed gaps.

Checks by target
----------------

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - check
   * - sign-off, slice and top
     - PASS, 28 and 29 checks; record 17 of 17 and 19 of 19
     - signoff run, --release
   * - setup at SS
     - slice +10.6, top +15.1, flat +10.5 ps (top +15.2, slice +10.5,
       crossings +36.9)
     - sign-off timing, check-flat-timing
   * - hold at FF, func and shift
     - slice +10.7, top +11.5, flat +10.6 ps (slice +10.6, top +11.6,
       crossings +12.7); at SS +29.1, +29.9 and +28.7 ps
     - sign-off timing, check-flat-timing
   * - the flow's routed timing against sign-off's
     - the table above
     - check-timing-agreement
   * - standard-cell power, sustained / idle / partial
     - 71.070 / 1.433 / 18.900 mW
     - check-idle-power, check-partial-power
   * - cluster leakage at SS
     - 0.474 mW (8 x 0.052 + 0.059)
     - sign-off power
   * - cells and hold buffers
     - 181,671 and 8,321 (802 in each slice, 1,905 in the top)
     - sign-off, hold census of R26
   * - throughput
     - slice 1.0000 beats a cycle, cluster 32.0 rows a cycle
     - sign-off bench
   * - flops behind clock gates, slice gate depth
     - slice 98.6%, top 96.5%; level 2 for all eight
     - check-clock-gating
   * - SRAM enables, SLVT share
     - enables equal accesses on all 80 SRAMs in four workloads; 0%
     - check-sram-enables, check-cell-mix
   * - first beat after valid, idle slice
     - edge 4, on the RTL and the routed netlists
     - check-wake
   * - static IR at 1.25 times full load
     - VDD 1.407%, VSS 1.406%; slice 0.501% and 0.455%, top 1.206% and
       1.007%
     - check-ir-cluster
   * - the same on the slice's abstract
     - VDD 2.754%, VSS 2.739%; top 2.254% and 2.290%, above its share
     - check-ir-125 (not the judge of the limit)
   * - static IR at the workload
     - slice 0.38%, top 1.52%
     - sign-off IR
   * - die area
     - 11,431.2 and 121,108.8 um2
     - sign-off
   * - scan, reset, mutants, coverage
     - all 20 chains; no control output unknown; slice 30 of 30 and 20 of
       20, top 28 of 30 and 20 of 20; 100% lines and branches
     - check-scan, check-reset-x, sign-off
   * - top timing models against the routed top
     - 24 figures within
     - check-model-gba_cluster

Sign-off excerpts
-----------------

.. code-block:: text

   gba_slice   setup/func/SS 0.010577 ns   hold/func/FF 0.010680 ns   hold/func/SS 0.029082 ns
   gba_cluster setup/func/SS 0.015073 ns   hold/func/FF 0.011526 ns   hold/func/SS 0.029852 ns
   gba_slice   power 20.387 mW, leakage 0.0518 mW, cell area 3,225.81 um2, 19,209 cells, IR 0.375%, DRC 0
   gba_cluster power 171.734 mW, leakage 0.0592 mW (own cells), cell area 3,565.39 um2, 27,999 cells, IR 1.521%, DRC 0

Not run, or not compared
------------------------

- The hold census, the power census and the clock arrival table were not run
  again; the layouts are R26's, whose figures they are.
- check-flat-timing-case-setup-margin and the other failing cases of the
  own checks were not run on R27's build; R26 ran them on the same layouts.
- The slice's 2,465 cells on port paths keep their threshold and drive, a
  synthesis mapped RVT first was not run (DR-32), and the listed gaps of the
  agreement are not mended.

CI
--

``.ci/run`` (``make ci``) on a clean clone of 274828b with an empty home
folder: 13 checks passed, none failed, in 18 minutes, and the same on a clean
clone of a417318, which adds this release's last documents, in 17 minutes.
``make handoff`` was run again in the release clone and build folder at
a417318, so that the package carries those documents: it rebuilt no stage
(3.5 s) and wrote 69 files and a MANIFEST.txt that names a417318 with a
clean tree.
