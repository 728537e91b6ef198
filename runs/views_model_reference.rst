Timing models referred to the register of the port delays
==========================================================

The Liberty models of release 1.1 were written again from that release's
final database (the copy of run ``signoff_release_1_1``: ``final/final.odb``,
``final/genoa_phv.spef``, ``final/genoa_phv.v`` and ``kit/``) and read back
against the block on the same netlist and SPEF. In the read-back of
release 1.1 every input read 9 to 22 ps better in the model than in the
block, for setup and for hold.

Cause
-----

The functional constraints give each port delay against the clock pin of one
register near the mean arrival (``at_mean_arrival``, which sets
``-reference_pin``). OpenSTA takes that pin's late arrival for a maximum
delay and its early arrival for a minimum delay. At SS the register is
``u_deparse_fetch.g_buffer[0].first_q[100]``, which sits behind a clock gate,
and its arrival spans 228.65 to 270.82 ps with the 5% derates. In the block,
``dp_ready`` launches from the late end for setup:

.. code-block:: text

     58.16    2.33  270.82 ^ u_deparse_fetch.g_buffer[0].first_q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            515.00  785.82 v input external delay
              0.00 1034.78   clock reconvergence pessimism
                    140.16   slack (MET)

and from the early end for hold:

.. code-block:: text

     48.87    1.71  228.65 ^ u_deparse_fetch.g_buffer[0].first_q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.00  228.65 v input external delay
              0.00  281.91   clock reconvergence pessimism
                     64.44   slack (MET)

The model's setup and hold tables carry the derated data and capture clock
paths and refer them to the ``clk`` pin. The wrapper gives ``dp_ready`` a
setup slack of 411.06 ps (library setup time 13.06) and a hold slack of
-164.41 ps (library hold time 156.41). Counted from the midpoint of the
model's insertion, (229.29 + 269.41) / 2 = 249.35 ps, these are 161.71 and
84.94 ps. The differences from the block, +21.6 and +20.5 ps, are the
register's late arrival less the midpoint and the midpoint less its early
arrival. The model's tables are not at fault (the difference is 0.08 ps once
the same arrival is used), and neither are the uncertainties, which the
wrapper applies as the block does (30 ps setup, 8 ps hold). A model written
with the derates set to 1 has different tables, so the writer keeps the
derates. The wrapper derates the clock-to-output arcs by the constraints'
cell derates (``dp_valid`` 458.99 ps in the table, 481.94 ps timed, 481.73
ps in the block).

At the outputs the same arrivals time the capture, so the block's setup
counts from the late end and its hold from the early end, which is the
lenient way round. The models read the outputs worse than the block by the
same amounts.

Fix
---

``flow/views.tcl`` asks ``at_mean_arrival`` for each clock's register right
after the constraints are read, since after ``read_spef`` the choice can fall
on another register, and records that register's early and late arrival for
clock slews of 0 to 320 ps. ``scripts/refer_model.py`` then adds to every setup
table of an input the late arrival less the midpoint of the model's own
``clk`` or ``pclk`` insertion, and to every hold table the midpoint less the
early arrival, at the table's clock slew, with 0.5 ps more. The clock-to-output
arcs, ``rst_n``, ``presetn`` and the clock arcs are left as written. Moving
the clock-to-output arcs as well would copy the block's lenient capture into
the model. A trial that did so brought the ``prs_`` outputs only from -21.6 to
-18.8 ps at SS, because the early and late arcs, which the wrapper derates,
crossed over.

=========== ================================== ==========================
Corner      ``clk``, late less midpoint /      ``pclk``, the same
            midpoint less early, slews 0 to
            320 ps
=========== ================================== ==========================
SS          +21.5 to +23.8 / +20.7 to +22.9    +4.4 to +6.5 / +3.5 to +5.7
TT          +16.2 to +17.8 / +13.0 to +14.6    +3.4 to +4.9 / +2.6 to +4.1
FF          +9.2 to +10.4 / +13.6 to +14.8     +2.8 to +3.9 / +2.1 to +3.2
=========== ================================== ==========================

``make check-views-timing`` now also fails where any port reads better in the
model than in the block by more than 0.5 ps, input and output, setup and
hold, at every corner. On the views of release 1.1 it failed input setup and
hold at all three corners (911 inputs for setup and 888 for hold, up to
+21.6 ps). ``make check-views-ports-bad`` holds it to an excerpt of that
read-back.

Results
-------

Worst slack of each port group, model less block, with the model's port
delays counted from the midpoint of its insertion (the check's comparison
table, in ps):

