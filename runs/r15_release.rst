R15 release run: make signoff and make handoff from a clean checkout
=====================================================================

A fresh clone of commit 43815b3, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make handoff``. The first built both
levels from the RTL to GDS, ran each level's whole sign-off run under the
release bars (``signoff run ... --release``, with runs/signoff.csv as R13
recorded it), and ran the project's own checks on the routed layouts. It took
51 minutes and ended with exit status 0. Both levels' DEF came out with the
same SHA-256 as in R13. ``make handoff`` then built build/handoff/ from the
run's files in 3 s.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing: worst setup 29.0 ps, worst hold 10.0 ps, signoff netlists
   PASS ir_125: VDD 2.826%, VSS 2.862% (limit 3%), power saif:sustained.saif
     note: gba_cluster VDD 2.325% is above its share of 2.25%
     note: gba_cluster VSS 2.367% is above its share of 2.25%
   PASS idle_power_ratio: idle 1.625 mW of full load 75.400 mW, 2.16% (limit 12%), routed netlists
   PASS partial_power_ratio: partial 20.110 mW of full load 75.400 mW, 26.67% (limit 35%), routed netlists
   PASS gba_slice_gated_flops: 4798 of 4867 flops behind its 143 clock gates, 98.6% (limit 95%)
   PASS gba_cluster_gated_flops: 4624 of 4793 flops behind its 40 clock gates, 96.5% (limit 95%)
   PASS slice_gate_level: deepest slice gate at level 2 from the clk port (limit 2)
   PASS cluster_slvt_share: 0 of 204793 cells SLVT, 0.0% (limit 32%)
   PASS model_vs_routed: 24 figures within their limits at SS, TT, FF
   ci: 14 passed, 0 failed

The other own checks (SRAM enables, scan shift, four-state reset, wake-up,
both floorplan checks, the idle controller's proof) passed as well. Before
and after, against R07 and R09, whose layouts were the same:

.. list-table::
   :header-rows: 1

   * - figure
     - R07 and R09
     - R15
   * - top hold buffers
     - 10,296
     - 2,823
   * - top own cells, cell area
     - 37,201, 4,400.1 um2
     - 29,201, 3,777.4 um2
   * - slice cells, cell area
     - 21,668, 3,423.8 um2
     - 21,949, 3,443.5 um2
   * - top setup at SS and FF, sign-off
     - +4.5 and +238.7 ps
     - +38.2 and +246.3 ps
   * - top hold at SS and FF, sign-off
     - +16.1 and +2.4 ps
     - +38.7 and +10.3 ps
   * - slice setup at SS and FF, sign-off
     - +47.4 and +232.4 ps
     - +46.2 and +227.1 ps
   * - slice hold at SS and FF, sign-off
     - +28.3 and +6.8 ps
     - +27.5 and +10.0 ps
   * - flat timing on sign-off's parasitics, setup at SS, worst part
     - +13.8 ps
     - +29.0 ps (inside a slice); top +38.8, crossings +66.4
   * - flat timing on sign-off's parasitics, hold at FF, worst part
     - +1.0 ps
     - +10.0 ps (inside a slice); top +12.9, crossings +15.0
   * - clock latency and skew, sign-off
     - top 581 and 165 ps, slice 265 and 36 ps
     - top 462 and 173 ps, slice 215 and 31 ps
   * - standard-cell power at idle, partial and sustained load (own checks)
     - 1.480, 20.030, 75.720 mW
     - 1.625, 20.110, 75.400 mW
   * - power at the workload, sign-off (SRAMs included, estimate)
     - top 175.6 mW, slice 20.69 mW
     - top 175.3 mW, slice 20.76 mW
   * - IR at the workload, sign-off
     - top 1.55%, slice 0.44%
     - top 1.55%, slice 0.39%
   * - IR at 1.25 times full load, check-ir-125, VDD: top, slice, sum
     - 2.320%, 0.398%, 2.718%
     - 2.325%, 0.501%, 2.826%
   * - IR at 1.25 times full load, check-ir-125, VSS: top, slice, sum
     - 2.376%, 0.515%, 2.891%
     - 2.367%, 0.495%, 2.862%

The LVT clock buffers add 0.15 mW at idle, where the trunk runs and the slices
are gated, and the idle ratio rises from 1.95% to 2.16%. The slice's part of
the IR at 1.25 times full load rose on VDD with its clock tree's power. The
top's part stays above its share, as R14 explains.

The package holds 60 files (build/handoff/MANIFEST.txt gives each file's
SHA-256 and size, the commit and the sign-off verdicts), in these folders:

.. code-block:: text

   gba_cluster/  GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of func and shift,
                 bumps.csv, model_vs_routed.txt
   gba_slice/    GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, gba_slice.sdc, gba_slice_views.sdc
   power/, activity/     idle, partial and sustained power reports and their SAIF
   ir_workload/LEVEL/    sign-off's VDD and VSS drop logs, voltage maps and activity
   ir_125/LEVEL/         check-ir-125's report, result, log and voltage maps
   signoff/LEVEL/        report.json, power.log
   doc/                  specification, interface, integration notes

Not run here: CI, which ran on a clean checkout of the same commit beside this
run (13 checks passed, none failed, in 16 minutes).
