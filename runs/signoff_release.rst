Whole sign-off with the lock compared, on a global route of its own
===================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
af1f9c5, with an empty build folder and the locked limits beside the clone, so
that the lock check applied. The flow took 15 minutes, the sign-off 62 and the
own checks 20. This is the final run of the block and the run of release 1.0.

.. image:: signoff_release.png
   :width: 480

Changes since ``signoff_hold_margin``:

* The router's own commands stand behind procs in ``tools/pnr.tcl``. Synthesis,
  floorplan, placement and the clock tree rebuilt the databases of
  ``signoff_hold_margin`` bit for bit (equal DEFs up to ``cts/cts.def``).
* Global route draws another route (``route(global_seed)`` 1), so every
  database from global route on is new. The margin table and its allowance
  were committed before the run.
* The tables bench run rewrites masks and key selects while packets use them.
* The RC correlation estimates nets within 5 um from their pins, and the own
  checks report cell changes on the paths that it misses.

========================================= =================== ===================
Figure                                    signoff_hold_margin signoff_release
========================================= =================== ===================
lock check                                not applicable      passes
setup, func SS / TT / FF (sign-off)       +114.1 / +197.8     +113.7 / +197.9
                                          / +243.6 ps         / +244.0 ps
setup, shift SS (sign-off)                +163.2 ps           +166.0 ps
hold, worst over modes and corners        +9.8 ps (FF)        +9.6 ps (FF)
hold buffers added in the ECO             1,374               1,354
placed cells at the end                   77,475              77,404
cell area (sign-off)                      12,232 um2          12,230 um2
utilization                               52.5%               52.5%
wire length                               720,435 um          720,453 um
power at SS, workload                     101.1 mW            101.1 mW
static drop at SS                         0.83% (5.2 mV)      0.83% (5.2 mV)
clock skew, port registers, clock slew    31, 16, 49.5 ps     30.8, 15.8, 49.8 ps
insertion (own check)                     262.1 to 308.9 ps   262.7 to 307.9 ps
router and sign-off DRC markers           0 and 0             0 and 0
RC slack correlation, endpoints over      68 of 1,154         89 of 1,174
25 ps
RC capacitance                            +1.46%              +0.18%
stage margins                             pass, table set by  pass, held to a
                                          the same stages     table set before
========================================= =================== ===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1195 s
   PASS  slack        36 of 36 items passed, 1207 s
   PASS  power        4 of 4 items passed, 1998 s
   PASS  routing      6 of 6 items passed, 2327 s
   PASS  ir           2 of 2 items passed, 2341 s
   PASS  gatesim      24 of 24 items passed, 2399 s
   PASS  drc          3 of 3 items passed, 2907 s
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2912 s
           note: survivor 10 (all): rtl/phv_vector_store.sv:40: u_vector_store.deparse_read stuck at 1 in 'key_read || deparse_read', in the logic of u_vector_store.read_enable_q
   PASS  clocks       16 of 16 items passed, 3718 s
   SIGNOFF PASS genoa_phv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was recorded, and ``runs/signoff.csv`` holds its figures. The bench
(12 runs), coverage (608 of 608 lines, 228 of 228 branches) and mutants (29
of 30 and 20 of 20) pass with the new tables run.

Worst paths in sign-off:

.. code-block:: text

   setup, func SS: dp_ready (input) -> u_deparser.u_output.u_out_gate.u_icg/ENA
      arrival 887.1 ps, required 1000.7 ps, slack +113.7 ps
   hold, func FF:  u_deparser.u_output.dp_data[28]$_SDFF_PP0_ -> u_deparser.u_output.dp_data[58]$_SDFF_PP0_
      arrival 173.4 ps, required 163.8 ps, slack +9.6 ps

Own checks
----------

.. code-block:: text

   PASS insertion:limit: 17087 sinks, latency 262.7 to 307.9 ps, limit 350 ps
   PASS start:utilization: 47.91% (cells, taps and macros over a 206.064 x 158.490 um core), target 48.0% within 1.0 point
   PASS final:unchanged: same die as at the start of placement
   PASS final:slvt: 388 SLVT of 77404 cells (fill, decap and taps aside), 0.5%, limit 35%
   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles
   FAIL correlation:slack: 1174 endpoints (the 1000 worst at either), global route minus extracted -70.1 to +25.5 ps, mean -4.7, limit 25 ps; 89 over
   PASS correlation:capacitance: 77925 nets, 128.78 pF at global route against 128.55 pF extracted, +0.18%, limit 5%
   path_changes: 0 of 89 endpoints have a cell added, removed or resized after global route on their worst path
   PASS margins:synthesis:data: 19623 endpoints, largest loss 477.1 ps, margin 545 ps
   PASS margins:synthesis:clock_gate: 95 endpoints, largest loss 376.8 ps, margin 485 ps
   PASS margins:placement:data: 36793 endpoints, largest loss 185.1 ps, margin 295 ps
   PASS margins:placement:clock_gate: 95 endpoints, largest loss 279.8 ps, margin 320 ps
   PASS margins:clock_tree:data: 36793 endpoints, largest loss 73.0 ps, margin 170 ps
   PASS margins:clock_tree:clock_gate: 95 endpoints, largest loss 14.5 ps, margin 80 ps
   PASS margins:global_route:data: 36793 endpoints, largest loss 50.4 ps, margin 90 ps
   PASS margins:global_route:clock_gate: 95 endpoints, largest loss 4.1 ps, margin 50 ps
   scan_shift: PASS, 16 chains, 17154 scan flops, 1539 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1166 clk edges and 107 pclk edges after reset

Every -bad demonstration failed as it must.

Stage margins
-------------

Every class holds, with 39.6 ps or more to spare (global-route data: 50.4 ps
against 90). The table was committed at commit f564aed, before the run, from
pd_run2, ``signoff_clean``, ``grt_clock_spef`` and ``signoff_hold_margin``,
and was not changed after. The run shares its synthesis, floorplan, placement
and clock tree with ``signoff_clean``, ``signoff_clock_rc`` and
``signoff_hold_margin``, so the synthesis, placement and clock-tree classes
are tested only through the new final layout. From global route on, its
layout is in no run of the table, and the global-route classes lost 50.4 and
4.1 ps against 56.3 and 16.7 on ``signoff_hold_margin``. Two flow runs of the
same scripts made this layout before the run (a trial of the routing in a work
tree and a rebuild for the views' read-back). The table was written before
either of them started, and neither had its losses measured.

RC correlation
--------------

The correlation misses, on 89 endpoints where ``signoff_hold_margin`` missed
on 68. The endpoints over lie in the slot manager (26), the write-back (23),
the vector store's write data (21), the deparser (11) and elsewhere (8), as
before. None of them has a cell added, removed or resized on its path after
global route, so the misses are estimate error and not netlist change. On the
same layout, the route's own estimate alone gives 101 endpoints over (-70.4
to +23.4 ps, mean -7.1, capacitance +1.28%), so the estimate of short nets
from their pins gained 12 endpoints and brought capacitance within 0.2%. The
worst endpoints, ``u_writeback.buffer_hit[36]`` and ``[12]`` at -70.1 and
-69.4 ps, lie behind nets that global route and the router draw equally
long, on the same layers, with up to 40% less capacitance per um extracted
than the layer values give. Their neighbours are fewer than the average that
the values are fitted to, which a per-length estimate cannot see. The row
stays in ``signoff/pending`` with this figure.
