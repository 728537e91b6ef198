Whole sign-off of release 1.2
=============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
f74be07, with an empty build folder and the locked limits beside the clone,
so that the lock check applied. The flow took 13 minutes, the sign-off 45 and
the own checks 17. This is the final run of release 1.2. Its synthesis,
placement and clock tree are those of ``signoff_release_1_1``, rebuilt, and
its global route draws seed 3, which no run that set the estimate or the
margins drew.

.. image:: signoff_release_1_2.png
   :width: 480

Changes since ``signoff_release_1_1``:

* The global-route estimate of the checks scales each signal net's
  capacitance by the density of its route, and its clock values were fitted
  on ``signoff_release_1_1`` (``runs/rc_attempts.rst``, attempts 1 and 3).
* The stage margins were derived again from three global routes with that
  estimate, with an allowance of 25 ps.
* Global route draws seed 3. The RTL, testbench, constraints and every repair
  setting are those of release 1.1.

========================================= =================== ===================
Figure                                    signoff_release_1_1 signoff_release_1_2
========================================= =================== ===================
lock check                                passes              passes
setup, func SS / TT / FF (sign-off)       +126.7 / +206.9     +122.9 / +207.4
                                          / +253.7 ps         / +254.1 ps
setup, shift SS (sign-off)                +173.8 ps           +172.8 ps
hold, worst over modes and corners        +9.7 ps (FF)        +9.7 ps (FF)
cells at synthesis, placement, the end    54,791, 61,478,     54,791, 61,478,
                                          69,443              69,288
hold buffers (clock tree, global route,   5,119, 920, 1,118   5,119, 764, 1,150
ECO)
cell area (sign-off)                      10,827 um2          10,821 um2
utilization                               52.2%               52.2%
wire length                               689,137 um          689,744 um
power at SS, workload                     99.4 mW             99.4 mW
  registers, logic, clock tree            9.0, 9.0, 3.3 mW    9.0, 9.0, 3.3 mW
  macros (Liberty, estimate)              78.1 mW             78.1 mW
static drop at SS                         1.02% (6.4 mV)      1.02% (6.4 mV)
clock skew, port registers, clock slew    21.2, 10.6, 46.4 ps 20.4, 9.8, 46.3 ps
insertion (own check)                     271.7 to 296.1 ps   270.0 to 295.4 ps
SLVT share (own check)                    3.1%                3.0%
router and sign-off DRC markers           0 and 0             0 and 0
RC slack correlation, endpoints over      336 of 1,381        149 of 1,262
25 ps
RC range, mean                            -67.1 to +41.8,     -63.0 to +36.8,
                                          -9.6 ps             -11.4 ps
RC capacitance                            -0.29%              +0.41%
stage margins, least to spare             33.5 ps (1.0's      25.8 ps (1.2's
                                          table)              table)
========================================= =================== ===================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  bench        16 of 16 items passed, 571 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 850 s
   PASS  slack        36 of 36 items passed, 856 s
   PASS  rtl          7 of 7 items passed, 1398 s
           note: not a full proof: 8 of 42912 compare points rest on 20000 random cycles (u_deparse_fetch.u_prefix_count.g_group_below[4].count_q[1], ...)
   PASS  routing      6 of 6 items passed, 1831 s
   PASS  gatesim      24 of 24 items passed, 1948 s
   PASS  ir           2 of 2 items passed, 2173 s
   PASS  drc          3 of 3 items passed, 2376 s
   PASS  mutants      2 of 2 items passed, 2397 s
           note: survivor 7 (all): rtl/phv_vector_store.sv:40: u_vector_store.deparse_read stuck at 1 in 'key_read || deparse_read', in the logic of u_vector_store.read_enable_q
   PASS  clocks       16 of 16 items passed, 2690 s
   SIGNOFF PASS genoa_phv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was recorded, and ``runs/signoff.csv`` holds its figures (written by
the sign-off command). The other checks of the sign-off passed as in release
1.1: design, size, grid, structure, crossings, coverage (100% of lines and
branches), macros, parasitics, electrical, corners, power, exceptions,
constrained, sdc and goals.

Worst paths in sign-off:

.. code-block:: text

   setup, func SS: dp_ready (input) -> u_deparser.u_output.skid_valid$_SDFF_PP0_/D   +122.9 ps
   hold, func FF:  u_deparser.u_output.dp_data[105]$_SDFF_PP0_ -> u_deparser.u_output.dp_data[113]$_SDFF_PP0_/SI   +9.7 ps

Own checks
----------

