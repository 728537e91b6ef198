Whole sign-off of release 1.1
=============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
ef4cded, with an empty build folder and the locked limits beside the clone,
so that the lock check applied. The flow took 19 minutes, the sign-off 56 and
the own checks 17. This is the final run of release 1.1. It rebuilt the
layout of ``trial_two_buffer`` bit for bit (equal final DEFs), whose commit
differs from ef4cded in documents and a make target only.

.. image:: signoff_release_1_1.png
   :width: 480

Changes since ``signoff_release``:

* The deparse path holds two record buffers that the packer reads in place,
  4,110 flops against 7,788 (plan, section Deparser).
* The core is derived again by the specification's rule from the new netlist:
  197.964 x 152.280 um, 47.93% at the start of placement.
* Global route repairs setup to its 90 ps margin and 5 ps more.
* The testbench, the margin table and the RC values are those of release 1.0.

========================================= =================== ===================
Figure                                    signoff_release     signoff_release_1_1
========================================= =================== ===================
lock check                                passes              passes
setup, func SS / TT / FF (sign-off)       +113.7 / +197.9     +126.7 / +206.9
                                          / +244.0 ps         / +253.7 ps
setup, shift SS (sign-off)                +166.0 ps           +173.8 ps
hold, worst over modes and corners        +9.6 ps (FF)        +9.7 ps (FF)
registers                                 17,154              13,476
cells at synthesis, placement, the end    61,044, 67,655,     54,791, 61,478,
                                          77,404              69,443
hold buffers (clock tree, global route,   6,354, 1,086,       5,119, 920, 1,118
ECO)                                      1,354
cell area (sign-off)                      12,230 um2          10,827 um2
die area                                  34,463.6 um2        31,880.6 um2
utilization                               52.5%               52.2%
wire length                               720,453 um          689,137 um
power at SS, workload                     101.1 mW            99.4 mW
  registers, logic, clock tree            10.7, 9.0, 3.5 mW   9.0, 9.0, 3.3 mW
  macros (Liberty, estimate)              78.0 mW             78.1 mW
static drop at SS                         0.83% (5.2 mV)      1.02% (6.4 mV)
clock skew, port registers, clock slew    30.8, 15.8, 49.8 ps 21.2, 10.6, 46.4 ps
insertion (own check)                     262.7 to 307.9 ps   271.7 to 296.1 ps
router and sign-off DRC markers           0 and 0             0 and 0
RC slack correlation, endpoints over      89 of 1,174         336 of 1,381
25 ps
RC capacitance                            +0.18%              -0.29%
stage margins, least to spare             39.6 ps             33.5 ps
========================================= =================== ===================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 861 s
   PASS  electrical   13 of 13 items passed, 1141 s
   PASS  slack        36 of 36 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 1517 s
           note: not a full proof: 8 of 42912 compare points rest on 20000 random cycles (u_deparse_fetch.u_prefix_count.g_group_below[4].count_q[1], ...)
   PASS  routing      6 of 6 items passed, 1887 s
   PASS  power        4 of 4 items passed, 1895 s
   PASS  gatesim      24 of 24 items passed, 2252 s
   PASS  ir           2 of 2 items passed, 2265 s
   PASS  drc          3 of 3 items passed, 2629 s
           note: the deck ran on 68 of the die's 336 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2656 s
           note: survivor 7 (all): rtl/phv_vector_store.sv:40: u_vector_store.deparse_read stuck at 1 in 'key_read || deparse_read', in the logic of u_vector_store.read_enable_q
   PASS  clocks       16 of 16 items passed, 3329 s
   SIGNOFF PASS genoa_phv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was recorded, and ``runs/signoff.csv`` holds its figures (written by
the sign-off command). The bench (12 runs), coverage (595 of 595 lines, 223
of 223 branches) and mutants (29 of 30 and 20 of 20) pass on the unchanged
testbench. The seed 2 draw, run apart with ``signoff run --only mutants
--seed 2``, catches 29 of 30 and 19 of 20, with the two survivors of release
1.0's seed 2 draw. The rtl check proved every compare point but 8, the kept
counts of the fetch's prefix count, which rest on 20,000 random cycles. The
project's own equivalence check proves the netlist of global placement,
those registers included, equal to the RTL (``make equivalence``).

