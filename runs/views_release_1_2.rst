Hand-off views of release 1.2, read back
========================================

``make views THREADS=8``, then ``make check-views-lef check-views-timing
VIEW_THREADS=3``, in the clone of run ``signoff_release_1_2`` (commit
f74be07) after its sign-off. The views are built from that run's final
database. The timing models' input checks are referred to the register that
the port delays count from (run record "Timing models referred to the
register of the port delays").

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
final DEF and the integration notes: 15 passed, 0 failed, as in release 1.1.
The macro is a CLASS BLOCK of 203.580 x 156.600 um with 2,017 signal pins,
each group on its edge and layers, and obstructions over the whole die on M1
to M9.

Timing models
-------------

Each corner's model was written in a session of its own. The reference
registers and the widening of the input checks, from ``refer_model``:

.. code-block:: text

   SS: clk late less midpoint +21.6 to +23.8 ps, midpoint less early +20.6 to +22.8 ps over clock slews 0 to 320 ps
   TT: clk late less midpoint +16.3 to +17.9 ps, midpoint less early +12.9 to +14.5 ps
   FF: clk late less midpoint +9.9 to +11.0 ps, midpoint less early +12.9 to +14.1 ps
   setup and hold of 866 clk inputs and 45 pclk inputs widened by these and 0.5 ps, outputs as written

Each model was read in OpenSTA, put in a one-instance wrapper and timed with
the views' constraints, beside the block itself on its final netlist and
SPEF: 30 passed, 0 failed. Every port has its arcs (913 timed inputs with
setup and hold, 1,094 outputs with clock-to-output, and the clock-tree-path,
period and width arcs of both clocks), and no port reads better in a model
than in the block:

.. code-block:: text

   PASS ports:SS:input_setup: 911 inputs, model less block -3.9 (apb_paddr[3]) to -0.4 ps (prs_data[264]), limit +0.5 ps
   PASS ports:SS:input_hold: 911 inputs, model less block -15.4 (apb_paddr[3]) to -0.4 ps (wb_index[7]), limit +0.5 ps
   PASS ports:SS:output_setup: 1094 outputs, model less block -22.1 (dp_data[22]) to -4.3 ps (scan_out[15]), limit +0.5 ps
   PASS ports:SS:output_hold: 1094 outputs, model less block -21.1 (scan_out[10]) to -3.4 ps (apb_prdata[7]), limit +0.5 ps
   PASS ports:TT:input_setup: 911 inputs, model less block -2.0 (apb_paddr[3]) to -0.4 ps (scan_in[9]), limit +0.5 ps
   PASS ports:TT:input_hold: 911 inputs, model less block -10.9 (apb_paddr[3]) to -0.3 ps (wb_index[27]), limit +0.5 ps
   PASS ports:TT:output_setup: 1094 outputs, model less block -16.6 (dp_data[207]) to -3.3 ps (apb_pslverr), limit +0.5 ps
   PASS ports:TT:output_hold: 1094 outputs, model less block -13.2 (dp_data[127]) to -2.6 ps (apb_prdata[9]), limit +0.5 ps
   PASS ports:FF:input_setup: 911 inputs, model less block -2.9 (apb_paddr[3]) to -0.4 ps (scan_in[15]), limit +0.5 ps
   PASS ports:FF:input_hold: 911 inputs, model less block -7.9 (apb_paddr[3]) to -0.4 ps (wb_data[39]), limit +0.5 ps
   PASS ports:FF:output_setup: 1094 outputs, model less block -10.3 (dp_valid) to -2.7 ps (apb_prdata[25]), limit +0.5 ps
   PASS ports:FF:output_hold: 1094 outputs, model less block -13.2 (key_data[15]) to -2.1 ps (apb_prdata[9]), limit +0.5 ps

Worst slack of each port group in the block, and model less block with the
model's port delays counted from the middle of its own insertion (the check's
comparison table, in ps):

====== ======= ==== ========== ======== ========== ========
Corner Group   Dir  Block      Model    Block      Model
                    setup      less     hold       less
                               block               block
====== ======= ==== ========== ======== ========== ========
SS     prs\_   in   +288.5     -0.6     +62.1      -0.5
SS     prs\_   out  +297.9     -21.8    +192.0     -20.8
SS     key\_   in   +275.8     -0.5     +77.1      -0.5
SS     wb\_    in   +200.3     -0.5     +66.4      -0.5
SS     dp\_    in   +135.8     -0.5     +42.1      -0.6
SS     dp\_    out  +192.4     -21.7    +117.0     -20.8
SS     apb\_   in   +5,541.3   -0.8     +34.7      -2.3
TT     prs\_   in   +371.7     -0.5     +32.1      -0.4
TT     dp\_    in   +213.5     -0.5     +32.0      -0.5
FF     prs\_   in   +416.6     -0.5     +12.9      -0.5
FF     dp\_    in   +261.0     -0.4     +18.9      -0.6
FF     dp\_    out  +296.8     -10.2    +58.6      -13.0
====== ======= ==== ========== ======== ========== ========

Against release 1.1, whose models read the inputs up to 21.6 ps better than
the block at SS, every input now reads 0.3 ps or more worse, and the outputs
are unchanged (2 to 22 ps worse, the lenient capture of the block's own
timing). ``rst_n`` and ``presetn`` have no port delay and are not compared.

Not checked: the GDS, netlist, SPEF and SDCs were copied and not read back
here. The GDS is the one that sign-off judged, and the netlist and SPEF are
those that the timing read-back read for the block. The models were read
back at a clock slew of 0 ps only, though their references were measured up
to 320 ps. The views were not rebuilt in a second clean clone.
