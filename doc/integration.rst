Integration notes
=================

The cluster is handed over as one hardened block, gba_cluster, that contains
eight placed copies of the hardened gba_slice. The accelerator places four
clusters, each fed by its scan-and-filter units. These notes list what the
integrating level must provide and what it receives. Port behaviour is in the
Cilacapa-GBA interface document, and budgets and floorplan are in the
Cilacapa-GBA specification.


Views
-----

Every view is built by make from a clean checkout, and none is committed. None
has been built yet.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the cluster with its slices merged in
   * - LEF
     - the cluster's abstract: outline, pins, routing obstructions on M1 to M7
       and the M8 and M9 grid
   * - Liberty
     - timing model of the cluster at the SS, TT and FF corners
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed cluster
   * - SDC
     - constraints of the func and shift modes
   * - slice views
     - the slice's abstract and timing model
   * - bump map
     - bump positions and nets over the cluster's outline
   * - power and IR
     - reports with the activity files of the runs that made them

Power and IR figures include the SRAMs, whose model is abstract and
typical-only, so they are estimates.


Clocks
------

clk (1.06 GHz) and pclk (200 MHz) enter on the west edge and are asynchronous
to each other. In shift both are driven at 100 MHz. The cluster's clock tree
starts at its clk pin, and its insertion delay is given in the cluster's
Liberty model. No clock leaves the cluster.


Resets
------

Both resets are synchronous and active low, and must be driven in step with
their clocks. The cluster registers rst_n but does not synchronize it. Both
must be asserted at power-up, rst_n for at least 32 clk cycles and presetn for
at least 4 pclk cycles. Either may later be asserted alone, with the outcome
given in the interface document, section Resets. m{s}_axis_tvalid falls at the
second clk edge at which rst_n is sampled low and link{i}_ready at the third,
and link{i}_ready rises again at the third edge at which rst_n is sampled high
at the earliest. Rows in flight when rst_n is asserted are lost, so the stream
receivers are reset with the cluster or discard rows up to its reset.


Ports
-----

The cluster's port budgets, drivers and loads for both modes are in the
specification, section Port budgets, and the integrating level must deliver
its inputs and take its outputs within them. Each link enters over its own
slice, links 0 to 3 on the north edge and links 4 to 7 on the south edge. The
two streams leave on the east edge, and the APB, clock, reset and scan ports
are on the west edge.

The upstream skid buffer of every link must hold at least five beats, because
an asleep slice takes its first beat at the fourth edge after its valid rises.
m{s}_axis_tdata bits 255 to 208 are always 0.

Every APB access crosses into clk and back, so it has at least four wait
states, and back-to-back accesses take seven pclk cycles each. The APB master
must not rely on a fixed number of wait states.


Scan
----

The cluster has 20 chains. Bits 2i and 2i + 1 of scan_in and scan_out belong
to slice i, bits 16 to 18 to the top's clk registers and bit 19 to its pclk
registers. scan_en must be 1 in shift and 0 in functional operation. It also
opens every clock gate.


Floorplan
---------

The outline is 482.832 x 250.830 um (121,109 um2), frozen with the RTL. The
cluster routes its signals on M1 to M7 and its grid on M8 and M9, every metal
layer of the kit, so the integrating level routes around it. The outline, the
pin positions and the bump offset stay as they are from RTL freeze on.


Supplies
--------

The cluster has one supply pair, VDD and VSS, at 0.63 V at the SS corner.
Bumps sit at 50 um pitch over the whole outline, alternating VDD and VSS, and
land on the cluster's M9 straps as given by the bump map. The static IR budget
of 3% per rail at 1.25 times full load is spent from the bumps down, 1.8% in
the top and 0.6% in each slice at full load. Drop above the bumps, in the
package and the board, is not part of it.
