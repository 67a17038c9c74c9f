# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The top routed with its eight slices (R22)](doc/images/gba_cluster_routed.png)

The top routed on the slices' abstracts (run R22); the lower row of slices is
mirrored and the spine between the rows holds the top's logic. The routed
slice is in doc/images/gba_slice_routed.png (R22), and both placed levels
beside it (R15). The pictures are written by the flow's picture targets. The
drop maps of both rails at 1.25 times full load, which check-ir-cluster
draws, are doc/images/ir_cluster_VDD.png and ir_cluster_VSS.png (R22).

## Release 1.3

Release 1.3 makes the flow's routed timing agree with sign-off's and takes
back the margin that agreement makes unnecessary. Run R21 set every endpoint
of release 1.2's layouts beside sign-off's and found three causes: the
router's extraction, which spread each wire's capacitance where sign-off's
lumps it at the wire's ends and so read the top's long clock branches up to
11 ps early; the router's timer, which took a gate's joined inputs as
switching together; and output budgets against a reference pin, which the
router's timer read as a capture clock path. The routed stages now extract
the DEF with sign-off's extractor, time joined inputs one by one and move
output budgets by the reference pin's arrival, and every class of path then
agrees with sign-off within 0.45 ps. The routed hold passes keep 10 ps plus
their measured loss (10.5 ps in the slice, 12 ps at the top), and the 10 ps
lead on the top's link inputs is gone (run R22). Two gaps that the flow
cannot remove keep an allowance on the paths they act on (specification,
Hold margins).

The figures below come from run R22, `make signoff` with `--record` on the
layouts that the flow of commit ba6f5f1 builds, which passed sign-off at both
levels and renewed runs/signoff.csv (fd90d5b). Its flat timing check failed
at first, since it timed joined gate inputs as the router does by default;
e8bd7c5 made it time them as sign-off does, without changing a layout, and it
then passed on R22's layouts. Release 1.3 is run R23: `make signoff` from a
clean checkout of commit a5eed7d with an empty home folder, under the release
bars (`--release`, nothing open), which built the same layouts (DEF for DEF)
in 50 minutes, passed sign-off at both levels and every own check, and then
built the hand-off package with `make handoff` (runs/r23_release.rst). Later
commits change documents only. CI (`make ci` through `.ci/run`, with an empty
home folder) passed on clean checkouts of a5eed7d and of 2f8caf8, which adds
this release's last documents: 13 checks passed, none failed, in 16 to 17
minutes.

| level | die (um) | die area (um2) | result of R23 |
|---|---|---|---|
| gba_slice | 114.426 x 99.900 | 11,431 | SIGNOFF PASS, 29 checks |
| gba_cluster | 482.832 x 250.830 | 121,109 | SIGNOFF PASS, 30 checks |

The outlines are those frozen with the RTL (the specification, section
Floorplan), and the RTL is that of commit f0224fd: rtl/ has not changed since.
Against release 1.2 (R20) the cluster holds 8,403 hold buffers against 11,058
(the top 1,971 against 4,546), setup at SS rose at both levels, and hold at
FF stays above the 10 ps margin everywhere.

## Targets and results

