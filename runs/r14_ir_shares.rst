R14 static IR: the two methods and the top's share
===================================================

check-ir-125 reads the top's own part of the drop at 1.25 times full load as
2.320% on VDD and 2.376% on VSS (R07), above the specification's top share of
2.25%, while sign-off reads the top at 1.55% at the workload, or 1.94% scaled
by 1.25. Both analyses use the same grid solver on the same routed top, with
every slice as one instance that draws its power on its M9 pins. This run
varied one input of the check at a time on the R07 top (IR_EXTRA, or a copy of
the feed points), with the sustained run's activity, to find where the two
differ and where the drop arises. Nothing here changed the layout.

.. list-table::
   :header-rows: 1

   * - variant of check-ir-125, R07 top, 1.25 times full load
     - VDD
     - VSS
   * - as committed: SAIF power, feed squares of the strap width (0.48 um), the
       database's resistances
     - 2.320% at slice 1
     - 2.376% at slice 3
   * - slices draw nothing, the top's own cells only
     - 0.955%
     - 0.789%
   * - only slice 1 draws, with the top's cells
     - 2.111% at slice 1
     - 2.007% at slice 1
   * - sign-off's resistances: cuts of 17.2 to 6.3 ohm, M8 and M9 at 0.401 ohm a square
     - 2.631%
     - 2.690%
   * - 16 feed points along each strap under a pad in place of 3
     - 2.250%
     - 2.307%
   * - feed squares of 4 um
     - 2.090%
     - 2.142%
   * - feed squares of 12 um
     - 1.524%
     - 1.562%
   * - pads of 25 um in place of 16 (the column offset chosen again)
     - 1.847%
     - 3.066%

The inputs of the two methods differ in three ways. Power: the check prices
the sustained run's SAIF on the routed netlists, 161.25 mW with every slice at
19.18 mW, while sign-off takes each slice at its own run's power, 20.69 mW, for
175.6 mW. Resistance: the check reads the platform's wire values from the
database, where the cut layers have none, while sign-off sets the kit's cut
resistances, which alone raises the check by about 0.3 points. (R16 corrects
this: the database holds the platform's cut resistances, so the 0.3 points
came from M8 and M9 at 0.401 ohm a square.) Feed: the
check gives the solver a voltage source of the strap's width at each point,
sign-off turns each point's box into a pin of the net. The feed model is the
largest term: the size of the source square alone moves the figure from 2.32%
to 1.52%. Sign-off's lower figure, with more power and more resistance, comes
from its feed.

The drop arises at the slices, not in the top's own grid. Without slice
current the top's worst cell drops 0.96%, within its share. A single slice
drawing alone reaches 2.11% at itself, and the other seven add only 0.2
points. In the abstract that the top reads, a slice is a set of separate M9
straps, 0.48 um wide at a pitch of 1.2 um for each net, with the whole of M8
under them an obstruction. Inside the slice its own M8 ties those straps every
1.2 um, but the top's analysis has no such tie, so a strap that passes under
no pad of its net carries its share of the slice's current to the slice's
edge, where the top's M8 in the spine and channels meets it.

The top's own metal offers no fix for this on M8 or M9. Its M9 over a slice
is the slice's pin pattern, already 80% of the layer, and its M8 cannot cross
a slice. Denser feed points under the pads gain 0.07 points; larger pads help
one net and move the bump columns away from the other. The figure is an
artefact of the abstract's missing M8, and it stays listed as open with the
check's figures: a drop analysis that carries the slice's M8 and M8-to-M9 vias
into the top would settle it, and was not written.
