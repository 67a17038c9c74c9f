R03 top placed on a stand-in slice view: scan ports fail
========================================================

The top's first placement used the synthesized top and a stand-in view of
the slice (118.8 x 104.2 um, the slice flow's pins and M9 layout, and a
timing model carrying the slice's first port budgets of 500, 530 and
500 ps), before the slice's own views existed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 501.6 x 259.5 um, spine 40.2 um, slice channels 4.8 um
   * - setup WNS / TNS at SS
     - -346.0 ps / -6,188.8 ps
   * - cells (no taps)
     - 21,616

Every endpoint worse than -52 ps was a scan port. The 16 scan_out ports (worst
-346.0 ps) and the 16 slice scan_in pins (worst -315.9 ps) carried the link
budgets of 470 and 380 ps in func across about 450 um from the west edge,
which no wire meets, and they stopped timing repair early. With them set
aside in a scratch run, WNS was -22.3 ps.

The fix is in the constraints: scan data carries nothing in func, where
scan_en is 0, so its ports keep only a 100 ps outside delay there and are
budgeted in shift at 3 ns on the 10 ns clock. A budget of zero was tried
first and the early sign-off check read it as no delay. The idle
controllers were also moved under their slices, since with them at the west
end the paths from empty and sleep_ack and back to sleep_req failed by up to
-132 ps after repair; only the gate enables cross to the gate bank.
