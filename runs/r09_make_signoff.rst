R09 make signoff from a clean checkout: both levels signed off
==============================================================

``make signoff`` ran as one target in a fresh clone of commit fc6a663, with
an empty build folder and an empty HOME, in 55 minutes: synthesis, layout and
GDS of both levels, the slice's routed views, each level's whole sign-off run
(without ``--record``, so each was judged against runs/signoff.csv), and the
project's own checks on the routed layouts. The DEF and GDS of both levels
have the same SHA-256 as those of R07.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS check-flat-timing    PASS check-ir-125       PASS check-idle-power
   PASS check-partial-power  PASS check-clock-gating PASS check-sram-enables
   PASS check-cell-mix       PASS check-scan         PASS check-reset-x
   PASS check-wake           PASS check-floorplan-gba_slice
   ci: 11 passed, 0 failed

The top's worst paths in this run, from its func timing reports (slack in
ns), are both link inputs that cross the top into a slice:

.. code-block:: text

   timing/func/SS/setup.rpt
   Startpoint: link7_valid (input port clocked by clk)
   Endpoint: g_slice[7].u_slice (rising edge-triggered flip-flop clocked by clk)
   Path Type: max
                                           0.0045   slack (MET)
   timing/func/FF/hold.rpt
   Startpoint: link3_valid (input port clocked by clk)
   Endpoint: g_slice[3].u_slice (rising edge-triggered flip-flop clocked by clk)
   Path Type: min
                                           0.0024   slack (MET)

The figures equal R07's: the slice at +47.4 ps setup (SS) and +6.8 ps hold
(FF), 20.69 mW; the top at +4.5 ps and +2.4 ps, 175.6 mW, IR 1.55% of its
1.8%; flat timing +13.8 ps and +1.0 ps; IR at 1.25 times full load 2.72% VDD
and 2.89% VSS against 3%; idle 1.95% and partial 26.45% of full load.

Not covered by this run: the antenna check, which is not applicable on a kit
without antenna rules, and the SRAMs' contents in DRC and LVS, which stay
empty cells of the kit's abstract. The top's FF hold slack of +2.4 ps, and
+1.0 ps flat, is the thinnest margin of the design (R08).

The top's mutant draw catches 28 of 30 (the bar is 26). The two survivors are
``!own_turn`` stuck at 1 in the credit of stream 1's hop 1
(rtl/gba_merge_hop.sv, line 46) and ``sleep_req`` stuck at 1 in slice 1's
asleep term of the idle controller (rtl/gba_idle_ctrl.sv, line 57). With a
one-bit credit the first lets the credit wrap on a pick that the own slice
does not contest, so a returning own row may follow one passing row, while
contested picks still alternate. That is within the interface's fairness
rule, so no test that keeps to the rule separates it. The second was judged
in an earlier session as a state that no legal input sequence reaches, and
has not been proved.
