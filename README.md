# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The top routed with its eight slices (R26)](doc/images/gba_cluster_routed.png)

The top routed on the slices' abstracts (run R26); the lower row of slices is
mirrored and the spine between the rows holds the top's logic. The routed
slice is in doc/images/gba_slice_routed.png (R26), and both placed levels
beside it (R15). The pictures are written by the flow's picture targets. The
drop maps of both rails at 1.25 times full load, which check-ir-cluster
draws, are doc/images/ir_cluster_VDD.png and ir_cluster_VSS.png (R26).

## Release 1.4

Release 1.4 recovers standard-cell power on the routed layouts. Run R24
measured where release 1.3's power went (runs/r24_power_census.rst): every
LVT cell had 50 ps or more of setup slack at SS that no stage traded back.
The flow now has a recovery stage on the routed layout of each level: it
takes LVT cells to RVT and cells to smaller drives, one at a time, where
every path through the cell, its drivers and its loads keeps the margin that
the specification derives from measured losses (section Setup margin of the
power recovery: 10.5 ps in the slice, 3 ps more on SRAM pins, 15 ps at the
top), routes the resized cells' nets again, extracts and times again, and
gives LVT back where a path fell under the margin. The clock network, the
scan enable's nets and the slice's paths from or to a port keep their cells.
The last hold pass of each level then times setup at SS and hold at FF in
one session and keeps the recovery's margin (runs/r25_power_recovery.rst).

The figures below come from run R26: `make signoff` from a clean checkout of
commit 1cbe83b with an empty home folder, under the release bars
(`--release`, nothing open), which took 56 minutes, passed
sign-off at both levels and every own check, and then built the hand-off
package with `make handoff` (runs/r26_release.rst). Its layouts are those of
the record run R25, which renewed runs/signoff.csv (1cbe83b). The RTL is that
of commit f0224fd and the outlines are those frozen with it. Later commits
change documents only. CI (`make ci` through `.ci/run`, with an empty home
folder) passed on a clean checkout of fa01c6b, whose layout inputs are
1cbe83b's, and of 5ac3700, which adds this release's last documents: 13
checks passed, none failed, in 17 to 18 minutes.

| level | die (um) | die area (um2) | result of R26 |
|---|---|---|---|
| gba_slice | 114.426 x 99.900 | 11,431 | SIGNOFF PASS, 28 checks |
| gba_cluster | 482.832 x 250.830 | 121,109 | SIGNOFF PASS, 29 checks |

The sign-off command's lock check is not applicable in a clone without the
locked limits beside it; `make lock` passes in the working checkout of the
same commit (8 of 8 files).

Against release 1.3 (R22) the cluster's standard-cell power fell from 72.050
to 71.070 mW at full load, from 1.560 to 1.433 mW idle and from 19.220 to
18.900 mW at partial load; its leakage at SS in sign-off fell from 0.582 to
0.474 mW, and its LVT cells from 20,930 to 8,940. Cells fell from 182,013 to
181,671 and hold buffers from 8,403 to 8,321. Setup at SS is now near the
margin at each level (+10.6 ps in the slice, +15.1 ps at the top, +10.5 ps
flat), as the recovery intends.

## Targets and results

