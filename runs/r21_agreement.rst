R21 where the flow's routed timing and sign-off's differ
========================================================

The flow steers closure by its own timing of the routed layouts, and sign-off
judges them. This run sets the two side by side on release 1.2's layouts (R20,
commit c877aac; the DEFs and netlists that sign-off read), before any flow
setting changes, and finds the cause of each gap by runs that change one thing
at a time. No layout was built.

Method
------

``scripts/timing_agreement.tcl`` times a routed level as a sign-off session
does (one corner loaded, parasitics before constraints, the level's SDC in
func, the tree propagated) and writes the worst slack to every endpoint and
the clock arrival at every register, SRAM and slice clock pin.
``scripts/timing_agreement.py`` matches the endpoints with sign-off's own
timing table of the same corner and mode (13,651 setup and 13,270 hold ends at
the top, 10,848 each at the slice, the same sets on both sides), puts each in
a class by its start and end, and gives the difference (flow less sign-off)
per class. Sign-off's table gives no arrival at a slice's clk pin, so clock
arrivals are set beside the same session on sign-off's parasitics. Setup is
read at SS and hold at FF. ``scripts/spef_nets.py`` sums the parasitics of a
set of nets in each SPEF, and ``scripts/rc_by_layer.tcl`` splits them by layer
as the open extractor that sign-off runs builds them.

The flow's routed timing
------------------------

Worst slack, flow and sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, flow
     - sign-off
     - hold at FF, flow
     - sign-off
   * - gba_slice
     - +37.74
     - +44.01
     - +12.51
     - +11.15
   * - gba_cluster
     - +43.92
     - +48.30
     - +15.00
     - +12.78

Per endpoint, flow less sign-off (ps), median, 99th percentile of the size,
and the largest:

.. list-table::
   :header-rows: 1

   * - level, class
     - ends (setup)
     - setup median
     - p99
     - worst
     - hold median
     - p99
     - worst
   * - slice, link inputs
     - 390
     - -0.99
     - 8.11
     - -20.14
     - -0.33
     - 2.62
     - +6.22
   * - slice, other inputs
     - 65
     - -2.52
     - 9.85
     - -9.85
     - +0.97
     - 1.28
     - +1.28
   * - slice, outputs
     - 218
     - -27.31
     - 34.66
     - -39.30
     - -14.56
     - 15.08
     - -15.13
   * - slice, registers
     - 8,829
     - -2.78
     - 17.27
     - -33.56
     - +0.82
     - 8.87
     - -13.91
   * - slice, SRAM pins
     - 1,346
     - -3.85
     - 16.90
     - -19.45
     - -0.02
     - 5.40
     - +7.38
   * - top, link inputs
     - 3,120
     - -6.57
     - 11.57
     - -12.71
     - +2.89
     - 9.00
     - +9.59
   * - top, other slice inputs
     - 40
     - -9.86
     - 37.59
     - -37.59
     - +5.08
     - 19.05
     - +19.05
   * - top, slice outputs
     - 2,912
     - -2.98
     - 23.89
     - -80.73
     - -0.93
     - 33.24
     - -44.58
   * - top, hop to hop
     - 3,902
     - -2.15
     - 15.78
     - -32.22
     - +0.67
     - 8.52
     - -13.87
   * - top, registers
     - 2,731
     - -2.49
     - 16.11
     - -30.41
     - +0.46
     - 7.08
     - -7.77
   * - top, ports
     - 567
     - -12.25
     - 35.09
     - -67.98
     - -19.94
     - 21.65
     - -27.48