.. code-block:: text

   PASS insertion:limit: 13409 sinks, latency 270.0 to 295.4 ps, worst u_key_unit.partial_q[236]$_DFF_P_/CLK, limit 350 ps
   PASS start:utilization: 47.93% (cells, taps and macros over a 197.964 x 152.280 um core), target 48.0% within 1.0 point
   PASS final:unchanged: same die as at the start of placement
   PASS final:slvt: 2101 SLVT of 69288 cells (fill, decap and taps aside), 3.0%, limit 35%
   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles
   FAIL correlation:slack: 1262 endpoints (the 1000 worst at either), global route minus extracted -63.0 to +36.8 ps, mean -11.4, limit 25 ps; 149 over
   PASS correlation:fitted: the run estimated with scripts/layer_rc_fitted.tcl
   PASS correlation:capacitance: 69998 nets, 125.28 pF at global route against 124.77 pF extracted, +0.41%, limit 5%
   path_changes: 41 of 149 endpoints have a cell added, removed or resized after global route on their worst path
   PASS margins:synthesis:data: 15929 endpoints, largest loss 410.1 ps, margin 460 ps
   PASS margins:synthesis:clock_gate: 94 endpoints, largest loss 344.2 ps, margin 370 ps
   PASS margins:placement:data: 29421 endpoints, largest loss 183.2 ps, margin 220 ps
   PASS margins:placement:clock_gate: 94 endpoints, largest loss 278.7 ps, margin 305 ps
   PASS margins:clock_tree:data: 29421 endpoints, largest loss 136.7 ps, margin 170 ps
   PASS margins:clock_tree:clock_gate: 94 endpoints, largest loss 2.6 ps, margin 55 ps
   PASS margins:global_route:data: 29421 endpoints, largest loss 50.8 ps, margin 80 ps
   PASS margins:global_route:clock_gate: 94 endpoints, largest loss 10.5 ps, margin 50 ps
   scan_shift: PASS, 16 chains, 13476 scan flops, 1293 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1166 clk edges and 107 pclk edges after reset

Every -bad demonstration failed as it must.

Stage margins
-------------

The table of release 1.2 held on a layout that set none of it from global
route on. The least spare is 25.8 ps, at the synthesis margin of the clock
gates (344.2 ps against 370), and the global-route data lost 50.8 ps against
80. Two classes lost a little more than the largest loss of the three runs
that set the table, within the allowance: the synthesis gates by 0.7 ps
(344.2 against 343.5 ps on ``trial_seed_2``) and the placement gates by
2.4 ps (278.7 against 276.3 ps).

RC correlation
--------------

The correlation misses on 149 endpoints, against 336 on
``signoff_release_1_1``, while total capacitance lies within 0.41% of
extraction. ``make rc-diagnose`` on this run's databases (in a check folder
of its own, ``CHECK_OUT`` set apart from the run's) splits them:

.. code-block:: text

   149 endpoints over 25 ps: sums and means of their parts (ps)
     launch            -707.6  mean   -4.7
     data             -2334.9  mean  -15.7
     capture_clock      436.0  mean    2.9
     paths with a cell added, removed or resized after global route: 41, of which 41 added or removed
   95 distinct nets or changed cells carry the 149 misses
   class         nets  endpoints (first carrier)
   clock            1                         13
   changed         41                         41
   high_fanout      8                         53
   long             7                          9
   medium          37                         32
   short            1                          1

* 41 read better at global route, each with an ECO hold buffer added on its
  path (the write-back's ``data_q`` and ``index_q`` registers and some
  ``dp_data`` outputs).
* 53 lie behind eight nets of 16 loads or more, such as net13540 (23 loads),
  which global route draws at 78.7 um and the router at 58.7 um, with 12.0 fF
  estimated against 9.9 fF extracted. Global route draws these nets 24 to
  51% longer than the router, more than the 20% or so that the layer values
  absorb.
* 13 lie behind the clock trunk ``clknet_leaf_0_clk``, whose resistance the
  estimate gives as 7.0 kohm against 5.1 kohm extracted, since global route
  puts 39% of it on M2 and M3 and the router runs 93% on M6 and M7 under its
  non-default rule.
* 42 lie behind 45 other nets, among them the long nets to the head banks'
  address pins (``u_head_store.g_bank[*].u_bank.u_macro/addr_in``, the worst
  misses at -63.0 ps).

The best figure of release 1.2 is 96 of 1,161 on ``trial_seed_4``, where 77
of the misses carry an ECO hold buffer.

CI
--

``bash .ci/run`` with an empty ``HOME`` in fresh clones gave 10 passed and 0
failed on f74be07, the release commit, and on 6665ec1, the commit of this
record and the documents (770 s).

Not checked
-----------

The rc-diagnose figures above were made on this run's databases in a check
folder apart from the run's own. The hand-off views were built after the
sign-off and are recorded in ``runs/views_release_1_2.rst``. Mutants were run
on the default draw only.
