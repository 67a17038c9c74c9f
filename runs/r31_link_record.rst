R31 link-path record on the layouts of release 1.6
==================================================

Release 1.6 (R30) left the link inputs a listed miss of check-port-budgets:
the top delivered slice 7's link inputs up to 660.7 ps against their 645 ps
budget, and every link input was padded for hold at both levels. This
record reads R30's own build (sign-off's netlists and parasitics) before any
change, pin by pin, to find what sizes the pads at each level.

What was run
------------

- The budget census of the release run (``make budget-census`` in R30), its
  per-pin rows for all 3,120 link pins of the eight copies: the top's figure,
  the slice's own slack and the flat slack, setup at SS and hold at FF and SS.
- ``make link-paths`` (scripts/link_paths.tcl and .py, 2f5922a) on R30's
  build: the flat path through the latest link pin of each copy at SS and the
  earliest at FF and SS, with the clock paths expanded, split into the
  cluster input delay, the top's wire and buffers, the top's hold pads, the
  slice's port buffer, its pads and wire, the register's setup or hold time
  and the capture clock (the copy's branch, the slice's tree, their derate,
  and the register's arrival against the copy's reference register, which the
  slice's budgets count from). Derates are taken out by dividing each
  arrival by 1.05 (late) or 0.95 (early).
- ``make hold-census`` on R30's own build (R29's record gave it on R29's
  build, whose files are the same).
- The slice's sign-off timing at FF through in_key[200], in a session of the
  census's slice script, for the slice's own frame.
- A clean rebuild of release 1.5's commit 274828b, for the top's link pads by
  copy before the budgets changed: it reproduced R27's cells (27,999 and
  19,209) and hold buffers (1,905 and 802). Its pads were counted by walking
  each hold buffer's chain to the slice pin it feeds, and its copies' clock
  pins read in flat timing on the flow's parasitics (link-paths with
  BUDGET_STAGE=routed), since its sign-off runs are not kept.

Every link pin of every copy
----------------------------

From the census's per-pin rows (not its per-group line, whose slack columns
are group minimums). The top's figure is counted in the slice's frame; for
setup its latest, for hold its earliest.

.. list-table:: link pins of each copy, func (R30's layouts, sign-off's netlists and parasitics)
   :header-rows: 1

   * - copy
     - orient
     - setup SS: latest figure
     - earliest
     - past 645 ps
     - flat slack, least
     - hold FF: earliest / median figure
     - flat slack, least
     - hold SS: earliest figure
     - flat slack, least
   * - 0
     - N
     - 582.7 (in_key[160])
     - 522.7
     - 0
     - 103.3
     - -10.4 / 3.0
     - 14.8
     - -28.2
     - 69.2
   * - 1
     - N
     - 573.8 (in_value[54])
     - 535.5
     - 0
     - 115.2
     - -4.6 / 7.4
     - 14.7
     - -9.3
     - 68.6
   * - 2
     - N
     - 580.3 (in_value[51])
     - 541.7
     - 0
     - 110.5
     - -6.7 / 5.2
     - 14.9
     - -1.9
     - 81.2
   * - 3
     - N
     - 627.8 (in_value[54])
     - 562.8
     - 0
     - 69.3
     - -5.4 / 6.0
     - 17.4
     - 16.0
     - 97.9
   * - 4
     - FS
     - 580.6 (in_key[117])
     - 541.1
     - 0
     - 105.7
     - -1.2 / 10.3
     - 17.6
     - -10.5
     - 70.0
   * - 5
     - FS
     - 572.2 (in_value[54])
     - 534.0
     - 0
     - 101.4
     - -5.7 / 6.3
     - 14.6
     - -11.2
     - 71.2
   * - 6
     - FS
     - 603.8 (in_key[179])
     - 540.5
     - 0
     - 84.3
     - -8.6 / 3.9
     - 14.7
     - -3.4
     - 80.0
   * - 7
     - FS
     - 660.7 (in_key[110])
     - 599.5
     - 327
     - 45.8
     - 5.3 / 24.1
     - 25.6
     - 37.7
     - 113.2

The slice's own slack through its 390 link pins, the same in every copy: setup at SS 24.6 to 78.5 ps, hold at FF 11.3 to 25.5 ps (median 15.6), hold at SS 59.6 to 101.1 ps.


The latest and the earliest link pin of each copy
-------------------------------------------------

In flat timing the cluster input's delay counts from the top's reference
register (494.2 ps late at SS, 253.8 ps early at FF), and the capture clock
runs from the root through the copy's branch to its clock pin and through the
slice's tree to the link register.

