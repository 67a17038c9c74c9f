Cilacapa-GBA specification
==========================

Cilacapa-GBA is one group-by aggregation cluster of the query accelerator,
which carries four of them. Eight slices each take a sorted row stream and
reduce every run of equal keys to one group row holding the key and the sum,
count, minimum and maximum of its values. The top merges the slices' rows onto
two AXI4-Stream outputs, holds the APB registers, and gates the clock of every
slice whose stream is idle.

The design is implemented in the ASAP7 PDK at 1.06 GHz. Setup is timed at the
SS corner (0.63 V, 100 C) and hold at the FF corner (0.77 V, 0 C). What is seen
at the ports and registers, cycle by cycle, is defined in the Cilacapa-GBA
interface document. A figure marked *planned* is a design value that no run
has measured yet.


Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - placed cells (estimate)
     - size check (planned cells)
     - SRAMs
     - signal layers
     - power layers
   * - gba_slice
     - 8 times, as a hardened block
     - 24,000
     - 48,000
     - 10
     - M1 to M6
     - M8, M9
   * - gba_cluster
     - once
     - 14,000 of its own
     - 28,000
     - none of its own
     - M1 to M7
     - M8, M9

The estimate is the size as placed, with scan, hold repair and the clock tree.
By it the cluster holds 8 x 24,000 + 14,000 = 206,000 cells and 80 SRAMs.
As built, 19,060 cells are placed in each slice and 30,225 in the top,
182,705 in the cluster, 11% under the estimate (run R32). LANES stays at 4,
and no logic was added to make up the count.
The size check at sign-off counts synthesized cells against the planned cells
of the specification's limits, and passes up to 1.5 times that figure (72,000
for the slice and 42,000 for the top). The floorplan is sized from the
estimate.

The slice is instantiated with no parameter override. Its sizes come from the
package gba_pkg, where LANES = 4 rows per beat gives a link of
4 x (64 + 32) = 384 bits, six input SRAMs (384 / 64) and two prefix levels
(ceil(log2 4)).


Function
--------

Streams and groups
~~~~~~~~~~~~~~~~~~

A stream is the sequence of beats on one slice's link from reset, or from the
beat after an end of stream, up to and including the next beat with in_eos set.
A beat carries four lanes, and lane 0 comes first in stream order. Each lane
holds a 64-bit key, a 32-bit signed value and a row-valid bit. Any pattern of
row valids is legal, including none. An invalid row contributes nothing and
starts no group. Keys compare as 64-bit unsigned numbers.

A valid row starts a new group when it is the first valid row of its stream or
when its key differs from the key of the previous valid row of the same stream.
The first valid row of a stream is never compared with the previous stream.
A valid row that is not the first of its stream is out of order when its key
is below the previous valid row's key. It starts a new group like any other
key change and is counted in the slice's out-of-order status. An unsorted
stream therefore still gives well-formed rows, only more of them than the same
rows sorted would.

Group row
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 63:0
     - key
     - the key of the group
   * - 111:64
     - sum
     - sum of the values, each sign-extended to 48 bits, modulo 2^48
   * - 143:112
     - count
     - number of valid rows, modulo 2^32
   * - 175:144
     - min
     - least value, signed
   * - 207:176
     - max
     - greatest value, signed

Rows leave a slice in stream order and keep that order on their output stream.

End of stream and empty streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the beat with in_eos set, the group that is still open is written as the
stream's last row with out_last set, and the next valid row starts the next
stream's first group. The end-of-stream beat may carry valid rows or none. A
stream with no valid rows gives exactly one row with all 208 bits zero and
out_last set, so that every stream ends with a visible last row. No other row
with a count of 0 is ever written, except for a group of a multiple of 2^32
rows, whose count wraps to 0. Because the last group of a stream stays
open until its end, every stream ends with exactly one row marked last.


Throughput
----------

A slice accepts one beat per cycle while every group has four rows or more,
since a beat then closes at most one group. Groups of mixed length with that
average can hold the input where beats that close several groups follow each
other (section Slice pipeline). The group writer moves one row per cycle.

The two output streams carry at most one row per cycle each. With groups of G
rows, a slice at full rate emits 4 / G rows per cycle and the four slices of a
stream emit 16 / G. The streams are exactly full at G = 16, so the cluster runs
at full rate whenever every group has 16 rows or more, which is
8 x 4 x 1.06 GHz = 33.92 G rows/s, about 34 G rows/s. Shorter groups hold the
slices back through the outputs, and the cluster then takes 2G rows per cycle.
Mixed lengths with an average of 16 can be slower. Where every slice sends
seven one-row groups and then one of 121 rows, two beats that each close four
groups follow each other in every 32, so each slice is held three cycles
(section Slice pipeline) and takes 32 beats in 35 cycles (0.914 beats a
cycle), and the cluster 29.3 rows a cycle. These figures follow from the hold
rule; no run of the project's benches sends this pattern.

The cluster's goal is 31.68 rows per cycle, 99% of 32, and the slice's is 0.99
beats per cycle. LANES is fixed at 4 because no other value in the accepted
range of 3 to 6 meets the cluster's goal:

.. list-table::
   :header-rows: 1

   * - LANES
     - rows offered per cycle
     - rows per stream per cycle at 16-row groups
     - cluster rows per cycle
     - SRAMs
   * - 3
     - 24
     - 0.75
     - 24
     - 72
   * - 4
     - 32
     - 1.00
     - 32
     - 80
   * - 5
     - 40
     - 1.25
     - 32, slices held to 0.8 beats per cycle
     - 96
   * - 6
     - 48
     - 1.50
     - 32, slices held to 0.67 beats per cycle
     - 104

Three lanes stay at 24 rows per cycle whatever the group length. Five or six
lanes are capped at 32 rows per cycle by the outputs and also need a third
prefix level.