| target | limit | measured (R22, the same in R23) |
|---|---|---|
| sign-off, slice | SIGNOFF PASS under --release | SIGNOFF PASS, 29 checks (record 17 of 17), R23 |
| sign-off, top | SIGNOFF PASS under --release | SIGNOFF PASS, 30 checks (record 19 of 19), R23 |
| setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns | slice +58.9 ps, top +55.8 ps; flat across the levels +55.3 ps (top +58.6, slice +58.9, crossings +55.3) |
| hold at FF, each level's sign-off and flat | +10 ps (the specification's margin) | slice +10.6 ps, top +12.1 ps; flat +10.6 ps (slice +10.6, top +12.1, crossings +14.5), check-flat-timing; the same in shift, and at SS +29.2, +30.5 and +25.4 ps |
| the flow's routed timing against sign-off's, per endpoint | 2 ps in every class (SRAM pins 3 ps, paths from or to a port 5 ps, listed gaps) | 0.45 ps at SS and 0.21 ps at FF; SRAM pins 2.54 ps, ports 4.18 ps at SS and 0.65 ps at FF; slice clk pins equal, check-timing-agreement |
| hold buffers in the cluster | below release 1.2's 11,058, the top's below 4,546 | 8,403 (804 in each slice, 1,971 in the top) |
| slice throughput, 16-row groups and 1,31 | 0.99 beats per cycle | 1.0000 (slice bench) |
| cluster throughput | 31.68 rows per cycle | 32.0 (cluster bench) |
| idle standard-cell power | 12% of full load | 2.17% (1.560 of 72.050 mW), check-idle-power |
| two slices streaming, six idle | 35% of full load | 26.68% (19.220 mW), check-partial-power |
| flops behind clock gates | 95% at each level | slice 98.6%, top 96.5%, check-clock-gating |
| slice clock gated within two levels of the root | 2 | 2 (a buffer, then the gate) for all eight |
| no SRAM enabled without an access | none | enables equal accesses on all 80 SRAMs in four workloads, check-sram-enables |
| SLVT share of cells | 32% | 0%, check-cell-mix |
| first beat after valid, idle slice | 5 cycles | edge 4 on the RTL and the routed netlists, check-wake |
| static IR at 1.25 times full load | 3% per rail | VDD 1.408%, VSS 1.409%, the whole cluster with every slice's own grid at the sustained run's power, check-ir-cluster |
| each level's part at 1.25 times full load | slice 0.75%, top 2.25% | slice 0.501% and 0.455%, top 1.289% and 1.010% (VDD, VSS), check-ir-cluster |
| static IR at the workload, each level's share | slice 0.6%, top 1.8% | slice 0.38%, top 1.53% (sign-off) |
| die area | slice 11,431.2 um2, top 121,109 um2 | 11,431.2 and 121,108.8 um2 |
| scan shift through every chain | all 20 chains | passes on the routed netlists, check-scan |
| no control output unknown after reset | none | passes on the RTL and the routed netlists, check-reset-x |
| mutants caught | 26 of 30, 14 of 20 control | slice 30 and 20, top 28 and 20 |
| lines and branches covered | 90% | 100% and 100% at both levels |
| top timing models against the routed top | within 2 ps (checks), 10 ps (clock to output) | 24 figures within, check-model-gba_cluster |

Figures that include the SRAMs rest on the kit's abstract SRAM (one typical
Liberty view, a fixed power for IR) and are estimates. Against R20 the
cluster's cells fell from 184,919 to 182,013 and the top's cell area from
3,836.6 to 3,671.3 um2, while the slice's stayed at 3,236.5 um2 (3,241.8);
the cluster's power at the workload is 172.73 mW (172.71) and its leakage at
SS rose from 0.540 to 0.582 mW (runs/r22_agreement_rebuild.rst).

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
views' shift SDC is held to check_setup.

Where the hold buffers sit is counted by `make hold-census` (on R22's
layouts). The slice's 804 lie on the link inputs (741), whose budget of 0 is
real, and on 63 scan hops between clock nets. The top's 1,971 pad the link
inputs once a position (948), the merge hops (565), the slice outputs (245)
and its own registers and scan hops (213).

Open, with reasons:

- Two gaps between the router's timer and sign-off's remain, each with an
  allowance on the paths it acts on. The router's timer reads an SRAM's 50 fF
  clock pin as 47 fF on its clock buffer, so hold into the SRAMs reads up to
  2.55 ps better than at sign-off (the slice's routed pass gives those pins
  3 ps more hold uncertainty). Port budgets count from the register nearest
  the mean clock arrival, and the two timers can pick different registers
  among near ties, whose arrivals span 4.7 ps at SS in the slice and 1.34 ps
  at FF at the top (minimum port budgets counted 0.5 and 1.5 ps earlier in the
  routed pass). Both are listed in check-timing-agreement's limits.
- The agreement was measured in func at SS and FF; shift and TT were not
  compared.
- The slice's leakage at SS rose from 0.056 to 0.061 mW. The repairs after the
  tree, which resize every cell together, took LVT for 630 more slice cells
  on the changed timing (AO32x1 from 103 to 251). The flow has no step that
  trades unneeded setup slack back for leakage.
- check-ir-125, which solves the top with every slice as its abstract, still
  reads the top's part at 2.262% on VDD and 2.300% on VSS, above its share.
  The abstract leaves the slice's M8 under an obstruction, so its M9 straps
  look untied (R14). The check stays beside check-ir-cluster as the figure
  that an integrator gets from the abstract, and no longer judges the limit.
- The bump pads and their V9 cuts exist only in the IR analyses, which draw
  them as the specification derives them; the layouts end at M9. The
  figure moves by 0.34 to 0.38 points across the derived range of pad widths,
  and was taken at the narrow end (R16).
- The top's part of the drop is largest at the east end of the spine, where
  the output stage is the densest logic of the top: 1.289% there in R22
  against 1.221% in R17. About two thirds of it lay in the top's own grid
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
the engineer who places four clusters, and runs/r23_release.rst keeps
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
from a clean checkout it takes about 50 minutes (R23). `make handoff`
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
