R05 slice routed and signed off
===============================

The slice from its placement (R02, with the SRAM rows moved onto the M4
tracks) through the clock tree, hold repair, global and detailed routing,
fill and the GDS merge, then the whole sign-off run, at commit 548510e with
4 threads for the flow and 8 for the sign-off command (``make final-gba_slice
routed-views-gba_slice``, then ``signoff run signoff/gba_slice.toml -j 8
--record``).

The first whole run failed in three checks:

.. code-block:: text

   FAIL  electrical  in_valid, out_ready, rst_n, sleep_req, scan_out[0]: logic at the port, no buffer
   FAIL  ir          fail drop/VDD: 1.5321 % (at most 0.6), 9.65 mV at u_in_fifo.g_bank[4].u_sram.u_ram
   FAIL  record      runs/signoff.csv has no row

Every port now gets a buffer before the tree. The IR drop had two causes.
The kit's SRAM Liberty carries placeholder clock power (1.345 pJ an edge on
both clock pins, 58 mW over ten SRAMs), which came on top of the
specification's SRAM power; a run-time copy without it is now read, and power
fell from 79.0 to 20.7 mW, leaving 0.614% and 0.676%. The rest came from the
cell rails, which reached an M5 strap of their net only every 4.32 um; with
the M5 pitch halved the drop is 0.438%. The third run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - flow's own report
     - sign-off
   * - setup WNS at SS / TT / FF
     - +38.2 / n/m / +229.1 ps
     - +47.4 / +170.5 / +232.4 ps
   * - hold WNS at SS / TT / FF
     - +28.6 / n/m / +7.3 ps
     - +28.3 / +16.7 / +6.8 ps
   * - cells, utilization
     - 21,668, 57.3%
     - 21,668, 57.3%
   * - global route overflow
     - none against the real tracks
     -
   * - DRC
     - 0 router markers
     - 0 rule violations; 33,357 markers in rules that stock blocks break
   * - clock
     -
     - latency 265 ps, skew 36 ps, port skew 13.5 ps, slew 33 ps
   * - power, IR
     -
     - 20.69 mW (12.14 mW SRAMs), drop 0.438% (2.76 mV)

The cells include 2,652 hold buffers (12%), 245 clock-tree buffers, 10 SRAM
clock buffers and 613 port buffers. Most hold buffers sit behind the
400-odd input ports, whose minimum input delay of 0 ps takes the 5% early
derate with no common-path credit. The SRAM clock pins hang on their own
buffers, fed from tree buffers at least 150 ps ahead of the registers, so
the SRAMs' 50 ps hold is met by skew (23 ps to spare at FF). DRC is sampled
by the sign-off command on 36 of 120 windows; the seeds 2 and 3 also passed.
FF hold ends at +6.8 ps, which leaves little for flat timing, where hold
inside a block reads a few ps worse.