Slice pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - stage
     - unit
     - work
   * - L
     - gba_link_in
     - Registers the link beat. in_ready is a register output, set at an
       edge only when sleep_req is 0 and the beats in the input FIFO, plus
       one for a beat in the link register, plus one when in_ready is
       already 1, number fewer than 128. sleep_req enters this register
       directly.
   * - F
     - gba_in_fifo
     - Holds 128 beats. Keys and values are in six SRAMs and the row valids
       and end-of-stream bits in a 5 x 128 flop array, read together. A read
       is issued only in a cycle in which the pipeline advances, and a data
       register behind the SRAMs takes the beat at the next edge.
   * - B
     - gba_boundary
     - Compares each valid row's key with the previous valid row's key, which
       for the first lane is the last valid key of the stream's earlier
       beats. It marks group starts, closes (a start that is not the
       stream's first valid row) and out-of-order rows, counts the
       out-of-order rows of each beat (ooo_count), and gives every lane the
       key of the group that it belongs to. A first-row flag, set by reset
       and by end of stream, makes the next valid row start a group without
       a comparison and without closing one.
   * - P1, P2
     - gba_prefix
     - Segmented parallel prefix over the four rows, one tree level per stage,
       with a sum, a count, a signed minimum and a signed maximum that restart
       at each group start. Each register is sized to the rows that it can
       cover, so the widest sum has 34 bits and the widest count 3. P2 also
       reduces the head of the beat, the valid rows ahead of its first group
       start, to one sum, count, minimum and maximum, and registers the
       number of rows that the beat will write.
   * - C
     - gba_carry
     - The carry register holds the group that the previous beats left open,
       with a 48-bit sum and a 32-bit count. It has no valid bit and is
       neither reset nor cleared at end of stream. The closing group is
       merge(carry, head). The next carry is merge(carry, head) when the
       beat has no group start, else the beat's last run. The beat's closed
       groups and, at end of stream, its flush are handed to W at the edge
       that loads the carry.
   * - W
     - gba_group_writer
     - A queue of LANES + 1 = 5 rows that writes one 208-bit row per cycle
       into the output FIFO. A beat's rows are its closed groups plus, at
       end of stream, the flush, so at most five.
   * - O
     - gba_out_fifo
     - Holds 128 rows in four SRAMs, each entry the row and its last flag in
       256 bits, with a two-entry skid register on out_valid, out_data and
       out_last.

The carry loop sets the slice's clock, since the merge must take one beat per
cycle. Only the 48-bit add, the count add, two 32-bit compare-selects and the
select lie in the loop from the carry register back to itself. Every flag that
steers the select, and every key, is computed in B, P1 or P2, and the prefix
values are widened to 48 and 32 bits only in C.

The carry needs no valid bit because of the first-row flag in B. The first
valid row of a stream starts a group but closes none, so whatever the carry
holds from reset or from the previous stream is never written, and the beat
that holds that row loads the carry from its own last run. A stream with no
valid rows flushes a row of zeros in place of the carry.

A beat that yields more than one row holds the pipeline only while the
writer's queue lacks room for them. The hold is 1 while P2 holds a beat whose
row count exceeds the queue's free entries, both taken from registers, and
it stops stages F to P2 and the FIFO's reads. It never comes from a
combinational full flag, which would join the carry loop's cycle. The link
register and the FIFO's writes go on while the hold is 1.

Every SRAM is enabled only in a cycle in which it is read or written. A FIFO
entry is read no earlier than the edge after the one that wrote it, so the
SRAM's old-word result for a read of the word written at the same edge is never
used.


Memories
--------

Both FIFOs use the kit's fakeregfile_128x64 behind the wrapper
gba_sram_128x64.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - organization
     - 1R1W, 128 words of 64 bits, read and write on the same clock
   * - size
     - 8.36 x 33.6 um (281 um2)
   * - read
     - synchronous, data 218 ps after the clock edge, held until the next read
   * - write
     - at the clock edge with write_enable
   * - setup and hold
     - 50 ps on every input
   * - read of the word written at the same edge
     - returns the old word
   * - views
     - abstract layout and a single typical Liberty view

.. list-table::
   :header-rows: 1

   * - use
     - per slice
     - in the cluster
   * - input FIFO (keys and values)
     - 6
     - 48
   * - output FIFO (rows and last flags)
     - 4
     - 32
   * - total
     - 10
     - 80

The kit ships no usable simulation model of this SRAM. The project's own
model, written from the Liberty view, is sim/fakeregfile_128x64.sv.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - work
   * - gate bank (gba_gate_bank)
     - Eight gba_clock_gate instances at the west clock entry, one per slice,
       with their enable registers beside them.
   * - gba_idle_ctrl
     - One controller per slice with the states awake, draining and asleep.
       It raises sleep_req, closes the slice's gate on sleep_ack and wakes the
       slice on a registered link valid.
   * - gba_merge_hop
     - Two chains along the spine, stream 0 for slices 0 to 3 and stream 1 for
       slices 4 to 7, each running west to east. Each hop is a two-entry skid
       register that takes the passing stream or its own slice, weighted k to 1
       where k slices lie upstream, so every slice gets a quarter of a
       saturated stream. A hop never idles while either side has a row. The
       first slice of each chain has nothing upstream, so its hop is a plain
       gba_skid.
   * - gba_axis_out
     - A two-entry skid register (gba_skid) for each stream at the east edge,
       so that tready stops there and does not reach the last hop in the same
       cycle.
   * - gba_apb_if, gba_cdc_bridge, gba_regs
     - The APB slave in the pclk domain, a four-phase level handshake with a
       held request word into clk, and the register bank in clk. Each
       slice's ooo_count is registered once at its spine tap, and the
       counters at the west end add it a cycle later.
   * - gba_reset_pipe
     - Registers rst_n at the west edge and again near each slice's spine tap
       before it enters the slice.

Slice i takes link i, and its in_ready, ANDed with the reset register near
the slice, drives link{i}_ready through the port's buffer. The link
data enter the slice without a top register, and link{i}_valid is also
registered near the slice for the idle controller.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - logic
   * - clk
     - clk
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - slices, merge, output registers, register bank, idle controllers
   * - pclk
     - pclk
     - 5.0 ns (200 MHz)
     - 10 ns
     - APB slave and the pclk side of the bridge

clk and pclk are asynchronous. Setup uncertainty is 28 ps and hold uncertainty
8 ps in every mode. Derates are 5% early and late on cells and nets, and 10% on
the SRAM instances, whose Liberty is a single typical view. In func, scan_en
is 0. In shift, scan_en is 1 and both clock ports are driven at 100 MHz.
In func both clocks run at their func frequencies. The reset lengths and the
timing of the interface hold there, and other frequencies are outside this
specification.

The only crossing between the clocks is the APB bridge. Its request level
enters clk, and its acknowledge level returns to pclk, each through a
two-stage gba_sync without reset. The request word is loaded at the edge that
raises the request and changes only at the next launch, which waits until the
acknowledge has fallen. The response word is loaded at the clk edge that
performs the access and stays until the next access. Every crossing path is
bounded by a maximum delay of 0.943 ns with no hold check. The receiving side
reads a held word at least two of its own edges after the level reaches the
first synchronizer stage, so this bound keeps the word ahead of its level.


Resets
------

Both resets are synchronous and active low. rst_n belongs to clk and presetn to
pclk. Every register is a mux-D scan flop without an asynchronous reset (the
kit's SDFH cell). rst_n passes two registers, one at the west edge and one near
each slice, before it enters the slice. While rst_n is low, the gate bank
holds every slice clock gate open, because a synchronous reset needs clock
edges. The slice has no reset pipeline of its own, so one edge with its rst_n
low resets it. Both resets must be asserted at power-up, because the bridge's
clk side settles only once the pclk side drives a known request level.

rst_n must be sampled low at 32 consecutive clk edges, and presetn at 4
consecutive pclk edges.

The logic behind rst_n needs three edges. The west register takes rst_n at the
first. The top's registers, the gate-enable registers and the register near
each slice take their reset at the second, and the slices at the third, the
first edge that the opened gate passes. The out-of-order counters leave reset
one edge before the slices. Their tap registers, which have no reset, hold the
slices' reset value of ooo_count by then only if rst_n was low at three edges.
The bridge's clk side has no reset. Its acknowledge follows the synchronized
request at every edge, so it settles within three clk edges of any start state
(four with a metastable stage) once the request level is known.

.. list-table::
   :header-rows: 1

   * - what rst_n must cover
     - clk edges low
   * - reset through the pipeline to every slice, with the tap registers
       holding the slices' reset value
     - 3
   * - at power-up, presetn's first edge up to one pclk period after rst_n
       is asserted (5.3 clk cycles), then the bridge's clk side settling
       from its start state (4), so that every access that the start state
       sets off is refused
     - 10
   * - an APB access launched just before rst_n is asserted, at most five
       pclk cycles (25 ns) from launch to completion
     - 27

The needs overlap rather than add. The specification's 32 edges (30.2 ns)
cover the longest of them with a margin of five cycles, so an access launched
before rst_n is asserted completes at the APB, performed or refused, before
rst_n is released.

presetn clears the request level, and its length is set by the acknowledge's
round trip. The request must stay low until the clk side has seen it fall and
dropped the acknowledge, and until that has passed both pclk stages, about
2 pclk + 3 clk cycles (12.8 ns).

.. list-table::
   :header-rows: 1

   * - step of the presetn length
     - pclk edge
   * - the pclk side takes its reset and the request level falls
     - 1
   * - the clk side sees the fall and drops the acknowledge within 3 clk
       cycles, 4 with a metastable stage (3.8 ns)
     - before 2
   * - the acknowledge is low through both pclk stages
     - 3
   * - one more edge for a metastable pclk stage
     - 4

Four edges hold the request low for at least 20 ns. On release the pclk side
therefore sees a low acknowledge, leaves its RETURN state at the first edge,
and times its first access normally. The same round trip settles the
synchronizers and the acknowledge register from their power-up values.


Clock gating
------------

The gate bank sits at the west clock entry. Each slice's gate sits behind the
root buffer, the second cell from the clk port in all eight slices (run R29),
and the branch to the slice's clk pin follows the gate. Within each level,
register groups with an enable sit behind gba_clock_gate, so that each level
meets the gated-flop target of section Workloads. Every gba_clock_gate drives
the kit ICG's test enable from scan_en, so in shift every gate is open
whatever its enable register holds.

Clock trees
~~~~~~~~~~~

Every clock buffer at both levels is LVT but for the slice's output FIFO
SRAM clocks. Each SRAM's clock pins are driven by a buffer of its own beside
them: an RVT BUFx6f from the output of the slice's root buffer for the four
output FIFO SRAMs, and an LVT BUFx12f for the six input FIFO SRAMs, fed by a
BUFx16f of their own on the clock port's net, half way from the root to
them. Their 66 to 104 um wires used to hang on the root's net, whose load
made the branch of the link registers' gate late: those 391 registers were
clocked 18 ps after the registers' mean at SS and FF, and every link input
carried about 50 ps of hold pads at FF for it (R31). With the feed they are
clocked 8.5 ps ahead of the mean at the clock tree stage, and the input
FIFO SRAMs about 70 ps ahead of the registers, which keeps the SRAMs' 50 ps
of hold at their data inputs, which the link registers drive, met by skew
(R32). The build stops if the link registers' mean lies more than 30 ps from
the registers' mean, inside the 47 ps that sign-off allows port registers.
The link registers' gate is the LVT ICGx2, whose smaller setup time at its
enable, from the in_valid input, gave that path 13 ps. Feeding that gate
ahead of the tree instead clocked it about 54 ps earlier, and its enable then
missed setup by 10.8 ps after repair (R32). A slice's tree reaches its
registers 214 ps after its clk pin at SS on average (sign-off, run R32). At the top, one root
buffer at the clk port drives the eight slice gates and a trunk along the
middle of the spine. Each gate drives a branch of repeaters to its slice's clk
pin, and each spine region takes a tap from the trunk, with the tree builder's
leaf trees behind it. LVT pads before the taps and on the near slices'
branches bring every region's registers and every slice's registers to the
latest of them, 505.6 ps at SS at the clock tree stage (run R32). A slice and
the top's registers share only the port and the root buffer, so the 5% derates
act on nearly all of both latencies. Hold is repaired before routing on all
corners, and once more on each routed level at FF alone, as section Hold
margins gives.


Idle control and wake-up
------------------------

Each slice has its own idle controller. It counts the consecutive edges at
which the slice reports empty and its registered link valid is low. When the
slice's sleep_enable bit is set, the controller enters draining and raises
sleep_req at the (IDLE_DELAY + 1)th such edge. The slice drops in_ready, lets
its rows drain, and asserts sleep_ack once it is empty with in_ready low. The
controller then clears the gate enable and the slice is asleep. The carry may
keep an open group while the slice sleeps, and the next beat continues it. A
registered link valid, or the slice becoming non-empty, returns the controller
to awake from draining with priority over sleep_ack, and a registered link
valid wakes it from asleep. Clearing sleep_enable returns it to awake from
either state.

The wake-up takes four edges. link{i}_valid is registered near the slice at
edge 1. At edge 2 the controller clears sleep_req and sets the gate-enable
register at the gate bank. The slice's first clock edge is edge 3, where
in_ready takes sleep_req = 0, and the first beat is accepted at edge 4. The
requirement is acceptance within 5 cycles, because the upstream skid buffer
has five entries, so the margin is one cycle. The path from the register near
slice 3 or 7 to its gate-enable register crosses about 360 um of spine
(run R29) in one cycle and is the top's critical wake path. The exact
transitions and an edge-by-edge table are in the interface document, sections
Idle controller and Wake-up timing.


Scan
----

Each slice has two chains and the top four. A chain never mixes clk and pclk
registers, so no lockup latch is needed. The RTL ties scan_out low. At each
level every flop is replaced by the kit's scan flop before placement, and the
chains are stitched after global and detailed placement.

In the slice, the flops are split by x into two halves of equal count, chain
0 the west half and chain 1 the east half. Each chain is first stitched in
vertical strips 10 um wide, from the strip nearest its scan_in pin, running
up and down the strips in turn. Once the clock tree is built, the flops of
each chain are reordered by the clock net at their clock pin, because a hop
between two clock nets sees the whole skew between them and most such hops
missed hold at FF. The nets follow in the order in which the strip order
first reaches them, the flops of one net keep their strip order, the first
and last flops keep their places and no flop changes chain.

In the top, the pclk flops form chain 19, and the clk flops are split by y
into three bands of equal count, chain 16 the lowest. Each top chain runs
east through the upper half of its band and back west through the lower
half, so that it starts and ends near the scan pins on the west edge. Where a
chain would end on the first stage of a synchronizer, its last two flops are
swapped. The top's chains are not reordered after the clock tree.

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bit
     - chain
     - clock
     - flops (run R34)
   * - 2i and 2i + 1
     - slice i
     - clk, through slice i's gate
     - 2,433 and 2,434
   * - 16, 17, 18
     - top
     - clk
     - 1,569 each
   * - 19
     - top
     - pclk
     - 86

The kit's scan flop has only an inverted output, so each flop inverts the
data that it shifts, and timing repair can place inverters on a chain. A chain
returns its data inverted when its flops and inverters together are odd in
number, as the chain report of the hand-off package gives for each chain.


Port budgets
------------

Every input port of both levels, clock ports included, is driven by
BUFx4_ASAP7_75t_R, and every output port drives a load of 10 fF, in both
modes. The minimum delay of every cluster port is 0.

The budgets of both levels count from one origin for each clock, mode and
corner, the clock pin of the reference register. Of the registers that the
clock reaches on its rising edge, clock gates and hardened blocks left out,
it is the one whose arrival, midway between early and late, lies nearest the
mean of those arrivals. The arrivals are taken on the routed layout with that
corner alone loaded, the routed parasitics read and the ports driven as
above. A maximum budget counts from the register's late arrival and a minimum
budget from its early arrival. Before the clock tree is built, the budgets
count from the clock's edge at its port. The register is the one that
sign-off picks in each mode and corner, so it can differ between corners:
the top's clk budgets count from three different registers at SS, TT and FF.
Registers tie at the mean within a few hundredths of a ps, and where the
router's timer picks another of them (section Hold margins) the budgets still
count from sign-off's. The hand-off SDC of each level is written for each
mode and corner and names that register, and ``make check-budget-origin``
gives its arrivals and fails where the mean lies more than 0.5 ps from
sign-off's. Release 1.7 and earlier handed off one SDC a mode, resolved at SS
without parasitics, which at the top named a register 3.1 ps early of the
mean at SS and 2.0 ps early at FF (run R34).

.. list-table:: gba_cluster, func
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay
     - origin
   * - link{i}_valid, _key, _value, _row_valid, _eos
     - in
     - clk
     - 470 ps
     - the specification's limit
   * - m{s}_axis_tvalid, _tdata, _tlast, _tid
     - out
     - clk
     - 380 ps
     - the specification's limit
   * - paddr, psel, penable, pwrite, pwdata, pstrb, presetn
     - in
     - pclk
     - 2.25 ns
     - the specification's limit
   * - prdata, pready, pslverr
     - out
     - pclk
     - 2.25 ns
     - the specification's limit
   * - link{i}_ready
     - out
     - clk
     - 380 ps
     - team
   * - m{s}_axis_tready
     - in
     - clk
     - 470 ps
     - team
   * - rst_n, scan_en
     - in
     - clk
     - 470 ps
     - team
   * - scan_in[18:0], scan_out[18:0]
     - in, out
     - clk
     - 100 ps
     - team
   * - scan_in[19], scan_out[19]
     - in, out
     - pclk
     - 100 ps
     - team

Scan data carries nothing in func, where scan_en is 0, and the chip holds it
still. Its paths stay timed with 100 ps outside, since the chains cross the
whole top from the west edge.

In shift, every cluster port is budgeted at 30% of the 10 ns period, 3.0 ns
in and out, with the same minimum delays as in func.

At 0.943 ns with 28 ps of setup uncertainty, a cluster input at 470 ps leaves
0.943 - 0.028 - 0.470 = 0.445 ns inside, and an output at 380 ps leaves
0.535 ns from the clock at the register to the pin. The APB ports leave
5.0 - 0.028 - 2.25 = 2.72 ns each way.

Slice budgets
~~~~~~~~~~~~~

Each slice budget is taken from what the routed top delivers at that slice
pin, in all eight copies, upright and mirrored. The top's figure at a pin is
counted in the slice's frame, as the budget plus the slice's own sign-off
slack through the pin less the flat slack through the same pin of one copy
(for hold, the budget plus the flat slack less the slice's slack). Derates,
each copy's clock branch and the uncertainty then count once, as in flat
timing. The early clock at the copy's reference register is not a frame for
it, because it leaves out the variation of the top's clock branch. On the
same layouts (R26 and R27 are equal), that frame read the inputs' earliest
arrival 8 to 43 ps later at SS and 12 to 23 ps later at FF than this one
(R26's hold census against run R28). ``make budget-census``
counts every pin of every copy in func and shift, setup at SS and hold at FF
and SS, and checks that each pin's flat slack reproduces a path search
through its group of pins in that copy (within 0.002 ps in R28).

.. list-table:: gba_slice
   :header-rows: 1

   * - ports
     - direction
     - func
     - shift
     - minimum delay
   * - in_valid, in_key, in_value, in_row_valid, in_eos
     - in
     - 675 ps
     - 3205 ps
     - 0, the top pads
   * - out_ready, sleep_req, rst_n
     - in
     - 530 ps
     - 3.0 ns
     - 55 ps
   * - scan_in
     - in
     - 760 ps
     - 3660 ps
     - 20 ps
   * - scan_en
     - in
     - 500 ps
     - 3.0 ns
     - 0
   * - in_ready
     - out
     - 450 ps
     - 3070 ps
     - -5 ps
   * - out_valid, out_data, out_last
     - out
     - 705 ps
     - 3.0 ns
     - 0, the top pads
   * - sleep_ack, empty, ooo_count
     - out
     - 730 ps
     - 3.0 ns
     - 0, the top pads
   * - scan_out
     - out
     - 705 ps
     - 3605 ps
     - 15 ps

Each maximum budget is the latest figure of its group over the eight copies
on the layouts of release 1.5 (run R27), plus a guard, rounded up to 5 ps.
The guard is the largest later shift of the group's figure when the slice is
rebuilt under the new budgets and the top is built again on its views, but
not less than the 7.1 ps that a new slice view moved the top's regions in
run R26, plus the 5 ps port allowance of section Setup margin of the power
recovery. In the trial of run R28 the link inputs' figure moved 7.3 ps later
and every other group's 17 to 180 ps earlier, since the top now leaves its
paths to and from the slice pins as routed, where release 1.5's top had
traded their slack for power. Individual pins moved up to 177 ps either way,
because the top was built again from synthesis, so the guard follows the
group's figure, which is what the budget bounds.

The link inputs' budget was derived again when their hold padding was
split anew (R31, R32). On R30's layouts the top delivered them up to 660.7 ps
(slice 7's in_key[110]), carried there by the top's hold pads on slice 7's
link paths. Once the link registers' clock came to the registers' mean
(section Clock trees) the slice's link paths needed half their pads, and a
trial of both levels under a link budget of 675 ps delivered them up to
629.6 ps, 31.1 ps earlier. The guard is then the 12.1 ps floor, and the
budget 660.7 + 12.1 ps rounded up, 675 ps, at which the slice keeps 16.2 ps
of its own setup through them, the 15.5 ps of its recovery's margin on port
paths. The shift budget of the link inputs follows the func one, 3205 ps.

.. list-table:: top's latest figure at SS (run R28, on the layouts of R27)
   :header-rows: 1

   * - group
     - func
     - shift
     - trial shift
     - guard
     - first value
   * - link inputs
     - 627.9 ps, slice 7, in_value[28]
     - 3157.9 ps
     - +7.3 ps
     - 12.3 ps
     - 530 ps, 3.0 ns
   * - out_ready, sleep_req, rst_n
     - 516.8 ps, slice 5, out_ready
     - 516.8 ps
     - -143.2 ps
     - 12.1 ps
     - 500 ps, 3.0 ns
   * - scan_in
     - 745.5 ps, slice 7, scan_in[0]
     - 3645.5 ps
     - -179.8 ps
     - 12.1 ps
     - 500 ps, 3.0 ns
   * - in_ready
     - 433.8 ps, slice 0
     - 3053.8 ps
     - -17.5 ps
     - 12.1 ps
     - 500 ps, 3.0 ns
   * - out_valid, out_data, out_last
     - 689.9 ps, slice 3, out_valid
     - 689.9 ps
     - -118.1 ps
     - 12.1 ps
     - 500 ps, 3.0 ns
   * - sleep_ack, empty, ooo_count
     - 713.1 ps, slice 7, empty
     - 713.1 ps
     - -126.1 ps
     - 12.1 ps
     - 500 ps, 3.0 ns
   * - scan_out
     - 689.3 ps, slice 7, scan_out[0]
     - 3589.3 ps
     - -163.3 ps
     - 12.1 ps
     - 500 ps, 3.0 ns

The first values of 500 and 530 ps were too kind to every group but
in_ready, whose budget is tightened to 450 ps. In shift the link, scan and
in_ready paths start at cluster ports, whose own budget is 3.0 ns, and cross
up to 375 ps of top wire and buffers before the slice pin, so those groups
take more than 3.0 ns. The other groups keep 3.0 ns in shift, since the top
registers that launch or capture them deliver the func figures. scan_en is
constant in each mode and is timed in neither, so it keeps the first values.

Each minimum delay is the earliest figure over the eight copies at FF and SS
in both modes, less 10 ps, rounded down to 5 ps, where that pads fewer
buffers than the top's padding at each position. On R27's layouts the
earliest figures were 68.9 ps (out_ready), 33.1 ps (scan_in), 6.5 ps
(in_ready) and 27.3 ps (scan_out), all at FF, which give 55, 20, -5 and
15 ps. On the layouts of run R29 those groups arrive at least 11.5, 5.2,
5.6 and 66.3 ps past these minimums. The link inputs arrive up to 34.5 ps
before the clock at SS (16.2 ps
at FF), the output stream is needed up to 98.9 ps after it and the status
outputs 101.5 ps after it. By the rule they would take -45, -110 and -115 ps,
and the slice would pad every one of its 390 link inputs and 215 outputs in
every copy, about 27 ns of delay, where the top pads only the positions that
need it (1,014 and 270 hold buffers at the top in R26's hold census). They keep
0, and the top pads the remainder. The earlier statement that every minimum
holds was measured against the early clock at the copy's reference register
and does not stand in this frame: the link inputs' figure is below 0 in some
copy at both corners.

Moving a hold pad between the levels leaves its pin's flat slack as it is;
the split sets how many pads there are. A slice pad serves all eight copies,
a top pad one position. On R30's figures at FF (R31), a link minimum of -45
to -10 ps asks for 8% to 72% more pad delay than 0, and one of +10 to +45 ps
saves up to 5.5% only if the top delivers the minimum at every position,
which its hold repair, padding against the slice's timing view, does not.
The link minimum therefore stays 0: the slice pads what its own frame needs
and the top the rest at each position.

Which check judges a minimum: where the top pads the positions (the link
inputs, the stream and the status outputs, each with a minimum of 0), flat
timing does, with its hold margin; every other group's minimum is judged by
check-port-budgets at every pin of every copy. Flat timing across both
levels keeps the hold margin of section Hold margins in every mode and
corner.


Hold margins
------------

Each level's sign-off and flat timing keep 10 ps of hold at FF and SS in both
modes. Before routing, hold is repaired on estimated wires with every corner
in one session, at a margin of 10 ps in the slice and 5 ps at the top, where
most pads placed on estimated wires met the sign-off margin without them once
routed (run R19). The margin that decides is that of the routed pass, the last
stage before the final reports. It times the routed level at SS and FF in one
session as sign-off times each corner: sign-off's extraction of the DEF, the
router's timer taking a gate's joined inputs one by one, and output budgets
against their reference pin's late arrival for setup and early arrival for
hold. Its report then agrees with sign-off's hold at FF within 0.22 ps in
every class of path (run R26; 0.31 ps in R29), but for the listed gaps below.
Its agreement on setup is given in section Setup margin of the power recovery,
whose margin it keeps on the paths that it pads. The comparison of both sides
in shift at SS and FF and in func at TT stays within the same bounds, 0.57 ps
at most in R27 and 0.51 ps in R29, so the margins serve both modes and every
corner.

At the top the setup and hold repairs also keep the slice budgets. While one
runs, each slice pin gets a maximum delay (to an input, through an output) of
a period less the slice's own setup slack through it, plus the recovery's
17 ps, less the repair's setup margin, and each input with a minimum budget
above zero, during hold repair, a minimum delay of the slice's own hold slack
at FF, plus 2 ps, less the repair's hold margin, both from the slice's frame
files. The repair's own margins then hold each pin's figure within its
maximum budget less 17 ps and at its minimum budget plus 2 ps or later. The
exceptions are set once the output budgets count from the reference
register's arrival, where an output port's capture clock carries no latency,
and are removed before the stage's reports. Before the routed pass pads, it takes each hold buffer on the
path to a slice input past that limit down to the smallest hold buffer with
which every path through it keeps the pass's hold margin, since the passes
before routing judge setup on estimated wires, on which two pads a path
took slice 7's link inputs past their budget once routed (R36). The same
pass sizes the scan enable's buffers up where their loads see more than
sign-off's 320 ps slew limit at SS less 10%, read on sign-off's parasitics
without the scan enable's case analysis, under which the flow's timer gives
those nets no slew.

The pass adds hold buffers and routes their nets after it last timed them,
which moves the slack of the ends that it repaired. Its margin is therefore
10 ps plus the largest loss, from the pass's own report to sign-off, over
those ends, rounded up to half a ps:

.. list-table::
   :header-rows: 1

   * - level
     - ends repaired (R32 trial)
     - largest loss (R32 trial)
     - margin of the routed pass
   * - gba_slice
     - 48
     - none: the ends gained up to 0.02 ps
     - 10.5 ps
   * - gba_cluster
     - 3,008
     - 1.50 ps
     - 11.5 ps

The losses were measured on the trial layouts of run R32, before the
release build, by sign-off's timing of that build. The slice's margin stays
at 10.5 ps, since no margin is lowered; the top's is 10 + 1.50 ps. In R26 the
losses were 0.16 ps (3 ends) and 1.42 ps (2,240 ends); on the layouts of run
R29 they were 0.58 ps (44 ends) and 2.21 ps (2,671 ends), more than the
margins allowed for, on ends that kept 15.35 and 11.68 ps at sign-off, and
those layouts were replaced. The release build's losses are given in its
record (run R33).

Two gaps between the router's timer and sign-off's cannot be removed in the
flow, and each keeps an allowance on the paths that it acts on. The router's
timer reads the 50 fF clock pin of an SRAM as an effective load of 47 fF on
its clock buffer, so hold into the SRAMs read up to 2.58 ps better than at
sign-off (R26; 0.45 ps at most in R29). The slice's routed pass gives the SRAM
clock pins 3 ps more hold uncertainty. Port budgets count from the register
whose clock arrives nearest the mean, and the two timers can pick different
registers among those that tie within a few hundredths of a ps. At FF the tied
registers' early arrivals span 0.18 ps in the slice and 1.34 ps at the top
(R22), which set the routed pass's offsets below. With SS and FF in one
session the register is the one nearest both corners' means, which made the
pass read hold from the top's pclk ports up to 4.27 ps better than sign-off,
from its clk ports 0.76 ps better and from the slice's ports 0.05 ps better
(R25). The routed pass therefore counts every minimum port budget 0.5 ps
earlier in the slice, and 1.5 ps (clk) and 4.5 ps (pclk) earlier at the top.
At SS the slice's ties spanned 4.8 ps in R26 and 0.77 ps in R29, which the
port allowance of section Setup margin of the power recovery covers.

Hold repair before routing keeps 50 ps of setup on the paths that it pads at
the top. At 10 ps it padded the input branch of m0_axis_tready that two
registers share, and setup at SS fell to +18 ps (run R22).

Setup margin of the power recovery
----------------------------------

Each level's sign-off and flat timing keep 10 ps of setup at SS in both
modes. The setup slack above that is traded for power on the routed layout
of each level, once detailed routing is done and before the last hold pass.
The recovery times the level at SS alone on sign-off's extraction of the DEF,
with the routed stages' timer settings and output budgets, and changes one
cell at a time: an LVT cell to its RVT twin, which has the same footprint and
wires, then a cell to a smaller drive of its function, whose nets are routed
again. A change stands only if every path through the cell, through the
drivers of its inputs and through the cells that it drives keeps the margin,
and no slew, capacitance or fanout limit is newly broken. The clock network
and the scan enable's nets keep their cells. At the top, a change on a path
from or to a slice pin stands only if every slice pin that the cell reaches
keeps its figure within its group's budget less 17 ps, or, where a pin is
past that already, no later than before; and once the resized cells' nets
are routed again, the pins that no longer hold take their cells back to LVT.
The figure is the pin's budget plus the slice's own setup slack through it,
both from the frame file that the slice's routed views carry for each mode
and corner (with the register that the budgets count from and its
arrivals), less the top's slack through the pin on the slice's timing view.
The 17 ps are the 5 ps port allowance and 12 ps for that reading's gap to the
budget census: the reading fell 5.5 and 6.7 ps early of the census on the
trial's tops and 5.4 ps on the rebuilt one (R32), and 9.8 to 11.7 ps on the
link inputs of R36's tops, by a constant offset in each group, which comes
from the slice's timing view. The top's setup and hold repairs keep the
same limits (section Hold margins). The top's figure counted from the slice's reference register's
arrival instead read the outputs up to 38 ps early of the census (R32),
since the slice's tree starts after its clock port's wire, which the top's
clock pin does not carry.

The margin is 10 ps plus the largest loss of its class of path from the
flow's routed report to sign-off and to flat timing, never less than the
listed gaps' allowances:

.. list-table::
   :header-rows: 1

   * - level, class of path
     - loss measured
     - margin of the recovery
   * - gba_slice, registers
     - 0.45 ps to sign-off (R22); 0.22 ps on the recovered layout (R26),
       where six ends read up to 13.43 ps less slack in the flow than at
       sign-off (a listed gap that costs no margin); 0.24 ps (R29); none to
       flat timing
     - 10.5 ps
   * - gba_slice, SRAM pins
     - 2.48 ps to sign-off (R22, and again in R26), 0.29 ps (R29),
       allowance 3 ps
     - 13.5 ps (3 ps more setup uncertainty on the SRAM clock pins)
   * - gba_slice, from or to a port
     - allowance 5 ps; 4.36 ps measured (R26), 0.25 ps (R29)
     - 15.5 ps (the port budgets 5 ps larger)
   * - gba_cluster, every path
     - 0.41 ps to sign-off on ports, 0.35 ps elsewhere (R22); 0.22 ps on
       ports and 0.57 ps on the slice outputs (R26); 0.45 ps on ports and
       0.51 ps in all (R29); allowance 5 ps on ports and slice pins
     - 15 ps

On the layouts of R29 the slice's worst setup path read 10.58 ps in the
flow's last report, 10.69 ps at sign-off and 10.6 ps in flat timing, and the
top's 15.78, 15.85 and 15.8 ps: no class lost more than its margin allows.

The top takes the port allowance on every path, since most of its paths
start or end at a port or a slice pin, where flat timing reads the slice's
netlist in place of its timing view. In the slice, the paths from or to a
port take it through their budgets, which every setup repair, the recovery
and the last hold pass count 5 ps larger than the constraints give.

A smaller drive changes the cell's pin shapes, and the router moves
neighbouring wires when it routes the cell's nets again. Those cells are
therefore changed only where their paths keep 20 ps in the slice and 25 ps at
the top, and once the nets are routed the level is extracted and timed
again. Where a path has fallen under the margin on the new wires, the RVT
cells on it and on its side inputs go back to LVT, which moves no wire. The
last hold pass then times setup at SS and hold at FF in one session on the
recovered wires and keeps the recovery's margin on the paths that it pads.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice's 24,000 placed cells (the estimate, not the size check's figure),
about 4,000 of them scan flops, take about 3,500 um2 (planned). Its ten SRAMs
take 10 x 8.36 x 33.6 = 2,809 um2. At 53% starting utilization the core needs
(3,500 + 2,809) / 0.53 = 11,904 um2, for example 116 x 102 um (11,832 um2,
53.3%, aspect 1.14 against the limit of 1.3).

Data flow north to south. The link pins (391 of them) sit on the north edge,
which is a long edge, and the output, control and scan pins (224) on the south
edge. The six input FIFO SRAMs stand upright in a row under the link band, in
pairs whose pin edges face a shared logic channel. The four output FIFO SRAMs
stand the same way above the south band. Boundary, prefix and carry logic fill
the middle, with the carry loop kept compact. The SRAM clock pins are taken
from early in the clock tree, so that their hold requirement (section Memories)
is met by skew rather than by thousands of hold buffers. The slice routes on M1
to M6, and its abstract obstructs M7 only where it has metal, so top wires can
cross a slice on M7 between its power vias.

Cluster outline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - um (planned)
   * - width
     - 4 slices x 116 + 3 gaps x 10 + 2 edge channels x 8
     - 510
   * - height
     - 2 slices x 102 + spine 40 + 2 edge channels x 8
     - 260

The outline is 510 x 260 um, an aspect of 1.96. Slices 0 to 3 form the upper
row, west to east, placed R0 with the link edge north. Slices 4 to 7 form the
lower row, placed MX with the link edge south, so that every slice's output
edge faces the spine. Slice i (i mod 4 = c) starts at x = 8 + 126c um, and the
rows span y = 8 to 110 um (lower) and y = 150 to 252 um (upper), with the spine
between them. Every channel is 8 or 10 um wide, within the limit of 12 um.

The spine holds the gate bank, the APB slave, the bridge, the register bank
and the idle controllers at its west end, a merge hop of each chain under each
slice's output pins, and the output registers at its east end. Its height is
set by horizontal tracks. The long wires along it are the two merge chains of
about 214 wires each (row, last, tid, valid, ready), about 8 control wires per
slice, the eight gated clocks and 33 scan wires, about 540 in all. M4 and M6
give 40 / 0.048 + 40 / 0.064 = 833 + 625 = 1,458 horizontal tracks in 40 um,
so the long wires use about 37% of them (planned).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, within the spine's height
     - clk, rst_n, pclk, presetn, the APB ports, scan_en, scan_in, scan_out
   * - north, each over its slice
     - link 0 to 3
   * - south, each over its slice
     - link 4 to 7
   * - east
     - m0_axis and m1_axis

The top routes on M1 to M7. M8 and M9 carry power at both levels.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline was frozen with the RTL. The slice's core is the one that 53%
utilization of its synthesized cells (3,001 um2 in run R27, flops counted at
the size of their scan twins) and SRAMs (2,809 um2) gave at an aspect of 1.15,
112.266 x 97.740 um (10,973 um2) inside a 1.08 um margin. It stays fixed, since
the top's floorplan and the hand-off views are built around it. The starting
utilization of a netlist, counted in the same way, must lie within one point
of 53%, and a netlist that needs more than 54% of the core stops the
floorplan. The top's die follows
from the slice abstract, the column gaps and the spine.

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - die area (um2)
     - core area (um2)
   * - gba_slice
     - 114.426
     - 99.900
     - 11,431
     - 10,973
   * - gba_cluster
     - 482.832
     - 250.830
     - 121,109
     - 120,313

The columns stand 118.8 um apart, with 4.374 um channels between slices, and
the spine runs from y = 105.30 to 145.53 um. Every later layout keeps these
outlines.


Power
-----

Workloads
~~~~~~~~~

Full load is every slice streaming one beat per cycle with 16-row groups, the
cluster bench's sustained run. Idle is the clock running with no stream and
every slice asleep (the idle run). Partial load is two slices streaming and
six idle (the partial run, in which slices 0 and 5 stream, one on each output
stream).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured on
   * - standard-cell power at idle
     - at most 12% of full load
     - routed netlist, idle run
   * - power at partial load
     - at most 35% of full load
     - routed netlist, partial run
   * - flops behind clock gates
     - at least 95% at each level
     - routed netlist
   * - gate levels from the clk port to each slice
     - at most 2
     - routed netlist
   * - SRAM enabled in a cycle without an access
     - never
     - routed netlist, sustained run
   * - SLVT cells
     - at most 32%
     - routed netlist
   * - static IR drop at 1.25 times full load
     - at most 3% on VDD and on VSS
     - routed layout with the bump map

Two streaming slices give about 2 / 8 = 25% of full load, and six idle slices
at the idle share add about 6 / 8 x 12% = 9%. The estimate of 34% against the
limit of 35% holds only while idle stays near its own limit (planned). Idle
leakage at SS dominates, so the cell mix matters. At SS the kit's DFFHQNx1
leaks about 3 nW in RVT, 21 nW in LVT and 137 nW in SLVT, averaged over the
states that its Liberty lists. Synthesis maps to RVT and LVT, and SLVT is used
only to repair named paths. As built, idle is far below its limit (1.96% of
full load, run R32), and at idle the clock network draws 49.5% of the
standard-cell power and leakage 38.1% (power census of R32).

Power recovery
~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT, and the repairs before routing choose the
threshold and the drive on estimated wires. Once each level is routed, the
flow takes LVT cells to RVT and cells to smaller drives where the setup
slack at SS allows (section Setup margin of the power recovery). The clock
trees' LVT buffers stay LVT at both levels, as run R11 chose them, and the
clock network keeps its cells. The recovered layouts give these figures
(run R32):

.. list-table::
   :header-rows: 1

   * - figure
     - R32
   * - standard-cell power, sustained / idle / partial (mW)
     - 71.040 / 1.389 / 18.910
   * - standard-cell leakage at SS, sustained run (mW)
     - 0.445
   * - cluster leakage at SS, sign-off (mW)
     - 0.450
   * - LVT cells of the cluster (clock trees' buffers among them)
     - 7,863 (2,466)

The registers' internal power (45% of full load) and the clock trees (23%)
are the largest parts of the standard-cell power at full load (run R32).

Grid and bumps
~~~~~~~~~~~~~~

Bumps sit at 50 um pitch over the whole die, alternating VDD and VSS, and land
on M9 straps. Over the die of section Outline at RTL freeze that is 10 x 5 =
50 bumps, 25 of each net, with two of each net over every slice (run R29).
The bump map is a committed file generated by a script from the outline. Its
offset evens out the bumps over the slice copies as far as the slice pitches
of that outline allow. Each level's grid runs M1 rails up to M8 and M9
straps, with about 40% of M8 and M9 for each rail. The slice's power pins are
its M9 straps, and the top draws its M9 straps on the slices' M9 pin tracks, so
that the bumps over a slice feed it directly.

Each bump lands on a square pad on the kit's Pad layer, above M9. At 50 um
pitch a micro-bump pad is commonly a third to a half of the pitch wide, 16 to
25 um. The bump map takes 16 um, the narrow end, which covers 13 M9 straps
of each net at their period of 1.2 um. The pad is joined to every
strap of its own net beneath it by V9 cuts at the layer's width and spacing
(0.04 um and 0.057 um). A 0.48 um strap takes five cuts across, so a 5 x 5
array stands every 0.48 um along the strap, 33 arrays and 825 cuts over the
pad's 16 um. At 6.3 ohm a cut (V8's value, since V9 has the same cut width and
the kit gives none) that is 7.6 mohm a strap, far below the strap's own
resistance, so the pad feeds each strap of its net over the whole length
under the pad. The pillar lands on the pad's opening in the passivation,
which is half to all of the pad wide. The drop analyses take half, an 8 um
square at the pad's centre, as the source, the pessimistic end. The pad's own
sheet resistance is taken as M9's.

Sign-off's configuration feeds each bump at three points on every strap of
its net under the pad, at the pad's centre row and 6 um above and below it,
each a square of the strap's width. These points lie inside the pad and cover
part of what the pad feeds, so sign-off's feed is the more pessimistic of the
two, by 0.02 points on the cluster's drop at 1.25 times full load (run
R16).

IR budget
~~~~~~~~~

Static drop scales with current, so the limit of 3% at 1.25 times full load is
2.4% at full load. The levels' drops add, and they are split so that no metal
is counted twice. The slice's share runs from its M9 pins down, and the top's
from the bumps to the slice pins and its own cells.

.. list-table::
   :header-rows: 1

   * - part
     - fed at
     - share
     - at 0.63 V
   * - gba_slice
     - its M9 pins
     - 0.6%
     - 3.8 mV
   * - gba_cluster
     - every bump pad, as derived above
     - 1.8%
     - 11.3 mV
   * - sum at full load
     -
     - 2.4%
     - 15.1 mV
   * - sum at 1.25 times full load
     -
     - 3.0%
     - 18.9 mV

A slice draws 20.34 mW at full load in sign-off (run R32, an estimate with its
SRAMs), 32 mA from its two VDD bumps. For IR, each SRAM draws 1.5 mW while
selected and 0.05 mW while deselected, weighted by that instance's own enable
duty in the workload.

The exit criterion reads the worst drop of one static solve of the whole
cluster at 1.25 times full load (check-ir-cluster). The solve takes the routed
top with every slice copy's own grid drawn in place of its abstract: its M1
rails to M9 straps and every via between them. Each cell and SRAM of the top
and of every copy draws its own power from the sustained run, each copy with
its own activity, and the current enters at the bump pads as derived above.
Its worst drop over every instance is what a cell sees, with no metal counted
twice or left out. The shares are judged in the same check: the slice's part
is each copy solved alone, fed over its M9 pins, and the top's part is every
instance's drop in the whole solve less its drop in its copy alone. Wires take
the kit script's sheet resistances, M8, M9 and Pad that of M7, whose width
and pitch they share in the technology LEF, and cuts the platform's
resistance a cut. check-ir-125 solves each level on its own, the top with
every slice as its abstract, and reads the top's part higher, because the
abstract leaves the slice's M8 under an obstruction and its M9 straps untied.
Sign-off reads each level on its own at the workload.


Verification
------------

The specification and a transaction-level SystemVerilog reference model
(model/gba_model_pkg.sv) come before the RTL. Each level has a self-checking
bench that checks every row, flag and status count against the model. The
sustained runs print the goal figures of section Throughput: FIGURE
beats_per_cycle from the slice bench, and FIGURE rows_per_cycle from the
cluster bench, counted as valid rows accepted on all eight links per clk cycle.
The cluster's sustained run also gives the activity for full-load power. Every
run below passes in the sign-off command's bench check, on the RTL and on the
netlists; runs/ names the sign-off runs. tb/gba_cluster_tb.sv and
tb/gba_reset_x_tb.sv are held at release 1.9's text. The benches that run are
those files with the patches in tb/patches/ applied to copies under the build
folder (``make bench-sources``, which stops on a patch that does not apply
exactly); the cluster bench's patch adds ID version 2, the clear of every
count and the held-beat case of the resets run below.

.. list-table:: slice bench (gba_slice_tb)
   :header-rows: 1
   :widths: 28 72

   * - run
     - workload and checks
   * - +test=sustained
     - one beat per cycle, every row valid, 16-row groups, out_ready high.
       Prints beats_per_cycle.
   * - +test=mixed
     - group lengths 1, 31, 1, 31. Prints beats_per_cycle, held to the
       slice's goal.
   * - +test=random +seed=3
     - random group lengths, row-valid holes, empty beats, back-to-back and
       empty streams.
   * - +test=eos
     - end-of-stream beats K, K, L, L with carry K, an end-of-stream beat that
       closes four groups plus the flush, end of stream on a beat with no
       valid rows, empty streams, first keys below, equal to and above the
       previous stream's last key, and a first stream after reset with key 0
       and with a nonzero key.
   * - +test=ooo
     - out-of-order keys within and across beats (previous key 12, beat 9, 7,
       5, 3 gives 4), with stalls, ooo_count checked in every cycle.
   * - +test=backpressure +seed=5
     - random out_ready, output stability and order.
   * - +test=sleep
     - sleep_req in every cycle around a beat, sleep_ack only when empty with
       in_ready low, the open carry kept across a sleep.
   * - +test=reset +seed=7
     - rst_n in mid-traffic from a random start state, and a beat offered in
       the first cycle after reset.

.. list-table:: cluster bench (gba_cluster_tb)
   :header-rows: 1
   :widths: 28 72

   * - run
     - workload and checks
   * - +test=sustained
     - all eight links at one beat per cycle, 16-row groups, tready high.
       Prints rows_per_cycle and beats_per_cycle. Full-load activity.
   * - +test=partial
     - slices 0 and 5 streaming, one on each output stream, the other six
       asleep. Partial-load activity.
   * - +test=idle
     - clock running, no stream, every slice asleep. Idle activity.
   * - +test=mixed
     - group lengths 1, 31, 1, 31 on every link.
   * - +test=random +seed=11
     - random groups, holes, gaps in valid, back-to-back and empty streams.
   * - +test=ooo
     - out-of-order keys, OOO_COUNT read over APB, and clears racing
       increments, of one counter and of all eight by CTRL bit 8, with and
       without an increment at the clearing edge on each slice. Writes to
       CTRL with pstrb[1] = 0 or pwdata[8] = 0, and writes with bit 8 set to
       the other registers, clear nothing. CTRL bit 8 reads as 0.
   * - +test=backpressure +seed=13
     - random tready on both streams, per-slice order, payload stability and
       slice shares.
   * - +test=wake
     - wake-up from asleep and from each cycle of draining, acceptance by
       edge 4.
   * - +test=sleep_race
     - a one-beat stream whose valid rises in each cycle from four before to
       five after the sleep decision.
   * - +test=apb +seed=17
     - every register, strobe and error case with both clocks running, ID
       version 2, a clear of every count while every slice is asleep, and
       sleep_enable and that clear in one write.
   * - +test=resets +seed=19
     - each reset alone in mid-traffic and in each cycle of an APB transfer,
       both together, minimum lengths from a random start state, and a
       transfer on every interface in the first cycle after each reset. A
       clear of every count during rst_n, refused with pslverr = 1. Six
       resets with every sender holding a beat across rst_n (the end of a
       stream, the first beat of one, a beat without rows and one inside a
       stream): every link{i}_ready is 0 from edge A + 2 to R + 2, each held
       beat transfers at R + 3, and the streams that they open are drained
       and checked.

The sign-off command runs the benches on the RTL and on the synthesized and
routed netlists, and judges their coverage and how many mutants they catch.
The project's own scripts cover the rest. ``make signoff`` runs each of
them on the routed layouts after the sign-off runs of both levels:

- a scan shift simulation through every chain, started with every slice asleep
  and random contents in every gate-enable register
- a short four-state simulation in which no control output is unknown after
  reset
- flat timing across the hierarchy
- the idle and partial power ratios, the gated-flop share and gate depth, SRAM
  enables without an access, the SLVT share and utilization, each on the
  routed netlist
- the wake-up bound in netlist simulation
- static IR at 1.25 times full load on VDD and VSS
- a check of each level's placed design against the floorplan and scan plan
  (utilization, keep-outs, pin sides, macro orientation, chains, routing
  layers), which CI also runs
- a proof that the idle controller's surviving mutant is equivalent under
  the interface's input rules
- a comparison of the top's timing models in func and shift with its routed
  timing
- each level's hand-off SDC for every mode and corner, counted from
  sign-off's reference register, with the mean arrival against sign-off's
- hand-made mutants of the register bank's clear-all and ID logic, each of
  which the cluster bench must catch


Estimates
---------

The SRAM's layout view is an abstract and its Liberty a single typical view.
Timing through the SRAMs therefore carries the derate of section Clocks and
modes, and every power and IR figure that includes SRAMs is an estimate. The
SRAM power used for IR is the fixed figure of section IR budget, not a
characterized one. Cell counts, areas and power figures in this document stay
planned until a run record replaces them.
