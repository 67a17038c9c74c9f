# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The ECO'd top routed with its eight slices (R35)](doc/images/gba_cluster_routed.png)

The top of release 1.9 routed with its eight slices, the lower row mirrored
(R35): release 1.8's routed top with the functional ECO of the register bank
(20 cells in the spine's west end). The top's routed picture in doc/images is
R35's, made by flow/cluster/picture.py. The drop maps at 1.25 times full load
(made by the IR check) and the slice's routed picture that R35 made equal
the committed ones, R34's, byte for byte; both placed pictures are R34's
(flow/common/picture.tcl and flow/cluster/picture.py), of placements that
R35 rebuilt byte for byte.

## Targets and results

Release 1.9's top is release 1.8's routed top with a functional ECO: CTRL
bit 8 clears every out-of-order count at one edge, and ID reads version 2
(specification, section Functional ECO; interface, section Registers). Every
figure of the top below is measured on the ECO'd top, the one that ships.

| target | limit | measured (R35) | source |
|---|---|---|---|
| sign-off, slice, base top and ECO'd top | SIGNOFF PASS under --release | PASS, 29, 30 and 31 checks | signoff/LEVEL/report.json |
| the ECO frozen on release 1.8's routed top | no port, pin, outline, clock tree or start cell changed | 20 cells added, none moved, removed or resized, 47 nets rerouted | signoff/gba_cluster/report.json |
| setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns and 10 ps of margin at each level and flat | slice +10.7, top +15.3, flat +10.6 ps | signoff/worst_paths.txt, flat_timing/func_SS.rpt |
| hold at FF, func and shift | 10 ps of margin | slice +10.9, top +11.6, flat +10.9 ps | signoff/worst_paths.txt, flat_timing/func_FF.rpt, shift_FF.rpt |
| the ECO's cone, on routed parasitics | 15 ps of setup at SS, 11.5 ps of hold at FF | setup +87.75 ps (127.79 before), hold +26.64 ps (21.76 before) | check-eco-cone |
| slice pins, the top's figure in the slice's frame | within each group's budget, no miss listed | within at every pin of every copy; link inputs 630.5 ps against 675 ps | budgets/census.txt |
| the flow's routed timing against sign-off's, per end | 2 ps a class; listed gaps: SRAM pins 3 ps, port paths 5 ps, slice registers 14 ps where the flow reads less | within in func and shift at SS, FF and TT: 0.45 ps; ports 1.47 ps | check-timing-agreement |
| standard-cell power, sustained / idle / partial | below 72.050 / 1.560 / 19.220 mW (release 1.3); release 1.7's goals 71.36 / 1.394 / 19.010 mW | 71.040 / 1.389 / 18.910 mW, as release 1.8's | power/LOAD.txt |
| cluster leakage at SS | below 0.540 mW | 0.450 mW | signoff/LEVEL/report.json |
| cells and hold buffers, cluster | at most 182,013 and 8,403 (release 1.3); release 1.7's goals 183,927 and 8,553 | 182,725 and 6,871: release 1.7's goals met; cells 712 above release 1.3's, see Open | signoff/LEVEL/report.json; hold buffers counted in the netlists |
| slice throughput, 16-row groups | 0.99 beats a cycle | 1.0000 | signoff/gba_slice/report.json |
| cluster throughput | 31.68 rows a cycle | 32.0 | signoff/gba_cluster/report.json |
| idle power | 12% of full load | 1.96% | power/idle.txt |
| two slices streaming, six idle | 35% of full load | 26.62% | power/partial.txt |
| flops behind clock gates | 95% at each level | slice 98.6%, top 96.5% | check-clock-gating |
| slice clock gated within two levels of the root | 2 | 2 | check-clock-gating |
| SRAM enabled without an access | none | none (80 SRAMs, 4 workloads) | check-sram-enables |
| SLVT share of cells | 32% | 0% | cells/LEVEL.counts |
| first beat after valid, idle slice | 5 cycles | edge 4 | check-wake |
| static IR at 1.25 times full load, per rail | 3% | VDD 1.435%, VSS 1.480% | ir_cluster/ir_cluster.rpt |
| each level's part of it | slice 0.75%, top 2.25% | slice 0.539%, top 1.367% (VDD) | ir_cluster/ir_cluster.rpt |
| static IR at the workload | slice 0.6%, top 1.8% | 0.41% and 1.52% | signoff/LEVEL/report.json |
| die area | 11,431.2 and 121,109 um2 | 11,431.2 and 121,108.8 um2 | signoff/LEVEL/report.json |
| scan shift | all 20 chains | all 20 | check-scan, gba_cluster/scan_chains.txt |
| control output unknown after reset | none | none | check-reset-x |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 30 and 20, top 28 and 20; the patched register bank's 9 hand-made mutants all caught | signoff/LEVEL/report.json, check-eco-mutants |
| lines and branches covered | 90% | 100% at both levels | signoff/LEVEL/report.json |
| top timing models against the routed top, func and shift | 2 ps, 10 ps clock to output | 102 figures within; clock to output 2.4 ps | gba_cluster/model_vs_routed.txt |

Every figure comes from the release run R35. A source that names a file is
that file of its hand-off package (see Hand-off), whose signoff/gba_cluster/
holds the ECO'd top's run; one that names a check is that check's report in
the run, quoted in its record. The record's table "Checks by target"
(runs/r35_release.rst) gives each row's check, its figure and release 1.8's.
Figures that include the SRAMs rest on the kit's abstract SRAM and are
estimates.

## Release

The figures come from release 1.9, run R35: `make signoff` from a clean
checkout of commit 6b4c67b with an empty home folder, under the release bars
(`--release`, nothing open), then `make handoff` (runs/r35_release.rst). The
slice, release 1.8's top and the ECO'd top give SIGNOFF PASS with 29, 30 and
31 checks (the ECO's adds frozen), and all 21 of the project's own checks pass
on the ECO'd top. The slice's and the base top's DEF, netlist and GDS equal
R34's byte for byte. Release 1.9 leaves the RTL, benches, constraints and
layout scripts of release 1.8 as they are: its change to the register bank and
the benches' changes are patches in eco/, and a script applies the change to
release 1.8's routed database (specification, section Functional ECO). The
releases and what each changed are listed in runs/releases.rst. CI (`.ci/run`,
empty home folder) passed on clean checkouts of 4817d4d (14 checks, none
failed, 23 minutes while the ECO's record run shared the machine) and of
6b4c67b, the release commit (14 checks, none failed, 21 minutes,
function-gba_cluster_eco 935 s of them), and again of 251c437, the release's
record and documents (14 checks, none failed, 20 minutes on an otherwise idle
machine). Commits after 6b4c67b fix the failing case of check-handoff-case and
change documents and records only.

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
- Release 1.9: CTRL bit 8 clears every out-of-order count at one edge and ID
  reads version 2, made as a functional ECO on release 1.8's routed top,
  with its own sign-off configuration and frozen table, every own check run
  on the ECO'd top and the hand-off built from it (R35).

Open, with reasons:

- The cluster's cells (182,725) stay 712 above release 1.3's 182,013, 20 of
  them the ECO's; its hold buffers (6,871) are below release 1.3's. The slice
  grew for budgets that stay (R29), and release 1.7's goal of 183,927 is met.
- The top pads about one hold buffer at each of the 3,120 link positions
  (2,818): each copy's clock branch shares only the root with the top's
  registers, so the derates act on about 310 ps of insertion at FF. The
  branches were not shortened (R32).
- Three gaps between the router's timer and sign-off's keep a listed
  allowance, though R32 measured them under 1.5 ps: an SRAM clock pin's load
  (DR-26), the port budgets' reference register among near ties (DR-25), and
  one loaded full adder's slew in the slice (DR-36).
- The clock trees (16.5 mW) and the registers' internal power (32.3 mW) are
  untouched by the recovery. A synthesis mapped RVT first was not run (DR-32).
- check-ir-125, on the slice's abstract, reads the top's part above its
  share (2.261%, 2.303%), since the abstract hides the slice's M8 (R14, R32).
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
- The ECO stage finds the counters' clears by the structure of release 1.8's
  netlist (each gate enable's OR and the term beside the taps). It stops with
  an error where that structure is not found, so another synthesis of the
  base would need the query looked at again; sign-off's equivalence checks
  the result (R35).
- The ECO's patched design file names its sources under build/eco, so the
  ECO's sign-off configuration needs the build folder at build/ (R35).
- The ECO's decode taps the request word's registers, which took the top's
  worst shift path at SS from +218.25 to +169.61 ps (u_bridge.access_addr[0]
  to u_bridge.response_rdata[25], a 943 ps crossing bound); check-eco-cone
  guards func setup at SS and hold at FF only (R35).
- Of the sign-off command's 30 drawn mutants of the top, one lies in the
  register bank; the hand-made mutants of check-eco-mutants cover its new
  logic (R35).

## Hand-off

`make handoff`, after `make signoff`, collects into build/handoff/ the GDS,
abstracts, netlists and SPEF of both levels (the top's from the ECO'd top,
the slice's as release 1.8's), the top's timing models for func
and shift at SS, TT and FF, an SDC for each mode and corner with the origin
that its budgets count from, the bump map, reports of the abstract, the scan
chains, sign-off's worst paths, flat timing, the budget census and the cell
counts, the power and IR reports with their activity files and drop maps, and
MANIFEST.txt with each file's SHA-256 and the commit that built it. Every
report carries a sidecar with the digests of the layout files it was made
from, and `make handoff` stops on one made from another layout, release
1.8's top among them.
doc/integration.rst is written for the engineer who places the cluster, and
reads every figure from the package.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench, coverage and mutant checks of the slice, the lock and
design check of release 1.8's top and the bench, coverage and mutant checks
of the patched top that ships (after its patches apply), the slice's
flow through placement with scan and its equivalence with the RTL, the early
sign-off checks and the floorplan checks of both levels, each with its failing
case. `make signoff` builds both levels from the RTL to GDS, runs each level's
sign-off under the release bars, applies the ECO to the routed top and runs
its sign-off, and then the project's own checks on the ECO'd top (`check-*`,
each with a `-case` target that must fail). `make help` lists every target.
Results go to `build/`, and a stage is redone when the content of its inputs
changes.

The project needs the `signoff` command, which is its sign-off, and the tools
that tools/README.rst lists with their versions and the step that each runs.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module a file |
| sim/, model/, tb/ | simulation models of kit cells, the reference model, the benches |
| formal/ | the idle controller's proof |
| constraints/ | one SDC a level, for func and shift |
| flow/ | the layout stages as OpenROAD scripts, and their make rules |
| tools/ | what binds the steps to the installed tools |
| scripts/ | the project's checks, generators and the CI driver |
| designs/, signoff/ | the sign-off command's design files, configurations and locked limits |
| eco/ | release 1.9's change to the register bank and the benches, as patches, and the hand-made mutants of it |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, the releases and a record of each run that decided something |
| tests/cases/ | inputs that the project's checks must fail on |
