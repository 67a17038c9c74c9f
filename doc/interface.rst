Cilacapa-GBA interface
======================

This document defines what is seen at the ports and registers of gba_slice and
gba_cluster, cycle by cycle. The content of a group row, and the rules that
decide where groups start and end, are in the Cilacapa-GBA specification,
section Function.

Every clk-domain signal is sampled at the rising edge of clk, and every
pclk-domain signal at the rising edge of pclk. "At edge n" names the value
sampled at that edge, and "after edge n" the value that a register holds from
that edge on. A transfer on a valid and ready pair happens at an edge at which
both are 1. A reset value is the value that a register holds after an edge at
which its reset was sampled low.


Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 50 12

   * - port
     - dir
     - width
     - clock
     - meaning
     - reset value
   * - clk
     - in
     - 1
     -
     - slice clock, gated at the top
     - n/a
   * - rst_n
     - in
     - 1
     - clk
     - synchronous reset, active low
     - n/a
   * - in_valid
     - in
     - 1
     - clk
     - a beat is offered
     - n/a
   * - in_ready
     - out
     - 1
     - clk
     - the slice can take a beat (register)
     - 0
   * - in_key
     - in
     - 256
     - clk
     - key of lane j in bits 64j + 63 to 64j
     - n/a
   * - in_value
     - in
     - 128
     - clk
     - signed value of lane j in bits 32j + 31 to 32j
     - n/a
   * - in_row_valid
     - in
     - 4
     - clk
     - bit j is 1 when lane j holds a row
     - n/a
   * - in_eos
     - in
     - 1
     - clk
     - the beat is its stream's last
     - n/a
   * - out_valid
     - out
     - 1
     - clk
     - a group row is offered (register)
     - 0
   * - out_ready
     - in
     - 1
     - clk
     - the row is taken, popping the output skid directly
     - n/a
   * - out_data
     - out
     - 208
     - clk
     - the group row (register)
     - undefined
   * - out_last
     - out
     - 1
     - clk
     - the row is its stream's last (register)
     - undefined
   * - sleep_req
     - in
     - 1
     - clk
     - stop taking beats and report when empty
     - n/a
   * - sleep_ack
     - out
     - 1
     - clk
     - the slice is empty with in_ready low (register)
     - 0
   * - empty
     - out
     - 1
     - clk
     - the slice holds no beat and no finished row (register)
     - 1
   * - ooo_count
     - out
     - 3
     - clk
     - out-of-order rows of the beat that stage B took at the last edge
       (register)
     - 0
   * - scan_en
     - in
     - 1
     - static
     - 1 in shift: flops shift and every clock gate is open
     - n/a
   * - scan_in
     - in
     - 2
     - clk
     - chain inputs
     - n/a
   * - scan_out
     - out
     - 2
     - clk
     - chain outputs: 0 in the RTL, the last flop of each chain once the
       chains are stitched, and then not defined outside shift
     - undefined

out_data and out_last are not checked while out_valid is 0.


Cluster ports
-------------