| target | limit | measured (R26) |
|---|---|---|
| sign-off, slice | SIGNOFF PASS under --release | SIGNOFF PASS, 28 checks (record 17 of 17) |
| sign-off, top | SIGNOFF PASS under --release | SIGNOFF PASS, 29 checks (record 19 of 19) |
| setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, and 10 ps of margin (the specification's) | slice +10.6 ps, top +15.1 ps; flat across the levels +10.5 ps (top +15.2, slice +10.5, crossings +36.9), check-flat-timing |
| hold at FF, each level's sign-off and flat | +10 ps (the specification's margin) | slice +10.7 ps, top +11.5 ps; flat +10.6 ps (slice +10.6, top +11.6, crossings +12.7), check-flat-timing; the same in shift, and at SS +29.1, +29.9 and +28.7 ps |
| the flow's routed timing against sign-off's, per endpoint | 2 ps in every class (SRAM pins 3 ps, paths from or to a port 5 ps, slice registers where the flow reads less slack 14 ps: listed gaps) | slice 0.22 ps at SS and 0.20 ps at FF, top 0.57 and 0.22 ps; SRAM pins 2.58 ps, ports 4.36 ps; slice registers 13.43 ps behind; slice clk pins equal, check-timing-agreement |
| standard-cell power, sustained / idle / partial | below release 1.3's 72.050 / 1.560 / 19.220 mW | 71.070 / 1.433 / 18.900 mW, the power checks |
| cluster leakage at SS (sign-off) | below release 1.2's 0.540 mW | 0.474 mW (8 x 0.052 + 0.059) |
| cells and hold buffers in the cluster | not above release 1.3's 182,013 and 8,403 | 181,671 and 8,321 (802 in each slice, 1,905 in the top) |
| slice throughput, 16-row groups and 1,31 | 0.99 beats per cycle | 1.0000 (slice bench) |
| cluster throughput | 31.68 rows per cycle | 32.0 (cluster bench) |
| idle standard-cell power | 12% of full load | 2.02% (1.433 of 71.070 mW), check-idle-power |
| two slices streaming, six idle | 35% of full load | 26.59% (18.900 mW), check-partial-power |
| flops behind clock gates | 95% at each level | slice 98.6%, top 96.5%, check-clock-gating |
| slice clock gated within two levels of the root | 2 | 2 (a buffer, then the gate) for all eight |
| no SRAM enabled without an access | none | enables equal accesses on all 80 SRAMs in four workloads, check-sram-enables |
| SLVT share of cells | 32% | 0%, check-cell-mix |
| first beat after valid, idle slice | 5 cycles | edge 4 on the RTL and the routed netlists, check-wake |
| static IR at 1.25 times full load | 3% per rail | VDD 1.407%, VSS 1.406%, the whole cluster with every slice's own grid at the sustained run's power, check-ir-cluster |
| each level's part at 1.25 times full load | slice 0.75%, top 2.25% | slice 0.501% and 0.455%, top 1.206% and 1.007% (VDD, VSS), check-ir-cluster |
| static IR at the workload, each level's share | slice 0.6%, top 1.8% | slice 0.38%, top 1.52% (sign-off) |
| die area | slice 11,431.2 um2, top 121,109 um2 | 11,431.2 and 121,108.8 um2 |
| scan shift through every chain | all 20 chains | passes on the routed netlists, check-scan |
| no control output unknown after reset | none | passes on the RTL and the routed netlists, check-reset-x |
| mutants caught | 26 of 30, 14 of 20 control | slice 30 and 20, top 28 and 20 |
| lines and branches covered | 90% | 100% and 100% at both levels |
| top timing models against the routed top | within 2 ps (checks), 10 ps (clock to output) | 24 figures within, check-model-gba_cluster |

Figures that include the SRAMs rest on the kit's abstract SRAM (one typical
Liberty view, a fixed power for IR) and are estimates. The cluster's power at
the workload in sign-off is 171.73 mW (R22: 172.74). The slice's cell area is
3,225.8 um2 (3,236.5) and the top's 3,565.4 um2 (3,671.3). Where the power
goes, by group, unit and threshold, is in runs/r24_power_census.rst for
release 1.3 and runs/r26_release.rst for this release: the registers'
internal power (45% of full load) and the clock trees (23%) are the largest
parts, and neither was changed.

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL of both levels at full size (LANES = 4, 80 SRAMs) and its freeze; both
benches; constraints for func and shift; synthesis, floorplans, scan, clock
trees, routing, the hold passes on the routed slice and top, and GDS of both
levels; the hand-off views of both levels and the hand-off package; the bump
map; the project's own checks, with the top's floorplan check and the proof
of the idle controller's surviving mutant; coverage in CI; the sign-off of
both levels by `make signoff` under the release bars; the static IR of the
whole cluster with every slice's own grid, within the limit and both levels'
shares (R16, R17, R20, R22); the recovery of the hold buffers with each level
and flat timing at least 10 ps of hold (R18 to R20); the agreement of the
flow's routed timing with sign-off's, and the routed hold margins from their
measured loss (R21, R22); the shift mode in the project's own sessions, where
check-flat-timing fails on any register without a clock and the hand-off
views' shift SDC is held to check_setup; the census of release 1.3's power
(R24); the recovery of standard-cell power on the routed layout of each
level, with its margin derived from measured losses, a last hold pass that
times setup and hold together, and every goal of the power work met: the
cluster's leakage at SS below 0.540 mW, standard-cell power of the
sustained, idle and partial runs below release 1.3's, cells and hold buffers
not above release 1.3's, setup at SS at least +10 ps at each level and flat
(R25, R26).

Where the hold buffers sit is counted by `make hold-census` (on R26's
layouts). The slice's 802 lie on the link inputs (741), whose budget of 0 is
real, and on 61 scan hops between clock nets. The top's 1,905 pad the link
inputs once a position (1,014), the merge hops (465), the slice outputs (270)
and its own registers and scan hops (156).

Open, with reasons:

- Two gaps between the router's timer and sign-off's remain, each with an
  allowance on the paths it acts on. The router's timer reads an SRAM's 50 fF
  clock pin as 47 fF on its clock buffer, so hold into the SRAMs reads up to
  2.55 ps better than at sign-off (the slice's routed pass gives those pins
  3 ps more hold uncertainty). Port budgets count from the register nearest
  the mean clock arrival, and the two timers can pick different registers
  among near ties, whose arrivals span 4.7 ps at SS in the slice and 1.34 ps
  at FF at the top (minimum port budgets counted 0.5 and 1.5 ps earlier in the
  routed pass; 0.5, 1.5 ps on clk and 4.5 ps on pclk in the pass that times
  SS and FF together, where the register is the one nearest both corners'
  means). Both are listed in check-timing-agreement's limits.
