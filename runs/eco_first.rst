ECO of the first routed layout
==============================

The first whole sign-off left two layout faults that an ECO can mend on the
routed database: 74 scan enable pins over the slew limit, and M6 pads of the
power grid over the maximum width. The second sits in the grid, which is
built at the floorplan, so it was fixed in the flow and waits for the next
full build. The ECO stage (``flow/eco.tcl``) took the first.

The stage removes the fillers, frees ``scan_en`` from its case analysis in
both modes and runs ``repair_design`` with a 10% margin on slew and load,
legalizes, routes the touched nets again and extracts. It then runs repair of
timing on extracted wires, which found nothing to do, puts the fillers back
and lets the router mend what they touch:

.. code-block:: text

   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
   [INFO RCX-0910] Routed: setup slack 23.157, total 0.000, hold slack 7.135, pins at or over limits 0.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 wiring faults

``signoff run --only slack,electrical,clocks`` on the new layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 602 s
   PASS  slack        36 of 36 items passed, 605 s
   PASS  clocks       16 of 16 items passed, 2850 s
   SIGNOFF PARTIAL genoa_phv (not signed off): 3 passed; not run: lock, design, bench, ...

===================================== ============ ============
Figure (sign-off)                      before       after ECO
===================================== ============ ============
scan enable pins over 320 ps at SS     74           0
worst slew there                       335 ps       under limit
setup, func, SS                        +20.5 ps     +22.2 ps
setup, func, FF                        +191.9 ps    +190.8 ps
hold, both modes, FF                   +7.0 ps      +7.0 ps
router markers                         0            0
===================================== ============ ============

Clock figures did not move: mean latency 263 ps, skew 35 ps, port registers
within 15.8 ps of the mean, clock-pin slew 44.5 ps at TT. The stage took
207 s.