In the link rows, i runs from 0 to 7. In the stream rows, s is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 46 12

   * - port
     - dir
     - width
     - clock
     - meaning
     - reset value
   * - clk
     - in
     - 1
     -
     - core clock
     - n/a
   * - rst_n
     - in
     - 1
     - clk
     - synchronous reset of the clk domain, active low
     - n/a
   * - pclk
     - in
     - 1
     -
     - APB clock, asynchronous to clk
     - n/a
   * - presetn
     - in
     - 1
     - pclk
     - synchronous reset of the pclk domain, active low
     - n/a
   * - paddr
     - in
     - 12
     - pclk
     - byte address, bits 1 and 0 ignored
     - n/a
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - APB4 select, enable and direction
     - n/a
   * - pwdata
     - in
     - 32
     - pclk
     - write data
     - n/a
   * - pstrb
     - in
     - 4
     - pclk
     - byte strobes of a write, ignored on reads
     - n/a
   * - prdata
     - out
     - 32
     - pclk
     - read data, valid while pready is 1, otherwise the last response
     - 0
   * - pready
     - out
     - 1
     - pclk
     - completes the access, 1 for exactly one cycle per access
     - 0
   * - pslverr
     - out
     - 1
     - pclk
     - error response, valid while pready is 1
     - 0
   * - scan_en
     - in
     - 1
     - static
     - 1 in shift
     - n/a
   * - scan_in
     - in
     - 20
     - clk, bit 19 pclk
     - chain inputs (section Scan)
     - n/a
   * - scan_out
     - out
     - 20
     - clk, bit 19 pclk
     - chain outputs: 0 in the RTL, the last flop of each chain once the
       chains are stitched, and then not defined outside shift
     - undefined
   * - link{i}_valid
     - in
     - 1
     - clk
     - slice i's in_valid
     - n/a
   * - link{i}_ready
     - out
     - 1
     - clk
     - slice i's in_ready, 0 while slice i is in reset
     - 0
   * - link{i}_key
     - in
     - 256
     - clk
     - slice i's in_key
     - n/a
   * - link{i}_value
     - in
     - 128
     - clk
     - slice i's in_value
     - n/a
   * - link{i}_row_valid
     - in
     - 4
     - clk
     - slice i's in_row_valid
     - n/a
   * - link{i}_eos
     - in
     - 1
     - clk
     - slice i's in_eos
     - n/a
   * - m{s}_axis_tvalid
     - out
     - 1
     - clk
     - a row is offered on stream s
     - 0
   * - m{s}_axis_tready
     - in
     - 1
     - clk
     - the receiver takes the row
     - n/a
   * - m{s}_axis_tdata
     - out
     - 256
     - clk
     - group row in bits 207 to 0, bits 255 to 208 always 0
     - undefined
   * - m{s}_axis_tlast
     - out
     - 1
     - clk
     - the row is the last of its slice's stream
     - undefined
   * - m{s}_axis_tid
     - out
     - 3
     - clk
     - number of the slice that made the row
     - undefined

tdata, tlast and tid are not checked while tvalid is 0, nor prdata while
pready is 0.


Link
----

A beat transfers at an edge at which in_valid and in_ready are both 1. Once
the sender raises in_valid, it holds in_valid and the beat stable until the
beat transfers. in_ready is a register::

    in_ready <= !sleep_req && (fifo_count + link_valid + in_ready < 128)

Here fifo_count is the number of beats in the input FIFO, link_valid is 1
while the link register holds a beat on its way into the FIFO, and in_ready is
the register's value before the edge. The rule reserves room for a beat that
transfers at this edge and one that may transfer at the next, because the
decision is taken without in_valid. With in_valid held at 1 and the pipeline
stalled, the input FIFO fills to all 128 entries before in_ready stays 0.

sleep_req enters this register without a register of its own, so in_ready is
0 after the first edge at which sleep_req is sampled 1. in_ready may fall
without a transfer. It is 0 after every edge at which rst_n is sampled 0, so
it is still 0 in the first cycle after reset, and it can be 1 after the first
edge at which rst_n is sampled 1. Any pattern of in_row_valid is
legal. A beat with no valid rows and in_eos at 0 changes nothing. in_eos may
be set on a beat with no valid rows.

At the cluster, link i feeds slice i. link{i}_ready is slice i's in_ready
ANDed with the reset register near the slice, so it is 0 at every edge at
which the slice samples its reset low (section Resets).
Slices 0 to 3 lie under links 0 to 3 on the north edge and slices 4 to 7 under
links 4 to 7 on the south edge.


Row output
----------

The slice offers rows on out_valid, out_data and out_last, which are register
outputs. A row transfers at an edge at which out_valid and out_ready are
both 1. out_valid never waits for out_ready, and once it is 1 it stays 1, with
out_data and out_last stable, until the row transfers. out_ready may be 1
without out_valid. It is not registered in the slice. Rows leave in stream
order, and every stream ends with exactly one row with out_last at 1.

The cluster offers rows on two AXI4-Stream outputs with the same rules for
tvalid and tready. Stream 0 carries the rows of slices 0 to 3 and stream 1
those of slices 4 to 7.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - tdata[207:0]
     - the group row
   * - tdata[255:208]
     - 0
   * - tlast
     - the row's out_last
   * - tid
     - the slice number, 0 to 7