Late clock arrival at each slice's clk pin at FF, the flow's against its own
timer on sign-off's parasitics (ps): slice 0 169.02 and 169.23, 1 163.73 and
166.47, 2 159.51 and 167.06, 3 164.39 and 174.84, 4 160.26 and 161.42, 5
163.11 and 164.79, 6 160.57 and 168.17, 7 171.66 and 182.76. At SS slice 3
reads 264.07 against 277.27. The mean arrival at the top's tap regions
differs by up to 7.4 ps at FF (slice 2's region) and 10.8 ps at SS, that at
the slice's registers by 2.6 ps.

Parasitics of the clock nets (538 at the top, 261 in the slice) and of the
nets on the worst 50 setup and 50 hold paths (821 and 551), summed:

.. list-table::
   :header-rows: 1

   * - nets
     - flow ohm
     - sign-off ohm
     - flow grounded fF
     - sign-off
     - flow coupling fF
     - sign-off
   * - top clock
     - 572,675
     - 582,833
     - 1,867.5
     - 1,492.9
     - 229.7
     - 437.9
   * - top paths
     - 203,551
     - 206,470
     - 604.1
     - 431.6
     - 199.0
     - 303.9
   * - slice clock
     - 431,006
     - 440,124
     - 1,255.6
     - 884.4
     - 104.0
     - 319.3
   * - slice paths
     - 120,207
     - 122,568
     - 307.2
     - 198.4
     - 45.1
     - 116.2

Resistance agrees within 2% and total capacitance within 10%, but the two
extractors place it differently. By layer, sign-off's extraction of the top's
clock nets holds its resistance on M1 to M3 and their vias (434 kohm of 583)
and half its grounded capacitance on M6 (720 of 1,926 fF); the router's
extraction keeps no shapes for its resistors, so its split by layer could not
be read. The table of both levels, written by ``scripts/rc_by_layer.tcl``, is
runs/r21_rc_by_layer.tsv.

Causes
------

Each step below changes one thing in the flow's session, and the last leaves
every class within 0.44 ps but the SRAM pins.

1. Extraction. The router's extractor cuts each wire into resistors of about
   50 ohm and spreads its grounded and coupling capacitance along them.
   Sign-off's extractor builds one resistor a wire shape, with the grounded
   capacitance split over its two ends and the coupling lumped at one end. On
   the top's long clock branches (slice3_clock_net_2: one resistor of 961 ohm,
   4.1 fF at each end and 3.5 fF of coupling at its far end), the Elmore delay
   to the next buffer is 8.8 ps against 6.4, and the slew there 31.8 against
   26.6 ps. Five such wires on the branches of slices 2, 3, 6 and 7 add up to
   the 7.5 to 11.1 ps at their clk pins. The open extractor that sign-off runs,
   given the flow's DEF, the kit's rules and the via resistances of the kit's
   wire settings, writes sign-off's SPEF byte for byte at both levels (only
   the header's date differs). Timed on it, the slice clk pins agree by
   construction, and the flow's remaining differences are those of its timer.
   No setting of the router's extractor (its resistor limit, the engine
   versions it offers) moved slice 3's pin by more than 1.8 ps.
2. Inputs of a gate that carry one signal. On sign-off's parasitics, the
   router's timer still read some paths up to 24 ps (setup) and 14 ps (hold)
   worse. It times the inputs of a gate that are joined to one net as
   switching together (u_boundary._1867_, an AO32x1 whose A2 and A3 share a
   net, adds 6.1 ps on A2 rising); sign-off times them one by one. With that
   off, registers, link inputs, hops and slice outputs agree within 0.4 ps.
3. Output budgets against a reference pin. The router's timer takes a
   reference pin's clock as a capture path, early for setup and late for
   hold, with reconvergence credit; sign-off takes the pin's late arrival for
   setup and its early arrival for hold. Every output read 26.7 ps worse for
   setup and 14.4 ps worse for hold at the slice, 39 and 17 ps at the top.
   Set against the ideal clock and moved by the reference pin's arrival
   (``flow/common/port_budgets.tcl``), they agree within 0.3 ps.
4. Effective capacitance of a large pin load. The SRAM clock buffers
   (BUFx6f) drive a 50 fF pin over 0.3 fF of wire. The router's timer reads an
   effective load of 46.9 fF, sign-off the full 50.3 fF, so the SRAM clock pins
   arrive 2.2 ps earlier in the flow and the SRAM pins differ by up to 2.5 ps
   (setup) and 2.55 ps (hold). No setting of the router's timer changes its
   effective capacitance, so this gap stays, listed, on the SRAM pins alone.

After all three changes (sign-off's parasitics, gates one input at a time,
output budgets moved), per endpoint, flow less sign-off, largest size (ps):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, every class but SRAM
     - SRAM pins
     - hold at FF, every class but SRAM
     - SRAM pins
     - worst setup, flow and sign-off
     - worst hold
   * - gba_slice
     - 0.32
     - 2.49
     - 0.18
     - 2.55
     - +43.99 / +44.01
     - +11.18 / +11.15
   * - gba_cluster
     - 0.44
     - none
     - 0.22
     - none
     - +48.24 / +48.30
     - +12.81 / +12.78

What this means for the flow: its routed extraction must come from the open
extractor on the DEF, its timer must time joined inputs one by one, and the
routed stages must set output budgets against the reference pin's arrival.
The top's eco_link_lead (10 ps on every link input), which stood in for the
gap on the slices' clock branches, then has no cause left.

Not done here: the comparison is in func only, and the router's extraction
could not be split by layer. The shift mode and TT were not compared.
