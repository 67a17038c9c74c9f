R23 release run 1.3: make signoff and make handoff from a clean checkout
========================================================================

A fresh clone of commit a5eed7d, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make handoff``, as R20 did for release
1.2. The first built both levels from the RTL to GDS, ran each level's whole
sign-off run under the release bars (``--release``, with runs/signoff.csv as
R22 renewed it and no signoff/pending), and ran the project's own checks on
the routed layouts, check-timing-agreement among them. It took 50 minutes and ended with exit
status 0. Both
levels' DEF came out with the same SHA-256 as in R22 (slice 8be3ea35,
top be378d38). ``make handoff`` then built build/handoff/ with 69 files and
MANIFEST.txt, which holds this release's documents.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing: worst setup 55.3 ps, worst hold 10.6 ps (margin 10 ps), signoff netlists
   PASS timing_agreement
   PASS ir_cluster: VDD 1.408% (top 1.289%, slice 0.501%), VSS 1.409% (top 1.010%, slice 0.455%), limit 3%, shares 2.25% and 0.75%
   PASS ir_125: VDD 2.762%, VSS 2.749% (limit 3%), power saif:sustained.saif, on 6_final.odb, 6_final.odb
   PASS idle_power_ratio: idle 1.560 mW of full load 72.050 mW, 2.17% (limit 12%), routed netlists
   PASS partial_power_ratio: partial 19.220 mW of full load 72.050 mW, 26.68% (limit 35%), routed netlists
   PASS model_vs_routed: 24 figures within their limits at SS, TT, FF
   build/handoff: 69 files, commit a5eed7d447c5, tree clean
   ci: 16 passed, 0 failed

The other own checks (clock gating, SRAM enables, cell mix, scan shift through
all 20 chains, four-state reset, wake-up at edge 4, both floorplan checks,
the idle controller's proof) passed as well. The record check compared 17
figures of the slice and 19 of the top with R22's record, each within its
band. On R23's build, check-timing-agreement-case (one clock net 5 fF heavier
in the flow's session) failed the agreement check with SRAM pins 27.0 ps
over, and check-flat-timing-case-unclocked failed flat timing with 43,640
registers without a clock in shift at SS and FF, as both must.

Before and after
----------------

The figures are those of R22 (runs/r22_agreement_rebuild.rst), since the
layouts are the same; the sign-off runs of R23 read the same slacks.

.. list-table::
   :header-rows: 1

   * - figure
     - R20 (release 1.2)
     - R23 (release 1.3)
   * - hold buffers, slice (each) / top / cluster
     - 814 / 4,546 / 11,058
     - 804 / 1,971 / 8,403
   * - cells, slice / top / cluster
     - 19,256 / 30,871 / 184,919
     - 19,211 / 28,325 / 182,013
   * - cell area, slice / top (um2)
     - 3,241.8 / 3,836.6
     - 3,236.5 / 3,671.3
   * - leakage at SS, slice / top own / cluster (mW, sign-off)
     - 0.056 / 0.090 / 0.540
     - 0.061 / 0.095 / 0.582
   * - power at the workload, slice / cluster (mW, sign-off)
     - 20.44 / 172.71
     - 20.46 / 172.73
   * - idle and partial, share of full load
     - 2.07%, 26.61%
     - 2.17%, 26.68%
   * - setup at SS, slice / top / flat (ps)
     - +44.0 / +48.3 / +43.8
     - +58.9 / +55.8 / +55.3
   * - hold at FF, slice / top / flat, func and shift (ps)
     - +11.2 / +12.8 / +11.2
     - +10.6 / +12.1 / +10.6
   * - hold at SS, slice / top / flat (ps)
     - +29.0 / +34.7 / +29.5
     - +29.2 / +30.5 / +25.4
   * - the flow's routed timing against sign-off's, largest per class (ps)
     - up to 80.7 (R21)
     - 0.45 at SS, 0.21 at FF; SRAM pins 2.54, ports 4.18
   * - wake-up, latest first beat after valid
     - edge 4
     - edge 4
   * - check-ir-cluster, VDD / VSS
     - 1.413% / 1.417%
     - 1.408% / 1.409%
   * - top's part, VDD / VSS
     - 1.324% / 1.017%
     - 1.289% / 1.010%
   * - DRC and router markers, both levels
     - 0
     - 0

Sign-off excerpts
-----------------

.. code-block:: text

   gba_slice  setup/func/SS  0.058936 ns, u_in_fifo.f_row_valid[0]$_DFF_P_/QN to u_boundary.ooo_count[1]$_SDFF_PP0_/D
   gba_slice  hold/func/FF   0.010622 ns, u_group_writer.g_entry[2].row_q[31]$_DFF_P_/QN to u_group_writer.g_entry[3].row_q[42]$_DFF_P_/SI
   gba_slice  hold/func/SS   0.029172 ns, scan_in[0] to u_out_fifo.out_data[102]$_DFF_P_/SI
   gba_cluster setup/func/SS 0.0558 ns, link7_value[100] to g_slice[7].u_slice/in_value[100]
   gba_cluster hold/func/FF  0.012084 ns, g_stream[0].u_axis_out.u_skid.tail_data[185]$_DFF_P_/QN to g_stream[0].u_axis_out.u_skid.head_data[15]$_DFF_P_/SI
   gba_cluster hold/func/SS  0.030523 ns, scan_in[16] to u_bridge.response_rdata[29]$_SDFF_PP0_/SI

Hold in shift equals hold in func at both corners and both levels. CI is
recorded at the end.

CI
--

``.ci/run`` (``make ci``) on a clean clone of a5eed7d with an empty home
folder: 13 checks passed, none failed, in 16 minutes, and the same on a clean
clone of 2f8caf8 in 17 minutes. Commits after a5eed7d change documents only.
