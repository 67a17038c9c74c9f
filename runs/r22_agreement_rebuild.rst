R22 the flow agrees with sign-off, both levels rebuilt and recorded
===================================================================

R21 found three causes for the gaps between the flow's routed timing and
sign-off's, and one that the flow cannot remove. This run takes each into the
flow, rebuilds both levels from the RTL, measures the agreement and the loss
of the routed hold passes on the rebuilt layouts, sets the passes' margins
from it, and renews the sign-off record (``--record``). The RTL is that of
f0224fd and LANES is 4.

Changes
-------

- Extraction (8379e4f, d432c62). The routed stages write their SPEF with
  sign-off's extractor on the DEF, with the kit's rules and the via
  resistances of its wire settings (flow/common/extract.tcl). The flow's SPEF
  and sign-off's are then the same file.
- Joined gate inputs (8379e4f, d432c62). From the clock tree on, the router's
  timer takes inputs of a gate that share a net one by one, as sign-off's
  does.
- Output budgets (d432c62). The routed stages record each output budget
  against a reference pin and set it again against the ideal clock, moved by
  the pin's late arrival (setup) or early arrival (hold), as sign-off reads
  it.
- Margins (d432c62). The routed hold pass keeps 10 ps plus the largest loss
  of an end that it repaired, eco_link_lead is gone, the SRAM clock pins keep
  3 ps more hold uncertainty in the slice's pass, and minimum port budgets are
  counted earlier there by the spread of the registers that tie for their
  reference (specification, Hold margins).
- The top's hold repair before routing keeps 50 ps of setup on the paths that
  it pads (d432c62, see the trials).
- check-timing-agreement (d432c62) compares every endpoint of both levels at
  SS (setup) and FF (hold) with sign-off's table, and the routed pass's
  repaired ends with their sign-off slack. It fails above 2 ps in any class,
  above 3 ps on SRAM pins and above 5 ps on paths from or to a port, and its
  case (one clock net 5 fF heavier in the flow's session) fails it.
- Shift (ba6f5f1). check-flat-timing fails on any register without a clock or
  one of its edges, check-flat-timing-case-unclocked shows it failing, and the
  read-back of the hand-off views holds the shift SDC to check_setup.

Trials
------

Each trial rebuilt the changed stages at 4 threads, and sign-off's timing
group (``--only timing``, in a folder of its own) timed the result.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers, slice / top
     - setup at SS, slice / top (ps)
     - hold at FF, slice / top (ps)
     - finding
   * - A: extraction, joined inputs, output budgets; routed margins 12 ps
     - 815 / 1,813
     - +58.9 / +18.0
     - +12.1 / +12.0
     - every class within 0.54 ps but the slice's ports at SS (4.2 ps) and
       its SRAM pins (2.5 ps); the top's setup fell on m0_axis_tready to
       tail_valid
   * - B: A, and the top's hold repair before routing keeps 50 ps of setup
     - 815 / 1,857
     - +58.9 / +56.0 (flow)
     - n/m
     - the pads of the global route leave the shared input branch
   * - C: B, routed margins 10.5 and 11.5 ps, ports counted 5 ps earlier
     - 805 / 2,313
     - n/m
     - n/m
     - 5 ps on every minimum port budget padded 450 more link ends at the
       top; the ties that it stood for span 1.34 ps at FF, not 4.7
   * - D: B, routed margins 10.5 and 11.5 ps, ports 0.5 and 1.5 ps earlier
     - 804 / 1,811
     - +58.9 / +56.0
     - +10.6 / +11.5
     - the top's largest loss was 1.54 ps, over its 1.5 ps
   * - final: D with the top's routed margin at 12 ps
     - 804 / 1,971
     - +58.9 / +55.8
     - +10.6 / +12.1
     - losses 0.21 and 1.54 ps, within both margins

In trial A the global route's hold repair, which kept only 10 ps of setup on
the paths that it padded, put two buffers on the branch from m0_axis_tready
that tail_valid and head_valid share, for head_valid's hold. Sign-off read
setup at SS +18.0 ps there. Keeping 50 ps of setup moved the pads onto
head_valid's own branch.

The reference registers of the port budgets tie within a few hundredths of a
ps, and their early and late arrivals spread (the registers within 0.05 ps of
the mean):

.. list-table::
   :header-rows: 1

   * - level, corner
     - registers
     - early arrivals span (ps)
     - late arrivals span (ps)
   * - gba_slice, SS
     - 48
     - 4.707
     - 4.742
   * - gba_slice, FF
     - 24
     - 0.184
     - 0.251
   * - gba_cluster, SS
     - 25
     - 0.885
     - 0.931
   * - gba_cluster, FF
     - 31
     - 1.338
     - 1.319

Results
-------

The record run was ``make signoff`` with ``--record`` (in place of the
release bars) on the final layouts, 50 minutes: SIGNOFF PASS at both levels
(the slice 28 checks, the top 29, the record written and not compared), and
runs/signoff.csv was committed (fd90d5b). Of the own checks, 15 passed and
check-flat-timing failed: hold at FF 7.9 ps on a slice output into
g_stream[1].u_hop0 and 9.8 ps on a hop, where the levels' sign-off read 10.6
and 12.1 ps. The flat session timed the gates' joined inputs as the router
does by default. With the sessions of the flat check and of the hold census
set up as the routed stages are (e8bd7c5), it passed on the same layouts:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)  registers unclocked   gated clocked
   func   SS           55.3        0.0       25.4        0.0            43809         0   43640   43640
   func   FF          250.5        0.0       10.6        0.0            43809         0   43640   43640
   shift  SS          237.7        0.0       25.4        0.0            43809         0   43640   43640
   shift  FF          602.7        0.0       10.6        0.0            43809         0   43640   43640
   PASS flat_timing: worst setup 55.3 ps, worst hold 10.6 ps (margin 10 ps), signoff netlists

