R36 link ready in reset: the top laid out from its RTL again, under the slice budgets
=====================================================================================

The top's RTL now holds link{i}_ready at 0 from the edge at which slice i
takes its reset (interface, section Resets), and carries release 1.9's
register bank (CTRL bit 8, ID version 2) in rtl/gba_regs.sv. Both levels were
built from synthesis in a new build folder on the working tree of commits
a2c26c1 to 7928975, four threads a stage. The slice and the first top came
from a2c26c1 with its floorplan and placement commit; the later tops each
from the commit named below. The top's sign-off then ran with --record on
the last top (commit 7928975).

The slice is release 1.8's
--------------------------

The slice's RTL, constraints and layout scripts are unchanged. Its DEF,
netlist and GDS equal R34's and R35's byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16)
   * - slice DEF (build/gba_slice/pnr/6_final.def)
     - 77a45a63e0472826, equal
   * - slice netlist (build/gba_slice/pnr/gba_slice_final.v)
     - a0bcef2cdac44d19, equal
   * - slice GDS (build/gba_slice/pnr/gba_slice.gds)
     - 698cd6b390e7016a, equal

The frame files of its routed views gain the slice's own hold slack a port
(hold_slack_ps); the views' Liberty, LEF, netlist and SPEF equal those built
before that change. The slice's floorplan check, which now judges the
starting utilization from the netlist, reads 52.9% at the start (16,630
cells, 4,867 flops at their scan twins' size, and the SRAMs; limit 52 to
54%) and 54.1% placed. Its new failing case, the ten SRAMs alone, fails on
utilization alone at 25.6%.

The first top
-------------

With the gate, and with buffer_ports kept off the link*_ready nets, the top
met sign-off's routed timing in the flow (setup +15.2 ps at SS, hold +11.4 ps
at FF, 30,721 cells, 4,770 hold buffers, router markers 0), but its routed
budget census (``make budget-census BUDGET_STAGE=routed``) broke two slice
budgets, where release 1.9's base top, rebuilt from commit 5e09364 in a
build folder of its own, keeps both:

.. list-table::
   :header-rows: 1

   * - group, check
     - budget
     - first top
     - R35's base top, rebuilt
   * - link inputs, func setup SS
     - 675 ps
     - 685.05 ps (slice 7, in_key[80]), 316 of slice 7's 390 pins past
       663 ps
     - 629.49 ps (slice 3, in_key[204])
   * - held inputs, func hold FF
     - 55 ps or later
     - 48.53 ps (slice 7, rst_n)
     - 61.27 ps (slice 7, rst_n)

Flat timing met both paths (in_key[80] +54.0 ps setup at SS, rst_n +80.5 ps
hold at FF). The causes, read from the paths and from the stage databases:

- Slice 7's link paths carried a port buffer and two hold pads (BUFx2, HB3,
  HB2 on 325 of them), where R35 had HB2 and HB2. The clock tree stage put
  one pad and the global route stage the second; both kept their 50 ps of
  setup margin against the slice's timing view on estimated wires, and none
  of the top's hold repairs read the slice budgets. In flat timing the
  path through in_key[80] kept 51.9 ps of hold at FF with both pads, and
  R35's, with one, 19.8 ps.
