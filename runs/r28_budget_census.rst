R28 the slice's port budgets measured on the routed top
=======================================================

The slice's maximum port budgets were still the plan's first values (func:
link inputs 530 ps, every other input and every output 500 ps; shift 3.0 ns),
and only its minimums had been derived from a routed top (R18). This run
counts, on the release layouts of R27 and before any constraint change, what
the top delivers at every slice pin of all eight copies, then rebuilds the
slice under first derived budgets and the top on its views as a trial, and
counts again. The derived budgets and their rule stand in the specification
(Port budgets, Slice budgets).

The census
----------

``make budget-census`` times the slice alone as its sign-off does (the
routed database, sign-off's parasitics, its reference register) and the
cluster flat (both sign-off netlists, sign-off's parasitics of each level),
in func and shift, at SS and FF. For every slice pin of every copy it takes
the slice's own slack through the pin and the flat slack through the same
pin, and counts the top's figure in the slice's frame as the budget plus the
slice's slack less the flat slack (for hold, the budget plus the flat slack
less the slice's). Derates, each copy's clock branch and the uncertainty then
count once. A path search through each group of pins of each copy must give
the pins' worst flat slack: it did within 0.002 ps in every copy, mode and
corner, against a bound of 1 ps. The first run preceded the constraint
change; a rerun with the scripts as committed in 469d841 gave the same
tables.

On R27's layouts (func; shift in the text below):

.. code-block:: text

   mode   check  corner group          budget top worst  copy                   pin                 spare slice slack flat slack  verdict
   func   setup  SS     link_inputs     530.0    627.87  g_slice[7].u_slice     in_value[28]       -97.87      103.58      51.63  OUTSIDE
   func   setup  SS     held_inputs     500.0    516.75  g_slice[5].u_slice     out_ready          -16.75       64.92      48.17  OUTSIDE
   func   setup  SS     scan_in         500.0    745.46  g_slice[7].u_slice     scan_in[0]        -245.46      297.37      51.91  OUTSIDE
   func   setup  SS     scan_en      untimed (held by case analysis)
   func   setup  SS     in_ready        500.0    433.79  g_slice[0].u_slice     in_ready            66.21      191.61     257.82  within
   func   setup  SS     out_stream      500.0    689.86  g_slice[3].u_slice     out_valid         -189.86      226.80      36.94  OUTSIDE
   func   setup  SS     status          500.0    713.11  g_slice[7].u_slice     empty             -213.11      188.66      48.00  OUTSIDE
   func   setup  SS     scan_out        500.0    689.34  g_slice[7].u_slice     scan_out[0]       -189.34      181.72      51.91  OUTSIDE
   func   hold   SS     link_inputs       0.0    -34.52  g_slice[0].u_slice     in_key[40]         -34.52       63.10      44.69  OUTSIDE
   func   hold   SS     held_inputs      65.0    168.09  g_slice[5].u_slice     rst_n              103.09      104.86     230.43  within
   func   hold   SS     scan_in          25.0     54.57  g_slice[4].u_slice     scan_in[1]          29.57       28.93      58.55  within
   func   hold   SS     scan_en      untimed (held by case analysis)
   func   hold   SS     in_ready          0.0     22.23  g_slice[2].u_slice     in_ready            22.23      185.78     208.01  within
   func   hold   SS     out_stream        0.0    -98.87  g_slice[4].u_slice     out_last           -98.87      104.48      28.68  OUTSIDE
   func   hold   SS     status            0.0   -101.54  g_slice[4].u_slice     ooo_count[1]      -101.54      123.78      79.50  OUTSIDE
   func   hold   SS     scan_out          0.0     68.33  g_slice[4].u_slice     scan_out[0]         68.33      144.70     213.03  within
   func   hold   FF     link_inputs       0.0    -16.17  g_slice[3].u_slice     in_value[40]       -16.17       13.93      19.11  OUTSIDE
   func   hold   FF     held_inputs      65.0     68.91  g_slice[7].u_slice     out_ready            3.91       80.01      93.29  within
   func   hold   FF     scan_in          25.0     33.05  g_slice[4].u_slice     scan_in[1]           8.05       19.63      27.96  within
   func   hold   FF     scan_en      untimed (held by case analysis)
   func   hold   FF     in_ready          0.0      6.54  g_slice[4].u_slice     in_ready             6.54       83.75      90.29  within
   func   hold   FF     out_stream        0.0    -49.72  g_slice[4].u_slice     out_data[189]      -49.72       47.09      12.70  OUTSIDE
   func   hold   FF     status            0.0    -45.77  g_slice[4].u_slice     ooo_count[1]       -45.77       52.19      39.23  OUTSIDE
   func   hold   FF     scan_out          0.0     27.29  g_slice[4].u_slice     scan_out[0]         27.29       67.95      95.24  within

The spare is the budget less the top's figure for setup, the top's figure
less the budget for hold. Six of the seven timed groups had budgets too kind
for setup: the top delivered the link inputs up to 97.9 ps after their
budget, out_ready 16.8 ps, scan_in 245.5 ps, and needed the outputs up to
189.9 ps (stream), 213.1 ps (status) and 189.3 ps (scan_out) before the
slice's budgets assumed. in_ready was pessimistic by 66.2 ps. The slice's
own sign-off therefore did not cover the crossings, which flat timing
carried with 36.9 ps at worst. In shift the link inputs (3157.9 ps), scan_in
(3645.5 ps), in_ready (3053.8 ps) and scan_out (3589.3 ps) passed 3.0 ns,
because they start at cluster ports whose own budget is 3.0 ns and cross up
to 375 ps of top wire and buffers (a path from scan_in[2] to slice 1: five
top buffers, 375 ps). The other groups deliver the same figures in both
modes. scan_en is held by case analysis in both modes and timed in neither.

For hold, the link inputs arrive up to 34.5 ps before the budget of 0 at SS
and 16.2 ps at FF, and the stream and status outputs are needed up to 98.9
and 101.5 ps after the clock. out_ready, scan_in, in_ready and scan_out keep
3.9 to 27.3 ps over their minimums at FF. The R18 frame, the early clock at
the copy's reference register, had read every minimum as holding: on the same
layouts (R26's hold census) it put the inputs' earliest arrival 8 to 43 ps
(median 35) later at SS and 12 to 23 ps (median 20) later at FF than this
frame, which counts the variation of the top's clock branch.

The trial
---------

First budgets were the census's worst figure plus a guard of 12.1 ps (the
7.1 ps shift of R26 plus the 5 ps port allowance), rounded up to 5 ps: func
640, 530, 760 and 450 (in_ready), 705, 730 and 705 ps; shift 3170, 3660,
3070 and 3605 ps where the census passed 3.0 ns. Minimums by the rule
(earliest less 10 ps, down to 5 ps): 55, 20, -5 and 15 ps; the link, stream
and status groups keep 0 (see below). With them the slice's setup repairs,
power recovery and last hold pass count the port budgets 5 ps larger, its
recovery takes the port paths, and the top's recovery leaves its paths to and
from the slice pins as routed.

The first trial did not route: the new netlist's cells (2,996 against
3,001 um2) made the derived core one site narrower, which put the east SRAMs
flush with the core edge, and detailed routing left 1,178 violations at their
pins (M4 shorts and spacing, x = 100 to 110 um). The core is now fixed at R27's
112.266 x 97.740 um (section Outline at RTL freeze). The second trial routed
clean at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - R27
     - trial
   * - slice setup SS / hold FF, flow's final report (ps)
     - +10.5 / +10.6
     - +10.6 / +10.8
   * - slice cells, hold buffers, cell area
     - 19,209, 802, 3,225.8 um2
     - 19,416, 790, 3,225.5 um2
   * - slice recovery: LVT cells open, to RVT; cells left behind ports
     - 1,703, 1,219; 2,465
     - 3,658, 3,025; 251 (scan enable only)
   * - top setup SS / hold FF (ps)
     - +15.2 / +11.6
     - +15.5 / +11.6
   * - top cells, hold buffers, cell area
     - 27,999, 1,905, 3,565.4 um2
     - 30,269, 4,092, 3,769.7 um2
   * - top recovery: cells left on port and slice-pin paths
     - 306
     - 13,708

The census of the trial (``BUDGET_STAGE=routed``: the layouts' own netlists
and parasitics, the slice's own choice of reference register) against the
first budgets:

.. code-block:: text

   mode   check  corner group          budget top worst  copy                   pin                 spare slice slack fla
   func   setup  SS     link_inputs     640.0    635.18  g_slice[3].u_slice     in_value[50]         4.82       20.51    
   func   setup  SS     held_inputs     530.0    373.56  g_slice[2].u_slice     out_ready          156.44       23.55    
   func   setup  SS     scan_in         760.0    565.66  g_slice[3].u_slice     scan_in[1]         194.34       29.79    
   func   setup  SS     scan_en      untimed (held by case analysis)
   func   setup  SS     in_ready        450.0    416.33  g_slice[0].u_slice     in_ready            33.67      168.09    
   func   setup  SS     out_stream      705.0    571.79  g_slice[6].u_slice     out_valid          133.21       30.42    
   func   setup  SS     status          730.0    586.97  g_slice[5].u_slice     empty              143.03       31.84    
   func   setup  SS     scan_out        705.0    526.00  g_slice[3].u_slice     scan_out[0]        179.00       26.08    

Against R27 the link inputs' worst figure moved 7.3 ps later (627.9 to
635.2 ps) and every other group's earlier: out_ready by 143.2 ps, scan_in
179.8, in_ready 17.5, the stream 118.1, status 126.1 and scan_out 163.3 ps.
Release 1.5's top recovery had traded the slack of its slice-pin paths for
power, and the trial's top left them as routed. Single pins moved far more,
up to 177.3 ps later (out_data[86] of slice 6) and 249.9 ps earlier for
hold, because the top was built again from synthesis and its hold pads moved.
The budget bounds only a group's worst figure, so the guard follows that: the
link inputs take 7.3 + 5 = 12.3 ps, every other group the floor of 12.1 ps.
The link budgets become 645 and 3175 ps; every other budget stays as first
derived.

Minimums
--------

By the rule the link, stream and status groups would take -45, -110 and
-115 ps. On R27's slice every one of the 390 link inputs and 215 of those
outputs would then miss the routed hold pass's 10.5 ps at FF, by 26.7 ns of
pad delay in all, in every copy; the top pads only the positions that need
it (R26's hold census: 1,014 top buffers on link paths, 270 on slice
outputs). Those groups keep 0 and the top pads the remainder.

Not done
--------

The trial was not signed off; its census read the flow's extraction and the
flow's own choice of reference register, which agrees with sign-off's within
the listed 5 ps on port paths (check-timing-agreement). The guard rests on
one trial top.
