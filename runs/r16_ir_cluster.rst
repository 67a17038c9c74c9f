R16 static IR of the cluster with every slice's own grid
=========================================================

R14 traced the top's part of the drop in check-ir-125 (2.325% on VDD and
2.367% on VSS at 1.25 times full load, R15) to the slice abstract, which
leaves the slice's M8 under an obstruction, so that the top's solve sees the
slice's M9 straps untied. This run measures the drop on a grid that carries
every slice's own M8. It reads the R15 layouts, which are unchanged, and
writes none of them.

Method
------

The slice's own grid is merged into a copy of the top's database that lives
only in the analysis's session. A session on the routed slice writes the
slice's VDD and VSS wires and vias (M1 rails to M9 straps, every via between
them) and its placed cells, in the slice's coordinates, to a table. The
session on the routed top reads that table and draws every one of the eight
copies in place of its abstract, mirrored about the horizontal axis for the
lower row, connects each cell's supply pins, and removes the abstract
instance. It then draws a pad on the kit's Pad layer over every bump of the
bump map, joined to the M9 straps of its net by V9 cut arrays, and solves
VDD and VSS once each. Every cell and SRAM of the top and of each copy draws
its own power from the sustained run at SS with parasitics, each copy with
its own activity (172.20 mW in all, 215.24 mW as analysed). The SRAMs draw
the specification's 1.5 mW selected and 0.05 mW deselected, weighted by the
sum of their read and write enable duties. Each copy is also solved alone,
fed over its M9 pins, with the same powers and resistances: that gives the
slice's part, and each instance's drop in the whole solve less its drop in
its copy alone gives the top's part. ``make check-ir-cluster`` runs all of
it. Wires take the kit script's sheet resistances, M8, M9 and Pad that of M7
(0.401 ohm), and cuts the platform's values (17.2 to 6.3 ohm a cut, V9 that
of V8).

All 1,496 M9 shapes of the eight copies lie on the top's own M9 straps, which
the top draws on the slices' pin tracks, so no M9 is added and none is
counted twice. Left out: the SRAMs' inner grid (an SRAM draws at its pins),
drop above the bumps, dynamic drop and current density, for which the kit
gives no limits. The pads and V9 cuts exist only in the analysis, since the
layouts end at M9. After the power run (18 s), the check took about 30 s: 1 s
for the slice's table, 9 s for the sixteen solves of the copies alone, 17 s
for the whole cluster (570,017 instance pins a net, about 1.9 GB), and 2 s
for the two drop maps.

Figures
-------

``make check-ir-cluster`` on the R15 layouts (commit 1f11e6f):

.. code-block:: text

   VDD worst drop 1.425% (8.98 mV) at g_slice[1].u_slice/PHY_EDGE_ROW_330_2_Left_120, x 135.38 y 235.98 um
   VDD worst drop at a cell that draws current 1.425% at g_slice[1].u_slice/u_in_fifo.g_bank[0].u_sram.u_ram_clock_buffer, x 135.71 y 235.98 um
   VDD top's part 1.221% at load_slew16512 (its drop less the drop of its copy alone)
   VDD slice's part 0.502% at g_slice[1].u_slice/PHY_EDGE_ROW_330_2_Left_120 (the copy alone, fed over its M9 pins)
   VSS worst drop 1.492% (9.40 mV) at g_slice[2].u_slice/PHY_EDGE_ROW_329_6_Left_1313, x 329.03 y 235.71 um
   VSS worst drop at a cell that draws current 1.492% at g_slice[2].u_slice/hold3295, x 329.27 y 235.71 um
   VSS top's part 1.039% at g_slice[2].u_slice/u_in_fifo.g_bank[5].u_sram.u_ram (its drop less the drop of its copy alone)
   VSS slice's part 0.506% at g_slice[7].u_slice/PHY_EDGE_ROW_329_6_Left_1313 (the copy alone, fed over its M9 pins)
   PASS ir_cluster: VDD 1.425% (top 1.221%, slice 0.502%), VSS 1.492% (top 1.039%, slice 0.506%), limit 3%, shares 2.25% and 0.75%

.. list-table::
   :header-rows: 1

   * - part at 1.25 times full load
     - VDD
     - VSS
     - share or limit
   * - whole cluster, worst instance
     - 1.425%
     - 1.492%
     - 3%
   * - top's part
     - 1.221%
     - 1.039%
     - 2.25%
   * - slice's part
     - 0.502%
     - 0.506%
     - 0.75%
   * - parts added
     - 1.723%
     - 1.545%
     - 3%

