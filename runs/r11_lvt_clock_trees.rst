R11 clock trees of LVT buffers at both levels
=============================================

In R07 the top's worst setup path at SS and worst hold path at FF were both
link inputs into a slice, and 10,296 of the top's 37,201 cells were hold
buffers. The hold requirement of a link input comes from the register that
its port budget counts from, one of the top's own registers near their mean
clock arrival, against the slice's clock pin and the slice's own hold arc.
The two clock paths share only the port and the root buffer, so the 5% early
and late derates act on nearly all of both latencies, some 600 ps at SS and
330 ps at FF. The same holds for every path from a slice's output registers
into a merge hop. The R07 paths:

.. code-block:: text

   SS setup, link7_valid -> g_slice[7].u_slice/in_valid
     reference g_stream[0].u_hop3.u_skid.head_data[110]   0.6257 (late)
     input external delay 0.4700, two hold buffers         1.1706 arrival
     g_slice[7].u_slice/clk 0.2923 (early), setup 0.0322   1.1751 required   +0.0045
   FF hold, link3_valid -> g_slice[3].u_slice/in_valid
     reference g_stream[1].u_hop3.u_skid.head_data[104]   0.2864 (early)
     g_slice[3].u_slice/clk 0.2003 (late), hold 0.0881     0.2964 required   +0.0024

The cure taken here is less latency: every clock buffer at both levels is
LVT (f505006), the slice's root a BUFx16f. The slice's insertion delay falls
from 259-276 ps to 208-221 ps at SS, and the top's latency goal, the latest
slice register or region, from 651 to 516 ps. A tree built to a slew limit of
30 ps in place of 50 ps gave the same latency with more buffers and was not
kept. The whole sign-off run of each level (``signoff run ... --record``, the
layouts of f505006) gave SIGNOFF PASS at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R11
   * - slice insertion delay at SS
     - 259-276 ps
     - 208-221 ps
   * - top latency goal at SS
     - 651 ps
     - 516 ps
   * - top hold buffers
     - 10,296
     - 4,967
   * - top cells, cell area
     - 37,201, 4,400.1 um2
     - 31,662, 3,990.5 um2
   * - top setup at SS, sign-off
     - +4.5 ps
     - +58.9 ps (u_regs.g_ooo[1].total[31])
   * - top hold at FF, sign-off
     - +2.4 ps
     - +1.1 ps (link2_key[95] into slice 2)
   * - top flat timing, routed netlists
     - setup +13.8, hold +1.0 ps
     - setup +23.0, hold +3.3 ps (FF), +4.1 ps (SS)
   * - slice setup and hold, sign-off
     - +47.4 and +6.8 ps
     - +46.2 and +10.0 ps
   * - slice cells, hold buffers
     - 21,668, 2,652
     - 21,949, 2,857
   * - power at the workload, sign-off
     - top 175.6 mW, slice 20.69 mW
     - top 175.6 mW, slice 20.76 mW

Hold buffers halved and the link inputs' setup gained 54 ps, but the hold at
FF did not widen:

.. code-block:: text

   FF hold, link2_key[95] -> g_slice[2].u_slice/in_key[95]
     reference g_stream[0].u_hop2.u_skid.tail_data[181]   0.2411 (early)
     port buffer                                           0.2541 arrival
     g_slice[2].u_slice/clk 0.1727 (late), hold 0.0723     0.2530 required   +0.0011

A hold margin of 10 ps in place of 5 took 5,598 hold buffers and left flat
timing at -18.6 ps of hold at SS on g_slice[0].u_idle_ctrl.valid_q, a port
path; it was not kept. Two causes remained, both found in R12: the top's
regions, balanced at SS by RVT pads, come out early at FF against the
slices; and the flow chose the register that port budgets count from on
other parasitics than sign-off does.

The routed top of this run is the one whose figures stand in the first
column of R13's table. Its records were not committed, since R13 replaced
the layout before the next landing.
