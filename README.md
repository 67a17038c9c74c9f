# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The top routed with its eight slices (R07)](doc/images/gba_cluster_routed.png)

The top routed on the slices' abstracts (run R07); the lower row of slices is
mirrored and the spine between the rows holds the top's logic. The routed
slice is in doc/images/gba_slice_routed.png, and both placed levels beside
it. The pictures are written by the flow's picture targets.

## Status

The RTL is frozen as of commit f0224fd: rtl/ and sim/ have not changed since,
and a later change needs a reason from a report, a review or a failing test.
The outlines are frozen with it (the specification's Floorplan section):

| level | die (um) | die area (um2) | core area (um2) |
|---|---|---|---|
| gba_slice | 114.426 x 99.900 | 11,431 | 10,973, sized for 53% utilization at the start |
| gba_cluster | 482.832 x 250.830 | 121,109 | 120,313 |

Both levels are signed off. `make signoff`, run as one target from a clean
checkout of commit fc6a663 (run R09), built both levels to GDS and gave
SIGNOFF PASS in the whole sign-off run of the slice (29 checks) and of the
top (30 checks), and every one of the project's own checks passed on the
routed layouts. The layouts are bit for bit those of run R07, whose runs
wrote the records in runs/signoff.csv. signoff/pending is empty. Figures
below come from R07 and R09, which agree.

Closed: the specification, interface and review table (doc/), the reference
model, the RTL of both levels at full size (LANES = 4, 80 SRAMs) and its
freeze, both benches, constraints for func and shift, synthesis, floorplans,
scan, clock trees, routing and GDS of both levels, the slice's hand-off views,
the bump map, the project's own checks, coverage in CI, CI, and the sign-off
of both levels by `make signoff`.

Open: thin hold at the top's FF corner (+2.4 ps in sign-off, +1.0 ps flat) on
the link inputs, with 10,296 hold buffers, a third of the top's cells (R08
tried the kit's hold cells); the hand-off package.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R09 (and R07) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | R09 (R07 failed only on an obsolete pending row) |
| setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns | slice +47.4 ps, top +4.5 ps, flat across the levels +13.8 ps | R07, check-flat-timing |
| hold at FF | 0 | slice +6.8 ps, top +2.4 ps, flat +1.0 ps | R07, check-flat-timing |
| slice throughput, 16-row groups and 1,31 | 0.99 beats per cycle | 1.0000 | slice bench |
| cluster throughput | 31.68 rows per cycle | 32.0 | cluster bench |
| idle standard-cell power | 12% of full load | 1.95% (1.480 of 75.720 mW) | check-idle-power |
| two slices streaming, six idle | 35% of full load | 26.45% | check-partial-power |
| flops behind clock gates | 95% at each level | slice 98.6%, top 96.5% | check-clock-gating |
| slice clock gated within two levels of the root | 2 | 2 (a buffer, then the gate) for all eight | check-clock-gating |
| no SRAM enabled without an access | none | enables equal accesses on all 80 SRAMs | check-sram-enables |
| SLVT share of cells | 32% | 0% | check-cell-mix |
| first beat after valid, idle slice | 5 cycles | edge 4, RTL and routed netlists | cluster bench, check-wake |
| static IR at 1.25 times full load | 3% per rail | 2.72% VDD, 2.89% VSS at the sustained run's activity | check-ir-125 |
| static IR at the workload, each level's share | slice 0.6%, top 1.8% | slice 0.44%, top 1.55% | R07 |
| scan shift through every chain | all 20 chains | passes on the routed netlists | check-scan |
| no control output unknown after reset | none | passes on RTL and routed netlists | check-reset-x |
| mutants caught | 26 of 30, 14 of 20 control | slice 30 and 20, cluster 28 and 20 | R07 |
| lines and branches covered | 90% | 100% and 100% at both levels | R07, CI |

The project's own checks ran inside `make signoff` (R09) and, before it, with
its settings on the R07 layouts. check-ir-125 notes that the top's own part of the drop (2.32% VDD,
2.38% VSS at 1.25 times) is above its share of 2.25%, while the sum is within
the limit.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
flow through placement with scan at both levels, equivalence of the placed
slice with its RTL, the early sign-off checks of both levels, and the
floorplan checks of both levels with their failing cases. The whole flow, the sign-off runs and the project's own
checks (`check-*` targets, each with a `-case` target that shows it failing)
run outside CI. `make signoff` chains them: both levels to GDS, each level's
whole sign-off run, then the checks on the routed layouts; from a clean
checkout it takes about an hour (R09). `make help` lists the other targets: synthesis, placement,
views and pictures for each level, and the benches in the simulator. Results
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
| constraints/ | one SDC a level, for func and shift |
| flow/ | the layout stages as OpenROAD scripts, and their make rules |
| tools/ | what binds the steps to the installed tools |
| scripts/ | the floorplan check, the bump map generator, the CI driver |
| designs/, signoff/ | the sign-off command's design files, configurations, locked limits and pending rows |
| doc/ | the specification, interface, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs that the project's checks must fail on |
