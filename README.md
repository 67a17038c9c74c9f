# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The top routed with its eight slices (R06)](doc/images/gba_cluster_routed.png)

The top routed on the slices' abstracts (run R06); the lower row of slices is
mirrored and the spine between the rows holds the top's logic. The routed
slice (R05) is in doc/images/gba_slice_routed.png, and both placed levels
beside it. The pictures are written by the flow's picture targets.

## Status

The slice is signed off: its whole sign-off run gives SIGNOFF PASS (run R05,
commit 548510e). The top is routed to GDS with the eight hardened slices. Its
one whole sign-off run failed in structure, crossings, DRC, LVS and record
(R06). Structure and crossings then passed once the configuration listed the
constant tdata and tid bits, the ignored paddr[1:0] and the APB bridge's
crossings, and DRC and LVS passed on a GDS whose merge places the mirrored
slices as the database does, each in a run of its own on the same layout. No
whole run of the top has passed, so the design is not signed off. The RTL is
not frozen yet. Figures below come from the runs that runs/ records: the
slice's from commit 548510e (R05), the top's from its flow at commit f24b6e1
(R06), and the project's own checks on those routed netlists.

Closed: the specification, interface and review table (doc/), the reference
model, the RTL of both levels at full size (LANES = 4, 80 SRAMs), both
benches, constraints for func and shift, synthesis, floorplans, scan, clock
trees, routing and GDS of both levels, the slice's hand-off views, the bump
map, the project's own checks, and CI.

Open: a whole sign-off run of the top that passes (the record row stands in
signoff/pending), the project's IR check at 1.25 times full load (it reads
vectorless power and fails; see below), the top's 11,055 hold buffers, RTL
freeze with coverage in CI, and the top's hand-off views.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R05 |
| sign-off, top | SIGNOFF PASS | whole run FAIL (structure, crossings, drc, lvs, record; 25 pass); the first four pass since in runs of their own | R06 |
| setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns | slice +47.4 ps, top +3.9 ps, flat across the levels +4.0 ps | R05, R06, check-flat-timing |
| hold at FF | 0 | slice +6.8 ps, top +3.9 ps, flat +3.9 ps | R05, R06, check-flat-timing |
| slice throughput, 16-row groups and 1,31 | 0.99 beats per cycle | 1.0000 | slice bench |
| cluster throughput | 31.68 rows per cycle | 32.0 | cluster bench |
| idle standard-cell power | 12% of full load | 1.86% (1.46 of 78.4 mW) | check-idle-power, routed |
| two slices streaming, six idle | 35% of full load | 26.1% | check-partial-power, routed |
| flops behind clock gates | 95% at each level | slice 98.6%, top 96.5% | check-clock-gating, routed |
| slice clock gated within two levels of the root | 2 | 2 (a buffer, then the gate) for all eight | check-clock-gating, routed |
| no SRAM enabled without an access | none | enables equal accesses on all 80 SRAMs | check-sram-enables, routed |
| SLVT share of cells | 32% | 0% | check-cell-mix, routed |
| first beat after valid, idle slice | 5 cycles | edge 4, RTL and routed netlists | cluster bench, check-wake |
| static IR at 1.25 times full load | 3% per rail | 6.05% VDD, 6.18% VSS with vectorless power (fails); sign-off drops at the workload scaled by 1.25: 2.48% | check-ir-125, R05, R06 |
| static IR at the workload, each level's share | slice 0.6%, top 1.8% | slice 0.44%, top 1.54% | R05, R06 |
| scan shift through every chain | all 20 chains | passes on the routed netlists | check-scan |
| no control output unknown after reset | none | passes on RTL and routed netlists | check-reset-x |
| mutants caught | 26 of 30, 14 of 20 control | slice 30 and 20, cluster 28 and 20 | sign-off function checks |
| lines and branches covered | 90% | 100% and 100% at both levels | sign-off coverage |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the slice's
flow through placement with scan, equivalence of the placed slice with its
RTL, the early sign-off checks of both levels, and the floorplan check with
its failing case. The whole flow, the sign-off runs and the project's own
checks (`check-*` targets, each with a `-case` target that shows it failing)
run outside CI. `make signoff` chains them: both levels to GDS, each level's
whole sign-off run, then the checks. Its stages and checks have each been run
on their own, but the chained target has not yet been run from a clean
checkout. `make help` lists the other targets: synthesis, placement,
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
