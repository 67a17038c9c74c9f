R07 hand-off views of the top
=============================

The top's hand-off views were written from the routed layout of R07 (``make
routed-views-gba_cluster``, 67 s at 4 threads), read back in sessions of their
own, and the models' port timing was compared with the routed top's (``make
check-model-gba_cluster``, 7 s). ``make handoff`` then collected the package
with R07's sign-off runs and checks (2 s once the reports stand, 40 s where it first redid the three power reports; 469 MB in 60 files). The layout was
not rebuilt for this, and its DEF and GDS have the hashes that both sign-off
runs recorded.

The abstract writer gave VDD and VSS only the grid's M9 straps outside the
slices, under an M9 obstruction over the whole die, so that 32 of the 50 bumps
landed on no pin. Every signal pin also lay under an obstruction of its own
layer, since the writer merges a pin with its wire. The abstract script now
takes the writer's obstructions on M1 to M7, cuts a gap along the edge at
every signal pin, closes M8 over the slices as their abstracts do, and writes
every M8 and M9 shape of the grid as a supply pin.

.. list-table::
   :header-rows: 1

   * - abstract
     - writer alone
     - as handed off
   * - VDD, VSS shapes
     - 1,955 and 1,944 on M9
     - 873 and 877 on M8, 401 and 400 on M9, the straps over the slices
       included
   * - bumps on a strap of their net
     - 18 of 50
     - 50 of 50, each pad across at least 13
   * - signal pins under an obstruction of their layer
     - 3,782 of 3,782
     - none
   * - obstructed layers
     - M1 to M9 and the implant layers
     - M1 to M8

A first comparison that took the derates out of the routed timing everywhere
matched the insertion delays exactly, but set the models' setup checks up to
20.8 ps and their hold checks up to 37.5 ps above the routed top's. The model
writer keeps the SDC's derates in the checks, which a user's derates do not
reach, and leaves them out of the delays, which they scale. Timed the same
way, the routed top agrees with every model:

.. code-block:: text

   corner figure                pins    model   routed   error  limit  worst pin
   SS     setup                 3120   -169.3   -169.3    -0.0    2.0  link0_key[213] rise
   SS     hold                  3120    508.1    508.1    -0.0    2.0  link6_key[201] fall
   SS     clock_to_output_max    424    948.1    947.7    -5.6   10.0  m1_axis_tdata[144] rise, 98 constant
   SS     clock_to_output_min    424    699.8    701.5    -6.4   10.0  m1_axis_tdata[144] rise, 98 constant
   SS     clock_tree_max clk       1    668.5    668.5    +0.0    2.0  clk rise
   TT     setup                 3120   -132.3   -132.3    +0.0    2.0  link2_key[182] rise
   TT     clock_to_output_max    424    660.6    660.0    -3.2   10.0  m1_axis_tdata[144] rise, 98 constant
   FF     hold                  3120    263.7    263.7    +0.0    2.0  link2_key[154] fall
   FF     clock_to_output_min    424    376.1    376.8    -2.6   10.0  m1_axis_tdata[144] rise, 98 constant
   FF     clock_tree_max clk       1    336.8    336.8    +0.0    2.0  clk rise
   PASS model_vs_routed: 24 figures within their limits at SS, TT, FF

A model written with the clocks left ideal, as one written before the tree
would be (``make check-model-case-gba_cluster``), fails as it must:

.. code-block:: text

   FAIL model_vs_routed: SS setup link0_valid fall: model 295.8 ps, routed -256.0 ps, off by +551.8 ps; ...

Every view was read back without an error or a warning: the abstract into a
session with the kit's technology alone, each model alone, the netlist with
the kit's cells and the slice's views, and each mode's SDC on that netlist.
The abstract, the three models and the netlist name the same 3,782 ports.
The routed netlist already leaves out taps, fillers and decaps, and the
read-back found none. The integration notes take their figures from these
views and from the reports in the package.

Not covered: routing to the abstract with a router of the integrating level,
the models at input transitions and loads other than a sharp edge and 10 fF,
and a complete check of the shift SDC, in which OpenSTA leaves the registers
behind clock gates unclocked.
