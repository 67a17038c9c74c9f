R01 first synthesis and the choice of LANES
===========================================

Both levels were synthesized at SS (RVT first, LVT allowed, no SLVT) with
registers and clock gates kept, from the RTL at commit e62dbb1 (slice) and
10ae910 (top, with the slice's timing model). The slice was also synthesized
with LANES set to 3, 5 and 6 in a scratch copy of the package, only to count
cells for the record of the choice.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - flops
     - clock gates
     - SRAMs
     - synthesis's layout estimate at 0.943 ns
   * - gba_slice
     - 3
     - 13,198
     - 3,900
     - 142
     - 9
     - met, 2 ps to spare
   * - gba_slice
     - 4
     - 16,788
     - 4,867
     - 143
     - 10
     - met, 0 ps to spare
   * - gba_slice
     - 5
     - 23,414
     - 6,609
     - 145
     - 12
     - missed by 1 ps
   * - gba_slice
     - 6
     - 27,968
     - 7,742
     - 146
     - 13
     - met, 1 ps to spare
   * - gba_cluster (own cells)
     - 4
     - 14,273
     - 4,793
     - 40
     - none
     - see R04

Placement at 4 lanes (R02) grew the slice from 16,788 to 18,188 cells
(8.3%), before the clock tree and hold repair. The same growth puts 5 lanes
at about 25,400 placed cells, the nearest to the 24,000 estimate, so the
plan's first rule would have chosen 5. At 16-row groups, eight slices of 5
lanes close 2.5 groups per cycle against the two rows per cycle that the two
outputs carry, which holds every slice to 0.8 beats per cycle, and 3 lanes
give at most 24 rows per cycle against the locked goal of 31.68. LANES is
therefore fixed at 4, as the specification's review table (DR-04 and DR-13)
records. The cluster bench's sustained run checks the consequence: every
slice at 0.99 beats per cycle or more and the cluster at 31.68 rows per cycle
or more.

The 8 slices and the top give 8 x 18,188 + 21,691 = 167,195 placed cells
before the clock trees and hold repair, against the estimate of about
206,000.