Rows of one slice keep their stream order. Each stream is a chain of four
hops running west to east, one per slice, starting with slice 0 or 4, whose
hop has nothing upstream. The hop of a slice with k slices upstream (k = 1 to
3) takes rows from the passing stream and from its own slice. A pick is an
edge at which the hop takes a row, and it takes at most one. The order of the
two sides at a hop is fixed by these rules, and free only where the table
says so:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - at a pick
     - row taken
   * - only one side offers a row
     - that row. A hop never idles while either side has a row and it has
       room.
   * - both offer, and both have offered at every pick since the hop last
       took its own slice's row (or since reset)
     - fixed: the passing row until the hop has taken k passing rows since
       that own row (or reset), then the own row. While both offer, the own
       slice therefore gets exactly one pick in every k + 1.
   * - both offer, and a pick since the own slice's last row took a passing
       row while the own slice offered none
     - free, within the bound below

While its own slice offers a row, a hop takes at most k passing rows before
that row. In the free case the own row can therefore go first or after up to
k passing rows. Over any window of at least 1,000 rows on a saturated stream,
each slice's share lies between 24% and 26%. A stream is saturated while each
of its four slices offers a row at every pick of its hop.

Each stream carries one row per cycle while tready is 1 and rows are waiting.
The latency from a link to a stream is not part of the interface. With tready
held at 1 and no new beats, a slice alone on its stream delivers every
accepted row within 1,000 clk cycles and the cluster within 4,000 (planned
bounds for bench time-outs).


Out-of-order count
------------------

ooo_count is a register output. After an edge at which stage B took a beat,
it holds that beat's number of out-of-order rows, 0 to 4. After every other
edge it is 0, including stalls, idle cycles and sleep. It is therefore nonzero
for exactly one cycle for each taken beat that has out-of-order rows, and its
nonzero values, in order, are the nonzero per-beat counts of the accepted
beats.

The top registers ooo_count of slice i once, at the slice's spine tap, and adds
the registered value to OOO_COUNT_i at every edge, modulo 2^32. An increment
is this registered value. The rows of a beat that stage B takes at edge n are
therefore in ooo_count after edge n and in OOO_COUNT_i after edge n + 2.
Every out-of-order row is added exactly once, and by the time a stream's last
row leaves the cluster, OOO_COUNT_i includes every out-of-order row of that
stream. The clears of OOO_COUNT_i by APB writes, of one counter or of all
eight, are described in section Registers, and their race with an increment
in section Collisions.


Empty and sleep handshake
-------------------------

empty is a register output. It is 1 after an edge at which the link register,
the input FIFO, stages B to C, the writer's queue, the output FIFO and the
output skid were all empty. The carry may still hold an open group. empty is 1
in reset. A beat that transfers at edge n makes empty 0 after edge n + 1 at
the latest, and empty stays 0 until the beat has passed stage C and every
group row that it closed has left the slice.

sleep_ack is a register output::

    sleep_ack <= sleep_req && !in_ready && (every part listed for empty is empty)

Here in_ready is the register's value before the edge. sleep_ack is 0 in
reset, and falls at the first edge at which sleep_req is sampled 0. While
sleep_ack is 1 the slice holds no beat and no finished row, and takes none,
because in_ready stays 0 while sleep_req is 1. Sleep does not flush the carry,
and the next beat of the stream continues its open group.


Idle controller
---------------

The top has one controller per slice with three states. It reads these
values, all of them registers:

.. list-table::
   :header-rows: 1

   * - value
     - source
   * - valid_q
     - link{i}_valid, registered near slice i
   * - empty, sleep_ack
     - slice i's ports
   * - sleep_enable[i]
     - CTRL bit i
   * - IDLE_DELAY
     - register IDLE_DELAY, bits 7 to 0
   * - idle_count
     - the controller's own counter

At every edge idle_count takes idle_count + 1, saturating at 255, when valid_q
is 0 and empty is 1, and 0 otherwise. It therefore counts the consecutive
edges at which the slice was seen idle. At every edge the controller takes the
first row of its state whose condition holds:

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - state
     - condition
     - next state
     - at that edge
   * - awake
     - sleep_enable[i] = 1, valid_q = 0, empty = 1 and
       idle_count >= IDLE_DELAY
     - draining
     - sleep_req becomes 1
   * - awake
     - otherwise
     - awake
     -
   * - draining
     - valid_q = 1, or empty = 0, or sleep_enable[i] = 0
     - awake
     - sleep_req becomes 0
   * - draining
     - sleep_ack = 1
     - asleep
     - gate enable becomes 0
   * - draining
     - otherwise
     - draining
     -
   * - asleep
     - valid_q = 1 or sleep_enable[i] = 0
     - awake
     - sleep_req becomes 0, gate enable becomes 1
   * - asleep
     - otherwise
     - asleep
     -

