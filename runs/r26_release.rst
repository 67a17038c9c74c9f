R26 release run 1.4: make signoff and make handoff from a clean checkout
========================================================================

A fresh clone of commit 1cbe83b, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make handoff``, as R23 did for release
1.3. The first built both levels from the RTL to GDS with the power recovery
stage of R25 on the routed layout of each level, ran each level's whole
sign-off run under the release bars (``--release``, with runs/signoff.csv as
R25 renewed it and no signoff/pending), and ran the project's own checks on
the routed layouts. It took 56 minutes and ended with exit status 0. The
layouts are those of R25: the same cells, hold buffers, slacks and sign-off
figures (R25's own files were lost with its machine, so no DEF digest of R25
is left to compare). ``make handoff`` then built build/handoff/ with 69 files
and MANIFEST.txt. Since the documents of this release were committed after
the run (56de610), ``make handoff`` was run again in the same clone and build
folder at 56de610: it rebuilt no stage (3 s) and wrote the package with 69
files and a MANIFEST.txt that names 56de610 with a clean tree.

.. code-block:: text

   SIGNOFF PASS gba_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat_timing: worst setup 10.5 ps (margin 10 ps), worst hold 10.6 ps (margin 10 ps), signoff netlists
   PASS timing_agreement
   PASS ir_cluster: VDD 1.407% (top 1.206%, slice 0.501%), VSS 1.406% (top 1.007%, slice 0.455%), limit 3%, shares 2.25% and 0.75%
   PASS ir_125: VDD 2.754%, VSS 2.739% (limit 3%), power saif:sustained.saif, on 6_final.odb, 6_final.odb
   PASS idle_power_ratio: idle 1.433 mW of full load 71.070 mW, 2.02% (limit 12%), routed netlists
   PASS partial_power_ratio: partial 18.900 mW of full load 71.070 mW, 26.59% (limit 35%), routed netlists
   PASS model_vs_routed: 24 figures within their limits at SS, TT, FF
   build/handoff: 69 files, commit 1cbe83b846fa, tree clean
   ci: 16 passed, 0 failed

