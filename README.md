# Cilacapa-GBA

Cilacapa-GBA is the group-by aggregation cluster of a query accelerator. Eight
slices each take a sorted stream of rows (64-bit key, 32-bit signed value,
four rows a beat) and reduce every run of equal keys to one group row of key,
sum, count, minimum and maximum. The top merges the slices' rows onto two
256-bit AXI4-Stream outputs, holds the APB registers and gates the clock of
every idle slice. It is built in the ASAP7 PDK for 1.06 GHz (0.943 ns) at the
SS corner, with the slice hardened once and placed eight times.

![The top placed with its eight slices (R04)](doc/images/gba_cluster_placed.png)

The top placed on the slices' abstracts (run R04); the lower row of slices is
mirrored and the spine between the rows holds the top's logic. The slice
itself, placed (R02), is in doc/images/gba_slice_placed.png. Both pictures are
written by `make picture-gba_cluster` and `make picture-gba_slice`.

## Status

Figures below come from commit 51dc600 and the runs that runs/ records.
The design is not signed off: both levels stop at placement with scan, and no
whole sign-off run has been made. The RTL is not frozen yet.

Closed: the specification, interface and review table (doc/), the reference
model, the RTL of both levels at full size (LANES = 4, 80 SRAMs), both
benches, constraints for func and shift, synthesis, floorplans, scan swap and
stitching, placement of the slice and of the top on the slice's views, the
bump map, and CI.

Open, each with its figure in signoff/pending: clock trees, routing, GDS, the
whole sign-off run at each level, views from the routed slice, the power, IR,
gating, SRAM-enable and SLVT measurements on the routed netlist, flat timing,
the scan shift simulation, the four-state reset check, netlist simulation of
the wake-up bound, and coverage in CI (it passes on both levels, but joins CI
at RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns | slice WNS +60.1 ps, top +57.8 ps, placed, ideal clocks | R02, R04 |
| slice throughput, 16-row groups and 1,31 pattern | 0.99 beats per cycle | 1.0000 | slice bench, sustained and mixed |
| cluster throughput | 31.68 rows per cycle | 32.0 | cluster bench, sustained and mixed |
| flops behind clock gates | 95% | 98.6% slice, 96.5% top (synthesized netlists) | R01 |
| SLVT share of cells | 32% | 0% (synthesis and placement bar SLVT) | R01, R02 |
| idle standard-cell power | 12% of full load | not measured | pending |
| two slices streaming | 35% of full load | not measured | pending |
| slice clock gated within two levels of the root | 2 levels | one gate cell a slice, at the west clock entry, in RTL; not measured on a tree | pending |
| no SRAM enabled without an access | none | not measured | pending |
| first beat after valid, idle slice | 5 cycles | edge 4 in RTL simulation; netlist not run | cluster bench, wake |
| static IR at 1.25 times full load | 3% per rail | not measured | pending |
| mutants caught | 26 of 30, 14 of 20 control | slice 30 and 20, cluster 26 and 20 | signoff function checks |
| lines and branches covered | 90% | slice 100% and 100%, cluster passes | signoff coverage |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the slice's
flow through placement with scan, equivalence of the placed slice with its
RTL, the early sign-off checks of both levels, and the floorplan check with
its failing case. `make help` lists the other targets: synthesis, placement,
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