Draining therefore starts at the (IDLE_DELAY + 1)th consecutive edge at which
valid_q = 0 and empty = 1 are sampled, provided sleep_enable[i] is 1 there.
With the reset value of 16 that is the 17th such edge, and with IDLE_DELAY = 0
the first. The first such edge after a link valid comes no earlier than two
edges after the last edge at which link{i}_valid was sampled 1, because
valid_q is a register. idle_count keeps counting while sleep_enable[i] is 0,
so setting the bit after a long idle time starts draining at the next edge.

sleep_req is 1 in draining and asleep and 0 in awake. The gate enable is the
register beside slice i's clock gate at the gate bank. It is 0 only in asleep,
and the slice's last clock edge before sleep is the edge at which it is
cleared. While the slice is asleep its outputs hold in_ready at 0, sleep_ack
at 1, empty at 1, out_valid at 0 and ooo_count at 0. In reset the controller
is awake with sleep_req at 0, idle_count at 0 and the gate enable at 1. A write
to CTRL or IDLE_DELAY is used by the controllers from the edge after the one
that performs it.

SLICE_STATE reports each controller's state as 0 (awake), 1 (draining) or 2
(asleep). The code 3 never occurs.


Wake-up timing
--------------

Edge 0 is the edge after which link{i}_valid rises. The values are those held
after each edge, for a slice that was asleep.

.. list-table::
   :header-rows: 1

   * - edge
     - event
     - valid_q
     - state
     - sleep_req
     - gate enable
     - in_ready
   * - 0
     - link{i}_valid rises after this edge
     - 0
     - asleep
     - 1
     - 0
     - 0
   * - 1
     - valid_q samples the valid
     - 1
     - asleep
     - 1
     - 0
     - 0
   * - 2
     - the controller sees valid_q and wakes
     - 1
     - awake
     - 0
     - 1
     - 0
   * - 3
     - first edge through the opened gate
     - 1
     - awake
     - 0
     - 1
     - 1
   * - 4
     - the beat transfers
     - 1
     - awake
     - 0
     - 1
     - 1

sleep_ack falls at edge 3, and the transfer at edge 4 meets the bound of the
Cilacapa-GBA specification, section Idle control and wake-up. From draining the
timing is the same, except that the gate is already open and the slice keeps
running. From awake, with in_ready already 1, the beat transfers at edge 1. In
every state, a beat whose valid rises after edge V, or that follows at once a
beat that transferred at edge V, transfers no later than edge V + 4, provided
the input FIFO has room.


Registers
---------

The register bank is in the clk domain and is reached over APB through the
bridge. Addresses are byte addresses, and paddr bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - read only
     - 0x47420204
     - constant: "G", "B", version 2 (bits 15 to 8), LANES 4
   * - 0x004
     - CTRL
     - bits 7 to 0 read and write, bit 8 write only
     - 0x000000FF
     - bits 7 to 0: sleep_enable of slices 7 to 0. Bit 8: a write of 1
       clears every OOO_COUNT_i. It holds no state and reads 0.
   * - 0x008
     - IDLE_DELAY
     - read and write
     - 0x00000010
     - bits 7 to 0: idle edges before draining
   * - 0x00C
     - SLICE_STATE
     - read only
     - 0x00000000
     - bits 2i + 1 and 2i: state of slice i
   * - 0x010
     - SCRATCH
     - read and write
     - 0x00000000
     - 32 bits with no effect
   * - 0x020 + 4i, i = 0 to 7
     - OOO_COUNT_i
     - read, write clears
     - 0x00000000
     - out-of-order rows of slice i, 32 bits, wrapping

Bits that a register does not list read 0, and writes to them have no effect.
Read and write registers honour pstrb per byte, so a write with pstrb = 0
changes nothing and completes without error. A write to OOO_COUNT_i clears
it, whatever the strobes and data, and a read does not clear it.

A write to CTRL with pstrb[1] = 1 and pwdata[8] = 1 clears all eight
OOO_COUNT_i at the clk edge that performs the access, the edge at which a
write to OOO_COUNT_i would clear that counter. Each counter then follows the
rule of its own clear in section Collisions. Bits 7 to 0 are still written
under pstrb[0], so one write can set sleep_enable and clear the counts. A
write to CTRL with pstrb[1] = 0 or pwdata[8] = 0 clears nothing. Clearing the
counters one by one takes eight accesses of seven pclk cycles each, so the
first and the last count start about 245 ns (260 clk edges) apart. The write
to CTRL bit 8 gives the eight counts one zero point.

