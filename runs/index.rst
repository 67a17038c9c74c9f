Runs
====

One row a run that decided something, failed ones too. Slack is setup at SS
(0.63 V, 100 C) with 5% OCV and 28 ps uncertainty; before the clock tree the
clock is ideal, and hold, overflow and DRC are not measured until their
stage exists (n/m). The releases, each a run below, are listed with what
each changed in Releases.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - R01
     - both
     - e62dbb1, 10ae910
     - synthesis
     - estimate met
     - n/m
     - n/m
     - n/m
     - n/m
     - 5,398 (slice, SRAMs included)
     - 16,788 and 14,273
   * - R02
     - gba_slice
     - 10ae910
     - placement with scan
     - +60.1
     - 0
     - n/m
     - n/m
     - n/m
     - 3,098.7
     - 18,188
   * - R03
     - gba_cluster
     - before 10ae910 (stand-in slice view)
     - placement with scan
     - -346.0
     - -6,188.8
     - n/m
     - n/m
     - n/m
     - n/m
     - 21,616
   * - R04
     - gba_cluster
     - 10ae910
     - placement with scan
     - +57.8
     - 0
     - n/m
     - n/m
     - n/m
     - 3,351.2
     - 21,691
   * - R05
     - gba_slice
     - 548510e
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +47.4 (SS)
     - 0
     - +6.8 (FF)
     - none
     - 0
     - 3,423.8
     - 21,668
   * - R06
     - gba_cluster
     - f24b6e1
     - routed, GDS, whole sign-off: FAIL (structure, crossings, drc, lvs, record)
     - +3.9 (SS)
     - 0
     - +3.9 (FF)
     - none
     - 0 router markers; DRC failed on the slice placement in the GDS
     - 4,380.8
     - 37,035
   * - R07
     - both
     - 57ebb66 (layout), clean rebuild
     - routed, GDS, whole sign-off: slice SIGNOFF PASS; top FAIL on its obsolete record row alone
     - +47.4 and +4.5 (SS)
     - 0
     - +6.8 and +2.4 (FF)
     - none
     - 0
     - 3,423.8 and 4,400.1
     - 21,668 and 37,201
   * - R08
     - gba_cluster
     - R07 with hold cells freed (not committed)
     - routed, sign-off slack only
     - +0.8 to +9.3
     - 0
     - +1.5 to +8.9
     - none
     - n/m
     - 4,039.9 to 4,087.6
     - 33,991 to 35,144
   * - R09
     - both
     - fc6a663, make signoff from a clean clone
     - routed, GDS, whole sign-off: SIGNOFF PASS at both levels, own checks pass
     - +47.4 and +4.5 (SS)
     - 0
     - +6.8 and +2.4 (FF)
     - none
     - 0
     - 3,423.8 and 4,400.1
     - 21,668 and 37,201
   * - R10
     - gba_cluster, idle controller
     - 3613180
     - proof: the surviving sleep_req mutant is equivalent under the interface's rules
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - R11
     - both
     - f505006, whole sign-off with --record
     - routed, GDS, whole sign-off: SIGNOFF PASS at both levels
     - +46.2 and +58.9 (SS)
     - 0
     - +10.0 and +1.1 (FF)
     - none
     - 0
     - 3,443.5 and 3,990.5
     - 21,949 and 31,662
   * - R12
     - gba_cluster
     - f505006 with LVT trunk pads (not committed alone)
     - routed, GDS, flow timing only
     - +50.5 (flow)
     - 0
     - -0.5 (flow, FF)
     - none
     - 0
     - n/m
     - 30,907
   * - R13
     - both
     - af02f4f, whole sign-off with --record
     - routed, GDS, whole sign-off: SIGNOFF PASS at both levels
     - +46.2 and +38.2 (SS)
     - 0
     - +10.0 and +10.3 (FF)
     - none
     - 0
     - 3,443.5 and 3,777.4
     - 21,949 and 29,201
   * - R14
     - gba_cluster
     - R07 layout, IR check varied
     - static IR analysis only
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - R15
     - both
     - 43815b3, make signoff and make handoff from a clean clone, release bars
     - routed, GDS, whole sign-off under --release: SIGNOFF PASS at both levels, own checks pass, hand-off package built
     - +46.2 and +38.2 (SS)
     - 0
     - +10.0 and +10.3 (FF)
     - none
     - 0
     - 3,443.5 and 3,777.4
     - 21,949 and 29,201
   * - R16
     - both
     - R15 layouts, check-ir-cluster at 1f11e6f
     - static IR of the whole cluster with every slice's own grid: VDD 1.425%, VSS 1.492% at 1.25 times full load
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - R17
     - both
     - a87ade8, make signoff and make handoff from a clean clone, release bars
     - routed, GDS, whole sign-off under --release: SIGNOFF PASS at both levels, own checks pass with check-ir-cluster, hand-off package built
     - +46.2 and +38.2 (SS)
     - 0
     - +10.0 and +10.3 (FF)
     - none
     - 0
     - 3,443.5 and 3,777.4
     - 21,949 and 29,201
   * - R18
     - both
     - R17 layouts, make hold-census at c92f2a5
     - hold buffers by kind of path and the slice pins against their budgets: scan hops across clock nets and link inputs padded past the margin hold most of the slice's 2,857
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - R19
     - both
     - 34cc42b (layouts), c877aac (record)
     - routed, GDS, sign-off with --record: SIGNOFF PASS at both levels; 11,058 hold buffers in the cluster
     - +44.0 and +48.3 (SS)
     - 0
     - +11.2 and +12.8 (FF)
     - none
     - 0
     - 3,241.8 and 3,836.6
     - 19,256 and 30,871
   * - R20
     - both
     - c877aac, make signoff and make handoff from a clean clone, release bars
     - routed, GDS, whole sign-off under --release: SIGNOFF PASS at both levels, own checks pass, hand-off package built; 11,058 hold buffers in the cluster
     - +44.0 and +48.3 (SS)
     - 0
     - +11.2 and +12.8 (FF)
     - none
     - 0
     - 3,241.8 and 3,836.6
     - 19,256 and 30,871
   * - R21
     - both
     - c877aac's layouts, no build; scripts/timing_agreement.py
     - flow's routed timing against sign-off's: extraction, gates with joined inputs and output budgets differ; with all three changed every class agrees within 0.44 ps, SRAM pins 2.55 ps
     - +37.7 and +43.9 in the flow, +44.0 and +48.3 at sign-off
     - 0
     - +12.5 and +15.0 in the flow, +11.2 and +12.8 at sign-off
     - none
     - 0
     - 3,241.8 and 3,836.6
     - 19,256 and 30,871
   * - R22
     - both
     - d432c62 and ba6f5f1 (layouts), e8bd7c5 (own checks); make signoff with --record
     - flow's routed timing agrees with sign-off's within 0.45 ps a class; routed hold margins 10.5 and 12 ps from the measured loss; SIGNOFF PASS at both levels, record renewed (fd90d5b); 8,403 hold buffers in the cluster
     - +58.9 and +55.8 (SS)
     - 0
     - +10.6 and +12.1 (FF)
     - none
     - 0
     - 3,236.5 and 3,671.3
     - 19,211 and 28,325
   * - R23
     - both
     - a5eed7d, make signoff and make handoff from a clean clone, release bars
     - routed, GDS, whole sign-off under --release: SIGNOFF PASS at both levels, 16 own checks pass, hand-off package built; DEFs as R22's
     - +58.9 and +55.8 (SS)
     - 0
     - +10.6 and +12.1 (FF)
     - none
     - 0
     - 3,236.5 and 3,671.3
     - 19,211 and 28,325
   * - R24
     - both
     - R22's layouts (f412c6e); power and slack census, no layout change
     - standard-cell power by group, unit and threshold for the sustained, idle and partial runs; setup slack through every LVT cell; sets of RVT and smaller-drive swaps timed together and priced (runs/r24_power_census.rst)
     - +58.9 and +55.8 (SS)
     - 0
     - +10.6 and +12.1 (FF)
     - none
     - 0
     - 3,236.5 and 3,671.3
     - 19,211 and 28,325
   * - R25
     - both
     - dadbde6 to 4351fe4 (trials A to F), 4351fe4 make signoff with --record
     - power recovery stage on the routed layout of each level and a last hold pass that times SS and FF; SIGNOFF PASS at both levels, record renewed (1cbe83b); check-timing-agreement failed on a one-sided 13.43 ps gap on six slice ends, then listed (fd96bc8); build folder lost (runs/r25_power_recovery.rst)
     - +10.6 and +15.1 (SS)
     - 0
     - +10.7 and +11.5 (FF)
     - none
     - 0
     - 3,225.8 and 3,565.4
     - 19,209 and 27,999
   * - R26
     - both
     - 1cbe83b, make signoff and make handoff from a clean clone, release bars
     - release 1.4: routed with the power recovery, GDS, whole sign-off under --release: SIGNOFF PASS at both levels, 16 own checks pass, hand-off package built; layouts as R25's; standard-cell power 71.070 / 1.433 / 18.900 mW, cluster leakage 0.474 mW (runs/r26_release.rst)
     - +10.6 and +15.1 (SS)
     - 0
     - +10.7 and +11.5 (FF)
     - none
     - 0
     - 3,225.8 and 3,565.4
     - 19,209 and 27,999
   * - R27
     - both
     - 274828b, make signoff and make handoff from a clean clone, release bars
     - release 1.5: leftovers removed, layouts unchanged (DEF, netlist and GDS equal a clean rebuild of 0818d36 and R26's); SIGNOFF PASS at both levels, 16 own checks pass, check-timing-agreement in func and shift at SS, FF and TT within its bounds (largest 0.57 ps), hand-off package built (runs/r27_release.rst)
     - +10.6 and +15.1 (SS)
     - 0
     - +10.7 and +11.5 (FF)
     - none
     - 0
     - 3,225.8 and 3,565.4
     - 19,209 and 27,999
   * - R28
     - both
     - 469d841 (census), 2bd7bd6 (trial)
     - slice budget census on R27's layouts before any constraint change: six of seven timed groups' maximum budgets too kind (the top up to 245.5 ps past them), in_ready pessimistic, link inputs up to 34.5 ps before their minimum in the slice's frame; budgets derived with a guard from a trial rebuild of both levels (runs/r28_budget_census.rst)
     - trial +10.6 and +15.5 (flow)
     - 0
     - trial +10.8 and +11.6 (FF, flow)
     - none
     - 0 (first trial 1,178 at the slice's east SRAMs, core then fixed)
     - 3,225.5 and 3,769.7 (trial)
     - 19,416 and 30,269 (trial)
   * - R29
     - both
     - 2bd7bd6 (first attempt), 709d59d (record run)
     - both levels rebuilt under the derived budgets, port paths recovered at 15.5 ps; a first clean make signoff failed the slice's sdc (configuration), routing (one M5 minimum area at an SRAM pin) and record checks; after the fixes make signoff with --record: SIGNOFF PASS at both levels, record renewed (b9f768c); a link budget of 670 ps could not be met (runs/r29_budget_rebuild.rst)
     - +10.7 and +15.9 (SS)
     - 0
     - +10.6 and +10.8 (FF)
     - none
     - 0
     - 3,239.0 and 3,761.9
     - 19,491 and 30,301
   * - R30
     - both
     - b9f768c, make signoff and make handoff from a clean clone, release bars
     - release 1.6: slice budgets derived from the routed top, port paths recovered; layouts as R29's; SIGNOFF PASS at both levels, 18 own checks pass (check-port-budgets with the link inputs listed, check-signoff-margins new), hand-off package built (runs/r30_release.rst)
     - +10.7 and +15.9 (SS)
     - 0
     - +10.6 and +10.8 (FF)
     - none
     - 0
     - 3,239.0 and 3,761.9
     - 19,491 and 30,301
   * - R31
     - both
     - 2f5922a (scripts), on R30's build
     - link-path record before any change: every link pin of every copy from the census's per-pin rows; the flat path through each copy's latest and earliest link pin split into its parts; the slice's pads sized at FF by its link registers' clock 18 ps after the mean, slice 7 latest at SS by the top's pads of its FF-late copy, the top's link pads doubled as the slice's own link hold slack fell; the split's pad delay for link minimums from -45 to +45 ps (runs/r31_link_record.rst)
     - +10.7 and +15.9 (SS, R30)
     - 0
     - +10.6 and +10.8 (FF, R30)
     - none
     - 0
     - 3,239.0 and 3,761.9
     - 19,491 and 30,301
   * - R32
     - both
     - 43de659, 726a99b, 45aa5ce (trial), 5a6795c (record run)
     - the input FIFO SRAMs' clocks fed off the root, link registers from 18 ps after the mean to 8.5 ps ahead, LVT link gate; link budget 675 ps by the guard's rule (trial 629.6 ps), no miss; the top's recovery under the slice budgets less 12 ps; hold margins from the trial's losses (slice none, top 1.50 ps); a first record run failed check-timing-agreement (empty tie list) and check-model-gba_cluster (10.6 ps, output driver 16 um from its pin); after the fixes make signoff with --record: SIGNOFF PASS at both levels, 18 own checks pass, record renewed (runs/r32_split_rebuild.rst)
     - +10.7 and +15.3 (SS)
     - 0
     - +10.9 and +11.6 (FF)
     - none
     - 0
     - 3,197.5 and 3,744.6
     - 19,060 and 30,225
   * - R33
     - both
     - 2244e7c, make signoff and make handoff from a clean clone, release bars
     - release 1.7: link hold split anew, link registers at the mean, link budget 675 ps with no miss, the top's recovery under the slice budgets; layouts as R32's record run; SIGNOFF PASS at both levels, 18 own checks pass, hand-off package built; cells 182,705, hold buffers 6,871, standard-cell power 71.040 / 1.389 / 18.910 mW (runs/r33_release.rst)
     - +10.7 and +15.3 (SS)
     - 0
     - +10.9 and +11.6 (FF)
     - none
     - 0
     - 3,197.5 and 3,744.6
     - 19,060 and 30,225
   * - R34
     - both
     - 5bd1a13, make signoff and make handoff from a clean clone beside the locked limits, release bars
     - release 1.8: one origin for the port budgets with an SDC for each mode and corner, the top's models in func and shift, every package report tied to its layout, the integration notes read from the package; layouts as R33's; SIGNOFF PASS at both levels, 19 own checks pass, hand-off package built (runs/r34_release.rst)
     - +10.7 and +15.3 (SS)
     - 0
     - +10.9 and +11.6 (FF)
     - none
     - 0
     - 3,197.5 and 3,744.6
     - 19,060 and 30,225
   * - R35
     - both
     - 6b4c67b, make signoff and make handoff from a clean clone beside the locked limits, release bars
     - release 1.9: a functional ECO on release 1.8's routed top (CTRL bit 8 clears every out-of-order count, ID version 2), its own sign-off configuration with a frozen table, every own check on the ECO'd top, the package built from it; slice and base top as R34's; SIGNOFF PASS at the slice, the base top and the ECO'd top, 21 own checks pass (runs/r35_release.rst)
     - +10.7 and +15.3 (SS)
     - 0
     - +10.9 and +11.6 (FF)
     - none
     - 0
     - 3,197.5 and 3,746.4
     - 19,060 and 30,245
   * - R36
     - both
     - a2c26c1 to 7928975 (trial tops and the record run), 71db2a8 (the record committed)
     - link{i}_ready gated by the reset register near each slice, the top laid out from its RTL again; the first top broke the link inputs' budget (685.05 ps against 675, slice 7 under two hold pads a path) and rst_n's minimum (48.53 against 55 ps); the top's setup and hold repairs under the slice budgets, the routed pass trimming pads and sizing the scan enable's buffers, the recovery's slice pin margin 17 ps; sign-off of the top with --record: 28 passed and levels failed without the slice's own run, power renewed by a --only run once it existed; slice SIGNOFF PASS (runs/r36_link_reset.rst)
     - +10.7 and +16.0 (SS)
     - 0
     - +10.9 and +11.5 (FF)
     - none
     - 0
     - 3,197.5 and 3,727.5
     - 19,060 and 30,542
   * - R37
     - both
     - 71db2a8, make signoff and make handoff from a clean clone beside the locked limits, release bars
     - release 2.0: link{i}_ready held at 0 while its slice is in reset, the top laid out from its RTL with the register bank's clear-all and ID version 2, its setup and hold repairs under the slice budgets and the scan enable sized for sign-off's slew limit; slice as R34's, top as R36's record run; SIGNOFF PASS at both levels, 20 own checks pass, hand-off package built; cells 183,022, hold buffers 7,925, standard-cell power 70.800 / 1.392 / 18.810 mW (runs/r37_release.rst)
     - +10.7 and +16.0 (SS)
     - 0
     - +10.9 and +11.5 (FF)
     - none
     - 0
     - 3,197.5 and 3,727.5
     - 19,060 and 30,542
