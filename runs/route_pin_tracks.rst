Vector-bank pins on an M5 track
===============================

The first detailed route stopped after four rounds with 1,089 markers, most
of them on M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1089.
   Violations left: 524 Metal Spacing on M4, 234 Short on M4, 159 Lef58EolKeepOut on M4, 38 Lef58EolKeepOut on M5, 36 Cut Spacing on V5, ...
     34 at ( 42.66 82.18 ) - ( 42.87 83.42 ): more nets than tracks
     30 at ( 112.74 73.33 ) - ( 112.85 74.66 ): more nets than tracks
   [WARNING DRT-9910] 1089 violations are left after 4 rounds; this layout does not close.

Every marker lay within half a micron of x = 42.8, 77.8 or 112.8 um, the
west edges of the three unrotated vector banks, where their M4 pins are. The
mirrored banks, whose pins face the same channels from the other side, had
none. The macro grid (0.432 um) is a multiple of the M5 pitch (0.048 um), so
the pin column of an unrotated bank, 24 nm wide at its left edge, always
contained an M5 track, and the router dropped the via of every pin on that
one track. The mirrored banks' pins end 8.36 um further on and fall between
tracks.

The floorplan now moves each unrotated bank east until its pin column lies
midway between two M5 tracks (24 nm here); the channel stays 14 um wide.

============================================ ========== ==========
Figure                                        before     after
============================================ ========== ==========
router markers at the end                     1,089      0
detailed route, wall time                     110 s      92 s
check_wiring faults                           3          0
global route over reserve                     156        184
worst setup at global route (func, SS)        +108.2 ps  +13.9 ps
============================================ ========== ==========

Setup at global route moved to a path from ``dp_ready`` into the enable of
the deparser's skid clock gate, which is clocked near the root of the tree
(about 110 ps) while the port's budget counts from the mean arrival (about
265 ps). It is +23 ps on the extracted layout.