Release 1.8's top reads ID as 0x47420104 (version 1) and has no CTRL bit 8.
There bit 8 is an unlisted bit, ignored on writes and read as 0. The version
field tells the two tops apart.

.. list-table::
   :header-rows: 1

   * - access
     - effect
     - prdata
     - pslverr
   * - read of a mapped register
     - none
     - the register's value before the edge that performs the read
     - 0
   * - write to CTRL, IDLE_DELAY or SCRATCH
     - bytes selected by pstrb are written
     - 0
     - 0
   * - write to CTRL with pstrb[1] = 1 and pwdata[8] = 1
     - as above, and every OOO_COUNT_i cleared
     - 0
     - 0
   * - write to OOO_COUNT_i
     - counter cleared
     - 0
     - 0
   * - write to ID or SLICE_STATE
     - none
     - 0
     - 1
   * - any access to an unmapped address (0x014 to 0x01C, 0x040 to 0xFFF)
     - none
     - 0
     - 1
   * - any access that reaches the clk side while it is in reset
     - none
     - 0
     - 1


APB access timing
-----------------

The slave follows APB4 with wait states. An access starts with a setup phase
(psel at 1, penable at 0) and continues with access cycles (psel and penable
at 1) until pready is 1. pready, prdata and pslverr are registers of the pclk
side, which has three states:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - meaning
   * - IDLE
     - no access outstanding. The pclk side launches an access at the first
       edge at which psel and penable are both 1, and goes to BUSY.
   * - BUSY
     - the request is 1. At the first edge at which the synchronized
       acknowledge is 1, the pclk side captures the response into prdata and
       pslverr, sets pready for one cycle, clears the request and goes to
       RETURN.
   * - RETURN
     - waits for the synchronized acknowledge to be 0, then goes to IDLE at
       that edge. presetn also leaves the pclk side in RETURN.

The launch edge is therefore the first edge of the access phase, not the edge
that ends the setup phase. Edge T0 below is the launch edge, and c1 to c3 are
the clk edges that follow it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - APB
     - bridge
   * - T0
     - first access cycle sampled, pready 0
     - request word loaded, request rises
   * - c1, c2
     -
     - request passes the two clk stages
   * - c3
     -
     - clk side performs the access, loads its response and raises the
       acknowledge
   * - T1, T2
     - access cycles, pready 0
     - acknowledge passes the two pclk stages
   * - T3
     - access cycle, pready 0
     - pclk side captures the response, sets pready and clears the request
   * - T4
     - access completes with pready 1
     - pready returns to 0. The acknowledge has fallen at the clk side.
   * - T5
     -
     - the falling acknowledge passes the pclk stages
   * - T6
     -
     - RETURN ends
   * - T7
     - the earliest launch of the next access
     -

c3 falls at most 2.83 ns after T0, before T1, so in simulation an access
completes at T4 with four wait states (T0 to T3). A master that starts its
next setup phase in the cycle after T4 has its first access cycle sampled at
T6, which is not yet a launch, and is launched at T7, so back-to-back
accesses take seven pclk cycles each. In silicon a metastable pclk stage can
add one cycle to each wait on the acknowledge. pslverr is 0 whenever pready is
0. prdata holds the last response between accesses and is read only with
pready.


CDC bridge
----------

The bridge carries one access at a time between pclk and clk with a
four-phase level handshake. Both synchronizers are gba_sync with two stages
and no reset.

.. list-table::
   :header-rows: 1

   * - signal
     - held by
     - content
   * - request
     - pclk side
     - rises at a launch, falls when the response is captured or at an edge
       with presetn sampled low
   * - request word
     - pclk side
     - address, write flag, write data and strobes, loaded at the launch and
       unchanged until the next launch. It has no reset.
   * - acknowledge
     - clk side
     - takes the synchronized request at every clk edge, with no reset and no
       enable
   * - response
     - clk side
     - read data and error flag, loaded at the edge that performs an access
       and unchanged until the next one

The clk side performs an access at an edge at which the synchronized request
is 1 and the acknowledge is still 0, so it acts exactly once for each rising
request, and never on a request that stays high. Out of reset it performs the
access on the register bank and loads the response. In reset it loads read
data 0 with the error flag 1 and has no effect. The acknowledge needs no
reset, because it follows the synchronized request and settles from any start
state within three clk edges once the request is known.

