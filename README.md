# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The top routed with its eight slices (R37)](doc/images/gba_cluster_routed.png)

The top of release 2.0 routed with its eight slices, the lower row mirrored
(R37), made by flow/cluster/picture.py from the release run's DEF. The drop
maps at 1.25 times full load in doc/images are R37's, made by the IR check,
and the top's placed picture is of R36's last placement, which R37's equals
byte for byte. The slice's routed picture that R37 made equals the committed
one, R34's, and the slice's placed picture is R34's (flow/common/picture.tcl),
of a placement that R37 rebuilt byte for byte.

## Targets and results

Release 2.0's top is laid out from its RTL, which holds link{i}_ready at 0
while slice i is in reset and the register bank of release 1.9 (CTRL bit 8
clears every out-of-order count, ID reads version 2). The slice's layout is
release 1.8's, byte for byte. Every figure below is measured in the release
run R37 on commit 71db2a8.

| target | limit | measured (R37) | source |
|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS under --release | PASS, 29 and 30 checks | signoff/LEVEL/report.json |
| setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns and 10 ps of margin at each level and flat | slice +10.7, top +16.0, flat +10.6 ps | signoff/worst_paths.txt, flat_timing/func_SS.rpt |
| hold at FF, func and shift | 10 ps of margin | slice +10.9, top +11.5, flat +10.9 ps | signoff/worst_paths.txt, flat_timing/func_FF.rpt, shift_FF.rpt |
| the top's setup in shift at SS | 10 ps of margin | +53.06 ps (the APB crossing into the counters' clear) | signoff/worst_paths.txt |
| slice pins, the top's figure in the slice's frame | within each group's budget, no miss listed | within at every pin of every copy; link inputs 671.08 ps against 675 ps | budgets/census.txt |
| the flow's routed timing against sign-off's, per end | 2 ps a class; listed gaps: SRAM pins 3 ps, port paths 5 ps, slice registers 14 ps where the flow reads less | within in func and shift at SS, FF and TT: 0.49 ps; ports 1.47 ps | check-timing-agreement |
| slice floorplan | 53% starting utilization, within 1 point; aspect up to 1.3 | 52.9% at the start, 54.1% placed; aspect 1.145 | check-floorplan-gba_slice |
| standard-cell power, sustained / idle / partial | below 72.050 / 1.560 / 19.220 mW (release 1.3); release 1.7's goals 71.36 / 1.394 / 19.010 mW | 70.800 / 1.392 / 18.810 mW | power/LOAD.txt |
| cluster leakage at SS | below 0.540 mW | 0.448 mW | signoff/LEVEL/report.json |
| cells and hold buffers, cluster | at most 182,013 and 8,403 (release 1.3); release 1.7's goals 183,927 and 8,553 | 183,022 and 7,925: release 1.7's goals met; cells 1,009 above release 1.3's, see Open | signoff/LEVEL/report.json; hold buffers counted in the netlists |
| slice throughput, 16-row groups | 0.99 beats a cycle | 1.0000 | signoff/gba_slice/report.json |
| cluster throughput | 31.68 rows a cycle | 32.0 | signoff/gba_cluster/report.json |
| idle power | 12% of full load | 1.97% | power/idle.txt |
| two slices streaming, six idle | 35% of full load | 26.57% | power/partial.txt |
| flops behind clock gates | 95% at each level | slice 98.6%, top 96.5% | check-clock-gating |
| slice clock gated within two levels of the root | 2 | 2 | check-clock-gating |
| SRAM enabled without an access | none | none (80 SRAMs, 4 workloads) | check-sram-enables |
| SLVT share of cells | 32% | 0% | cells/LEVEL.counts |
| first beat after valid, idle slice | 5 cycles | edge 4 | check-wake |
| no link transfer while its slice is in reset | link{i}_ready 0 from edge A + 2 to R + 1 | 0 from A + 2 to R + 2 in every reset of the cluster bench; each held beat taken at R + 3 | signoff/gba_cluster/report.json (bench) |
| static IR at 1.25 times full load, per rail | 3% | VDD 1.434%, VSS 1.481% | ir_cluster/ir_cluster.rpt |
| each level's part of it | slice 0.75%, top 2.25% | slice 0.539%, top 1.333% (VDD) | ir_cluster/ir_cluster.rpt |
| static IR at the workload | slice 0.6%, top 1.8% | 0.41% and 1.52% | signoff/LEVEL/report.json |
| die area | 11,431.2 and 121,109 um2 | 11,431.2 and 121,108.8 um2 | signoff/LEVEL/report.json |
| scan shift | all 20 chains | all 20 | check-scan, gba_cluster/scan_chains.txt |
| control output unknown after reset | none | none | check-reset-x |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 30 and 20, top 28 and 20; the register bank's 9 hand-made mutants all caught | signoff/LEVEL/report.json, check-regs-mutants |
| lines and branches covered | 90% | 100% at both levels | signoff/LEVEL/report.json |
| top timing models against the routed top, func and shift | 2 ps, 10 ps clock to output | 102 figures within; clock to output 1.9 ps | gba_cluster/model_vs_routed.txt |