check-timing-agreement on the record run:

.. code-block:: text

   == gba_slice, setup at SS
   largest difference 0.45 ps, within the limit of 2.0 ps; paths from or to a port 4.18 ps, allowed 5.0 ps; SRAM pins allowed 3.0 ps
   == gba_slice, hold at FF
   routed hold pass: 5 ends repaired, largest loss to sign-off 0.21 ps (23.94 in the pass, 23.73 at sign-off, u_link_in.link_key[155]$_DFF_P_/SI), least slack at sign-off 22.55 ps
   largest difference 0.13 ps, within the limit of 2.0 ps; paths from or to a port 0.11 ps, allowed 5.0 ps; SRAM pins allowed 3.0 ps
   == gba_cluster, setup at SS
   largest difference 0.35 ps, within the limit of 2.0 ps; paths from or to a port 0.41 ps, allowed 5.0 ps; SRAM pins allowed 3.0 ps
   == gba_cluster, hold at FF
   routed hold pass: 2392 ends repaired, largest loss to sign-off 1.54 ps (24.42 in the pass, 22.88 at sign-off, g_stream[0].u_hop1.u_skid.tail_data[34]$_DFF_P_/SI), least slack at sign-off 14.26 ps
   largest difference 0.21 ps, within the limit of 2.0 ps; paths from or to a port 0.65 ps, allowed 5.0 ps; SRAM pins allowed 3.0 ps
   PASS timing_agreement

The SRAM pins differ by up to 2.48 ps (setup) and 2.54 ps (hold), within
their listed 3 ps, and the slice clk pins' arrivals are equal at both
corners.

.. list-table:: R20 (release 1.2) and R22, sign-off unless named
   :header-rows: 1

   * - figure
     - R20
     - R22
   * - hold buffers, slice (each) / top / cluster
     - 814 / 4,546 / 11,058
     - 804 / 1,971 / 8,403
   * - cells, slice / top / cluster
     - 19,256 / 30,871 / 184,919
     - 19,211 / 28,325 / 182,013
   * - cell area, slice / top (um2)
     - 3,241.8 / 3,836.6
     - 3,236.5 / 3,671.3
   * - leakage at SS, slice / top own / cluster (mW)
     - 0.056 / 0.090 / 0.540
     - 0.061 / 0.095 / 0.582
   * - power at the workload, slice / cluster (mW)
     - 20.44 / 172.71
     - 20.46 / 172.73
   * - idle and partial, share of full load
     - 2.07%, 26.61%
     - 2.17%, 26.68%
   * - setup at SS, slice / top / flat (ps)
     - +44.0 / +48.3 / +43.8
     - +58.9 / +55.8 / +55.3
   * - hold at FF, slice / top / flat, func and shift (ps)
     - +11.2 / +12.8 / +11.2
     - +10.6 / +12.1 / +10.6
   * - hold at SS, slice / top / flat (ps)
     - +29.0 / +34.7 / +29.5
     - +29.2 / +30.5 / +25.4
   * - wake-up, latest first beat after valid
     - edge 4
     - edge 4
   * - check-ir-cluster, VDD / VSS (top's part)
     - 1.413% / 1.417% (1.324% / 1.017%)
     - 1.408% / 1.409% (1.289% / 1.010%)
   * - DRC and router markers, both levels
     - 0
     - 0

Setup at SS rose at both levels and flat. The slice's worst path is now
u_in_fifo.f_row_valid[0] to u_boundary.ooo_count[1] (+58.9 ps), and the
top's is link7_value[100]
into slice 7 (+55.8 ps). Hold at FF keeps the 10 ps margin with less room
than R20 at the slice (+10.6 ps on a scan hop), since the routed pass now pads
to sign-off's view instead of past it. The top's hold buffers fell by 57%:
the link inputs are padded to sign-off's margin once a position without the
10 ps lead (948 buffers), and the merge hops (565) and slice outputs (245)
need fewer pads on timing that agrees with sign-off. The slice's leakage at
SS rose by 8%, since the repairs after the tree, which size every cell
together, took LVT for 630 more cells on the changed timing (AO32x1 from 103
to 251); no step of the flow trades setup slack back for leakage.

make hold-census on R22's layouts with the record run's parasitics counts the
slice's 804 buffers on the link inputs (741) and scan hops between clock nets
(63), and the top's 1,971 on the link inputs (948), merge hops (565), slice
outputs (245), its own registers (86) and scan hops (127). In flat timing the
top delivers the slice's link inputs 0.8 ps or more after their budget (FF,
mirrored copies), rst_n, sleep_req and out_ready 15.3 ps or more after theirs
(80.3 ps against 65), and scan_in 26.9 ps or more after its 25 ps.

Not done here: the agreement is measured in func, where the routed pass
works; shift and TT were not compared.