The pclk side launches a new access only from IDLE, which it reaches only
after seeing the acknowledge low. The acknowledge that completes an access
has therefore risen for that access's own request, and a new access never
completes on an earlier acknowledge.


Resets
------

The minimum length of each reset, rst_n and presetn at the cluster and rst_n at
a slice, is given with its derivation in the Cilacapa-GBA specification,
section Resets. Both resets are asserted at power-up. Either may later be
asserted alone, and no port accepts a transfer while the logic behind it is in
reset.

rst_n timing
~~~~~~~~~~~~

Edge A is the first clk edge at which rst_n is sampled low, and edge R the
first at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - effect
   * - A
     - the west reset register takes 0
   * - A + 1
     - the top's registers take their reset. Gate enables become 1, the idle
       controllers awake, the register bank its reset values, and the bridge's
       clk side refuses every access that reaches it from here on. The merge
       hops and output registers are emptied, so every m{s}_axis_tvalid is 0
       from here on. The register near each slice takes 0, which holds
       link{i}_ready at 0 from here on.
   * - A + 2
     - every slice takes its reset through its opened gate
   * - R
     - the west reset register takes 1
   * - R + 1
     - the top's registers leave reset, and the bridge's clk side performs
       accesses again. The register near each slice takes 1.
   * - R + 2
     - the slices leave reset and link{i}_ready rises
   * - R + 3
     - the earliest link transfer

m{s}_axis_tvalid and every link{i}_ready therefore fall at the second edge at
which rst_n is sampled low, so no beat transfers at an edge at which its slice
is in reset. A beat that transfers at edge A + 1 or earlier is lost with
everything else that the slice holds, and a sender that holds a beat across
the reset sees it transfer at R + 3 or later, in the new stream.

The streams' AXI4-Stream reset is rst_n delayed by one clk edge. A receiver
reset by rst_n itself discards the rows that transfer at edges A and A + 1,
which belong to the stream that the reset cuts.

rst_n alone
~~~~~~~~~~~

- Every slice, the merge, the output registers, the idle controllers and the
  register bank are reset. CTRL, IDLE_DELAY, SCRATCH and every OOO_COUNT_i
  return to their reset values.
- Every slice clock gate is forced open from edge A + 1 until the controllers
  leave reset.
- Every slice port refuses transfers in reset. in_ready, out_valid and
  sleep_ack are 0 and empty is 1.
- Beats taken and rows held before the slices' reset are lost. m{s}_axis_tvalid
  may fall without a transfer, and a stream cut by the reset has no row with
  tlast. After R every slice starts a new stream.
- The pclk side is not reset. The clk side answers every access that reaches
  it in reset with PSLVERR = 1 and no effect, and replays none after R.

The clk side acts on a request at the third clk edge after its launch edge,
the fourth when a synchronizer stage goes metastable. The access is performed
when that edge is A or earlier, or R + 1 or later, and refused with
PSLVERR = 1 when it lies between A + 1 and R. A write performed at edge A or
earlier is undone by the register bank's reset at A + 1. No access is
performed twice.

presetn alone
~~~~~~~~~~~~~

- The pclk side's registers are reset. The request falls and the pclk side
  waits in RETURN. pready, pslverr and prdata are 0, and no access is
  launched.
- The request word has no reset and keeps its value until the next launch.
- An access still outstanding at the first edge at which presetn is sampled
  low has held the request at 1 for at least one pclk period, which the clk
  side always sees. It is performed exactly once, or refused if the clk domain
  is in reset. Its response is discarded, and the master sees no completion
  for it. An access whose pready is 1 at that edge completes normally.
- An access whose launch edge would have been an edge with presetn sampled low
  is never launched or performed.
- After presetn the pclk side keeps pready at 0 in RETURN until the
  synchronized acknowledge is 0, and only then launches a new access. A write
  is therefore performed at most once, and a new access never completes on an
  earlier acknowledge. At the minimum length the acknowledge is already low
  when presetn is released, so the first access after it has the timing of
  section APB access timing.
- The clk domain is not affected. Streams continue and registers keep their
  values.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset has the effects listed for it alone. Asserted together at their
