R34 release run 1.8: the hand-off as the integrating level reads it
===================================================================

Release 1.8 changes no RTL, bench, limit, constraint value or layout script.
It counts the port budgets of both levels from one origin and hands off an
SDC for each mode and corner, adds the top's timing models in shift, ties
every report of the package to the layout it was made from, and reads every
figure of the integration notes from the package. A fresh clone of commit
5bd1a13 beside the locked limits, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make handoff``. The clone lay where
the sign-off command finds the locked limits, so its lock check compared
them, which R33's clone reported as not applicable; each level therefore
passes one check more. The run took 65 minutes and ended with exit status 0.
``make handoff`` built build/handoff/ with 143 files, 46 of them reports
tied to their layouts by sidecars, and a MANIFEST.txt that names 5bd1a13 with
a clean tree. A first attempt on a0149c8 was stopped ten minutes in, once
the failing cases, run on the working build, showed check-handoff-case
stopping on the cell counts' path as well as on its power report; 5bd1a13
takes the cell counts by name.

.. code-block:: text

   SIGNOFF PASS gba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gba_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed (both levels)
   PASS  record       17 of 17 items passed (slice), 19 of 19 (top)
   PASS check-flat-timing      PASS check-timing-agreement   PASS check-ir-cluster
   PASS check-ir-125           PASS check-idle-power         PASS check-partial-power
   PASS check-clock-gating     PASS check-sram-enables       PASS check-cell-mix
   PASS check-scan             PASS check-reset-x            PASS check-wake
   PASS check-floorplan-gba_slice   PASS check-floorplan-gba_cluster   PASS proof-idle-ctrl
   PASS check-model-gba_cluster     PASS check-port-budgets   PASS check-signoff-margins
   PASS check-budget-origin
   ci: 19 passed, 0 failed
   build/handoff: 143 files, of which 46 reports tied to their layouts, commit 5bd1a132f82a, tree clean

The layouts are release 1.7's
-----------------------------

The release run rebuilt everything from synthesis. Its layouts equal those of
R33 and of R32's record run, byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (R33 and R34)
   * - gba_slice 6_final.def
     - 77a45a63e0472826018e873a2827d7d3556cd82730cdae245fe1e0c643cf72f3
   * - gba_slice_final.v
     - a0bcef2cdac44d195d997201e5f58ce734e814eed00a724fd105792c4dc0c4a1
   * - gba_cluster 6_final.def
     - 83e71b9aaa302012c4a86cec0177ffcbc17156ad2a20718ac67d728b0916fc6d
   * - gba_cluster_final.v
     - f2491e2d1fb95edf39c123b41ffa21c695aeadf9387d69cb7c5656568a9a0fa8
   * - gba_slice.gds
     - 698cd6b390e7016a83abaa3cd90fc4203cf6e14bd4214b1ebd4cce72a60071e0
   * - gba_cluster.gds
     - 996517951176fc9bba65b45912e78a77e8cd650780d0730d0c4a6992534e4f4d

The package's reports equal, byte for byte, those that the same make rules
wrote on a copy of R33's build while this release was prepared, but for the
parasitics' date line (and so the sidecars that record their digests), the
IR logs' run times and sign-off's run times. Every figure of the notes is
therefore the release's. The routed pictures of both levels and the drop maps
that doc/images holds equal R34's byte for byte; the placed pictures there
were release 1.6's and are now R34's (``make picture-gba_slice
picture-gba_cluster`` on the release build).

The origin of the port budgets
------------------------------

Before, the specification said that the budgets count from the mean clock
arrival at the port registers, the notes from the mean over the top's
registers, and the hand-off SDC named one register a mode, which a session
at SS without parasitics had picked. Sign-off picks the register in a session
of each mode and corner with the routed parasitics, and at the top it picks
a different clk register at each corner. The specification (section Port
budgets) now defines the origin once: for each clock, mode and corner, the
clock pin of the register that sign-off picks nearest the mean arrival, a
maximum budget from its late arrival and a minimum budget from its early
arrival. The hand-off SDC is written for each mode and corner from the
routed database and parasitics with that register named, and
``check-budget-origin`` reports its arrivals and fails where the mean that
the router's timer reads lies more than 0.5 ps from sign-off's (case: a mean
moved by 1 ps). The budget census already counted the slice's budgets from
sign-off's register.

