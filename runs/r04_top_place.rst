R04 top placed with the slice's views
=====================================

The top at commit 10ae910, synthesized with the slice's slow timing model
and placed with the slice's LEF abstract and SS model from R02 (``make
place-gba_cluster``, 4 threads, about 30 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 482.8 x 250.8 um (1.93 to 1)
   * - cells of the top's own (no taps)
     - 21,691 (14,273 after synthesis, plus port buffers, tie cells and
       repair)
   * - cell area
     - 3,351.2 um2
   * - utilization of the core, slices counted
     - 79.0%
   * - setup WNS / TNS at SS, ideal clocks
     - +57.8 ps / 0 ps
   * - top chains
     - three clk chains and one pclk chain

The worst paths lie inside the APB bridge's clk side (the held address into
the response register), and the slice scan outputs at the west edge follow.
The early sign-off run of the top on its synthesized netlist, with the
slice's SS, TT and FF models, passes lock, sdc, constrained and exceptions.

The slice's paths are not in these figures: the top is timed against the
slice's model, whose clock is ideal. Flat timing across the levels, the
clock trees and routing come with the first full pass.
