Hand-off views of release 1.1, read back
========================================

``make views THREADS=8``, then ``make check-views-lef check-views-timing``,
in the clone of run ``signoff_release_1_1`` (commit ef4cded) after its
sign-off. The views are built from that run's final database.

============================ ============ =====================================
View                         Size         Content
============================ ============ =====================================
``genoa_phv.lef``            314 kB       abstract: pins, supplies, obstructions
``genoa_phv_SS.lib``         5.4 MB       timing model, slow corner
``genoa_phv_TT.lib``         5.4 MB       timing model, typical corner
``genoa_phv_FF.lib``         5.5 MB       timing model, fast corner
``genoa_phv.gds``            120 MB       layout, macros merged
``genoa_phv.v``              9.4 MB       routed netlist with the scan chains
``genoa_phv.spef``           66.3 MB      extracted parasitics
``genoa_phv_func.sdc``       5.7 kB       functional constraints
``genoa_phv_shift.sdc``      4.6 kB       scan shift constraints
============================ ============ =====================================

Abstract
--------

The LEF was read in OpenROAD with the kit's technology LEF and held to the
final DEF and the integration notes: 15 passed, 0 failed. The macro is a
CLASS BLOCK of 203.580 x 156.600 um, the die. The 2,017 signal pins match the
DEF's ports by name, direction and position, each group on its edge and
layers:

.. code-block:: text

   PASS pins:parser: 543 pins on the west edge on M4 or M6, y 3.084 to 152.848
   PASS pins:writeback: 312 pins on the north edge on M5 or M7, x 31.500 to 72.848, west of 81.432
   PASS pins:key: 521 pins on the north edge on M5 or M7, x 81.516 to 176.748, east of 81.432
   PASS pins:deparse: 523 pins on the east edge on M4 or M6, y 51.344 to 94.380, above the head banks' top at 48.960
   PASS pins:south: 116 pins on the south edge on M5 or M7, x 3.084 to 100.496, west of the head banks at 117.504
   PASS pins:centre: 2 pins on the south edge on M5 or M7, x 99.804 to 101.772, within 5.0 of the centre at 101.790
   PASS pins:supply: VDD POWER 19 shapes; VSS GROUND 20 shapes on M9, the DEF's supplies VDD VSS
   PASS obs:cover: obstructions cover M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5 100.0%, M6 100.0%, M7 100.0%, M8 100.0%, M9 100.0% of the die

Timing models
-------------

Each model was read in OpenSTA, put in a one-instance wrapper and timed with
the views' constraints, beside the block itself on its final netlist and
SPEF: 18 passed, 0 failed. Every port has its arcs (913 timed inputs with
setup and hold, 1,094 outputs with clock-to-output, and the clock-tree-path,
period and width arcs of both clocks), as in release 1.0.

Worst slack of each port group in the block, and the model with its port
delays counted from the middle of its own ``clk`` insertion (the check's
comparison table):

.. code-block:: text

   corner group   dir |  block    model    diff |  block    model    diff
                      |         setup           |          hold
   SS     prs_    in  | +283.5   +305.0   +21.5 |  +67.2    +87.8   +20.6
   SS     prs_    out | +296.9   +275.2   -21.7 | +193.0   +172.0   -21.0
   SS     dp_     in  | +140.2   +161.8   +21.6 |  +64.4    +84.9   +20.5
   SS     dp_     out | +185.2   +163.3   -21.9 | +115.1    +94.3   -20.8
   TT     prs_    in  | +370.2   +386.4   +16.2 |  +36.4    +49.5   +13.1
   FF     prs_    in  | +415.8   +425.1    +9.3 |  +15.3    +29.0   +13.7
   FF     dp_     in  | +261.1   +270.4    +9.3 |  +25.8    +39.4   +13.6

The differences are larger than release 1.0's (about 12 ps at SS), and were
not analysed further here: the check passes, and a chip that counts port
delays from the middle of the model's clock insertion should keep about
22 ps in hand at SS, 16 at TT and 10 at FF, for setup, and 14 to 21 ps for
input hold, or time the ports flat.

Not checked: the GDS, netlist, SPEF and SDCs were copied and not read back
here. The GDS is the one that sign-off judged, and the netlist and SPEF are
those that the timing read-back read for the block. The views were not
rebuilt in a second clean clone.
