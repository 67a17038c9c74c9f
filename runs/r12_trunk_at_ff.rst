R12 trunk pads in LVT, and where the hold buffers come from
============================================================

The pads that bring every region of the top and every near slice to the
latency goal were BUFx2 of RVT, balanced at SS. RVT slows more at SS than the
LVT trunk and branches, so at FF the top's regions arrived 20 to 30 ps ahead
of the slices' registers in R11 (the flow's clock report, 6_final_clock):

.. list-table::
   :header-rows: 1

   * - at FF
     - slices' registers (pin and insertion)
     - top regions (mean)
   * - R11, RVT pads
     - 291.4 to 306.9 ps
     - 263.6 to 283.5 ps
   * - R12, LVT pads
     - 298.4 to 309.9 ps
     - 279.5 to 295.2 ps

With the pads in LVT (trunk_pad_buffer BUFx2_ASAP7_75t_L, a pad step of
18 ps), the link inputs gained about 5 ps of hold at FF in the flow's timing
(in_key[95] of slice 2 from +14.3 to +19.4 ps), and the top needed 4,551 hold
buffers against R11's 4,967. This layout was built to GDS in the flow but not
signed off: its final timing showed a port path, link1_valid into
g_slice[1].u_idle_ctrl.valid_q, at -0.5 ps of hold at FF.

Two findings of this run set the next one.

Hold repair pads ends that meet its margin. Timing the global-route stage
with and without the repair showed 200 ends under the 5 ps margin at FF, none
at SS, missing by at most 9 ps. The repair then added 4,045 hold buffers, and
most ends behind them ended 60 to 100 ps over the margin at FF:

.. code-block:: text

   ends behind hold buffers, hold at FF after routing (ps): count
   0-10: 27   10-20: 98   20-30: 307   30-40: 110   40-50: 218
   60-70: 299   70-80: 361   80-90: 758   90-100: 88

The router's default repair keeps slack in hand on ends that already meet the
margin. Neither the buffer cells allowed (no BUFx2, or BUFx6 and up), nor the
setup margin, nor the loaded corners changed that; its option to pad only the
ends that miss (tools/README.rst) took the same stage from 4,045 to 294
buffers with the same worst hold.

The flow chose another reference register than sign-off. Every stage read
the constraints before any parasitics, so at_mean_arrival picked the register
nearest the mean on bare cell delays. Timed with sign-off's own parasitics of
R11, the flow's choice gave +12.3 ps on link2_key[95], sign-off's +1.0 ps,
which sign-off reported as +1.1 ps. The two registers lie 11 ps apart at FF.
