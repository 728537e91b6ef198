Whole sign-off with a 10 ps hold margin in the ECO
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
a580c69, with an empty build folder. The only change from
``signoff_clock_rc`` is the ECO's hold margin, raised from 3 to 10 ps. The
block had left sign-off with +6.0 ps of hold at FF, and flat timing at the
chip level can read hold inside a block several ps worse than the block's own
timing does. The flow took 11 minutes and the sign-off 57, and this is the
final run of the block.

.. image:: signoff_hold_margin.png
   :width: 480

Every stage up to the ECO rebuilt that of ``signoff_clean``. The ECO added
1,374 hold buffers and routed them without a violation:

========================================= ================ ===================
Figure                                    signoff_clock_rc signoff_hold_margin
========================================= ================ ===================
hold buffers added in the ECO             0                1,374
setup, func SS / TT / FF (sign-off)       +114.5 / +197.9  +114.1 / +197.8
                                          / +242.4 ps      / +243.6 ps
setup, shift SS (sign-off)                +163.2 ps        +163.2 ps
hold, worst over modes and corners        +6.0 ps (FF)     +9.8 ps (FF)
placed cells at the end                   76,101           77,475
cell area (sign-off)                      12,123 um2       12,232 um2
power at SS, workload                     101.0 mW         101.1 mW
wire length                               719,483 um       720,435 um
========================================= ================ ===================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 880 s
   PASS  electrical   13 of 13 items passed, 874 s
   PASS  power        4 of 4 items passed, 1369 s
   PASS  gatesim      24 of 24 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 1841 s
   PASS  routing      6 of 6 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 2055 s
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2094 s
   PASS  clocks       16 of 16 items passed, 3429 s
   SIGNOFF PASS genoa_phv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Clock insertion (262.1 to 308.9 ps), skew (31 ps), the port registers' spread
(16 ps), clock slew (49.5 ps at TT) and static drop (0.83%, 5.2 mV) are those
of ``signoff_clock_rc``. The run was recorded, and ``runs/signoff.csv`` holds
its figures.

The project's own checks (``make -k own-checks``, within ``make signoff``):

.. code-block:: text

   PASS insertion:limit: 17087 sinks, latency 262.1 to 308.9 ps, limit 350 ps
   PASS start:utilization: 47.91% (cells, taps and macros over a 206.064 x 158.490 um core), target 48.0% within 1.0 point
   PASS final:slvt: 403 SLVT of 77475 cells (fill, decap and taps aside), 0.5%, limit 35%
   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles
   flow's timer on the same endpoints: global route minus extracted -72.2 to +27.5 ps, mean -10.3, 169 over 25 ps (not judged)
   FAIL correlation:slack: 1154 endpoints (the 1000 worst at either), global route minus extracted -72.2 to +27.7 ps, mean -6.4, limit 25 ps; 68 over
   PASS correlation:capacitance: 77975 nets, 130.21 pF at global route against 128.34 pF extracted, +1.46%, limit 5%
   PASS margins:synthesis:data: 19623 endpoints, largest loss 484.8 ps at u_deparser.vector_b[562]$_DFF_P_/D, margin 515 ps
   PASS margins:placement:clock_gate: 95 endpoints, largest loss 288.8 ps at u_key_unit.u_gather_gate.u_icg/ENA, margin 290 ps
   PASS margins:global_route:data: 36793 endpoints, largest loss 56.3 ps at u_head_store.g_bank[1].u_bank.u_macro/wd_in[117], margin 60 ps
   PASS margins:global_route:clock_gate: 95 endpoints, largest loss 16.7 ps at u_key_unit.u_gather_gate.u_icg/ENA, margin 20 ps
   scan_shift: PASS, 16 chains, 17154 scan flops, 1539 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1166 clk edges and 107 pclk edges after reset

Every -bad demonstration failed as it must. The slack correlation misses as
on ``signoff_clock_rc``, since the global route is the same. The stage
margins hold on a final layout that is not in their table, which no earlier
run had done. The test is a weak one, because every stage before the ECO is
that of ``signoff_clean``, whose losses set the table, and the placement
gates pass with 1.2 ps to spare.
