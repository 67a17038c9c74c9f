R02 slice placed at 0.943 ns
============================

The slice's first placement, from the synthesized netlist of R01 (LANES = 4)
through the floorplan, the scan-flop swap, timing-driven global placement,
repair, detailed placement and scan stitching, at commit 10ae910 with 4
threads (``make place-gba_slice``; about 20 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 114.43 x 99.90 um (aspect 1.15, link edge north)
   * - cells (no taps)
     - 18,188
   * - cell area
     - 3,098.7 um2
   * - SRAM area
     - 2,809.0 um2 (10 SRAMs)
   * - utilization of the core
     - 54.4%
   * - setup WNS / TNS at SS, ideal clocks, 5% OCV, 28 ps uncertainty
     - +60.1 ps / 0 ps
   * - scan chains
     - 2, of 2,433 and 2,434 flops
   * - floorplan check
     - 9 of 9 pass; fails on settings with the link on the south edge

The worst path runs from the P2 head-sum register through the 48-bit carry
add to a writer queue entry: logic depth, with under 1 ps of wire a net. The
starting scan flop is the smallest size and takes 116 ps from clock to
output. SRAM paths have 224 ps of slack into the macros and 602 ps out of
them. Hold is not judged here: the clock is ideal and hold repair comes after
the tree.

The placed netlist with scan was proved equal to the RTL with scan_en held
at 0 (4 to 6 s), and the early sign-off run on the placed DEF passes its
lock, placement, sdc, constrained and exceptions checks.

Not run: clock tree, routing, hold repair, extraction. The timing model
that the top reads comes from this placement with an ideal clock.