The sign-off command's lock check was not applicable in the clone, which had
no locked limits beside it; ``make lock`` (``signoff lock``) compared the
locked limits with signoff/ in the working checkout of the same commit and
passed (8 of 8 files, no pending row). The other own checks (clock gating,
SRAM enables, cell mix, scan shift through all 20 chains, four-state reset,
wake-up at edge 4, both floorplan checks, the idle controller's proof)
passed as well. The record check compared 17 figures of the slice and 19 of
the top with R25's record, each within its band. On R26's build,
check-flat-timing-case-setup-margin (setup uncertainty raised until the
worst path keeps 5 ps) failed the flat timing check with setup at 5.0 ps
under the 10 ps margin, and check-timing-agreement-case (one clock net 5 fF
heavier in the flow's session) failed the agreement check with link inputs
19.82 ps, outputs 15.07 ps and registers 15.58 ps over their listed gaps, as
both must.

Before and after
----------------

R22 is release 1.3's layouts (the figures of runs/r22_agreement_rebuild.rst
and runs/r24_power_census.rst). Standard-cell power is the power checks'
session with each release's own activity files; the split by group and
threshold is the power census of R24 run on R26's build with the same
script and settings.

.. list-table::
   :header-rows: 1

   * - figure
     - R22 (release 1.3)
     - R26 (release 1.4)
   * - standard-cell power, sustained / idle / partial, cluster (mW)
     - 72.050 / 1.560 / 19.220
     - 71.070 / 1.433 / 18.900
   * - the same, one slice copy (mW)
     - 7.85 to 7.90 / 0.069 / 7.90 streaming
     - 7.78 to 7.83 / 0.060 / 7.83 streaming
   * - the same, the top's own cells (mW)
     - about 9.1 / 1.005 / 3.00
     - 8.681 / 0.954 / 2.878
   * - sustained by group: clock network / registers / combinational / leakage (mW)
     - 16.217 / 32.408 / 22.848 / 0.575
     - 16.217 / 32.366 / 22.015 / 0.469
   * - idle by group (mW)
     - 0.713 / 0.169 / 0.002 / 0.676
     - 0.710 / 0.169 / 0.002 / 0.553
   * - partial by group (mW)
     - 4.625 / 8.333 / 5.623 / 0.642
     - 4.623 / 8.322 / 5.430 / 0.528
   * - leakage at SS, sign-off: slice / top own / cluster (mW)
     - 0.061 / 0.095 / 0.582
     - 0.052 / 0.059 / 0.474
   * - power at the workload, sign-off: slice / cluster (mW)
     - 20.46 / 172.74
     - 20.39 / 171.73
   * - RVT cells, area (um2)
     - 161,083, 26,647.1
     - 172,731, 27,716.4
   * - LVT cells, area (um2)
     - 20,930, 2,915.9
     - 8,940, 1,655.5
   * - LVT cells, slice / top
     - 2,205 / 3,290
     - 1,035 / 660
   * - LVT cells by group, cluster: clock / combinational / registers
     - 2,616 / 16,230 / 2,084
     - 2,617 / 4,451 / 1,872
   * - leakage, sustained / idle / partial, RVT (mW)
     - 0.297 / 0.333 / 0.320
     - 0.306 / 0.343 / 0.330
   * - leakage, sustained / idle / partial, LVT (mW)
     - 0.278 / 0.343 / 0.322
     - 0.163 / 0.209 / 0.197
   * - internal and switching, sustained, RVT / LVT (mW)
     - 51.150 / 20.323
     - 54.198 / 16.400
   * - cells, slice / top / cluster
     - 19,211 / 28,325 / 182,013
     - 19,209 / 27,999 / 181,671
   * - cell area, slice / top (um2)
     - 3,236.5 / 3,671.3
     - 3,225.8 / 3,565.4
   * - hold buffers, slice (each) / top / cluster
     - 804 / 1,971 / 8,403
     - 802 / 1,905 / 8,321
   * - setup at SS, slice / top / flat (ps)
     - +58.9 / +55.8 / +55.3
     - +10.6 / +15.1 / +10.5
   * - hold at FF, slice / top / flat, func and shift (ps)
     - +10.6 / +12.1 / +10.6
     - +10.7 / +11.5 / +10.6
   * - hold at SS, slice / top / flat, func and shift (ps)
     - +29.2 / +30.5 / +25.4
     - +29.1 / +29.9 / +28.7
   * - setup at SS in shift, slice / top / flat (ps)
     - (not listed in R22)
     - +6,621.9 / +157.0 / +156.9
   * - flat timing by part, setup at SS: top / slice / crossings (ps)
     - +58.6 / +58.9 / +55.3
     - +15.2 / +10.5 / +36.9
   * - flat timing by part, hold at FF: top / slice / crossings (ps)
     - +12.1 / +10.6 / +14.5
     - +11.6 / +10.6 / +12.7
   * - slice insertion, max_clock_tree_path at SS over the slew index (ps)
     - 213.01 to 247.43
     - 213.09 to 247.48
   * - the top's latency at the tree stage / routed, mean over its registers (ps, the flow's report)
     - 516.5 / 494.0
     - 516.6 / 489.7
   * - sign-off's mean clk arrival at the top, SS (ps)
     - 459.1
     - 454.8
   * - the flow's routed timing against sign-off's, largest per class (ps)
     - 0.45 at SS, 0.21 at FF; SRAM pins 2.54, ports 4.18
     - slice 0.22 at SS and 0.20 at FF, top 0.57 and 0.22; SRAM pins 2.58, ports 4.36; slice registers where the flow reads less slack 13.43 (listed)
   * - wake-up, latest first beat after valid
     - edge 4
     - edge 4
   * - check-ir-cluster, VDD / VSS; top's part
     - 1.408% / 1.409%; 1.289% / 1.010%
     - 1.407% / 1.406%; 1.206% / 1.007%
   * - DRC and router markers, both levels
     - 0
     - 0

Where the power went
--------------------

The cluster's standard-cell power at full load fell by 0.980 mW (1.4%), idle
by 0.127 mW (8.1%) and partial load by 0.320 mW (1.7%). By cause:

- Leakage, from LVT cells taken to RVT: 0.106 mW at full load, 0.123 mW idle
  and 0.114 mW partial. LVT cells fell from 20,930 to 8,940, and their
  leakage from 0.278 to 0.163 mW at full load. It is most of the idle gain,
  since at idle only the clock network and leakage draw power.