A source that names a file is that file of the hand-off package (see
Hand-off); one that names a check is that check's report in the run, quoted
in its record. The record's table "Checks by target" (runs/r37_release.rst)
gives each row's check, its figure and release 1.9's. Figures that include the
SRAMs rest on the kit's abstract SRAM and are estimates.

## Release

The figures come from release 2.0, run R37: `make signoff` from a clean
checkout of commit 71db2a8 with an empty home folder, under the release bars
(`--release`, nothing open), then `make handoff` (runs/r37_release.rst). The
run took 60 minutes. The slice and the top give SIGNOFF PASS with 29 and 30
checks, and all 20 of the project's own checks pass. The slice's DEF,
netlist and GDS equal R34's byte for byte; the top is new. Its record run
(R36, runs/r36_link_reset.rst) wrote the top's figures that the release run
met (record 17 of 17 at the slice, 19 of 19 at the top).

Release 1.9 was made as a functional ECO of release 1.8's routed top. Release
2.0 lays the top out from its RTL, which now holds that change, so the ECO's
scripts, patches and configuration (eco/, flow/eco.mk,
flow/cluster/functional_eco.tcl, flow/cluster/eco_query.tcl,
scripts/eco_cone.tcl, signoff/gba_cluster_eco.toml,
designs/gba_cluster_eco.json) stay in the tree outside the build and CI, and
run as they did at commit 6b4c67b. The releases and what each changed are
listed in runs/releases.rst. CI (`.ci/run`, empty home folder) passed on a
clean checkout of 71db2a8, the release commit (13 checks, none failed,
22 minutes while the release run shared the machine), and of 73ebca8, which
adds the release's documents and records and fixes check-reset-x-case's
expected message, which CI does not run (13 checks, none failed, 19 minutes
on an otherwise idle machine). Later commits change documents only.

## Closed and open

Closed, each with its record:

- Specification, interface, reference model, RTL at full size and its freeze,
  both benches with coverage and mutants (doc/design_review.rst).
- Constraints for func and shift, synthesis, floorplans, scan, clock trees,
  routing and GDS of both levels; hand-off views and package (R15, R23).
- Static IR of the whole cluster with every slice's own grid (R16, R17).
- Hold buffers padded once by cause, at least 10 ps of hold (R18 to R20).
- The flow's routed timing agrees with sign-off's; routed hold margins from
  the measured loss (R21, R22), in func and shift at SS, FF and TT (R27),
  derived again on release 1.7's trial and checked on its record run (R32).
- Standard-cell power recovered on the routed layouts (R24 to R26).
- The slice's port budgets taken from what the routed top delivers in the
  slice's frame, its port paths recovered at 15.5 ps, and each level's
  sign-off margins checked (R28 to R30).
- The link inputs' hold split between the levels, the slice's link registers
  at their clock's mean, the link budget met at every pin of every copy, the
  top's recovery timed against the slice budgets, and release 1.7's goals for
  cells, hold buffers and power met (R31 to R33).
- The hand-off read as the integrating level reads it: one origin for the
  port budgets with an SDC for each mode and corner, the top's models in func
  and shift, every report tied to its layout, and the integration notes read
  from the package (R34).
- CTRL bit 8 clears every out-of-order count at one edge and ID reads
  version 2, first as an ECO of release 1.8's routed top (R35), now in the
  RTL (R36, R37).
- Release 2.0: no link beat transfers at an edge at which its slice samples
  its reset low, with a bench case that holds a beat across rst_n on every
  link; the constant-output waiver names tdata bits 208 to 255 one by one;
  the slice's floorplan check judges the starting utilization computed from
  the netlist; the top's setup and hold repairs keep the slice budgets, and
  its routed pass keeps sign-off's slew limit on the scan enable (R36, R37).

Open, with reasons:

- The cluster's cells (183,022) stay 1,009 above release 1.3's 182,013; its
  hold buffers (7,925) are below release 1.3's 8,403. The slice grew for
  budgets that stay (R29), and release 1.7's goal of 183,927 is met. The
  top's hold buffers rose from 3,655 (R35) to 4,709 with its new layout;
  their split by kind of path was not counted (R37).
- The top pads about one hold buffer at each of the 3,120 link positions:
  each copy's clock branch shares only the root with the top's registers, so
  the derates act on about 310 ps of insertion at FF. The branches were not
  shortened (R32).
- The link inputs keep 3.92 ps of their 675 ps budget at sign-off (R37),
  under the 5 ps port allowance that the recovery's 17 ps include: the top's
  reading of a slice pin lay 8.7 to 11.7 ps early of the budget census on
  R36's tops, more than the 7 ps that R32 measured, and it moves between
  builds (R36).