.. code-block:: text

   mode   corner clock     mean signoff_mean earliest   latest ref_early ref_late  reference register
   func   SS     clk     450.99       451.07   276.91   536.67    417.00   485.73  g_stream[0].u_hop2.u_skid.head_data[143]
   func   SS     pclk    101.36       101.35    88.65   114.29     93.22   111.05  u_bridge.access_strb[0]
   func   TT     clk     332.35       332.40   201.90   387.35    307.66   357.03  g_stream[0].u_hop2.u_skid.tail_data[115]
   func   TT     pclk     71.01        71.01    62.04    82.28     65.13    77.19  u_bridge.access_strb[0]
   func   FF     clk     264.24       264.27   158.12   300.60    245.36   283.14  g_stream[1].u_hop0.head_data[25]
   func   FF     pclk     54.59        54.60    47.58    64.14     50.18    59.01  u_bridge.access_addr[3]
   (shift: the same registers and figures; the slice: u_in_fifo.f_value[99] at SS,
    u_prefix.g_level[0].run_key_q[181] at TT, u_group_writer.g_entry[4].row_q[163] at FF,
    means 213.44 / 154.64 / 122.49 ps against sign-off's 213.65 / 154.65 / 122.51 ps)

Excerpt of gba_cluster/gba_cluster_origin.txt (ps, routed parasitics, the
clock port driven by BUFx4_ASAP7_75t_R). The router's timer, with the same
procedure as sign-off, reads the means within 0.21 ps of sign-off's (slice at
SS) and 0.08 ps (top). Where it would pick another register by itself, the
two lie within 0.03 ps of each other at the top and 0.13 ps in the slice.

Release 1.7's SDC named g_stream[0].u_hop1.u_skid.head_data[104] for clk and
u_bridge.access_strb[1] for pclk in both modes. Read with the routed
parasitics in a session of each corner, that clk register lay 3.09 ps early
of the mean at SS (midway 447.90 against 450.99 ps), 2.15 ps at TT and
2.01 ps at FF (262.23 against 264.24 ps), its early arrival at FF 1.96 ps
before sign-off's register's, and the pclk register 2.15, 1.20 and 0.78 ps
late. In shift sign-off picks the same registers as in func, with the same
arrivals.

The timing models in both modes
-------------------------------

make handoff wrote the top's models from the func constraints only. The
views now write six models, gba_cluster_func_SS.lib to
gba_cluster_shift_FF.lib, each in a session of its own mode and corner. In
shift, scan_en is held at 1 and both clocks run at 10 ns. The router's timer
keeps the clock gates' rising arc with SE at 1 (only the gate's
``!ENA * !SE`` arc is disabled), so every session clocked all 4,801 of the
top's registers, the 4,632 behind the 40 gates among them, and the sessions
read the kit's library as it stands. Standalone OpenSTA with that library
leaves 9,194 endpoints unconstrained in shift, which is why the project's
other OpenSTA sessions read it through a copy without the gate's condition.

check-model-gba_cluster now times the routed top in each mode and corner in
the models' terms. In func it compares the link inputs, the stream outputs
and the insertion delays, as before; in shift every port but the clocks. A
model arc with no routed figure, a routed figure with no arc, and a session
whose mode, scan_en or periods differ from the model's fail it by name. The
routed session now also takes the timer settings of the stages from the
clock tree on, as the model sessions do: without them two inputs of one gate
on one net were timed as switching together, and penable and psel read
4.2 ps over the shift model.

.. code-block:: text

   func  SS  setup  clk links 3120  -111.9  -111.9  -0.0  2.0   ...
   shift SS  setup  clk scan    19   241.1   241.1  +0.0  2.0  scan_in[18] rise
   shift SS  hold   pclk scan    1     4.9     4.9  +0.0  2.0  scan_in[19] rise
   shift SS  clock_to_output_max clk scan 19 1158.9 1158.2 +0.7 10.0 scan_out[6] rise
   shift SS  clock_to_output_min clk streams 424 580.5 581.0 -2.4 10.0 m1_axis_tdata[45] rise, 98 untimed
   PASS model_vs_routed: 102 figures within their limits in func SS, func TT, func FF, shift SS, shift TT, shift FF