Worst paths in sign-off:

.. code-block:: text

   setup, func SS: dp_ready (input) -> u_deparser.u_output.u_skid_gate.u_icg/ENA   +126.7 ps
   hold, func FF:  u_deparser.u_output.dp_data[105]$_SDFF_PP0_ -> u_deparser.u_output.dp_data[113]$_SDFF_PP0_/SI   +9.7 ps

Power fell by 1.7 mW, all of it in the logic (23.2 to 21.3 mW): the deparse
path clocks fewer record copies. The macros' 78 mW, from their typical
Liberty views on the workload, are unchanged, and they dominate. The static
drop rose from 0.83% to 1.02% on the smaller grid, within the 2%.

Own checks
----------

.. code-block:: text

   PASS insertion:limit: 13409 sinks, latency 271.7 to 296.1 ps, worst u_key_unit.partial_q[236]$_DFF_P_/CLK, limit 350 ps
   PASS start:utilization: 47.93% (cells, taps and macros over a 197.964 x 152.280 um core), target 48.0% within 1.0 point
   PASS final:unchanged: same die as at the start of placement
   PASS final:slvt: 2146 SLVT of 69443 cells (fill, decap and taps aside), 3.1%, limit 35%
   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles
   FAIL correlation:slack: 1381 endpoints (the 1000 worst at either), global route minus extracted -67.1 to +41.8 ps, mean -9.6, limit 25 ps; 336 over
   PASS correlation:capacitance: 70185 nets, 124.76 pF at global route against 125.12 pF extracted, -0.29%, limit 5%
   path_changes: 52 of 336 endpoints have a cell added, removed or resized after global route on their worst path
   PASS margins:synthesis:data: 15929 endpoints, largest loss 408.2 ps, margin 545 ps
   PASS margins:synthesis:clock_gate: 94 endpoints, largest loss 336.7 ps, margin 485 ps
   PASS margins:placement:data: 29421 endpoints, largest loss 189.3 ps, margin 295 ps
   PASS margins:placement:clock_gate: 94 endpoints, largest loss 270.7 ps, margin 320 ps
   PASS margins:clock_tree:data: 29421 endpoints, largest loss 123.3 ps, margin 170 ps
   PASS margins:clock_tree:clock_gate: 94 endpoints, largest loss 7.4 ps, margin 80 ps
   PASS margins:global_route:data: 29421 endpoints, largest loss 48.2 ps, margin 90 ps
   PASS margins:global_route:clock_gate: 94 endpoints, largest loss 16.5 ps, margin 50 ps
   scan_shift: PASS, 16 chains, 13476 scan flops, 1293 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1166 clk edges and 107 pclk edges after reset

Every -bad demonstration failed as it must.

Stage margins
-------------

Release 1.0's table, unchanged, held on a design that set none of it. Every
class passes with 33.5 ps or more to spare (global-route clock gates: 16.5
ps against 50). No class lost more than the largest loss of release 1.0's
runs. The global-route gates came closest to it (16.5 against 17.2 ps) and
the clock-tree data next (123.3 against 139.0 ps, at a write-back buffer
register). No revised table was needed.

RC correlation
--------------

The correlation misses on 336 endpoints, against 89 on ``signoff_release``,
while total capacitance lies within 0.3% of extraction. 205 of them are the
slot manager's deparse queue entries (``deparse_store``), which share their
write enables and data, so one estimate error counts many times. The rest lie
at the deparse outputs (42), the vector store's write data (29), the
write-back's input data (23) and elsewhere (37). 52 have a cell added,
removed or resized after global route on their path, and 284 none. Global
route is pessimistic on average (mean -9.6 ps), and the worst miss is the
head banks' address (-67.1 ps). The RC values were fitted again on
``trial_two_buffer`` and not committed (its record gives why), and no new
estimate was tried, as this release asked. The row stays in
``signoff/pending`` with this figure.

Not run: a second layout of release 1.1 with another global-route seed, so
the margins' allowance rests on release 1.0's runs.

``bash .ci/run`` in a fresh clone of ee79f46 with an empty HOME gave 9
passed, 0 failed in 828 s. The commits after ef4cded change documents and
records only.
