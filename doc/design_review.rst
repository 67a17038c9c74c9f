Design review
=============

The plan of the cluster was reviewed against the requirements before design
work began, by working concrete cases through its function, its limits and
mode changes, and its budgets. Each finding below shows a failing case, and
the plan was changed to fix it. A second review of the changed plan gave
DR-12 to DR-14, and a review of the plan to recover the hold buffers of
release 1.1 gave DR-15 to DR-18. A review of the plan to make the flow's
routed timing agree with sign-off's gave DR-19 to DR-21, and that work found
DR-22 to DR-27. A review of the plan to recover standard-cell power on the
routed layouts gave DR-28 to DR-32, and that work found DR-33 to DR-36.
The comparison of the flow's timing in shift and at TT found DR-37 and DR-38,
the derivation of the slice's port budgets from the routed top DR-39 to
DR-44, and the split of the link inputs' hold padding and the top's recovery
under the slice budgets DR-45 to DR-50. A review of the hand-off package as
the integrating level reads it gave DR-51 to DR-55, and a review of the plan
for release 1.9's functional ECO on the routed top gave E1 to E5, which name
release 1.9's release run, R35, as their covering run.
A finding is serious when its case loses or corrupts rows, breaks a handshake or misses a target, and minor when only
status is wrong. Where the RTL took another fix than the one first written,
the row gives both and the reason. The covering runs are bench runs (slice or
cluster bench, by plusargs) or flow runs. A bench run marked *passes* passed
in the sign-off command's bench check at both levels in the release runs R26
(commit 1cbe83b) and R27 (commit 274828b), which built the same layouts, and
again in R30 (commit b9f768c) on the layouts rebuilt under the derived slice
budgets, in R33 (commit 2244e7c) and R34 (commit 5bd1a13) on release
1.7's layouts, and in R35 (commit 6b4c67b), which also ran the patched
cluster bench on the patched RTL and the ECO'd top. A row names the runs in which its netlist, timing and IR checks
passed, R26 among them where the check ran on release 1.4's layouts; every
such check passed again in R30, R33 and R34, and in R35 on the ECO'd top.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 35 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - DR-01
     - After a stream that ended with key 0x500, the next stream's first key
       0x10 was compared with 0x500, counted as out of order, and closed an
       empty carry as a count-0 row that was not last. At 256-row streams
       each output then needed 1.06 rows per cycle.
     - serious
     - Reset and end of stream set a first-row flag in stage B, so that row
       starts a group without a comparison and closes none. The plan also
       gave the carry a valid bit. The RTL has none, because a carry that no
       row closes is never written, and the first-row flag already keeps the
       previous stream's carry out of the new stream. A count-0 row is written
       only for a stream with no valid rows.
     - slice +test=eos and +test=random +seed=3,
       cluster +test=random +seed=11 (passes)
   * - DR-02
     - An end-of-stream beat K, K, L, L with carry K yields two rows, but the
       writer held for none, so the flushed last row and its tlast were lost.
     - serious
     - A beat's rows are its closed groups plus the flush, and the writer's
       hold counts them all.
     - slice +test=eos, with that beat and with a beat that closes four groups
       plus the flush (passes)
   * - DR-03
     - Group lengths 1, 31, 1, 31 (mean 16) held stage C for one cycle in
       nine, 8 beats in 9 cycles or 30.2 instead of 33.9 G rows/s.
     - serious
     - The writer is a queue of at least LANES + 1 rows that drains one row
       per cycle. A beat holds the input only while the queue lacks room, and
       the hold comes from registered counts.
     - slice +test=mixed and cluster +test=mixed, beats_per_cycle at least
       0.99 (passes, 1.0000 in both benches)
   * - DR-04
     - At 16-row groups, 5 or 6 lanes need 2.5 or 3.0 rows per cycle from two
       streams that carry 2, and a count taken at first synthesis would have
       favoured 5 lanes against the placed estimate.
     - serious
     - The prefix depth follows LANES, the specification states the output
       limit, and a lane count is judged on placed cells. DR-13 then fixed
       LANES at 4.
     - record of the first synthesis and placement with their cell counts
       (runs R01 and R02)
   * - DR-05
     - With previous key 12 and a beat 9, 7, 5, 3, one pulse reached the top
       and the status grew by 1 instead of 4.
     - minor
     - The slice exports ooo_count, 0 to LANES rows per beat.
     - slice +test=ooo, cluster +test=ooo with OOO_COUNT read over APB
       (passes)
   * - DR-06
     - With out_ready registered at the slice edge and held high for two
       cycles, the hop took one row twice and dropped the next.
     - serious
     - out_ready pops the output skid directly, within the slice's input
       budget of 500 ps.
     - slice +test=backpressure +seed=5,
       cluster +test=backpressure +seed=13 (passes)
   * - DR-07
     - A one-beat stream whose valid was high only in the cycle before
       sleep_req rose was taken, sleep_ack came without an empty check, the
       gate closed, and the beat's rows never appeared.
     - serious
     - sleep_ack needs in_ready low for a cycle and every stage but the carry
       empty. In draining, a registered valid or a non-empty slice returns the
       controller to awake ahead of sleep_ack.
     - slice +test=sleep, cluster +test=sleep_race (passes)
   * - DR-08
     - With sleep_req registered at the slice's south edge, the beat was taken
       at edge 5 with no margin. From draining, a valid that came with
       sleep_ack was ignored and acceptance took 6 to 8 cycles.
     - serious
     - sleep_req enters the in_ready register directly, a valid wakes the
       slice from any state with priority, and the bound is written as
       acceptance at edge 4.
     - cluster +test=wake and +test=sleep_race on the RTL (passes);
       check-wake on the routed netlists (R15, R26)
   * - DR-09
     - rst_n alone after an odd number of accesses replayed the last access.
       A write whose toggle fell during rst_n completed with neither effect
       nor error. presetn alone started a phantom access. The first rst_n
       length was shorter than one pclk period.
     - serious
     - The synchronizers have no reset, the clk side answers with an error
       while rst_n is low, and the minimum lengths (32 clk and 4 pclk
       cycles) cover the bridge's settling and the acknowledge's round trip.
       DR-12 replaced the toggle with a level handshake, which keeps these
       rules.
     - cluster +test=resets +seed=19 and +test=apb +seed=17 (passes)
   * - DR-10
     - In shift, an asleep slice's top gate and the slice's own gates took
       their enables from scan flops, so they opened only on some cycles and
       every chain through an asleep slice failed.
     - serious
     - Every gba_clock_gate drives the ICG test enable from scan_en.
     - check-scan, the scan shift simulation on the routed netlists, started
       with every slice asleep and random gate-enable contents (R15, R26)
   * - DR-11
     - About 21 mW per slice over two VDD bumps, 16.7 mA each, into M8 and M9
       at 40% per rail fed at one point per bump, dropped 1.8 to 1.95% inside
       the slice alone, against a share of 1.6%.
     - serious
     - The slice is fed over its M9 pins and holds 0.6%. The top draws its M9
       on the slices' pin tracks, is fed at every bump, and holds 1.8%. The
       sum is 2.4% at full load and 3.0% at 1.25 times.
     - sign-off IR at both levels (R05, R07, R15, R17, R26), and
       check-ir-cluster at 1.25 times full load on VDD and VSS, the whole
       cluster with every slice's own grid, each level's part within its
       share (R16, R17, R26)
   * - DR-12
     - presetn alone in mid-access set the request toggle from the
       acknowledge, so the clk side performed the access again, and the next
       access could complete with the old response.
     - serious
     - The suggested fix left the request toggle unchanged by presetn. It was
       not taken, because a toggle without reset stays unknown in a
       four-state simulation, and the four-state reset check needs every
       control output known. The bridge is a four-phase level handshake
       instead. presetn clears the request level, which cannot repeat an
       access, because the clk side acts once per rising request. The
       acknowledge follows the synchronized request with no reset and
       settles from any start state. After every access and after presetn the
       pclk side waits for the acknowledge to fall before it launches again,
       so no access completes on an earlier acknowledge. presetn's 4 pclk
       cycles (20 ns) outlast the acknowledge's round trip of about 2 pclk +
       3 clk cycles.
     - cluster +test=resets +seed=19, presetn in each cycle of an APB
       transfer (passes)
   * - DR-13
     - The rule for choosing LANES could pick 5 or 6 lanes, which the two
       outputs cannot carry at 16-row groups (1.25 or 1.5 rows per cycle per
       stream).
     - serious
     - LANES is fixed at 4. Three lanes give at most 24 rows per cycle
       against the goal of 31.68, and 5 or 6 are capped at 32 by the outputs.
     - cluster +test=sustained, rows_per_cycle at least 31.68 and every slice at 0.99 beats per cycle (passes, 32.0)
   * - DR-14
     - The top could not tell in which cycle ooo_count was valid, so a beat
       that stalled in stage B could be counted once per stalled cycle.
     - minor
     - ooo_count is nonzero for exactly one cycle per taken beat and 0 in
       every other cycle, so the top adds it every cycle.
     - slice +test=ooo with stalls, cluster +test=ooo (passes)
   * - DR-15
     - The link inputs may carry a real shortfall rather than a margin held
       at both levels. The worst top hold path (link3_key[238] into slice 3
       at FF) reaches the slice pin about 85 ps after the slice's clock pin,
       while the slice's registers are clocked 120 to 140 ps after it, so
       raising the slice's minimum delay there would be wrong, and padding
       the worst position inside the slice would cost eight times what the
       top pays once a position.
     - serious
     - The slice keeps a minimum of 0 on the link inputs. Counted from the
       slice's reference register, from which its budget counts, the top
       delivers them 2.8 ps after the budget at worst (FF, upright copies,
       R18).
       The 30 to 50 ps of the finding lie between that point and the link
       registers' clock, which the slice pads against its own budget. The
       top pads each position against the slice's timing model.
     - make hold-census on R17's layouts (R18) and on the released layouts
       (R26); top sign-off hold at FF and check-flat-timing on the rebuilt
       layouts (R19, R20, R26)
   * - DR-16
     - One SDC figure serves both corners and both modes. The shift branch
       of the slice's SDC and the shift entry of its sign-off configuration
       keep 0 on every port, the scan flops keep a hold arc on D in shift, and
       scan_in reaches each slice from the top's west port with no register,
       so a budget taken at FF in func alone could fail shift or SS.
     - serious
     - The census times every slice input pin in both modes at FF and SS
       and takes the lowest arrival over all four and the eight copies,
       scan_in on its own. The same minimum serves both SDC branches and
       both modes of the sign-off configuration. FF in func sets every one.
     - make hold-census (R18, R26); the slice's sign-off timing in shift and
       func at FF and SS (R19, R20, R26)
   * - DR-17
     - The release bars compare runs/signoff.csv. Removing some 1,600 hold
       buffers a slice moves cell area by about 3%, past the record's 2% band,
       so a clean release run on an old record fails.
     - serious
     - The record is renewed with --record on the rebuilt layouts of both
       levels and committed before the release run.
     - sign-off with --record (R19, R22, R25), then make signoff under the
       release bars from a clean checkout (R20, R23, R26)
   * - DR-18
     - check-flat-timing failed only below 0 ps, so nothing held the flat
       hold margin of +10 ps that the release keeps.
     - minor
     - The specification states the margin (Port budgets), and the check
       fails below it in every mode and corner.
     - check-flat-timing-case-margin, which leaves 5 ps of hold and fails in
       all four sessions (on R20's netlists); check-flat-timing (R19, R20,
       R26)
   * - DR-19
     - A percentile hides the ends that fail. The top has over 6,500 hold
       ends, so agreement at the 99th percentile leaves some 65 unbounded,
       and R19's miss was 49 link ends. On R20 the link ends read +17 ps
       because of the lead, so a comparison there never sees one near the
       margin. The routed pass also routes its new buffers' nets after it
       last timed them, and R20's worst hop end lost 2.2 ps on the way.
     - serious
     - The comparison bounds the worst end of every class, and the routed
       pass's margin is 10 ps plus the largest loss of an end that it
       repaired, measured on the rebuilt layouts (specification, Hold
       margins).
     - check-timing-agreement, with its failing case (R22, R23, R26)
   * - DR-20
     - Flat timing in shift rests on an edit of the clock gate's Liberty. The
       flat check counted no unclocked register, so had the edit stopped
       matching it would have passed on the ungated flops alone, and the SDC
       comments and integration notes gave no cause or remedy.
     - serious
     - The edit fails when its condition is not found, the check counts
       registers without a clock or one of its edges in every mode and
       corner and fails on any, the read-back of the hand-off views holds
       the shift SDC to check_setup, and the SDC comments and integration
       notes give the cell, the arc, its condition and the remedy.
     - check-flat-timing (R22, R23, R26) and
       check-flat-timing-case-unclocked (R22, R23)
   * - DR-21
     - check-ir-125 reads the top's part on the slice abstract at 2.264% and
       2.299% (R20), above its share of 2.25%.
     - minor
     - None. check-ir-cluster, with every slice copy's own grid, judges the
       limit and the shares (R16, R17), and check-ir-125 stays as the figure
       that an integrator gets from the abstract.
     - check-ir-cluster (R23, R26)
   * - DR-22
     - The router's extraction spreads a wire's capacitance along resistors
       of about 50 ohm, where sign-off's lumps it at the wire's ends. On the
       top's long clock branches sign-off read slices 2, 3, 6 and 7 up to
       11.1 ps later at FF, which the routed pass did not see.
     - serious
     - The routed stages extract from the DEF with sign-off's extractor and
       the kit's rules, which writes sign-off's SPEF exactly; eco_link_lead,
       which stood in for the gap, is gone.
     - runs R21, R22; check-timing-agreement (R23, R26)
   * - DR-23
     - The router's timer takes a gate's inputs that share a net as switching
       together and reads some paths up to 24 ps slower (setup) or 14 ps
       faster (hold) than sign-off.
     - serious
     - From the clock tree on, the flow times them one by one.
     - runs R21, R22; check-timing-agreement (R23, R26)
   * - DR-24
     - For an output budget against a reference pin, the router's timer takes
       the pin's early arrival for setup and its late one for hold, with
       reconvergence credit, where sign-off takes the late one for setup and
       the early one for hold. Outputs read up to 39 ps worse in the flow.
     - minor
     - The routed stages set each such budget against the ideal clock, moved
       by the reference pin's arrival.
     - runs R21, R22; check-timing-agreement (R23, R26)
   * - DR-25
     - Budgets count from the register nearest the mean clock arrival, and
       registers that tie within a few hundredths of a ps differ in their
       early and late arrivals by up to 4.7 ps (slice, SS), so the two timers
       can count a port from different registers.
     - minor
     - Listed as a gap. The routed pass counts every minimum port budget
       0.5 ps (slice) and 1.5 ps (top) earlier, the spread of the ties at FF,
       and the comparison allows 5 ps on paths from or to a port.
     - check-timing-agreement (R22, R23, R26)
   * - DR-26
     - The router's timer reads an SRAM's 50 fF clock pin as 47 fF on its
       clock buffer, so hold into the SRAMs reads up to 2.55 ps better than
       at sign-off.
     - minor
     - Listed as a gap. The slice's routed pass gives the SRAM clock pins 3 ps
       more hold uncertainty, and the comparison allows 3 ps on SRAM pins.
     - check-timing-agreement (R22, R23, R26)
   * - DR-27
     - With the gaps closed, the top's hold repair at global route padded the
       input branch that m0_axis_tready shares with two registers, since it
       kept only 10 ps of setup on the paths that it padded. Setup at SS fell
       from +48.3 to +18.0 ps.
     - serious
     - Hold repair before routing keeps 50 ps of setup on the paths that it
       pads at the top, so the pads go on the branch of the end that needs
       them.
     - R22 (top setup at SS +55.8 ps at sign-off), R23
   * - DR-28
     - The slice's maximum port budgets are still the first ones. A recovery
       that spent the slack of a slice port path down to the margin would
       leave the top's path through that pin some 50 ps short of what the
       top was built with, and it would show only at the top or in flat
       timing.
     - serious
     - The slice's recovery leaves every path from or to a port as routed,
       so the budgets need no new derivation, and check-flat-timing now
       fails on setup under 10 ps as well as on hold. From release 1.6 the
       budgets are derived from the routed top and the recovery takes the
       port paths at 15.5 ps (DR-39, DR-41).
     - R25; check-flat-timing (R25, R26)
   * - DR-29
     - A stage that leaves paths at +10.0 ps in its own view loses up to
       4.18 ps on port paths, 2.5 ps on SRAM pins and 0.45 ps elsewhere by
       sign-off, and routing a resized cell's nets again moved neighbouring
       wires by up to 5.7 ps on an untouched path (R25 trial B).
     - serious
     - Margins by class in the specification (Setup margin of the power
       recovery): 10.5 ps in the slice, 3 ps more on SRAM pins, 15 ps at the
       top. Smaller drives need 20 and 25 ps, the level is extracted and
       timed again after the new routes, and RVT cells go back to LVT where a
       path fell under the margin.
     - R25, R26 (setup at SS +10.6 ps in the slice, +15.1 ps at the top,
       at sign-off)
   * - DR-30
     - Hold had 0.6 ps of room in the slice and in flat timing. Downsizing
       after the last hold pass would speed paths at FF after they were last
       timed, and a hold pass that times FF alone can spend the setup that
       the recovery left.
     - serious
     - The recovery runs before the last hold pass, which times setup at SS
       and hold at FF in one session, keeps the recovery's setup margin and
       has its hold margin derived again (10.5 ps, 11.5 ps).
     - R25, R26; check-flat-timing, check-timing-agreement (R26)
   * - DR-31
     - The clock cells' threshold is settled (R11, R12): a threshold changed
       at one level left the top's regions 20 to 30 ps early at FF against
       the slices.
     - minor
     - The recovery leaves every cell whose output carries a clock, and the
       slice's insertion is unchanged (within 0.1 ps). The FF arrivals of
       the slices' registers and the top's regions were measured again:
       298.3 to 319.3 ps against 261.1 to 294.9 ps (R22: 298.5 to 318.4
       against 264.9 to 298.6), the regions earlier from the rebuilt top's
       routing, with the tree built to the same goal.
     - R26 (the flow's clock report)
   * - DR-32
     - A synthesis mapped RVT first would get its LVT from the repairs after
       the tree on estimated wires, the step that added 630 LVT cells, so a
       run of it would measure that repair and not the mapping.
     - minor
     - Not run. The recovery acts on the routed layout, where the slack is
       known, whatever the mapping gave.
     - none
   * - DR-33
     - A change judged on the paths through the cell and its drivers alone
       can slow paths that do not pass through it: a gate's output slew is
       the worst over all its inputs, so a slower side input slows the
       gate's other paths (R24, R25).
     - minor
     - The recovery also reads the outputs of the cells that the changed
       cell drives, and takes back changes, worst path first, until every
       path keeps the margin.
     - R24, R25
   * - DR-34
     - A session in func holds scan_en at 0 by case analysis and times no
       slew behind it, while sign-off checks those slews in every mode. A
       recovery that resized the scan enable's buffers left 1,891 scan
       enable pins at up to 584 ps against the 320 ps limit (R25 trial D).
     - serious
     - The recovery leaves every cell between a port under case analysis
       and the registers.
     - R25, R26 (electrical passes at both levels)
   * - DR-35
     - With SS and FF in one session, the flow's port budget procedure
       counts budgets from the register nearest both corners' means, not the
       register that sign-off picks at FF alone. The top's hold pass read
       hold from the pclk ports up to 4.27 ps better than sign-off.
     - serious
     - The routed hold pass counts each clock's minimum port budgets earlier
       by its measured gap: 4.5 ps on pclk, 1.5 ps on clk, 0.5 ps in the
       slice.
     - R25 trial E, R26
   * - DR-36
     - On the rebuilt slice the flow's routed timer reads the SN fall slew
       of one RVT full adder (FAx1, 4.07 fF of load) as 194 ps where
       sign-off reads 137 ps, so six register ends read up to 13.43 ps less
       slack in the flow than at sign-off.
     - minor
     - Listed as a one-sided gap of check-timing-agreement (14 ps where the
       flow reads less slack, 2 ps still where it reads more). The gap makes
       the flow pessimistic, and the six ends keep 74 ps or more. Not
       mended: the cause lies in the two timers' reading of the cell's
       tables.
     - R25, R26
   * - DR-37
     - Sign-off lists an end twice on the setup side where a max delay and
       its clock's path both reach it (379 ends at the top, each on a path
       through the APB bridge's clock crossing). The agreement check kept
       the last row of each end, so on the 93 ends whose worse row comes
       first it compared the better path and never the worse one.
     - minor
     - The check keeps each end's worst row in both tables.
     - check-timing-agreement-case-duplicate, which lowers the first and
       worse row of such an end by 5 ps and fails, and passes with the last
       row kept (R27); check-timing-agreement (R27)
   * - DR-38
     - The one-sided allowance of DR-36 was given to the class named
       registers at both levels, so the top's registers could read up to
       14 ps less slack in the flow unseen, though the cause lies only in
       the slice.
     - minor
     - The allowance applies to the slice alone. The top's registers keep
       the 2 ps limit on both sides.
     - check-timing-agreement-case-duplicate (R27), whose 5 ps on a top
       register passed under the old allowance
   * - DR-39
     - The slice's maximum port budgets were the plan's first values. On
       release 1.5's layouts the top delivered the link inputs up to
       97.9 ps after their 530 ps and scan_in 245.5 ps after its 500 ps,
       and needed the stream, status and scan outputs up to 213.1 ps before
       the slice's 500 ps assumed, so the slice's own sign-off did not cover
       the crossings that flat timing carried.
     - serious
     - Every slice budget is the top's worst figure in the slice's frame
       over the eight copies plus a guard (specification, Slice budgets).
       check-port-budgets fails when a group's figure leaves its budget.
     - R28; check-port-budgets (R30) and check-port-budgets-case, which
       needs one stream output 1 ps past its budget and fails (R30)
   * - DR-40
     - The top's figures depend on the top's own build: a trial top rebuilt
       on new slice views moved the groups' worst figures from 7.3 ps later
       to 180 ps earlier, single pins up to 177 ps later, since release
       1.5's recovery had spent the slack of the top's slice-pin paths.
     - minor
     - The guard is the group's later shift in the trial, at least 7.1 ps,
       plus the 5 ps port allowance. The top's recovery leaves its
       slice-pin paths as routed.
     - R28 trial
   * - DR-41
     - Each level's sign-off must keep 10 ps of setup at SS, but no check
       held it: the slice's port paths were left as routed by the recovery
       and a sign-off slack under 10 ps would have passed.
     - minor
     - check-signoff-margins fails when either level's sign-off setup at SS
       or hold at FF or SS is under 10 ps in either mode. The slice's setup
       repairs, recovery and last hold pass count its port budgets 5 ps
       larger, so the port paths keep 15.5 ps in the flow.
     - check-signoff-margins (R30) and check-signoff-margins-case, a slice
       report with 9.9 ps of setup, which fails (R30)
   * - DR-42
     - The minimums were derived against the early clock at the copy's
       reference register, which leaves out the variation of the top's
       clock branch (8 to 43 ps at SS on the inputs). In the slice's frame
       the link inputs arrive up to 34.5 ps before their minimum of 0.
     - minor
     - Minimums are taken in the census's frame. The link inputs and the
       stream and status outputs keep 0, since the rule's -45 to -115 ps
       would pad every pin of every copy, and the top pads each position.
       Flat timing keeps 10 ps of hold across the crossings.
     - R28; check-flat-timing (R30)
   * - DR-43
     - The slice's core followed the synthesized area. A netlist 5 um2
       smaller made it one site narrower, which put the east SRAMs flush
       with the core edge, and detailed routing left 1,178 violations at
       their pins. Separately, the next layer's first track outside an SRAM
       pin edge lies a few nm from the SRAM's obstruction, and the router
       left one via landing there under M5's minimum area.
     - serious
     - The core is fixed at R27's size, and a netlist over 54% of it stops
       the floorplan. That track is closed along every SRAM pin edge.
     - R28 trial, R29, R30 (routing and sdc pass)
   * - DR-44
     - The first top built under the derived budgets delivered slice 7's
       link inputs up to 660.7 ps, 15.7 ps past their 645 ps, as its hold
       pads on the link paths grew. The guard's rule then asks for 670 ps,
       at which the slice's link paths, which carry the hold pads of their
       own minimum of 0, missed setup by 0.4 ps.
     - serious
     - Mended in release 1.7 (DR-45): with the link registers at the
       registers' mean the slice's link paths need half their pads and meet
       675 ps, the guard's rule gives 675 ps from a trial that delivered
       629.6 ps, and check-port-budgets lists no miss. In release 1.6 the
       budget stayed at 645 ps with the link inputs listed.
     - R29, R30; R32, R33; check-port-budgets-case, whose link input 1 ps
       past its budget fails (R32)
   * - DR-45
     - The slice's link registers were clocked 18 ps after the registers'
       mean at SS and FF: their gate hung on a leaf buffer 55 um from the
       root, on a root net that also carried the input FIFO SRAMs' six 66
       to 104 um clock wires. With derate, uncertainty, hold time and margin
       that asked every link input for about 50 ps of hold pads at FF, 738
       pads in each copy.
     - serious
     - The input FIFO SRAMs' clock buffers are fed by a buffer of their own
       half way from the root; the link registers are clocked 8.5 ps ahead
       of the mean at the clock tree stage, the SRAMs about 70 ps ahead of
       the registers, and the slice's link pads fell to about one a pin.
       The stage stops if the link registers lie more than 30 ps from the
       mean.
     - R31, R32 (the stage with a 5 ps window stops), R33
   * - DR-46
     - Feeding the link registers' gate ahead of the tree would have taken
       the rest of their pads, but the gate's enable comes from in_valid,
       the slice's latest link path: with the gate clocked 54 ps earlier
       its enable missed setup by 10.8 ps after repair.
     - minor
     - The gate stays on the tree and takes its LVT twin, whose smaller
       setup time gave the enable 13 ps.
     - R32 (clock tree stage)
   * - DR-47
     - Where the link inputs' hold is padded sets the count of pads, not
       the hold that each position needs. Minimums below 0 cost 8% to 72%
       more pad delay; above 0 they save up to 5.5% only if the top pads
       every position to the budget, which its hold repair against the
       slice's timing view does not do.
     - minor
     - The link minimum stays 0: the slice pads its own frame's need, the
       top each position's rest, and flat timing judges the link inputs'
       hold, as it does the stream and status outputs'; check-port-budgets
       judges every other group's minimum.
     - R31; check-flat-timing and check-port-budgets (R33)
   * - DR-48
     - With the slice-pin paths left as routed the top's recovery did not
       keep the slice budgets; and while a group was a listed miss, nothing
       held the top from making its pins later still.
     - minor
     - The top's recovery opens those paths and keeps every slice pin's
       figure within its budget less 12 ps, and never makes a pin that is
       past that limit later than it was; its reading is checked against the
       budget census by make slice-pin-gap.
     - R32, R33
   * - DR-49
     - Counted from the slice's reference register's arrival, the top read
       the slice outputs up to 38 ps early of the census: the slice's tree
       starts after its clock port's wire and driver, which the top's clock
       pin does not carry.
     - minor
     - The top reads, pin by pin, the slice's own setup slack from the
       slice's frame file, whose reference arrivals stay as information. That
       reading differs from the census by a constant offset a group, up to
       6.7 ps early, which the margin's 7 ps cover.
     - R32, R33 (slice-pin-gap)
   * - DR-50
     - The goals of release 1.7 for cells, hold buffers and power come from
       R29's slices, which grew for budgets that stay, with release 1.5's
       top; release 1.3's bars stay as the README's targets.
     - minor
     - The goals are release 1.7's and are measured on its release run,
       each part above its goal listed with its cause.
     - R33
   * - DR-51
     - The port budgets' origin was written four ways: the mean over the
       top's registers, the mean at the port registers, the register nearest
       the mean, and the register that the hand-off SDC named, resolved once
       at SS without parasitics. Sign-off picks the register in each mode and
       corner, a different one at each corner, and the hand-off SDC's
       register lay 3.1 ps early of the mean at SS and 2.0 ps at FF. The
       notes' pclk mean (112.9 ps at SS) lay after the latest register
       (109.4 ps), since it was taken with the port's driver and the other
       columns at a sharp edge.
     - minor
     - The specification defines one origin for each clock, mode and
       corner, sign-off's register, and the hand-off SDC is written for each
       mode and corner naming it. check-budget-origin gives its arrivals under
       the constraints' driver and fails where a mean lies over 0.5 ps from
       sign-off's.
     - R34 (check-budget-origin)
   * - DR-52
     - Figures of the integration notes came from release 1.6's layouts or
       from no file in the package: the clock table, the abstract's
       obstructed shares, the pins and clock entries (pclk's at y = 129.2 um
       where the abstract has 120.492 um), the scan chains, check-ir-125's
       gap to the whole solve, and the slice pins' earliest figures with no
       corner. The worst drop's location and sign-off's worst paths were in no
       record, and the specification and the notes described the chains'
       order differently.
     - minor
     - The package carries reports of the abstract, the scan chains, the
       origin, sign-off's worst paths, the budget census, flat timing and
       the cell counts, and every figure of the notes is read from a package
       file, named with its corner and mode. Both documents describe the
       scan stages as built.
     - R34
   * - DR-53
     - make handoff wrote the top's timing models from the func constraints
       only, and nothing said so. An integrator timing scan shift at the chip
       had no model.
     - minor
     - The package carries func and shift models at SS, TT and FF, named
       by mode, and check-model-gba_cluster compares both modes with the
       routed top under the same allowances, with a failing case in each.
     - R34
   * - DR-54
     - The notes said that a report which judged another layout stops make
       handoff. Only the sign-off reports were tied to the layouts, by
       digest, and the IR reports by date. The power reports and activity
       files were packaged as they stood.
     - minor
     - Every report and activity file carries a sidecar with its own digest
       and those of the layout files it was made from, written by the rule
       that made it. make handoff stops on a missing, changed or foreign
       one, naming the command that remakes it (check-handoff-case).
     - R34
   * - DR-55
     - The README sent the reader to release 1.5's record for each target's
       check, a record older than check-port-budgets and
       check-signoff-margins, and headed its results with the release run
       while some figures came from the run before it on equal layouts. The
       notes cited a build path that the package does not hold.
     - minor
     - The README names the source of its results column and points to the
       release record's table of checks by target. The notes cite package
       files only.
     - R34
   * - E1
     - The plan patched only the cluster bench and the reference model, but
       the reset X check also runs on the ECO'd netlist, and its bench reads
       ID after reset and expects 0x47420104. The ECO'd top returns
       0x47420204, so the check fails. The bench is locked and cannot be
       edited to match.
     - serious
     - Every bench that runs on the ECO'd RTL or netlist gets a patched copy
       from eco/: the cluster bench and its reference model, and the reset X
       bench. The scan bench reads no register and runs unpatched.
     - R35 (check-reset-x and check-scan on the ECO'd netlist)
   * - E2
     - The plan repaired the ECO to 10 ps of setup, where the routed top
       keeps 15 ps and its worst path reads 15.29 ps at sign-off (R33, R34).
       A clear path near that figure that gains an OR stage is repaired only
       to 10.0 to 10.5 ps, and with the loss to sign-off of 0.51 ps (R29)
       reads about 9.5 ps, under check-signoff-margins' 10 ps.
     - serious
     - The ECO times its cone on sign-off's parasitics and repairs it, where
       it must, with the top's routed margins, 15 ps of setup at SS and
       11.5 ps of hold at FF.
     - R35 (check-eco-cone, check-signoff-margins and check-flat-timing)
   * - E3
     - The frozen placement fails on any start cell moved or removed, while
       the plan's goal allowed 10 removed cells. A repair that deleted a
       start buffer on a counter's clear net, or upsized a start cell that
       legalization then moved, fails sign-off's frozen check.
     - serious
     - Start cells are locked through legalization and kept out of the
       repair, which can only size the new cells or add buffers. A change to
       a start cell would have to be a swap of the same footprint. The stage
       makes none, and stops on any start cell that has moved or changed its
       cell. The goals are cells_moved 0 and cells_removed 0, and no
       exception is needed.
     - R35 (sign-off's frozen check of gba_cluster_eco and its figures)
   * - E4
     - CI takes 18 to 22 minutes (R33, R34). A second full function run of
       the top on every landing, eleven runs of the eight slices and the
       mutants, adds most of function-gba_cluster again.
     - minor
     - The base top's RTL is frozen and its bench locked, so CI keeps the
       lock and design check on gba_cluster and runs the bench, coverage and
       mutants on gba_cluster_eco, the top that ships. make signoff runs
       both in full.
     - R35 (CI's time on a clean checkout)
   * - E5
     - An ECO's detailed route on a routed ASAP7 block can stop with
       DRT-1231 on untouched nets. The plan also repaired after routing,
       which leaves the repair's cells unrouted, and extracted before writing
       the database, which drops the router's patches.
     - serious
     - Edits and repair come first, then incremental global route, then
       detailed route. On DRT-1231 the named pin's net loses its wires and is
       routed again, up to three attempts. The database is written before
       extraction. The bound on rerouted nets is set from a trial run.
     - R35 (the ECO stage's log, and sign-off's routing, antenna, DRC and
       LVS of the ECO'd top)