- The benches tb/gba_cluster_tb.sv and tb/gba_reset_x_tb.sv are held at
  release 1.9's text. Their changes since (ID version 2, the clear of every
  count, the held-beat case) are patches in tb/patches/, applied to copies
  under the build folder; designs/gba_cluster.json names the cluster bench's
  copy, so the top's sign-off configuration needs the build folder at
  build/.
- The held-beat case places each reset on a beat of a given kind on one
  link and relies on link ready at 1 at edges A and A + 1, which the steady
  one-row traffic gives. The bench's earlier reset cases let a sender
  withdraw its offered beat during rst_n; the check that tvalid is 0 in reset
  starts at A + 3 although the streams drop tvalid from A + 2.
- The slice's throughput for groups of mixed length (seven one-row groups
  and one of 121: 0.914 beats a cycle, 29.3 rows a cycle at the cluster) is
  derived from the input's hold rule; no bench run sends that pattern.
- The flow times func with the scan enable under case analysis, so only the
  routed pass sizes its buffers for the slew limit, on sign-off's
  parasitics; the passes before routing may leave it short (R36).
- Three gaps between the router's timer and sign-off's keep a listed
  allowance, though R32 measured them under 1.5 ps: an SRAM clock pin's load
  (DR-26), the port budgets' reference register among near ties (DR-25), and
  one loaded full adder's slew in the slice (DR-36).
- The clock trees and the registers' internal power are untouched by the
  recovery. A synthesis mapped RVT first was not run (DR-32).
- check-ir-125, on the slice's abstract, reads the top's part above its
  share (2.261%, 2.301%), since the abstract hides the slice's M8 (R14, R37).
- The bump pads and their V9 cuts exist only in the IR analyses (R16).
- The merge hop's surviving mutant changes only an order that the interface
  leaves free; the idle controller's is proved equivalent (R10).
- keep_closed crosses the top twice in one cycle, with margin (R06).
- The slice has timing models in func only, so the top's sign-off and its
  shift models see each slice through its func models (R34).
- check-model-gba_cluster does not compare the models' minimum period and
  pulse width of each clock, and in func leaves out the ports that the shift
  comparison times (R34).
- A package report's sidecar ties it to the layout files, not to the activity
  or power table that it read, and the databases that stand for the DEFs are
  tied to them only by make's dates (R34).
- Of the sign-off command's 30 drawn mutants of the top, one lies in the
  register bank; the hand-made mutants of check-regs-mutants cover its
  clear-all and ID logic (R35, R37).
- The ECO's scripts and patches are kept as they ran at 6b4c67b and are not
  built or tested; tools/synth.mk still holds their equivalence target.

## Hand-off

`make handoff`, after `make signoff`, collects into build/handoff/ the GDS,
abstracts, netlists and SPEF of both levels (the slice's as release
1.8's), the top's timing models for func
and shift at SS, TT and FF, an SDC for each mode and corner with the origin
that its budgets count from, the bump map, reports of the abstract, the scan
chains, sign-off's worst paths, flat timing, the budget census and the cell
counts, the power and IR reports with their activity files and drop maps, and
MANIFEST.txt with each file's SHA-256 and the commit that built it. Every
report carries a sidecar with the digests of the layout files it was made
from, and `make handoff` stops on one made from another layout, such as
the slice's placed netlist or the top's synthesized one.
doc/integration.rst is written for the engineer who places the cluster, and
reads every figure from the package.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench, coverage and mutant checks of both levels (the
cluster bench after its patches apply), the slice's flow through placement
with scan and its equivalence with the RTL, the early sign-off checks and the
floorplan checks of both levels, each with its failing case. `make signoff`
builds both levels from the RTL to GDS, runs each level's sign-off under the
release bars, and then the project's own checks (`check-*`, each with a
`-case` target that must fail). `make help` lists every target.
Results go to `build/`, and a stage is redone when the content of its inputs
changes.

The project needs the `signoff` command, which is its sign-off, and the tools
that tools/README.rst lists with their versions and the step that each runs.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module a file |
| sim/, model/, tb/ | simulation models of kit cells, the reference model, the benches and, in tb/patches/, their changes since release 1.9 |
| formal/ | the idle controller's proof |
| constraints/ | one SDC a level, for func and shift |
| flow/ | the layout stages as OpenROAD scripts, and their make rules |
| tools/ | what binds the steps to the installed tools |
| scripts/ | the project's checks, generators and the CI driver |
| designs/, signoff/ | the sign-off command's design files, configurations and locked limits |
| eco/ | release 1.9's ECO patches, kept as they ran at 6b4c67b |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, the releases and a record of each run that decided something |
| tests/cases/, tests/mutants/ | inputs that the project's checks must fail on, and the register bank's hand-made mutants |
