R13 hold at FF as sign-off reads it
===================================

R12 left three causes of the thin hold at FF: trunk pads that slow more at SS
than the trunk, a hold repair that pads ends that already meet its margin, and
a flow that counts port budgets from another register than sign-off. This run
takes each at its cause (af02f4f, with 4f2a2a9 in tools/):

- the pads are LVT like the rest of the clock (R12);
- hold repair pads only the ends that miss its margin, now 15 ps at the clock
  tree and global route;
- the routed stages read their parasitics before the constraints, and global
  route reads the constraints again on its routes, so that at_mean_arrival
  picks its register on the same wires as the timing that follows;
- a new stage on the routed top (5_2_eco) times FF alone, as sign-off does,
  extracts the routed wires first, and repairs hold to 15 ps; it added 162
  buffers, and the router finished it without markers.

The sign-off runs of both levels on these layouts, with ``--record``, gave
SIGNOFF PASS. The slice is bit for bit that of R11.

.. list-table::
   :header-rows: 1

   * - top
     - R07
     - R11
     - R13
   * - hold buffers
     - 10,296
     - 4,967
     - 2,823
   * - own cells
     - 37,201
     - 31,662
     - 29,201
   * - cell area (um2)
     - 4,400.1
     - 3,990.5
     - 3,777.4
   * - setup at SS, sign-off
     - +4.5 ps
     - +58.9 ps
     - +38.2 ps
   * - hold at FF, sign-off
     - +2.4 ps
     - +1.1 ps
     - +10.3 ps
   * - flat timing, routed netlists: setup, hold (top part, crossings)
     - +13.8, +1.0 ps
     - +23.0 (inside a slice), +3.3 ps (top)
     - +34.2 and +61.1, +15.1 and +18.6 ps
   * - flat timing, worst over all parts
     - +13.8, +1.0 ps
     - +23.0, +3.3 ps
     - +23.0, +10.4 ps (both inside a slice)
   * - power at the workload, sign-off
     - 175.6 mW
     - 175.6 mW
     - 175.3 mW

The worst paths of sign-off's slack check on this layout:

.. code-block:: text

   SS setup, m1_axis_tready -> g_stream[1].u_axis_out.u_skid.u_tail_gate.u_icg/ENA   +0.0382
   FF hold, link3_key[238] -> g_slice[3].u_slice/in_key[238]
     reference g_stream[0].u_hop0.tail_data[130]            0.2501 (early)
     port buffer                                            0.2631 arrival
     g_slice[3].u_slice/clk 0.1779 (late), hold arc and uncertainty   +0.0103

Of the 2,823 hold buffers, about 520 sit on the link inputs and 2,000 on the
paths from the slices' output registers into the merge hops and from hop to
hop; the rest on the APB bridge and the registers. Raising the margin to
20 ps at global route, without the stage on the routed wires, took 3,775
buffers and still left link1_valid into g_slice[1].u_idle_ctrl.valid_q at
-1.9 ps at FF, and 25 ps took 6,984; neither was kept.

Not done: the flow's own extraction reads about 5% less wire capacitance than
sign-off's, which the hold margin of the routed stage covers, and the slices'
hold buffers (2,857 a slice) were left as they are, since the slice was
signed off unchanged.
