R07 both levels rebuilt from a clean checkout, whole sign-off runs
==================================================================

Both levels were built again, in an empty build folder from a clean checkout
of commit 57ebb66, from synthesis to GDS and the slice's routed views (``make
gds-gba_slice routed-views-gba_slice gds-gba_cluster``, about 5 minutes at 4
threads). The RTL is that of commit f0224fd, and no layout script, setting or
constraint has changed since, up to the commit that records this run. Each level
then had a whole sign-off run (``signoff run signoff/NAME.toml -j 8
--record``), the slice in 14 minutes and the top in 40, and the project's own
checks ran on the routed layouts.

The slice came out bit for bit as in R05 (netlist, DEF, GDS and all views).
The top did not: R06 had been placed from a netlist that synthesis wrote with
an earlier slice model, so the R06 layout was not one that make rebuilds. The
top of this run is. A second make call in the new folder also showed that
the stage digests were taken before the stages ran, so that a clean build
hashed the generated netlist and views as missing and the next call redid
both levels. Generated files are now judged by date and the digests cover
committed files only (commit 937c4aa); the rebuild after that fix was again
identical.

.. code-block:: text

   SIGNOFF PASS gba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row gba_cluster:record:*: remove the row
   SIGNOFF FAIL gba_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's only failure is the pending row for its record, which the run
itself made obsolete by writing the record. The row is removed, and the next
whole run of the top is judged against that record.

.. list-table::
   :header-rows: 1

   * - figure
     - gba_slice
     - gba_cluster
   * - die (um)
     - 114.426 x 99.900
     - 482.832 x 250.830
   * - die and core area (um2)
     - 11,431 and 10,973
     - 121,109 and 120,313
   * - setup WNS at SS, hold WNS at FF
     - +47.4 ps, +6.8 ps
     - +4.5 ps, +2.4 ps
   * - cells placed
     - 21,668
     - 37,201 of the top's own, 10,296 of them hold buffers
   * - cells at all levels (sign-off's count of logic cells)
     - 16,774
     - 148,358
   * - utilization
     - 57.3%
     - 79.9%, slices counted
   * - clock latency, skew
     - 265 ps, 36 ps
     - 581 ps, 165 ps
   * - power at the sustained workload
     - 20.69 mW
     - 175.6 mW, 165.5 mW of it in the slices
   * - static IR (sign-off), limit
     - 0.44%, 0.6%
     - 1.55%, 1.8%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20

The project's own checks, on the routed netlists and databases of this run
(``make signoff``'s settings, and flat timing on the sign-off runs'
netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - PASS: setup +13.8 ps (func, SS), hold +1.0 ps (func, FF, link_valid at slice 3)
   * - check-ir-125
     - PASS: 2.72% VDD and 2.89% VSS against 3%, at the sustained run's activity
       (slice 19.18 mW, top 161.25 mW); the top's own part, 2.32% and 2.38%,
       is above its share of 2.25%
   * - check-idle-power, check-partial-power
     - PASS: 1.95% (1.480 of 75.720 mW) and 26.45% of full load
   * - check-clock-gating
     - PASS: 98.6% and 96.5% of flops gated, every slice gate at level 2
   * - check-sram-enables
     - PASS: enables equal accesses on all 80 SRAMs, none while idle
   * - check-cell-mix
     - PASS: no SLVT cell; slice 57.3%, top 79.9% utilization
   * - check-scan, check-reset-x, check-wake
     - PASS on the routed netlists
   * - check-floorplan-gba_slice
     - PASS

The IR check now prices the workload's activity. It had read vectorless
power and the placed slice model, whose clk pin carries every slice register
(825 fF), which put 0.35 mW on the last buffer of each slice's clock branch
and read 6 to 7% of drop. Its failing cases (the west bumps alone, and a SAIF
scope with no nets) still fail.

Hold at FF is thin at the top: +2.4 ps in sign-off and +1.0 ps flat, on the
link inputs that cross the top into the slices (R08).