minimum lengths from any start state, they leave the bridge idle, with the
request and the acknowledge at 0, by the time presetn is released, and rst_n
is still low then. An access started right after presetn is released may
therefore meet the clk side in reset and then completes with PSLVERR = 1.

Outputs without a reset value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row payload is held in registers without reset, in the slice's output
skid, the merge hops and the stream outputs. These outputs are therefore
undefined from power-up until the first row passes them:

.. list-table::
   :header-rows: 1

   * - output
     - defined from
     - read only with
   * - m{s}_axis_tdata[207:0]
     - the first row on stream s
     - m{s}_axis_tvalid
   * - m{s}_axis_tlast
     - the first row on stream s
     - m{s}_axis_tvalid
   * - m{s}_axis_tid[1:0]
     - the first row on stream s
     - m{s}_axis_tvalid
   * - out_data and out_last of a slice
     - the slice's first row
     - out_valid
   * - scan_out, at both levels
     - never outside shift, once the chains are stitched
     - scan_en

m{s}_axis_tdata[255:208] is 0 and m{s}_axis_tid[2] is s from power-up,
because both are constants. A later rst_n does not clear the payload
registers, which keep the values of an earlier row.

This is safe because a receiver samples tdata, tlast and tid only at a
transfer, an edge at which tvalid and tready are both 1, as AXI4-Stream
defines, and tvalid is a register that is 0 from edge A + 1 of every rst_n.
The same holds for out_data and out_last, which are read only with out_valid,
0 in reset. Inside the cluster every valid bit that goes with a payload is
reset and is set only with a row that its source offers as valid, so an
undefined payload never travels with a valid row.


Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - resource
     - requests that meet
     - outcome
   * - OOO_COUNT_i
     - APB clear, by a write to OOO_COUNT_i or to CTRL bit 8, and an
       increment at the same clk edge c
     - the counter takes that edge's increment, which holds the out-of-order
       rows of the beat that stage B took at edge c - 2. Rows of beats taken
       at c - 3 or earlier are cleared, rows of beats taken at c - 1 or later
       are added after the clear, and no row is counted twice. A write to
       CTRL bit 8 applies this to all eight counters at the same edge.
   * - OOO_COUNT_i
     - a clear of one counter and a clear of all of them
     - never in one access, which has one address. Two accesses are
       performed at different clk edges, each with the outcome above.
   * - OOO_COUNT_i
     - APB read and an increment in the same clk cycle
     - the read returns the value before the increment
   * - merge hop
     - passing stream and own slice both offer a row
     - the table of section Row output: fixed while both sides have offered
       at every pick since the own slice's last row, otherwise free within a
       wait of k passing rows
   * - idle controller
     - sleep decision at edge N and a valid rising after edge V
     - V <= N - 2: no decision, the slice stays awake. V = N - 1: the beat
       transfers at edge N. V = N: the beat transfers at edge N + 1.
       V >= N + 1: the beat transfers by edge V + 4. The controller returns
       to awake in every case, and no row is lost.
   * - idle controller in draining
     - sleep_ack = 1 at the same edge as valid_q = 1 or empty = 0
     - awake wins and the gate stays open
   * - idle controller
     - APB write to CTRL or IDLE_DELAY and a transition at the same edge
     - the transition uses the old value, the next edge the new one
   * - FIFO SRAM
     - read of the word written at the same edge
     - never occurs. An entry is read no earlier than the edge after its
       write.
   * - bridge clk side
     - an access performed at an edge from A + 1 to R of rst_n
     - refused with PSLVERR = 1, no effect, never replayed
   * - bridge pclk side
     - new access while the acknowledge of an access launched before presetn
       is still 1
     - the new access waits with pready at 0 until the acknowledge falls, and
       the old response is discarded
   * - slice link, at the slice's own port
     - beat and the slice's reset at the same edge
     - the reset wins and the beat is lost. At the cluster's link ports this
       never occurs, since link{i}_ready is 0 at every edge at which slice i
       samples its reset low.


Scan
----

In shift, scan_en is 1, every clock gate is open, and every flop shifts from
its scan input. Both clocks then run at the shift period of the Cilacapa-GBA
specification, section Clocks and modes. Functional outputs are not defined in
shift. Bits 2i and 2i + 1 of scan_in and scan_out are slice i's chains, bits 16
to 18 the top's clk chains and bit 19 its pclk chain. A chain of odd length
returns its data inverted. In func, scan_en is held at 0.
