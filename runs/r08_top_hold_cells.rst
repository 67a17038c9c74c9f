R08 top hold repair with the kit's hold cells
=============================================

The top of R07 carries 10,296 hold buffers, a third of its own cells. Hold
repair may use BUFx2 to BUFx4 only, since the flow bars every ``*xp*`` cell,
and so also the kit's delay cells HB1xp67 to HB4xp67, which give two to four
times the delay of a BUFx2 in about the same area. This run freed the four
delay cells for hold repair alone, in the clock and global-route stages, on
the R07 databases from placement on, with the hold margin at 5 ps as before
and then at 10 and 7 ps. Sign-off's slack check ran on each result
(``signoff run --only slack``). None of these layouts was committed.

.. list-table::
   :header-rows: 1

   * - hold repair
     - hold buffers
     - own cells
     - cell area (um2)
     - setup at SS (sign-off)
     - hold at FF (sign-off)
   * - BUFx2 to BUFx4, margin 5 ps (R07)
     - 10,296
     - 37,201
     - 4,400.1
     - +4.5 ps
     - +2.4 ps
   * - with HB cells, margin 5 ps
     - 7,570
     - 33,991
     - 4,039.9
     - +9.3 ps
     - +1.5 ps
   * - with HB cells, margin 10 ps
     - 8,725
     - 35,144
     - 4,087.6
     - +0.9 ps
     - +8.9 ps
   * - with HB cells, margin 7 ps
     - 8,127
     - 34,584
     - 4,066.4
     - +0.8 ps
     - +4.9 ps

The delay cells take a quarter of the hold buffers and 8% of the cell area
away. Every variant keeps one path within a few picoseconds of failing,
either in setup or in hold: the link inputs, such as link7_valid into slice
7's in_valid. Each crosses the top as a port buffer and hold cells, and its
window is the 60 ps that the slice's budget leaves the top plus the slice's
own 78 ps of setup slack on that input, while the minimum input delay of 0
needs about 50 ps at SS to hold at FF under the derates on some 600 ps of
clock path that launch and capture do not share. More hold margin moves the
miss from hold to setup on these inputs. The R07 layout was kept, with its
wider setup slack; the cure lies in the window itself (a shorter slice tree,
or a later reference for the link inputs), which is the next pass's work.