- Internal and switching power of the combinational cells: 0.833 mW at full
  load and 0.193 mW partial, from RVT twins, which draw less internal power
  than their LVT cells in the kit, and from 474 smaller drives in each slice
  and 3,774 at the top (the recovery stages' logs). The trials of R25 give the
  split: in the slice RVT alone 0.43 mW and the smaller drives 0.21 mW more
  at full load; at the top RVT alone 0.06 mW and the smaller drives 0.26 mW
  more.
- Registers: 0.042 mW, from 212 LVT scan flops taken to RVT, 26 in each
  slice and 4 at the top.
- Clock network: nothing. The trees' buffers and clock gates keep their cells
  (16.217 mW at full load before and after), so the slice's insertion and
  the top's latency goal stand as they were.

The largest parts stay where R24 found them: the registers' internal power
(32.4 mW, 45.5% of full load) and the clock trees (16.2 mW), which this
release does not touch, and u_prefix (38.5% of the standard-cell power).

Clock arrivals at FF
--------------------

R12's table of the FF arrivals, slices' registers (pin and insertion) against
the top's regions (mean), from the flow's clock report (6_final_clock). R22's
column is from a rebuild of release 1.3's flow (commit f412c6e) on this
machine, which gave R22's cells (28,325), hold buffers (1,971) and latency
(494.0 ps) again.

.. list-table::
   :header-rows: 1

   * - at FF
     - slices' registers (pin and insertion)
     - top regions (mean)
   * - R22
     - 298.5 to 318.4 ps
     - 264.9 to 298.6 ps
   * - R26
     - 298.3 to 319.3 ps
     - 261.1 to 294.9 ps

The tree is built to the same goal (516.5 and 516.6 ps at the tree stage),
but the top's regions come out 0.8 to 4.5 ps earlier at FF and 1.5 to
7.1 ps earlier at SS once routed. The difference appears at global route (mean 529.2
against 527.4 ps), before the recovery runs: the repairs after the tree read
the new slice's timing views and move other cells, and the clock wires are
routed around them. The recovery changed no clock cell, but 4 of the top's
4,793 flops and 26 of each slice's went from LVT to RVT, whose clock pins can
load the leaf nets differently; how much of the shift each cause makes was
not measured. The top holds one clock cell more than in R22 (537 against
536) from the tree stage on, which reads the new slice's timing views (its
insertion moved by 0.1 ps). Each level's sign-off and flat timing keep hold at FF
at +10.6 ps or more.

Sign-off excerpts
-----------------

.. code-block:: text

   gba_slice  setup/func/SS  0.010577 ns, u_boundary.b_row_valid[0]$_DFF_P_ to u_prefix.g_level[0].g_lane[1].g_node.max_q[2]$_DFF_P_
   gba_slice  hold/func/FF   0.010680 ns, u_in_fifo.g_flag_row[72].flags_q[4]$_DFF_P_ to u_link_in.link_key[155]$_DFF_P_/SI
   gba_slice  hold/func/SS   0.029082 ns, scan_in[0] to u_out_fifo.out_data[102]$_DFF_P_/SI
   gba_cluster setup/func/SS 0.015073 ns, u_regs.idle_delay[2]$_SDFFE_PP0P_ to g_slice[3].u_idle_ctrl.sleep_req$_SDFF_PP0_
   gba_cluster hold/func/FF  0.011526 ns, g_stream[1].u_hop3.u_skid.head_data[200]$_DFF_P_ to g_stream[1].u_hop3.u_skid.tail_data[173]$_DFF_P_/SI
   gba_cluster hold/func/SS  0.029852 ns, g_slice[4].u_slice to g_stream[1].u_hop0.tail_data[81]$_DFF_P_
   gba_slice  power 20.387 mW, leakage 0.0518 mW, cell area 3,225.81 um2, 19,209 cells, DRC 0
   gba_cluster power 171.734 mW, leakage 0.0592 mW (own cells), cell area 3,565.39 um2, 27,999 cells, DRC 0

Hold in shift equals hold in func at both corners and both levels.

The hold census (``make hold-census`` on R26's build) counts 802 hold buffers
in each slice (741 on the link inputs, 61 on scan hops) and 1,905 at the top
(1,014 on the link inputs, 465 on the merge hops, 270 on the slice outputs,
156 on its own registers and scan hops). The routed top delivers the slice's
link inputs 6.3 ps or more after the early clock at the slice's reference
register (budget 0), out_ready, sleep_req and rst_n 84.8 ps or more
(65 ps) and scan_in 45.5 ps or more (25 ps), at FF.

Not run, or not compared
------------------------

- The agreement of the flow's timing with sign-off's was measured in func at
  SS and FF; shift and TT were not compared.
- The slice's paths from or to a port (2,465 cells) keep the cells that
  routing gave them, since the slice's maximum port budgets were not derived
  again.
- A synthesis mapped RVT first was not run (doc/design_review.rst, DR-32).
- The flow's routed timer reads the SN slew of one loaded RVT full adder
  57 ps slower than sign-off; it is listed, not mended (DR-36).

CI
--

``.ci/run`` (``make ci``) on a clean clone of fa01c6b with an empty home
folder: 13 checks passed, none failed, in 17 minutes, and the same on a
clean clone of 5ac3700 in 18 minutes. fa01c6b adds only the tools folder's
notes to 1cbe83b, and later commits change documents only.