- A third listed gap: on the recovered slice the router's timer reads the SN
  fall slew of one loaded RVT full adder (FAx1, 4.07 fF) as 194 ps where
  sign-off reads 137 ps, so six register ends read up to 13.43 ps less slack
  in the flow than at sign-off (all keep 74 ps or more). The flow is
  pessimistic there; check-timing-agreement allows 14 ps on that side only.
- The agreement was measured in func at SS and FF; shift and TT were not
  compared.
- The slice's 2,465 cells on paths from or to a port keep the threshold and
  drive that routing gave them, since the slice's maximum port budgets were
  not derived again from the routed top (specification, Setup margin of the
  power recovery). The scan enable's nets and the clock network are left as
  well: the clock trees draw 16.2 mW at full load and 0.71 mW idle (23% and
  50%), and the registers' internal power 32.4 mW, which the kit's RVT scan
  flop sets; neither was changed.
- Synthesis still maps to LVT and RVT and the repairs before routing choose
  LVT on estimated wires; a synthesis mapped RVT first was not run (review
  table, DR-32).
- Setup at SS now sits near its 10 ps margin at each level by design. The
  top's regions come out 0.8 to 4.5 ps earlier at FF than in release 1.3
  against the slices' registers, whose arrivals are unchanged, from the
  routing of the rebuilt top (runs/r26_release.rst); hold at FF keeps
  +10.6 ps or more everywhere.
- check-ir-125, which solves the top with every slice as its abstract, still
  reads the top's part at 2.254% on VDD and 2.290% on VSS (R26), above its
  share.
  The abstract leaves the slice's M8 under an obstruction, so its M9 straps
  look untied (R14). The check stays beside check-ir-cluster as the figure
  that an integrator gets from the abstract, and no longer judges the limit.
- The bump pads and their V9 cuts exist only in the IR analyses, which draw
  them as the specification derives them; the layouts end at M9. The
  figure moves by 0.34 to 0.38 points across the derived range of pad widths,
  and was taken at the narrow end (R16).
- The top's part of the drop is largest at the east end of the spine, where
  the output stage is the densest logic of the top: 1.206% there in R26,
  1.289% in R22 and 1.221% in R17. About two thirds of it lay in the top's own grid
  below M9 in R16. It is within the share and was left as it is.
- The merge hop's surviving mutant (rtl/gba_merge_hop.sv, the credit's
  `!own_turn` stuck at 1) changes only an order that the interface leaves
  free (doc/interface.rst, section Row output); no test that keeps to the
  specification separates it. The idle controller's survivor is proved
  equivalent under the interface's input rules (R10).
- keep_closed crosses the top twice in one cycle; it meets timing with margin
  and was left as it is.

## Hand-off

`make handoff` collects into build/handoff/ the GDS, abstracts, timing
models at SS, TT and FF, netlists, SPEF and SDC of both levels, the bump map,
the power reports of the idle, partial and sustained runs and the IR reports
at the workload and at 1.25 times full load with their activity files and
drop maps, and MANIFEST.txt with each file's SHA-256 and size and the commit
that built it. It is built, not committed. doc/integration.rst is written for
the engineer who places four clusters, and runs/r26_release.rst keeps
excerpts of the package and of the sign-off reports.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
slice's flow through placement with scan, equivalence of the placed slice with
its RTL, the early sign-off checks of both levels, the floorplan checks of the
placed slice and the placed top, each with its failing case, and the slice's
placed views. The whole flow, the sign-off runs and the project's own checks
(`check-*` targets, each with a `-case` target that shows it failing) run
outside CI. `make signoff` chains them: both levels to GDS, each level's whole
sign-off run under the release bars, then the checks on the routed layouts;
from a clean checkout it takes about 56 minutes (R26). `make handoff`
then builds the hand-off package. `make help` lists every target. Results
go to `build/`, and a stage is redone when the content of its inputs changes.

The project needs the `signoff` command, which is its sign-off, and the tools
that tools/README.rst lists with their versions and the step that each runs.
Only tools/ names them.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module a file; gba_pkg sets LANES |
| sim/ | simulation models of the kit SRAM and clock gate for the project's own runs |
| model/ | the transaction-level reference model |
| tb/ | the slice and cluster benches |
| formal/ | the proof of the idle controller under the interface's input rules |
| constraints/ | one SDC a level, for func and shift |
| flow/ | the layout stages as OpenROAD scripts, and their make rules |
| tools/ | what binds the steps to the installed tools |
| scripts/ | the project's checks, the bump map generator, the hand-off manifest, the hold census, the CI driver |
| designs/, signoff/ | the sign-off command's design files, configurations and locked limits (pending rows, when an item is open) |
| doc/ | the specification, interface, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs that the project's checks must fail on |