.. list-table:: latest link pin of each copy, setup at SS: the flat path in ps (R30)
   :header-rows: 1

   * - copy
     - pin
     - cluster input delay
     - top wire and buffers
     - top hold pads
     - slice port buffer
     - slice hold pads
     - slice wire
     - setup or hold time
     - copy's branch
     - slice's tree
     - derate in the capture clock
     - register against the copy's reference register
     - the same without derates
     - flat slack
   * - 0
     - in_key[160]
     - 470.0
     - 31.5
     - 56.0
     - 34.9
     - 131.5
     - 0.4
     - -16.2
     - 254.9
     - 195.7
     - -23.7
     - -62.5
     - -14.3
     - 130.8
   * - 1
     - in_value[54]
     - 470.0
     - 30.9
     - 33.2
     - 42.8
     - 115.7
     - 2.0
     - -15.3
     - 238.1
     - 195.8
     - -22.8
     - -59.7
     - -13.4
     - 144.8
   * - 2
     - in_value[51]
     - 470.0
     - 60.7
     - 0.0
     - 46.1
     - 121.2
     - 2.4
     - -13.6
     - 232.0
     - 195.8
     - -22.5
     - -58.4
     - -12.7
     - 134.7
   * - 3
     - in_value[54]
     - 470.0
     - 32.0
     - 79.9
     - 46.8
     - 115.7
     - 2.0
     - -15.3
     - 235.8
     - 195.9
     - -22.7
     - -57.6
     - -11.5
     - 90.8
   * - 4
     - in_key[117]
     - 470.0
     - 31.8
     - 55.7
     - 40.7
     - 124.7
     - 1.0
     - -21.3
     - 257.1
     - 191.3
     - -23.6
     - -66.9
     - -18.8
     - 124.2
   * - 5
     - in_value[54]
     - 470.0
     - 31.0
     - 33.1
     - 42.8
     - 115.7
     - 2.0
     - -15.3
     - 239.7
     - 195.8
     - -22.9
     - -60.0
     - -13.4
     - 146.4
   * - 6
     - in_key[179]
     - 470.0
     - 31.6
     - 55.7
     - 35.3
     - 133.2
     - 0.4
     - -17.0
     - 233.3
     - 195.4
     - -22.6
     - -58.9
     - -13.1
     - 106.4
   * - 7
     - in_key[110]
     - 470.0
     - 34.4
     - 111.1
     - 43.5
     - 106.0
     - 1.1
     - -23.2
     - 236.0
     - 192.1
     - -22.5
     - -61.9
     - -16.0
     - 59.6

.. list-table:: earliest link pin of each copy, hold at FF: the flat path in ps (R30)
   :header-rows: 1

   * - copy
     - pin
     - cluster input delay
     - top wire and buffers
     - top hold pads
     - slice port buffer
     - slice hold pads
     - slice wire
     - setup or hold time
     - copy's branch
     - slice's tree
     - derate in the capture clock
     - register against the copy's reference register
     - the same without derates
     - flat slack
   * - 0
     - in_key[94]
     - 0.0
     - 12.9
     - 0.0
     - 26.8
     - 46.9
     - 0.7
     - 5.9
     - 167.8
     - 144.3
     - 14.9
     - 57.2
     - 29.0
     - 15.0
   * - 1
     - in_key[113]
     - 0.0
     - 12.6
     - 0.0
     - 19.5
     - 46.0
     - 0.9
     - 3.7
     - 161.7
     - 144.2
     - 14.6
     - 56.6
     - 29.0
     - 15.2
   * - 2
     - in_value[52]
     - 0.0
     - 12.7
     - 0.0
     - 21.8
     - 50.7
     - 1.6
     - 7.2
     - 163.9
     - 146.5
     - 14.8
     - 59.1
     - 31.1
     - 15.0
   * - 3
     - in_value[43]
     - 0.0
     - 22.0
     - 0.0
     - 24.0
     - 51.5
     - 1.2
     - 7.5
     - 173.4
     - 146.1
     - 15.2
     - 59.5
     - 30.6
     - 17.5
   * - 4
     - in_value[52]
     - 0.0
     - 21.8
     - 0.0
     - 23.2
     - 50.7
     - 1.6
     - 7.2
     - 169.0
     - 146.5
     - 15.0
     - 59.5
     - 31.0
     - 20.6
   * - 5
     - in_value[43]
     - 0.0
     - 12.6
     - 0.0
     - 22.4
     - 51.5
     - 1.2
     - 7.5
     - 162.8
     - 146.0
     - 14.7
     - 58.6
     - 30.7
     - 17.2
   * - 6
     - in_value[47]
     - 0.0
     - 12.7
     - 0.0
     - 24.1
     - 49.7
     - 1.4
     - 5.2
     - 165.8
     - 146.2
     - 14.9
     - 59.0
     - 30.9
     - 16.6
   * - 7
     - in_key[80]
     - 0.0
     - 12.6
     - 21.4
     - 14.6
     - 54.3
     - 0.5
     - 4.6
     - 174.3
     - 144.7
     - 15.2
     - 58.3
     - 29.4
     - 25.6