====== ======= ==== ============ ============ ============ ============
Corner Group   Dir  Setup 1.1    Setup now    Hold 1.1     Hold now
====== ======= ==== ============ ============ ============ ============
SS     prs\_   in   +21.5        -0.6         +20.6        -0.5
SS     prs\_   out  -21.6        -21.6        -21.0        -21.0
SS     key\_   in   +21.4        -0.6         +20.6        -0.6
SS     key\_   out  -21.9        -21.9        -20.8        -20.8
SS     wb\_    in   +21.5        -0.5         +20.6        -0.5
SS     wb\_    out  -22.1        -22.1        -20.8        -20.8
SS     dp\_    in   +21.6        -0.5         +20.5        -0.7
SS     dp\_    out  -21.8        -21.8        -20.8        -20.8
SS     apb\_   in   +4.0         -0.8         +3.1         -0.9
SS     apb\_   out  -4.5         -4.5         -3.4         -3.4
SS     scan\_  in   +21.5        -0.5         +9.0         -0.6
SS     scan\_  out  -21.7        -21.7        -20.7        -20.7
TT     prs\_   in   +16.2        -0.5         +13.1        -0.4
TT     prs\_   out  -16.2        -16.2        -13.2        -13.2
TT     key\_   in   +16.1        -0.6         +13.2        -0.4
TT     key\_   out  -16.4        -16.4        -13.2        -13.2
TT     wb\_    in   +16.1        -0.6         +13.2        -0.4
TT     wb\_    out  -16.3        -16.3        -13.2        -13.2
TT     dp\_    in   +16.1        -0.6         +13.1        -0.4
TT     dp\_    out  -16.5        -16.5        -13.2        -13.2
TT     apb\_   in   +3.2         -0.7         +2.0         -1.1
TT     apb\_   out  -3.5         -3.5         -2.5         -2.5
TT     scan\_  in   +16.1        -0.6         +2.7         -0.4
TT     scan\_  out  -16.4        -16.4        -13.1        -13.1
FF     prs\_   in   +9.3         -0.4         +13.7        -0.4
FF     prs\_   out  -9.5         -9.5         -13.7        -13.7
FF     key\_   in   +9.2         -0.5         +13.7        -0.4
FF     key\_   out  -9.5         -9.5         -13.8        -13.8
FF     wb\_    in   +9.3         -0.5         +13.7        -0.4
FF     wb\_    out  -9.5         -9.5         -13.8        -13.8
FF     dp\_    in   +9.3         -0.4         +13.6        -0.6
FF     dp\_    out  -9.5         -9.5         -13.7        -13.7
FF     apb\_   in   +2.5         -0.8         +2.0         -0.5
FF     apb\_   out  -2.9         -2.9         -2.1         -2.1
FF     scan\_  in   +9.3         -0.5         +2.9         -0.5
FF     scan\_  out  -9.4         -9.4         -13.8        -13.8
====== ======= ==== ============ ============ ============ ============

Port by port, as the check reports it:

.. code-block:: text

   PASS ports:SS:input_setup: 911 inputs, model less block -3.8 (apb_paddr[9]) to -0.4 ps (wb_index[28]), limit +0.5 ps
   PASS ports:SS:input_hold: 911 inputs, model less block -15.5 (apb_paddr[9]) to -0.4 ps (wb_index[38]), limit +0.5 ps
   PASS ports:SS:output_setup: 1094 outputs, model less block -22.1 (dp_data[100]) to -4.4 ps (apb_prdata[9]), limit +0.5 ps
   PASS ports:SS:output_hold: 1094 outputs, model less block -21.1 (scan_out[10]) to -3.4 ps (scan_out[15]), limit +0.5 ps
   PASS ports:TT:input_setup: 911 inputs, model less block -2.0 (apb_paddr[3]) to -0.4 ps (apb_pwdata[4]), limit +0.5 ps
   PASS ports:TT:input_hold: 911 inputs, model less block -10.7 (apb_paddr[9]) to -0.3 ps (wb_index[36]), limit +0.5 ps
   PASS ports:FF:input_setup: 911 inputs, model less block -2.7 (apb_paddr[3]) to -0.4 ps (wb_data[91]), limit +0.5 ps
   PASS ports:FF:input_hold: 911 inputs, model less block -7.9 (apb_paddr[3]) to -0.4 ps (wb_index[4]), limit +0.5 ps
   30 passed, 0 failed

The written models are those of release 1.1 byte for byte before the
referral, and the abstract is unchanged (``check-views-lef`` 15 passed).

Commands
--------

In a build folder holding a copy of the release 1.1 database, with the final
files marked as up to date so that no earlier stage ran, the read-back was
first run on the views of release 1.1 and then on the views written again::

   make check-views-timing BUILD=build/genoa_phv VIEW_THREADS=3
   make views BUILD=build/genoa_phv THREADS=4 \
     -o build/genoa_phv/final/final.odb -o build/genoa_phv/final/genoa_phv.spef \
     -o build/genoa_phv/final/final.gds -o build/genoa_phv/final/genoa_phv.v \
     -o build/genoa_phv/final/final.def
   make check-views-timing check-views-lef BUILD=build/genoa_phv VIEW_THREADS=3
   make check-views-ports-bad check-views-timing-bad check-views-lef-bad BUILD=build/genoa_phv

Each corner's session took 12 to 18 s and the read-back about 3 minutes.

Not checked
-----------

The 23 APB inputs whose hold reads 14.3 to 15.5 ps worse in the model at SS
(for example ``apb_paddr[9]``) were already 10.4 to 11.6 ps worse in release
1.1. The
router warns that its model leaves out exceptions with ``-to``, and the
``pclk`` to ``clk`` hold false path is one, but the cause was not traced.
``rst_n`` and ``presetn`` have no port delay, their bounds ignore the clock
latency, and they are not compared. The references were measured with
``set_input_transition`` on the clock ports, and only the slew of 0 ps was
timed in the read-back. No whole sign-off was run, because nothing that it
reads changed, and the views were not rebuilt in a clean clone.
