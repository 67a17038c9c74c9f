R24: where the standard-cell power goes (release 1.3's layouts)
================================================================

This run splits the standard-cell power of the routed layouts of R22 (the
same layouts as release 1.3, R23) by group, unit and threshold, for the
cluster bench's sustained, idle and partial runs, and measures how much setup
slack each cell holds that could be traded for power. Nothing in the design,
the constraints or the flow was changed. The layouts, netlists, parasitics
and activity files are those of R22's build.

scripts/power_census.tcl reads the cluster as the power check does (both
netlists with the slices as modules, the SS libraries, the routed SPEF of
each level, the activity of one run) and writes every leaf cell's internal,
switching and leakage power with its threshold, group and unit.
scripts/power_census.py sums the three runs into the tables below, and fails
when the cells do not add up to the session's report or to the power check's
results. scripts/cell_slack_census.tcl times each level alone at SS as its
sign-off does, on sign-off's SS parasitics, and tries every smaller drive and
every RVT twin of each cell, one swap at a time. scripts/cell_slack_census.py
writes the slack tables and the savings of each set of swaps, from the power
census run again with the set made in every slice copy and the top.

Power by group
--------------

The clock network is every clock gate and every buffer or inverter whose
output carries a clock. Its power equals the report's Clock group in every
run, as the registers and combinational cells equal the report's Sequential
and Combinational groups. A register's clock pin power is part of the
register. The sums agree with the power check within the report's four
figures.

.. list-table:: standard-cell power at SS (mW, leakage apart, internal and switching in the other groups)
   :header-rows: 1

   * - run
     - clock network
     - registers
     - combinational
     - leakage
     - total
     - power check
   * - sustained
     - 16.217 (22.5%)
     - 32.408 (45.0%)
     - 22.848 (31.7%)
     - 0.575 (0.8%)
     - 72.048
     - 72.050
   * - idle
     - 0.713 (45.7%)
     - 0.169 (10.8%)
     - 0.002 (0.2%)
     - 0.676 (43.3%)
     - 1.560
     - 1.560
   * - partial
     - 4.625 (24.1%)
     - 8.333 (43.3%)
     - 5.623 (29.3%)
     - 0.642 (3.3%)
     - 19.223
     - 19.220

Registers draw 45% of full load, almost all of it the internal power of the
scan flops (29.06 mW internal, 3.35 mW switching, over 43,729 registers). At
idle the clock network and leakage are nine tenths of the power, and the top
draws 1.005 of the 1.560 mW, each idle slice 0.069 mW. Leakage depends on the
state of the cells, so it differs by run (0.575, 0.676 and 0.642 mW).

.. list-table:: by threshold (SRAMs from the kit's abstract model, estimates)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - leakage, sustained / idle / partial (mW)
     - internal and switching, sustained / idle / partial (mW)
   * - RVT
     - 161,083
     - 26,647.1
     - 0.297 / 0.333 / 0.320
     - 51.150 / 0.178 / 12.966
   * - LVT
     - 20,930
     - 2,915.9
     - 0.278 / 0.343 / 0.322
     - 20.323 / 0.706 / 5.615
   * - SRAM
     - 80
     - 22,015.0
     - 10.312 in every run
     - 457.211 / 0.000 / 114.305

LVT cells are 11.5% of the standard cells and half of their leakage. Of the
20,930, 2,616 are clock buffers (13.79 mW at full load), 16,230 are
combinational and 2,084 are registers. No cell is SLVT.

Power by unit
-------------

A cell's unit is the first part of its flattened name. Cells without one
(synthesis numbers, the flow's buffers, clock tree cells) took the unit that
most of their nearest named loads have, where a slice pin counts at the top
as that slice (3,173 cells of each slice and 12,997 of the top), else that of
their drivers (459 of each slice, 1,738 of the top). 126 top cells, the
buffers and ties of constant output bits, stayed top glue.

.. list-table:: slice units, the eight copies together (mW)
   :header-rows: 1

   * - unit
     - cells a slice
     - sustained
     - one slice
     - idle
     - partial
     - clock, registers, combinational, leakage at full load
   * - u_prefix
     - 5,091
     - 27.658
     - 3.457
     - 0.151
     - 7.074
     - 4.404, 14.610, 8.522, 0.122
   * - u_in_fifo
     - 2,423
     - 10.577
     - 1.322
     - 0.072
     - 2.702
     - 4.730, 3.953, 1.832, 0.062
   * - u_group_writer
     - 5,477
     - 6.239
     - 0.780
     - 0.150
     - 1.682
     - 0.400, 0.822, 4.870, 0.146
   * - u_link_in
     - 1,578
     - 6.027
     - 0.753
     - 0.036
     - 1.539
     - 1.461, 3.701, 0.843, 0.022
   * - u_boundary
     - 1,874
     - 5.720
     - 0.715
     - 0.042
     - 1.464
     - 1.517, 3.921, 0.241, 0.041
   * - u_out_fifo
     - 2,221
     - 3.752
     - 0.469
     - 0.086
     - 1.002
     - 1.090, 0.952, 1.635, 0.075
   * - u_carry
     - 557
     - 2.990
     - 0.374
     - 0.018
     - 0.765
     - 0.743, 1.706, 0.526, 0.014

.. list-table:: top units (mW); g_slice[0] to [7] are the top's own cells for each slice (idle controller, link input buffers, hold buffers)
   :header-rows: 1

   * - unit
     - cells
     - sustained
     - idle
     - partial
   * - g_stream[0]
     - 10,226
     - 3.946
     - 0.234
     - 1.252
   * - g_stream[1]
     - 9,976
     - 3.875
     - 0.212
     - 1.045
   * - g_slice[0] to [7]
     - 5,192
     - 1.038
     - 0.346
     - 0.482
   * - u_regs
     - 1,652
     - 0.104
     - 0.103
     - 0.104
   * - u_gate_bank
     - 240
     - 0.064
     - 0.050
     - 0.053
   * - u_bridge
     - 674
     - 0.022
     - 0.023
     - 0.023
   * - top glue
     - 126
     - 0.018
     - 0.018
     - 0.018
   * - u_reset_pipe
     - 28
     - 0.014
     - 0.014
     - 0.014
   * - u_apb_if
     - 211
     - 0.005
     - 0.005
     - 0.005

The five largest parts at full load are u_prefix (38.4% of the standard-cell
power), u_in_fifo (14.7%), u_group_writer (8.7%), u_link_in (8.4%) and
u_boundary (7.9%), then the two output streams of the top (5.5% and 5.4%).
Each slice copy draws 7.85 to 7.90 mW at full load and 0.069 mW idle. In the
partial run g_slice[0] and g_slice[5] stream (7.90 and 7.91 mW) and the top
draws 3.00 mW.

The clock network
-----------------

Each slice holds 413 clock network cells: 143 clock gates (ICGx2, RVT), 10
RVT buffers on the SRAM clocks (BUFx6f) and 260 LVT buffers (115 BUFx4, 126
BUFx8, 15 BUFx16f, 4 BUFx12). The top holds 576: 40 clock gates, of which 8
are u_gate_bank's (one a slice) and 32 gate the stream hops, registers and
bridge, and 536 LVT buffers, of which 176 are the BUFx2 pads that bring the
branches to the latency goal.

.. list-table:: clock network cells (mW)
   :header-rows: 1

   * - level, master
     - cells
     - sustained
     - internal / switching
     - idle
   * - slice, BUFx8 (LVT)
     - 1,008
     - 5.539
     - 1.997 / 3.507
     - 0.054
   * - slice, BUFx4 (LVT)
     - 920
     - 4.964
     - 1.383 / 3.568
     - 0.025
   * - slice, BUFx6f (RVT, SRAM clocks)
     - 80
     - 1.883
     - 0.189 / 1.693
     - 0.001
   * - slice, BUFx16f (LVT)
     - 120
     - 1.175
     - 0.409 / 0.757
     - 0.014
   * - slice, ICGx2
     - 1,144
     - 0.507
     - 0.417 / 0.084
     - 0.005
   * - slice, BUFx12 (LVT)
     - 32
     - 0.343
     - 0.170 / 0.172
     - 0.003
   * - top, BUFx8
     - 199
     - 0.663
     - 0.258 / 0.397
     - 0.071
   * - top, BUFx12f
     - 69
     - 0.660
     - 0.332 / 0.326
     - 0.330
   * - top, BUFx12
     - 57
     - 0.230
     - 0.116 / 0.110
     - 0.116
   * - top, BUFx2 pads
     - 176
     - 0.224
     - 0.158 / 0.065
     - 0.184
   * - top, BUFx4, BUFx16f, ICGx2
     - 75
     - 0.109
     - 0.049 / 0.059
     - 0.033

Two thirds of the clock network's power at full load is switching, the wire
and pin load of the nets (the flops' clock pins and the 50 fF SRAM clock
pins), which no change of buffer takes back. The buffers' own internal power
is 5.48 mW, 3.96 mW of it in the slices' LVT buffers. At idle the top's
clock network draws 0.73 of the 1.560 mW: the ungated trunk (BUFx12f,
0.330 mW), the pads (0.184 mW, 11.8% of idle) and the BUFx12 branches
(0.116 mW). The tree must stay LVT at both levels, so its share can only be
reached by means that keep the insertion delay: fewer pads for the same
latency, or smaller leaf buffers where slew allows. Neither was tried here.

Setup slack of the cells
------------------------

Each level was timed alone as in the timing agreement check's sign-off
session (SS libraries, the routed database, sign-off's SS SPEF read before
the constraints, the routed stages' timer settings and output budgets, func,
propagated clocks). The worst setup slack is 58.875 ps in the slice against
sign-off's 58.936 ps, and 56.132 ps at the top against 55.800 ps. Each cell's
slack is the worst over its pins, clock pins aside.

.. list-table:: worst setup slack at SS through each LVT cell, clock network aside (cells)
   :header-rows: 1

   * - slack (ps)
     - slice
     - top
     - cluster
   * - below 0 to 50
     - 0
     - 0
     - 0
   * - 50 to 60
     - 65
     - 4
     - 524
   * - 60 to 70
     - 179
     - 0
     - 1,432
   * - 70 to 80
     - 220
     - 3
     - 1,763
   * - 80 to 90
     - 287
     - 64
     - 2,360
   * - 90 to 100
     - 262
     - 73
     - 2,169
   * - 100 to 110
     - 214
     - 15
     - 1,727
   * - 110 to 120
     - 93
     - 9
     - 753
   * - 120 to 130
     - 109
     - 55
     - 927
   * - 130 to 140
     - 105
     - 13
     - 853
   * - 140 to 150
     - 45
     - 8
     - 368
   * - 150 to 160
     - 20
     - 13
     - 173
   * - 160 to 170
     - 15
     - 104
     - 224
   * - 170 to 180
     - 11
     - 67
     - 155
   * - 180 to 190
     - 7
     - 59
     - 115
   * - 190 to 200
     - 4
     - 90
     - 122
   * - 200 and above
     - 223
     - 2,064
     - 3,848
   * - no path (ties)
     - 86
     - 113
     - 801
   * - all
     - 1,945
     - 2,754
     - 18,314

Every 10 ps bin below 50 ps is empty at both levels, since no path has less
than the worst slack. The 260 LVT clock buffers of each slice and the 536 of
the top are listed apart in the census files.

Every combinational cell that has a smaller drive of the same function and
threshold outside the dont_use list keeps 10 ps alone at one of them, with
no slew or capacitance violation: 1,337 of the slice's 13,008 combinational
cells (hold buffers left out) and 4,335 of the top's 19,154. They are mostly
the flow's own buffers (rebuffer, load_slew, max_length) and the port
buffers, moved to BUFx2 or INVx1.

.. list-table:: swaps made alone
   :header-rows: 1

   * - level
     - combinational cells with a smaller drive
     - oversized, slack 0 ps / 10 ps kept
     - LVT cells tried at RVT
     - keep 10 ps / 15 ps at RVT
   * - slice
     - 1,337
     - 1,337 / 1,337
     - 1,945
     - 1,945 / 1,945
   * - top
     - 4,335
     - 4,335 / 4,335
     - 2,750 (4 LVT hold buffers left out)
     - 2,750 / 2,750

The margin of a swap made alone says little, because the worst path has
59 ps to spend. Made together, the RVT swaps that each keep 10 ps alone take
the slice to -204.9 ps and the top to -169.5 ps. The sets below were
therefore built one swap at a time on top of those kept, cells of most slack
first, each cell at its smallest drive that keeps the margin, else at its
RVT twin. Each swap is judged on the slack through the cell, its drivers, the
cells it drives (whose output slew is the worst over their inputs) and, for
a register, the registers on its clock net. No swap had to be undone after
the set was timed as a whole.

.. list-table:: sets timed together at SS, and hold at FF in a session of the same kind
   :header-rows: 1

   * - set
     - slice cells (down / RVT)
     - top cells (down / RVT)
     - setup at SS, slice / top (ps)
     - hold at SS, slice / top (ps)
     - hold at FF, slice / top (ps)
   * - as built
     - 0
     - 0
     - 58.9 / 56.1
     - 25.0 / 30.7
     - 10.6 / 12.1
   * - RVT, 10 ps each alone
     - 1,945 (0 / 1,945)
     - 2,750 (0 / 2,750)
     - -204.9 / -169.5
     - 23.4 / 30.7
     - 10.6 / 12.0
   * - RVT, 10 ps kept
     - 1,458 (0 / 1,458)
     - 2,646 (0 / 2,646)
     - 10.0 / 10.2
     - 23.4 / 30.7
     - 10.6 / 12.0
   * - RVT, 15 ps kept
     - 1,431 (0 / 1,431)
     - 2,643 (0 / 2,643)
     - 15.1 / 15.0
     - 23.4 / 30.7
     - 10.6 / 12.0
   * - downsizing, 10 ps kept
     - 1,318 (1,318 / 0)
     - 4,324 (4,324 / 0)
     - 10.5 / 10.8
     - 25.0 / 30.7
     - 10.6 / 11.5
   * - both, 10 ps kept
     - 2,521 (1,291 / 1,230)
     - 5,863 (4,314 / 1,549)
     - 10.0 / 10.1
     - 23.4 / 30.7
     - 10.6 / 11.5

No set raises a slew or capacitance violation, and hold at FF stays above the
10 ps margin at both levels.

Candidate savings
-----------------

Each set was made in all eight slice copies and the top, and the power
census was run again on the same activity and parasitics.

.. list-table:: standard-cell power with each set (mW; saving against the layouts as built)
   :header-rows: 1

   * - set
     - sustained (saving)
     - idle (saving, of it leakage)
     - partial (saving)
     - idle and partial, share of full load
   * - as built
     - 72.048
     - 1.560
     - 19.223
     - 2.17%, 26.68%
   * - RVT, 10 ps each alone (not timing-clean)
     - 71.156 (0.892)
     - 1.366 (0.194, 0.193)
     - 18.858 (0.364)
     - 1.92%, 26.50%
   * - RVT, 10 ps kept
     - 71.433 (0.615)
     - 1.399 (0.161, 0.161)
     - 18.953 (0.270)
     - 1.96%, 26.53%
   * - RVT, 15 ps kept
     - 71.448 (0.599)
     - 1.402 (0.159, 0.158)
     - 18.959 (0.264)
     - 1.96%, 26.53%
   * - downsizing, 10 ps kept
     - 71.339 (0.709)
     - 1.509 (0.051, 0.051)
     - 19.020 (0.203)
     - 2.12%, 26.66%
   * - both, 10 ps kept
     - 70.848 (1.200)
     - 1.401 (0.159, 0.159)
     - 18.818 (0.405)
     - 1.98%, 26.56%

The RVT sets take back a quarter of the leakage (0.142 mW of 0.575 at full
load, 0.161 of 0.676 at idle). At full load they save three times as much
internal power (0.421 mW), which the kit's RVT cells draw less of, and
0.051 mW of switching power. Downsizing saves 0.709 mW at full load, 0.524
mW of it internal, 0.140 mW switching and 0.045 mW leakage. Together
the two save 1.200 mW at full load (1.7%) and 0.159 mW at idle (10.2%). The
clock network's 16.2 mW was left out of every set. The registers' 32.4 mW is
hardly reached by either means, since 41,645 of the 43,729 registers are RVT
SDFHx1 already and registers were not downsized.

Not run, and caveats
--------------------

- The sets were timed at SS in func and hold at FF in func, each level alone.
  Shift mode, TT, flat timing across the levels and the slice's timing views
  with the swaps were not run. The slice's swaps keep its port budgets, which
  bound what the top sees.
- No swap was made in a layout. An RVT twin has its LVT cell's footprint, but
  a smaller drive has other pin shapes, so downsizing needs an ECO placement
  and route, and the power and timing of a routed result will differ from
  these, which keep the as-routed parasitics.
- Most downsized cells are buffers that the flow's repairs and port buffering
  placed. They were judged against the libraries' slew and capacitance
  limits, which may be looser than the targets the repairs were run with.
- The fill, decap and tap cells of the layouts (30,299 fill and decap cells
  and 2,041 taps a slice, 99,788 and 9,560 at the top) are absent from the
  netlists and have no power in the kit's libraries.
- The SRAM figures rest on the kit's abstract SRAM model and are estimates.
  They are not part of any standard-cell figure here.

Commands
--------

All from the repository's top folder. PNR_RUN stands for the place-and-route
tool's batch command of tools/pnr.mk with THREADS=4.

.. code-block:: sh

   export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TIMER_SETTINGS=tools/timer.tcl
   # B is the build folder of R22, C a folder for the results
   B=build C=census

   # power census of one run, $w sustained, idle or partial; $out and $swaps
   # are $C/power and nothing for the layouts, $C/power_swapped/SET and
   # $C/swaps/SET.tsv for a set
   POWER_WORKLOAD=$w POWER_ACTIVITY=$B/checks/targets/routed/activity/$w.saif POWER_SCOPE=gba_cluster_tb.dut \
     POWER_SLICE_NETLIST=$B/gba_slice/pnr/gba_slice_final.v POWER_CLUSTER_NETLIST=$B/gba_cluster/pnr/gba_cluster_final.v \
     POWER_SLICE_SPEF=$B/gba_slice/pnr/gba_slice.spef POWER_CLUSTER_SPEF=$B/gba_cluster/pnr/gba_cluster.spef \
     POWER_SWAPS=$swaps POWER_RESULT=$out/$w.txt POWER_REPORT=$out/$w.rpt POWER_CENSUS=$out/$w.tsv \
     $PNR_RUN scripts/power_census.tcl > $out/$w.log 2>&1
   python3 scripts/power_census.py $C/power --project $B/checks/targets/routed/power > $C/power/tables.txt

   # slack census of each level
   SLACK_LEVEL=gba_slice SLACK_DB=$B/gba_slice/pnr/6_final.odb \
     SLACK_SPEF=$B/signoff/gba_slice/parasitics/SS.spef SLACK_OUT=$C/slack \
     $PNR_RUN scripts/cell_slack_census.tcl > $C/slack/gba_slice.log 2>&1
   SLACK_LEVEL=gba_cluster SLACK_DB=$B/gba_cluster/pnr/6_final.odb \
     SLACK_SPEF=$B/signoff/gba_cluster/parasitics/SS.spef \
     SLACK_SLICE_LIB=$B/gba_slice/routed_views/gba_slice_SS.lib SLACK_OUT=$C/slack \
     $PNR_RUN scripts/cell_slack_census.tcl > $C/slack/gba_cluster.log 2>&1

   # one list a set for both levels, then the power census with each
   for set in rvt_alone_10 rvt_10 rvt_15 downsize_10 both_10; do
     { head -1 $C/slack/gba_slice.$set.swaps.tsv; tail -n +2 $C/slack/gba_slice.$set.swaps.tsv;
       tail -n +2 $C/slack/gba_cluster.$set.swaps.tsv; } > $C/swaps/$set.tsv
   done
   python3 scripts/cell_slack_census.py $C/slack --signoff $B/signoff --power $C/power \
     --swapped $C/power_swapped --lists $C/swaps > $C/slack/tables.txt

The hold at FF with each set came from a session kept beside these files,
not in the repository ($C/hold_ff/hold_ff.tcl), set up as the slack census
with the FF libraries, sign-off's FF SPEF and the slice's FF view, run with
HOLD_LEVEL, HOLD_DB, HOLD_SPEF, HOLD_SLICE_LIB and HOLD_LISTS (the five
lists).

Each power census session took 22 to 31 s and 1.3 GB, and the fifteen with
the sets took about 100 s at four sessions a time. The slack census took 39
to 47 s for the slice (5,000 swaps in about 21 s) and 17 to 20 s for the top
(10,475 swaps in 8 s), at 4 threads, so every cell was studied and none was
sampled. The two table scripts take 8 s and under 1 s.