- The slice_7 tap's registers, the reset register near slice 7 among them,
  were clocked at 287.4 ps mean at FF against 301.7 ps in R35 (the clock
  tree stage's table), and rst_n reached slice 7 14 ps sooner.

The top's repairs under the slice budgets
-----------------------------------------

flow/cluster/slice_budgets.tcl gives every slice pin exceptions while the
top's repairs run (specification, section Hold margins). Each top below was
built again from the clock tree stage:

.. list-table::
   :header-rows: 1

   * - commit or change
     - link inputs (675 ps)
     - other judged groups
     - what the run showed
   * - maximum and minimum delay exceptions in the hold repairs, recovery
       margin 12 ps
     - 682.38 ps
     - held inputs at FF 78.57 ps
     - the pads were put before routing, on wires that read setup early
   * - the routed pass trims those pads
     - 671.93 ps
     - within
     - the reading of the link inputs lay 9.8 to 10.0 ps early of the census
       (``make slice-pin-gap``), not 7 ps
   * - recovery margin 15 ps
     - 672.44 ps
     - within
     - the gap had moved to 11.6 to 11.7 ps
   * - recovery margin 17 ps (df9bd26)
     - 668.83 ps
     - within
     - sign-off: 6 link*_ready ports meet logic with no buffer
       (electrical, port_buffers)
   * - port buffers kept on link*_ready, exceptions in the setup repairs too
       (fb3a655)
     - 667.21 ps
     - in_ready 423.93 ps (434.9 to 454.2 ps with the buffer and without the
       exceptions, against 450 ps)
     - sign-off: 70 scan enable pins at up to 0.33 ns against 0.32 ns at SS
       (electrical, slew)
   * - the routed pass sizes the scan enable's buffers (7928975)
     - 670.10 ps
     - in_ready 421.05 ps, held inputs at FF 71.82 ps
     - sign-off's electrical check passes 13 of 13

A first fix of the slew that ran repair_design again after each hold repair
changed nothing: the BUFx2 came from the global route stage's first
repair_design, which reads the scan enable's nets under case analysis on
estimated wires; the flow's timer gives those nets 48 ps where sign-off
reads 329 ps without the case analysis. That change was not committed.

The last top
------------

Commit 7928975, from the clock tree stage: setup +16.0 ps at SS, hold +15.1
and +11.5 ps at SS and FF, 30,542 cells, 4,709 hold buffers, 3,727.5 um2 of
cells, router markers 0. DEF 9afef807d2c73c29, netlist baa2df5bbb861d47, GDS
3a9eee700c8a6223 (SHA-256, first 16). The routed census:

.. code-block:: text

   func   setup  SS     link_inputs     675.0    670.10  g_slice[7].u_slice     in_value[43]         4.90  within
   func   setup  SS     held_inputs     530.0    463.84  g_slice[5].u_slice     out_ready           66.16  within
   func   setup  SS     scan_in         760.0    715.30  g_slice[7].u_slice     scan_in[1]          44.70  within
   func   setup  SS     in_ready        450.0    421.05  g_slice[7].u_slice     in_ready            28.95  within
   func   setup  SS     out_stream      705.0    667.20  g_slice[1].u_slice     out_valid           37.80  within
   func   setup  SS     status          730.0    703.29  g_slice[6].u_slice     empty               26.71  within
   func   setup  SS     scan_out        705.0    658.05  g_slice[3].u_slice     scan_out[0]         46.95  within
   func   hold   FF     held_inputs      55.0     71.82  g_slice[7].u_slice     out_ready           16.82  within
   func   hold   FF     scan_in          20.0     38.65  g_slice[4].u_slice     scan_in[1]          18.65  within
   func   hold   FF     in_ready         -5.0     12.62  g_slice[4].u_slice     in_ready            17.62  within
   func   hold   FF     scan_out         15.0     33.03  g_slice[4].u_slice     scan_out[1]         18.03  within

The link inputs keep 4.90 ps of their budget, just under the 5 ps port
allowance that the recovery's 17 ps include; the reading lay 8.7 to 8.9 ps
early of the census on this top.

The record run
--------------

``signoff run signoff/gba_cluster.toml -j 8 --record`` on the last top ended
with 28 checks passed and levels failed, since the slice had no sign-off
run of its own in this build folder ("no run of its own has judged this
GDS"), and the power figure that it wrote, 8.785 mW, left out the slices'
power for the same reason. ``make signoff-gba_slice SIGNOFF_RELEASE=`` then
gave SIGNOFF PASS gba_slice (29 passed, record 17 of 17), and
``signoff run signoff/gba_cluster.toml -j 8 --only power,levels --record``
(its own --out) passed both and renewed power_mw, each slice counting with
the 20.34 mW of its own run. The top's rows of runs/signoff.csv are that run's
and the full run's figures as report.json gives them:

.. code-block:: text

   gba_cluster,cell_area_um2,3727.54        (3744.57 in R34's record)
   gba_cluster,hold_slack_ns,0.011499       (0.011554)
   gba_cluster,power_mw,171.532             (171.767)
   gba_cluster,setup_slack_ns,0.016023      (0.015293)
   gba_cluster,synth_cells,14267            (14283)
   gba_cluster,wire_length_um,354953        (360057)

The other eleven figures of the top are unchanged. The full run's other
checks: electrical 13 of 13, slack 36 of 36, equiv 6 of 6, bench 15 of 15,
coverage 3 of 3, mutants 2 of 2, gatesim 22 of 22, ir 2 of 2, drc 3 of 3,
lvs 7 of 7 and routing 6 of 6 among them, the constant-output check with the
96 tdata bits named one by one (98 listed constant outputs). The own checks
were not run on this build; the release run R37 runs them.