In both modes the checks and insertion delays agree to within 0.05 ps and
the clock to output to 2.4 ps (m1_axis_tdata[45] at SS), with 7,092 arcs
compared in each func session and 7,362 in each shift session. The failing
cases: the func model written with the clock ideal (8 faults, among them
clk's maximum insertion 214.1 ps against 542.8 ps), and a shift model whose
clock gates pass no rising edge (tests/cases/model_shift_gates_closed.tcl, 25
faults: none of the 4,632 gated registers clocked, and the scan_out, stream,
link, APB and scan_in arcs missing).

The package tied to its layouts
-------------------------------

Every report and activity file outside sign-off's own folders now carries a
sidecar written by the rule that made it, with the report's own SHA-256 and
that of each layout file that it was made from. ``make handoff`` checks each
against the package's layouts, or the database, DEF or sign-off run that the
package was made from, and stops on a missing, changed or foreign one with
the command that remakes it. ``check-handoff-case`` gives the package a power
report whose sidecar records the slice's placed netlist and must see
``make handoff`` stop on it, and on nothing else:

.. code-block:: text

   FAIL handoff: power/idle.txt was made from another gba_slice/gba_slice.v than ... (5b1b812cbdf2 against a0bcef2cdac4);
   remake it: rm -f .../measure/power/idle.txt && make check-idle-power MEASURE_STAGE=routed

The notes' figures
------------------

Every figure of the integration notes was read again from the R34 package.
The table gives the figures that changed from release 1.7's notes. Figures
not listed kept their value: the outline and pin spans, the pin shapes, the
M9 straps and the bumps, the budgets, the sign-off and flat timing margins
of func, the slice pins' latest figures, the scan chains' lengths, the power
and the IR figures of the whole solve and of each part.

.. list-table::
   :header-rows: 1

   * - notes' section
     - figure
     - release 1.7's notes
     - release 1.8's notes, change
     - package file
   * - Outline and pins
     - pclk entry (M4)
     - y = 129.2 um
     - y = 120.492 um, -8.708
     - gba_cluster/abstract.txt
   * - Outline and pins
     - clk entry (M6)
     - y = 125.4 um
     - y = 125.392 um (rounding)
     - gba_cluster/abstract.txt
   * - Outline and pins
     - east and west spans
     - y = 105.3 to 145.5 um
     - y = 105.312 to 145.464 um (rounding)
     - gba_cluster/abstract.txt
   * - Halo and keep-outs
     - obstructed M2 / M3 / M4
     - 96.7 / 88.7 / 91.7%
     - 96.4 / 88.5 / 91.5%, -0.3 / -0.2 / -0.2
     - gba_cluster/abstract.txt
   * - Halo and keep-outs
     - obstructed M5 / M6 / M7
     - 85.5 / 92.0 / 42.9%
     - 85.3 / 91.8 / 42.7%, -0.2 each
     - gba_cluster/abstract.txt
   * - Halo and keep-outs
     - M7 open
     - about half
     - 57.3%
     - gba_cluster/abstract.txt
   * - Halo and keep-outs
     - rows inside the outline
     - about 0.55 um
     - 0.531 to 0.558 um
     - gba_cluster/abstract.txt
   * - Supply straps and bumps
     - M8 straps
     - not given
     - 205 a net, 3 positions a net without one
     - gba_cluster/abstract.txt
   * - Clocks
     - clk mean, SS / TT / FF
     - 465.8 / 342.0 / 270.9 ps (R29)
     - 451.07 / 332.40 / 264.27 ps, -14.7 / -9.6 / -6.6
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - pclk mean, SS / TT / FF
     - 112.9 / 80.1 / 61.9 ps (R29)
     - 101.35 / 71.01 / 54.60 ps, -11.6 / -9.1 / -7.3
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - clk earliest / latest, SS
     - 297.5 / 504.2 ps (models, every register)
     - 276.91 / 536.67 ps (the top's registers, BUFx4 at the port)
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - clk earliest / latest, TT
     - 217.7 / 371.8 ps
     - 201.90 / 387.35 ps
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - clk earliest / latest, FF
     - 170.7 / 303.3 ps
     - 158.12 / 300.60 ps
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - pclk earliest / latest, SS / TT / FF
     - 88.5 / 109.4, 61.9 / 79.5, 47.6 / 62.6 ps
     - 88.65 / 114.29, 62.04 / 82.28, 47.58 / 64.14 ps
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - reference registers and arrivals
     - not given
     - per clock and corner, see above
     - gba_cluster/gba_cluster_origin.txt
   * - Clocks
     - clk to the routed registers, SS
     - 482.8 to 512.9 (slices), 322.9 to 536.7 ps (top), from a build path
     - removed: no package file
     - -
   * - Timing models
     - clk insertion, min / max
     - not given
     - 282.8 / 542.8 (SS), 206.9 / 378.8 (TT), 162.3 / 304.2 ps (FF)
     - gba_cluster/model_vs_routed.txt
   * - Timing models
     - shift models
     - none
     - scan arcs and insertion, see the notes
     - gba_cluster/model_vs_routed.txt
   * - Port budgets
     - func SS worst setup path, top
     - u_bridge.access_addr[4] to g_ooo[7].total[28] (shift's)
     - u_regs.g_ooo[0].total[0] to total[30]
     - signoff/worst_paths.txt
   * - Port budgets
     - shift and slice margins
     - not given
     - see the notes' table
     - signoff/worst_paths.txt, flat_timing/
   * - Slice pins
     - earliest, link inputs
     - -11.6 ps (no corner)
     - -11.64 (SS), -7.43 ps (FF)
     - budgets/census.txt
   * - Slice pins
     - earliest, held inputs
     - 61.3 ps
     - 165.54 (SS), 61.34 ps (FF)
     - budgets/census.txt
   * - Slice pins
     - earliest, scan_in
     - 28.7 ps
     - 47.59 (SS), 28.71 ps (FF)
     - budgets/census.txt
   * - Slice pins
     - earliest, in_ready
     - 9.5 ps
     - 17.56 (SS), 9.50 ps (FF)
     - budgets/census.txt
   * - Slice pins
     - earliest, stream outputs
     - -99.8 ps
     - -99.84 (SS), -46.54 ps (FF)
     - budgets/census.txt
   * - Slice pins
     - earliest, status outputs
     - -95.1 ps
     - -95.07 (SS), -39.79 ps (FF)
     - budgets/census.txt
   * - Slice pins
     - earliest, scan_out
     - 53.0 ps
     - 114.07 (SS), 53.03 ps (FF)
     - budgets/census.txt
   * - Scan
     - rule for a chain that returns data inverted
     - odd length
     - flops and inverters together odd (the slice chains carry 236 and 218
       inverters); the same chains, 2i and 16 to 18, invert
     - gba_cluster/scan_chains.txt
   * - Scan
     - order inside a slice
     - the clock tree stage's
     - by location, then by clock net; 175 and 171 crossings
     - gba_cluster/scan_chains.txt
   * - Power and IR drop
     - sign-off power, cluster / top's cells
     - 171.8 / 9.0 mW
     - 171.77 / 9.02 mW (rounding)
     - signoff/LEVEL/report.json
   * - Power and IR drop
     - LVT cells in the clock network, LVT leakage
     - 2,466, 0.133 mW (power census)
     - removed: no package file
     - -
   * - Power and IR drop
     - cells by Vt per level
     - not given
     - slice 18,180 RVT and 880 LVT, top 29,402 and 823
     - cells/LEVEL.counts
   * - Power and IR drop
     - check-ir-125 over the whole solve
     - 0.8 to 1.1 points
     - 0.89 (VDD) and 1.26 points (VSS)
     - ir_125/, ir_cluster/ir_cluster.rpt
   * - Power and IR drop
     - worst drop
     - VDD at slice 1, x = 135.9, y = 236.0 um; VSS at slice 2
     - VDD x = 135.92, y = 235.98 um; VSS at g_slice[2] ... g_bank[5] clock buffer, x = 346.85, y = 235.71 um
     - ir_cluster/ir_cluster.rpt

Checks by target
----------------

.. list-table::
   :header-rows: 1

   * - target
     - check and report (package file where there is one)
     - R34
   * - sign-off, both levels, release bars
     - signoff/gba_slice.toml and gba_cluster.toml (signoff/LEVEL/report.json)
     - PASS, 29 and 30 checks, lock compared
   * - setup and hold margins of each level's sign-off
     - check-signoff-margins (signoff/worst_paths.txt)
     - setup at SS +10.66 and +15.29 ps, hold at FF +10.92 and +11.55 ps
   * - flat timing, 10 ps of setup and hold
     - check-flat-timing (flat_timing/MODE_CORNER.rpt)
     - setup +10.6 ps (slices), +15.2 (top), +38.0 (crossings); hold at FF +10.9, +11.6, +11.4 ps
   * - slice pins within their budgets
     - check-port-budgets (budgets/census.txt)
     - every group within at every pin of every copy, no group listed; link inputs 630.38 ps against 675 ps
   * - the flow's routed timing against sign-off's
     - check-timing-agreement (its log in the run)
     - within, 0.47 ps at most; port paths 1.47 ps; the routed hold passes' largest losses none (slice, -0.02 ps) and 1.26 ps (top)
   * - idle and partial power
     - check-idle-power, check-partial-power (power/LOAD.txt)
     - 1.389 and 18.910 mW, 1.96% and 26.62% of 71.040 mW
   * - static IR
     - check-ir-cluster, check-ir-125 (ir_cluster/ir_cluster.rpt, ir_125/LEVEL/ir_125.result)
     - VDD 1.435%, VSS 1.480%; parts 0.539% and 1.367% (VDD)
   * - the top's timing models against the routed top, func and shift
     - check-model-gba_cluster (gba_cluster/model_vs_routed.txt)
     - 102 figures within; clock to output 2.4 ps
   * - the port budgets' origin
     - check-budget-origin (gba_LEVEL/gba_LEVEL_origin.txt)
     - sign-off's register named in all 12 SDCs; means within 0.08 ps (top) and 0.21 ps (slice) of sign-off's
   * - cells, hold buffers, SLVT share
     - sign-off (placed_cells), the netlists' hold instances, check-cell-mix (cells/LEVEL.counts)
     - 182,705 cells (19,060 a slice, 30,225 top), 6,871 hold buffers (402 a slice, 3,655 top), SLVT 0%
   * - clock gating, SRAM enables, scan, reset, wake, floorplans, the idle controller's proof
     - the checks of those names (scan also gba_cluster/scan_chains.txt)
     - all pass; flops behind gates 98.6% and 96.5%, slice gate level 2, enables equal accesses on all 80 SRAMs, all 20 chains, wake at edge 4

The README's results column names each figure's source in the same terms.
Every own check's failing case was run on a copy of R34's build with the
release run's check settings (``MEASURE_STAGE=routed FLAT_STAGE=signoff``
and the routed netlists): all 29 case targets ended as they must, each with
its check failing, among them the new ones: the origin with a mean moved by
1 ps, the package given a power report from the slice's placed netlist, the
scan report on a slice chain with one flop dropped, and the shift model
whose clock gates pass no rising edge (25 faults) beside the func model with
the clock ideal (8 faults).

CI
--

``.ci/run`` with an empty home folder passed on a clean checkout of a0149c8
(13 checks, none failed, 18 minutes while the release run's first attempt
shared the machine), whose flow and checks 5bd1a13 keeps but for the cell
counts' path in the hand-off rules, which CI does not run. It passed again on a
clean checkout of c5c60e9, which adds this record and the release's
documents (13 checks, none failed, 19 minutes). Later commits change
documents only.

Not checked
-----------

- After the release, one sentence of the integration notes was corrected:
  the package's copy says that the files in signoff/ are sign-off's own,
  where signoff/worst_paths.txt is the project's report, with a sidecar.

- The budget census reads SS and FF, the corners that bound the budgets, so
  the notes give no slice-pin figure at TT.
- check-model-gba_cluster does not compare the models' minimum period and
  pulse width of each clock. In func it compares the link inputs, stream
  outputs and insertion delays, and leaves out 270 arcs of the other ports,
  which the shift comparison times on the shift models only.
- The slice has timing models in func only; the top's sign-off and its shift
  models see the slices through them.
- A report's sidecar records the layout files, not the activity file or
  power table that the report read; the databases that stand for the DEFs
  are tied to them by make's dates only.
- The abstract's report gives pin areas without comparing them with the
  kit's minimum area, since the technology LEF is not in the package. The
  report writers (abstract, worst paths) were seen to fail on broken inputs
  in scratch folders; they have no committed failing case, and the scan
  chain report has one (check-scan-report-case-skip).
- The hold census, the link-path record and the power census were not run
  again: the notes no longer quote them, and the README counts hold buffers
  in the package's netlists (instances named hold).
- Scan chain 16 starts on a synchronizer's first stage
  (u_bridge.u_request_sync.stage[0]); the scan stage guards only a chain's
  end, and the crossings check passes. It was not looked into further.