What sizes the slice's pads
---------------------------

The slice's link paths keep 59.6 ps of hold or more at SS and 11.3 ps at FF,
so FF sizes their pads. In the slice's own sign-off at FF, through
in_key[200], the budget counts from the reference register's early arrival,
114.2 ps (120.2 ps without derate, 4.0 ps before the registers' mean of
124.2 ps), and the link register's late arrival is 149.3 ps (142.2 ps without
derate, 18.0 ps after the mean: sign-off's port-skew figure at FF, 17.98 ps,
is this register group). Hold then needs, from the input's arrival at 0:

.. list-table:: the slice's hold need at FF, in_key[200] (R30)
   :header-rows: 1

   * - term
     - ps
   * - the link registers' clock after the registers' mean
     - 18.0
   * - the reference register before the mean
     - 4.0
   * - derate, 5% late on the capture clock and early on the reference's
     - 13.1
   * - hold uncertainty
     - 8.0
   * - hold time of SDFHx1
     - 5.7
   * - the routed hold pass's margin
     - 10.5
   * - total, against 12.9 ps of port buffer and wire
     - 59.3

The pads give the rest: 52.8 ps there (HB3xp67 30.1 ps, HB2xp67 22.7 ps),
50.9 ps on average over the 390 padded link ends (hold census, 738 pads).
Derate, uncertainty, margin and hold time account for 37.3 ps; the term
that the pads only cover is the link registers' lateness. They sit behind
one clock gate at the north edge, hung by the tree builder on a leaf buffer
55 um from the root (clkbuf_leaf_1_clk, 57 ps late at FF with its input wire),
on a root net that also carried six 66 to 104 um wires to the input FIFO
SRAMs' clock buffers.

Why slice 7 is the latest copy at SS
------------------------------------

Every link port sits straight over its slice pin (12.6 ps of port buffer and
wire at FF), so the top's figure at a pin is set by the copy's clock and the
top's pads. Slice 7's copy is clocked latest at FF: its clock pin's late
arrival is 174.3 ps, against 161.7 to 173.4 ps, and its reference register's
early arrival 260.8 ps against 249.2 to 256.0 ps, so its link inputs arrive
earliest in its frame and the top padded them most: 750 pads, nearly two a
pin. At SS its branch is among the earliest (236.0 ps, against 232.0 to
257.1 ps): the branches are brought to the latency goal at SS by BUFx2 pads,
within 10 ps, and pads and the BUFx12f trunk do not scale alike between the
corners, so the copies' order at FF differs. Its pads are about 2.6 times
slower at SS than at FF: on in_key[110], the latest pin, HB1xp67 29.6 ps, the
port buffer that hold repair made an HB1xp67 33.4 ps, and HB3xp67 81.5 ps,
on top of the slice's own HB4xp67 of 105.9 ps. That pin's figure was 660.7 ps.

Why the top's link pads doubled
-------------------------------

Both levels keep the link minimum of 0, and the top pads against the slice's
timing view to its own routed margin. Each position is therefore padded
wherever the slice's own hold slack through the pin, plus the top's figure,
falls under the top's margin. Between R27 and R30 the slice was rebuilt under
the 645 ps link budget: its link paths became faster, and its own hold slack
through the link pins at FF fell from a median of 22.3 ps (13.9 to 40.4 ps)
to 15.6 ps (11.3 to 25.5 ps), so each position needed about 7 ps more from
the top. The top was built again as well, and two copies' branches came out
later at FF: slice 4's clock pin by 10.6 ps (0 pads to 357) and slice 6's by
3.2 ps (4 to 158). Slice 7's branch came out 4.8 ps earlier, and its pads
still grew from 455 to 750 with the slice's smaller slack.


