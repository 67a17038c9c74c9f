R06 top routed, first whole sign-off run
========================================

The top at commit f24b6e1, with the eight slices as hardened blocks (the
slice's routed LEF abstract, SS, TT and FF models and GDS from R05), through its scripted clock
trunk and trees, hold repair at FF, global and detailed routing, fill, the
GDS merge and the whole sign-off run (``signoff run signoff/gba_cluster.toml
-j 8``, about 56 minutes, most of it DRC).

.. code-block:: text

   FAIL  structure    constant_output: 98 constant outputs not listed: m0_axis_tdata[208] ... ; unread_input: paddr[0], paddr[1]
   FAIL  crossings    unlisted/func: 3937 crossings with no [[crossing]] entry: u_bridge.access_addr[9] (pclk) to ...
   FAIL  lvs          gds/cells: 8 cells differ between the GDS and the database: g_slice[4].u_slice (gba_slice) is not at its place
   FAIL  drc          gds/cells as lvs; rule/GATE.S.3: 82556 ... and 11 more rules, all in the overlap that follows
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL gba_cluster (not signed off): 25 passed; failed: structure, crossings, drc, lvs, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS / hold WNS at FF (sign-off)
     - +3.9 ps / +3.9 ps
   * - flat timing across the levels, sign-off netlists and parasitics
     - setup +4.0 ps (func, SS), hold +3.9 ps (FF)
   * - cells of the top's own
     - 37,035, of them 11,055 hold buffers and 518 clock cells
   * - cells at all levels (sign-off's count of logic cells)
     - 148,374
   * - utilization, slices counted
     - 79.9%
   * - router markers
     - 0
   * - clock
     - latency 574 ps, skew 190 ps at the top's registers; each slice gate two cells from the clk port
   * - power at the sustained workload, IR
     - 174.4 mW (165.5 mW in the slices), drop 1.54% against the top's 1.8%

Three failures are configuration: the upper 48 tdata bits are zero by the
interface, paddr[1:0] are ignored by design, and the bridge's crossings had
no entries. The entries follow the design: the request and acknowledge
levels pass gba_sync synchronizers, and the request and response words are
held data qualified by them, and the top bit of tid is fixed on each stream.
With these entries a run of structure and crossings alone passes 7 of 7 and
5 of 5. DRC and LVS failed on the GDS merge, which put the four mirrored
slices at the wrong origin, so their cells overlapped the spine; the merge
now reads the slice LEF beside the DEF and places them as the database does,
and a run of drc and lvs alone on the new GDS passes 3 of 3 and 7 of 7 (DRC
took 59 minutes). No whole run has been repeated since, so the record check
and the verdict still stand at FAIL.

The 11,055 hold buffers are the top's weakest point. The spine registers at
each slice tap are matched to that slice's port registers within about 25 ps
at SS, as the clock reports show. The first buffers of the hold chains lie
on short paths within and between the merge hops (about 2,750), on slice
out_data into the hops (about 880), on scan neighbours (about 850) and on the
link inputs (about 790). Their common cause is about 600 ps of clock path
that launch and capture do not share, under the 5% derate: the gates sit at
the west clock entry and the slice adds its own 290 ps tree. Two further
points for the next pass: the legalizer kept port, tie and repair buffers out
of the spine regions, so the clock stage dissolves the regions and moves
about 1,600 cells back from the side channels, and keep_closed runs from the
register bank at the west end through each idle controller and back to the
gate bank in one cycle, which the flow copes with by copying the enable
logic beside each gate.

The project's own checks on these routed netlists: idle 1.86% and partial
26.1% of full load, gates 98.6% and 96.5%, slice gates at level 2, SRAM
enables equal to accesses, no SLVT, scan shift, four-state reset and wake-up
all pass. The IR check at 1.25 times full load fails at 6.05% and 6.18% with
vectorless power (303 mW at the top, against the 174 mW that the sustained
run gives in sign-off); it does not yet read the workload's activity.