The worst VDD drop sits on the north edge of slice 1, whose north-west corner
is farthest from a VDD pad (doc/images/ir_cluster_VDD.png and
ir_cluster_VSS.png, which scripts/ir_map.py draws in the check from the
solve's voltages), and the worst VSS drop on the north edge of slice 2. The parts added exceed the whole, since
the top's part is largest at one place and the slice's at another. The top's
own worst cell is a buffer at the east end of the spine (x 481.68, y 109.89
um), 50 um from the nearest VDD pads. The top's part is within its share on
both rails, so the pending row ir_125_top_share was removed (b790a7b).

Feed and its range
------------------

The specification (section Grid and bumps) derives the pad: 16 um on the Pad
layer, the narrow end of 16 to 25 um at 50 um pitch, joined to the 13 M9
straps of its net beneath it by 5 x 5 arrays of V9 cuts every 0.48 um along
each strap, and fed over the pillar's contact, taken as the central 8 um,
the narrow end of half to all of the pad. check-ir-125 takes the same pads.
``make ir-study`` reran the check with one input changed at a time:

.. list-table::
   :header-rows: 1

   * - variant
     - VDD whole
     - VDD top
     - VSS whole
     - VSS top
   * - as checked: pad 16 um, contact 8 um, M8 and M9 at 0.401 ohm, power with parasitics
     - 1.425%
     - 1.221%
     - 1.492%
     - 1.039%
   * - contact over the whole pad (16 um)
     - 1.400%
     - 1.201%
     - 1.465%
     - 1.011%
   * - pads of 25 um at the same centres
     - 1.088%
     - 1.032%
     - 1.110%
     - 0.890%
   * - sign-off's feed: three 0.48 um squares on each strap under a pad, no pad
     - 1.444%
     - 1.232%
     - 1.510%
     - 1.057%
   * - M8, M9 and Pad at the kit script's 0.336 and 0.356 ohm
     - 1.316%
     - 1.173%
     - 1.375%
     - 0.958%
   * - power without parasitics (159.78 mW)
     - 1.385%
     - 1.085%
     - 1.424%
     - 0.981%
   * - both of the last two, as check-ir-125 takes them
     - 1.280%
     - 1.043%
     - 1.314%
     - 0.865%

Across the derived range the figure moves by 0.34 points on VDD and 0.38 on
VSS, almost all of it from the pad's width. The pillar's contact moves it by
0.03 points, and sign-off's points, which lie inside the pad, read 0.02
points more than the pad.

One more variant holds every M9 strap at the supply (sources every 1.2 um
along every strap, no pad). Every slice copy is then fed as it is alone, and
scripts/ir_copy_diff.py compared the two solves: all 429,536 slice cell pins
of the eight copies drop as in their copy alone within 0.0002 points on both
rails. The copies are thus drawn, mirrored, connected and powered as the
slice's own solve has them. In that variant the top's worst cell still drops
0.827% on VDD and 0.834% on VSS, at the east end of the spine, where the
output stage draws 2.0 mW in the last 43 um, the densest part of the top
(0.2 to 1.3 mW in each other 40 um of the spine). About two thirds of the
top's part at its worst cell thus lies in the top's own grid below M9, fed
by M7 straps every 10.8 um. It is within the share and was left as it is.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD whole
     - VDD top
     - VSS whole
     - VSS top
   * - every M9 strap held at the supply
     - 0.827%
     - 0.827%
     - 0.834%
     - 0.834%

Reconciliation
--------------

The top's part, term by term, from check-ir-125 of R15 to this check:

.. list-table::
   :header-rows: 1

   * - step
     - VDD top
     - VSS top
   * - check-ir-125, R15: slice abstract, 0.48 um source squares at sign-off's points, M8 and M9 at 0.336 and 0.356 ohm, power without parasitics (160.87 mW)
     - 2.325%
     - 2.367%
   * - the same with the derived pads (feed)
     - 2.294%
     - 2.335%
   * - every slice's own grid in place of the abstract (grid), each cell's power without parasitics (159.78 mW; check-ir-125 gives every copy slice 0's power)
     - 1.043%
     - 0.865%
   * - M8, M9 and Pad at M7's 0.401 ohm (resistance)
     - 1.085%
     - 0.981%
   * - power with parasitics, 172.20 mW (power)
     - 1.221%
     - 1.039%

The grid is the term that matters: the slice's M8 ties its M9 straps every
1.2 um, so the current of a slice spreads to the straps under every pad over
it and no longer runs along single straps to the slice's edge. Cut
resistances are no term here. R14 wrote that check-ir-125 took no cut
resistance, but the database holds the platform's values (17.2 to 6.3 ohm a
cut), as this run printed from it. The 0.3 points that R14 gave to sign-off's
resistances therefore came from M8 and M9 at 0.401 ohm, not from the cuts.

Sign-off reads the top at 1.55% and the slice at 0.39% at the workload, 1.94%
and 0.49% scaled to 1.25 times. It takes M8, M9 and Pad at 0.401 ohm and the
same cut values as this check, 175.3 mW with each slice at its own run's
20.76 mW, and each level on its own: the top with the slice abstract, fed at
the points of its configuration. The slice's figures agree within 0.02
points (0.49% against 0.502%, at 20.76 against 20.3 mW a copy). The top's
1.94% lies between check-ir-125's 2.3% on the same abstract and this check's
1.2% on the slices' own grid. Sign-off was not rerun for this record, and the
difference between its top figure and check-ir-125's on the same abstract
was not examined further. Neither is the exit criterion.

Not done: no grid was changed, since the top's part was within its share at
the first measurement. The M9 over the slices is the top's, and a slice's
figures inside the check rest on the slice's own extraction of its grid from
its routed database.