.. list-table:: link pads by copy at FF: the top's by copy, the slice's in every copy
   :header-rows: 1

   * - copy
     - copy's clock pin, late at FF, R27 / R30 (ps)
     - top link pads R27
     - top link pads R30
     - their delay at FF, R30 (ps)
     - slice link pads, each copy
     - their delay at FF (ps)
   * - 0
     - 167.8 / 167.9
     - 215
     - 329
     - 5,396
     - 738
     - 19,852
   * - 1
     - 163.5 / 161.7
     - 4
     - 13
     - 165
     - 738
     - 19,852
   * - 2
     - 162.3 / 163.9
     - 3
     - 16
     - 203
     - 738
     - 19,852
   * - 3
     - 173.0 / 173.4
     - 327
     - 380
     - 8,005
     - 738
     - 19,852
   * - 4
     - 158.4 / 169.0
     - 0
     - 357
     - 6,348
     - 738
     - 19,852
   * - 5
     - 162.0 / 162.8
     - 2
     - 54
     - 688
     - 738
     - 19,852
   * - 6
     - 162.6 / 165.8
     - 4
     - 158
     - 2,060
     - 738
     - 19,852
   * - 7
     - 179.1 / 174.3
     - 455
     - 750
     - 14,577
     - 738
     - 19,852
   * - all
     - -
     - 1,010
     - 2,057
     - 37,442
     - 5,904
     - 158,816

The counts of R27 are from the rebuild of 274828b (1,010 pads by the chain
walk; R29's record gives 1,014 from the hold census, which counts by end).
The delays are the hold that the pads of each position add at FF, from the
hold census's ends with and without their buffers.

The hold census on R30's build, by kind at FF:

.. code-block:: text

   gba_slice_func_FF: 831 hold buffers, 10848 ends
     kind           buffers   ends padded   worst worst w/o  (ps)
     link               738    391    390    11.3     -42.6
     register            46   4006     46    10.7       8.0
     register_scan       47   4865     46    10.6      -6.0
   gba_cluster_func_FF: 3060 hold buffers, 13270 ends
     link              2057   3128   1698    11.8      -7.0
     slice_output       256   1751    234    12.6      -5.0
     hop_to_hop         575   5080    535    11.6      -6.0
     register            65   1837     52    10.9     -34.2
     register_scan      107   1434     89    11.6     -76.3

These equal R29's record, whose build had the same files.

Where the link inputs' hold can be padded
-----------------------------------------

A pad moved between the levels leaves its pin's flat slack as it is, so the
split changes the count of pads, not the total hold that each position
needs. From this record's per-pin figures at FF, with w the slice's own hold
slack through a pin without its pads and t the top's figure without the
top's pads, the pad delay that each slice link minimum M asks for (the slice
to keep 10.5 ps of its own, the top to deliver M at every position where M
is judged by check-port-budgets, or, at 0, its own 11.5 ps margin on the
slice's view, judged by flat timing):

.. list-table:: pad delay at FF over the 3,120 link positions (R30's figures)
   :header-rows: 1

   * - slice link minimum
     - slice pads, eight copies
     - top pads
     - total
   * - -45 ps (the specification's rule)
     - 282,629 ps
     - 0
     - 282,629 ps
   * - -20 ps
     - 204,629 ps
     - 0
     - 204,629 ps
   * - -10 ps
     - 173,429 ps
     - 3,722 ps
     - 177,151 ps
   * - 0, the top pads
     - 142,229 ps
     - 21,831 ps
     - 164,059 ps
   * - +10 ps
     - 111,029 ps
     - 43,953 ps
     - 154,982 ps
   * - +20 ps
     - 79,861 ps
     - 75,153 ps
     - 155,015 ps
   * - +45 ps, the slice unpadded
     - 6,070 ps
     - 153,153 ps
     - 159,223 ps

Splits below 0 cost 8% to 72% more. A minimum above 0 saves up to 5.5% on
paper, but only if the top delivers M at every position: its hold repair pads
against the slice's timing view, which asks each pin for its own real need,
not for the budget, so the positions whose slice paths carry more than the
margin would be left under M; and at SS the top's figures reach -28 ps
(R30), where it would have to pad too. The minimum stays 0, with the top
padding the copy-specific rest, and the cause that the slice's pads cover
is taken out instead (R32). As built (R30) the slice's pads came to 158,816
ps and the top's to 37,442 ps, above the 164,059 ps that the split asks for,
since each pad is a whole cell and each level rounds up to its margin.
