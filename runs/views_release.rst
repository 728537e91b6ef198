Hand-off views of the final run, read back
==========================================

``make views THREADS=4``, then ``make check-views-lef check-views-timing``,
in the clone of run ``signoff_release`` (commit af1f9c5) after its sign-off.
The views are built from that run's final database.

============================ ============ =====================================
View                         Size         Content
============================ ============ =====================================
``genoa_phv.lef``            315 kB       abstract: pins, supplies, obstructions
``genoa_phv_SS.lib``         5.7 MB       timing model, slow corner
``genoa_phv_TT.lib``         5.4 MB       timing model, typical corner
``genoa_phv_FF.lib``         5.5 MB       timing model, fast corner
``genoa_phv.gds``            126 MB       layout, macros merged
``genoa_phv.v``              10.3 MB      routed netlist with the scan chains
``genoa_phv.spef``           70.7 MB      extracted parasitics
``genoa_phv_func.sdc``       5.7 kB       functional constraints
``genoa_phv_shift.sdc``      4.6 kB       scan shift constraints
============================ ============ =====================================

Abstract
--------

The LEF was read in OpenROAD with the kit's technology LEF and held to the
final DEF and the integration notes: 15 passed, 0 failed. The macro is a
CLASS BLOCK of 211.680 x 162.810 um, the die. The 2,017 signal pins match the
DEF's ports by name, direction and position, each group on its edge and
layers (parser west on M4 and M6 from y 3.1 to 123.6, write-back north on M5
and M7 from x 32.1 to 76.2, key north from x 84.684, deparse east above the
head banks, APB and scan south west of the head banks, ``clk`` and ``rst_n``
within 5 um of the south centre). ``VDD`` and ``VSS`` are on M9 only (20 and
21 straps), and obstructions cover the whole die on M1 to M9.

On the views of ``signoff_hold_margin`` the same check failed on the cover
(M7 48%, M8 29%, M9 30%), because the abstract kept the block's own metal,
which would have let a chip wire cross the block. ``flow/views.tcl`` now
writes the abstract with ``-bloat_occupied_layers``.

Timing models
-------------

Each model was read in OpenSTA, put in a one-instance wrapper and timed with
the views' constraints, beside the block itself on its final netlist and
SPEF: 18 passed, 0 failed. Every port has its arcs (913 timed inputs with
setup and hold, 1,094 outputs with clock-to-output, and the clock-tree-path,
period and width arcs of both clocks). Eight ports have no timed path in the
block and no arcs: ``apb_pwdata[31:29]``, ``prs_enable[15:12]`` and
``scan_en``.

Worst slack of each port group, block against model, the model's port delays
counted from the middle of its own ``clk`` insertion:

.. code-block:: text

   corner group   dir |  block    model    diff |  block    model    diff
                      |         setup           |          hold
   SS     prs_    in  | +301.1   +313.1   +12.0 |  +29.7    +57.4   +27.7
   SS     prs_    out | +265.9   +253.5   -12.4 | +208.6   +180.6   -28.0
   SS     key_    in  | +278.5   +290.5   +12.0 |  +75.3   +102.9   +27.6
   SS     wb_     in  | +201.4   +213.5   +12.1 |  +53.7    +81.5   +27.8
   SS     dp_     in  | +140.4   +152.4   +12.0 |  +50.6    +78.3   +27.7
   SS     dp_     out | +178.9   +166.5   -12.4 | +128.5   +100.6   -27.9
   SS     apb_    in  |+5597.8  +5600.5    +2.7 |  +31.4    +35.6    +4.2
   FF     prs_    in  | +415.5   +428.7   +13.2 |  +11.2    +21.4   +10.2
   FF     wb_     in  | +322.0   +335.2   +13.2 |  +16.1    +26.3   +10.2
   FF     dp_     in  | +247.5   +260.7   +13.2 |  +24.4    +34.7   +10.3
   FF     apb_    in  |+5785.5  +5786.9    +1.4 |  +10.1    +12.6    +2.5

Referred to the block's own register arrival instead, the model and the block
agree within 0.1 ps at SS. The differences above are the distance between
that arrival, with its derates, and the middle of the model's clock-tree-path
arcs:

.. code-block:: text

   SS  clk   block 190.0 to 272.9, mean 235.4 | model 200.0 to 260.1, midpoint 230.0 | -5.3 ps
   TT  clk   block 146.9 to 203.7, mean 176.8 | model 154.6 to 194.2, midpoint 174.4 | -2.3 ps
   FF  clk   block 120.2 to 168.5, mean 143.9 | model 126.5 to 160.4, midpoint 143.5 | -0.4 ps
   SS  pclk  block  43.6 to  52.3, mean  47.8 | model  45.9 to  49.9, midpoint  47.9 | +0.1 ps

These insertions are timed without the input driving cell, as the views are
written, and lie about 33 ps below the sign-off figures at SS (mean 268.2 ps).

The models leave out the ``set_max_delay`` bounds between ``clk`` and
``pclk``. They cover 1,839 endpoints from ``pclk`` to ``clk`` (+151.2 ps at
SS) and 34 the other way (+743.9 ps), none at a port, so nothing is needed at
the boundary. The bounds on ``rst_n`` and ``presetn`` become setup arcs
without hold (``rst_n``: +1,100.5 ps in the model against +896.3 ps in the
block at SS), so the chip bounds those wires itself. There is no model of
scan shift.

Not checked: the GDS, netlist, SPEF and SDCs were copied and not read back
here. The GDS is the one that sign-off judged, and the netlist and SPEF are
those that the timing read-back read for the block.

Rebuilt from a clean clone
--------------------------

``make views THREADS=8`` in a fresh clone of commit 27f76a7, whose flow and
scripts are those of af1f9c5, rebuilt the level and every view. The final
DEF, the LEF, the three Liberty models, the netlist and the SPEF are equal
byte for byte to those of ``signoff_release``. The GDS has the same geometry
(KLayout's layout comparison) and differs only in the dates of its library
and cell headers. The read-back passed again, 15 and 18 checks.

