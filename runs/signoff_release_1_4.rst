Whole sign-off of release 1.4 (functional ECO 1)
================================================

``make signoff SIGNOFF_LEVELS=genoa_phv_eco1 THREADS=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit 8314f87, with an empty build folder and the locked
limits beside the clone, so that the lock check applied. Make rebuilt release
1.3's database (flow to GDS in 15 minutes), checked its final DEF against the
checksum in ``eco/start.md5`` (210929d2feb00e73e72119f15de434f7, that of
``signoff_release_1_3``), applied functional ECO 1 to it (synthesis of the
patched RTL, netlist update, repair, routing, final database and GDS in 9
minutes), and ran the sign-off of ``genoa_phv_eco1`` (48 minutes) and the ECO's
own checks (24 minutes). This is the final run of release 1.4. Its ECO is that
of trial ``eco1_ready_fix`` (``runs/eco1_trials.rst``), whose figures it
repeats.

Release 1.3 has no spare cells, so this is an all-layer ECO: new cells are
placed in free sites and every metal layer may be rerouted. Neither the base
layers nor the logic are kept by the ``[frozen]`` table, which keeps the
ports, pins, pin order, outline, placement and clock tree.

.. image:: signoff_release_1_4.png
   :width: 480

The picture (``make eco-picture``) shows the die with the macros, the 17 new
registers in yellow, the 182 other new cells in green and the 27 start cells
with a pin on another net in magenta. The upper group is the select compare
beside the key unit (x = 106 to 111 um, y = 94 to 99 um), with the event
register below it at (101.8, 81.8) um; the middle group is the counter and its
increment (x = 95 to 102 um, y = 40 to 62 um); the lower group is the decode
of 0x210 and the read mux at the APB read register (x = 87 to 95 um, y = 4 to
20 um), where 18 of the rewired start cells are read-mux gates. One new gate
stands apart, at (73.2, 134.7) um. Positions are those of the final DEF.
``signoff_release_1_4_zoom.png`` is the area of the change at a larger scale,
and ``signoff_release_1_4_units.png`` the final cells coloured by unit.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  structure    7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  frozen       7 of 7 items passed, 463 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  electrical   13 of 13 items passed, 522 s
   PASS  slack        36 of 36 items passed, 538 s
   PASS  corners      11 of 11 items passed, 554 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  crossings    7 of 7 items passed, 625 s
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  coverage     3 of 3 items passed, 785 s
   PASS  macros       11 of 11 items passed, 785 s
   PASS  bench        16 of 16 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1567 s
   PASS  power        4 of 4 items passed, 2176 s
   PASS  routing      6 of 6 items passed, 2407 s
   PASS  ir           2 of 2 items passed, 2566 s
   PASS  gatesim      24 of 24 items passed, 2718 s
   PASS  drc          3 of 3 items passed, 2809 s
   PASS  exceptions   3 of 3 items passed, 2830 s
   PASS  constrained  19 of 19 items passed, 2830 s
   PASS  clocks       16 of 16 items passed, 2830 s
   PASS  sdc          21 of 21 items passed, 2835 s
   PASS  mutants      2 of 2 items passed, 2863 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS genoa_phv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run was recorded, and ``runs/signoff.csv`` holds its figures under
``genoa_phv_eco1`` (written by the sign-off command).

Frozen table and goals:

.. code-block:: text

   frozen  ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   frozen  placement 0 changes (frozen.except allows 1); clock_tree 0 changes (frozen.except allows 17)
   frozen  listed: 0 frozen.except names that match no change
   goals   cells_added 199 (at most 260); cells_removed 1 (at most 1); cells_resized 4 (at most 27)
   goals   cells_moved 0 (at most 27); nets_rerouted 462 (at most 1300)
   goals   bench_packet_interval_cycles 4 (at most 4); bench_key_latency_cycles 5 (at most 7)
   goals   die_area_um2 31881 (at most 34464)

The 199 added cells are the patch's 153 gates and 17 registers, and 29 cells
of the repair on global routes: 8 slew buffers, 19 setup buffers and 2 hold
buffers. The repair on extracted wires after detailed routing found nothing
to do (setup +97.0 ps and hold +10.8 ps, against its margins of 5 and 10 ps).
The removed cell is the gate ``_068082_``, which the netlist update found dead.
The four resized cells are rewired start cells at the APB read register. The
setup repair took three read-mux gates (AO32x1) to SLVT and one decode gate
from AND2x2 to AND2x4.

Worst paths in sign-off:

.. code-block:: text

   setup, func SS:  dp_ready (input) -> u_deparser.u_output.u_skid_gate.u_icg/ENA   +109.2 ps
   setup, shift SS: u_config.u_apb_slave.request_address[3]$_DFFE_PP_ -> u_config.acknowledge_rdata[1]$_DFFE_PP_   +109.7 ps
   hold, func FF:   u_deparser.u_output.dp_data[428]$_SDFF_PP0_ -> u_deparser.u_output.dp_data[426]$_SDFF_PP0_/SI   +10.5 ps
   clock slew, TT:  u_config.u_counters.g_counter[4].count[0]$_SDFFE_PP0P_/CLK   51.4 ps (limit 60)
   slew, SS:        _069737__eco13923/A2   256.1 ps (limit 320)

The shift worst path is the APB read crossing, under its 943 ps maximum delay
in both modes. The decode of 0x210 and the counter's bits join the read mux of
``acknowledge_rdata[15:0]``, and that crossing fell from +163.6 ps in release
1.3 to +109.7 ps, 0.5 ps above the block's worst path. The worst slew is at
an input of a new gate of the select compare beside the key unit.

Before and after
----------------

================================== ==================== ====================
Figure                             signoff_release_1_3  signoff_release_1_4
================================== ==================== ====================
cells added, removed, resized,     \-                   199, 1, 4, 0
moved (sign-off's frozen figures)
nets rerouted                      \-                   462
setup, func SS / TT / FF           +109.5 / +193.4 /    +109.2 / +193.9 /
                                   +241.5 ps            +241.5 ps
setup, shift SS / TT / FF          +163.6 / +401.0 /    +109.7 / +371.5 /
                                   +521.2 ps            +513.8 ps
hold SS / TT / FF, both modes      +29.6 / +17.3 /      +29.6 / +17.3 /
                                   +10.5 ps             +10.5 ps
insertion (own check)              221.9 to 314.9 ps    221.9 to 315.0 ps
                                   over 13,409 sinks    over 13,426 sinks
clock skew, port registers, clock  36.5, 24.7, 45.1 ps  37.4, 24.5, 51.4 ps
slew
power at SS, workload              99.38 mW             99.40 mW
  the logic without the macros     21.26 mW             21.28 mW
  registers, logic, clock tree     9.0, 8.9, 3.3 mW     9.1, 8.9, 3.3 mW
  leakage                          1.41 mW              1.42 mW
wire length                        697,453 um           700,333 um
cell area (sign-off)               10,592.4 um2         10,614.9 um2
cells at the end                   66,277               66,475
registers (scan flops)             13,476               13,493
hold buffers that functional ECO   \-                   2
1 added
static drop at SS                  1.01% (6.4 mV)       1.01% (6.4 mV)
SLVT share (own check)             3.9% (2,568)         3.9% (2,579)
router and sign-off DRC markers    0 and 0              0 and 0
================================== ==================== ====================

The ECO added 0.21% of cell area and 0.41% of wire, and 0.02 mW. The hold
buffers of release 1.3's own routed repair stage (378) are unchanged; the
functional ECO added 2, both on the new logic. The worst clock-pin slew is now
at the new counter's leaf, which took four new registers (28 loads); its
insertion stays inside release 1.3's range.

Legs of the event
-----------------

``make eco-legs`` times the three legs that the plan budgets (plan,
Functional ECO 1, Distance and timing budget) at SS on sign-off's parasitics,
with the functional constraints:

.. code-block:: text

   select_to_event   setup    292.1 ps  u_key_unit.select_q[18]$_DFFE_PP_/QN -> u_key_unit.select_error_q$_SDFF_PP0_/D
   select_to_event   hold     239.6 ps  u_key_unit.select_q[3]$_DFFE_PP_/QN -> u_key_unit.select_error_q$_SDFF_PP0_/D
   event_to_counter  setup    422.7 ps  u_key_unit.select_error_q$_SDFF_PP0_/QN -> u_config.u_counters.g_counter[4].count[10]$_SDFFE_PP0P_/D
   event_to_counter  hold     124.6 ps  u_key_unit.select_error_q$_SDFF_PP0_/QN -> u_config.u_counters.g_counter[4].count[12]$_SDFFE_PP0P_/D
   counter_to_read   setup    432.4 ps  u_config.u_counters.g_counter[4].count[11]$_SDFFE_PP0P_/QN -> u_config.acknowledge_rdata[11]$_DFFE_PP_/D
   counter_to_read   hold     184.2 ps  u_config.u_counters.g_counter[4].count[6]$_SDFFE_PP0P_/QN -> u_config.acknowledge_rdata[6]$_DFFE_PP_/D
   any_to_counter    setup    214.1 ps  u_config.u_apb_slave.request_address[4]$_DFFE_PP_/QN -> u_config.u_counters.g_counter[4].count[11]$_SDFFE_PP0P_/D
   any_to_counter    hold     124.6 ps  u_config.u_counters.g_counter[4].count[12]$_SDFFE_PP0P_/QN -> u_config.u_counters.g_counter[4].count[12]$_SDFFE_PP0P_/D

Each leg keeps 290 ps or more of setup slack, so no pipeline stage beyond the
event register was needed, as the plan expected. The counter's worst input is
the APB clear decode, a crossing under the 943 ps maximum delay. The report
was run after the sign-off, in the same clone, with ``scripts/eco_legs.tcl``
and the make rule of commit 882ea8a. ``make eco-legs-bad`` at 882ea8a read
release 1.3's layout, which has no event register, and stopped as it must
(``eco_legs: event has 0 registers, want 1``). That layout was rebuilt there
by ``make gds``, and its final DEF again had the checksum of ``eco/start.md5``.

Own checks
----------

.. code-block:: text

   PASS insertion:limit: 13426 sinks, latency 221.9 to 315.0 ps, worst u_deparse_fetch.g_buffer[0].last_bytes_q[1]$_DFF_P_/CLK, limit 350 ps
   PASS insertion:tree: largest clock net drives 28 loads (at u_config.u_counters.g_counter[4].count[0]$_SDFFE_PP0P_/CLK), at most 100 in a built tree
   PASS start:utilization: 47.93% (cells, taps and macros over a 197.964 x 152.280 um core), target 48.0% within 1.0 point
   PASS final:unchanged: same die as at the start of placement
   PASS final:slvt: 2579 SLVT of 66475 cells (fill, decap and taps aside), 3.9%, limit 35%
   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles
   scan_shift: PASS, 16 chains, 13493 scan flops, 1301 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1240 clk edges and 114 pclk edges after reset
   eco-equivalence-rtl: build/genoa_phv_eco1/final/genoa_phv.v equals the patched RTL, through its synthesized netlist, in 66 s
   eco-equivalence-base: build/genoa_phv_eco1/final/genoa_phv.v equals build/genoa_phv/final/genoa_phv.v off the ECO's registers in 30 s
   eco-equivalence-bad: the check fails at u_config.u_counters.g_counter[3].count[0] as it must, in 24 s
   eco-views-lef-equal: the ECO's abstract equals release 1.3's
   eco-own-checks: every check passed

The scan shift ran on the ECO's final netlist through all 16 chains, with the
17 new registers in chains 5 to 8. The four-state run (``xcheck``) ran on the
patched RTL. The sustained rate is the sign-off bench's figure (4.0 cycles a
packet), and the key latency 5 cycles.

The RC slack correlation and the stage margins are results of the base flow's
stages (global route against extraction, and each stage's loss), which the ECO
does not run again. They were not measured on this incremental layout. Release
1.3's figures stand for the base, where the RC slack correlation stays open
(``signoff/pending``).

Function
--------

The sign-off's bench ran the patched testbench's 16 items and its gate-level
simulation 24, with 100% of lines and branches. Its mutants caught 28 of 30
(93.3%, bar 85%) and 20 of 20 control mutants (bar 70%). The survivors are
mutant 7 (a vector bank's read enable stuck at 1, kept as equivalent since
release 1.1) and mutant 24 (bit 2 of ``select_q[77]`` inverted in the select
compare; at N = 24 a five-bit select of 24 to 31 has bits 4 and 3 set, so bit
2 does not decide the compare, and the mutant is equivalent at this size). The
bench record of the ECO is ``runs/eco1_function.rst``.

Views
-----

``make eco-views`` and their read-back ran in the same clone as part of the
own checks: the abstract 15 passed, the timing models 51 passed, 0 failed, at
0 ps and at the tree's slew at the port registers (63.1 ps on ``clk`` and
18.1 ps on ``pclk`` at SS). The models were written one corner a session
(SS setup +96.1 and hold +30.1 ps, TT +200.3 and +17.9 ps, FF +246.1 and
+10.8 ps, on the flow's extraction). No port reads better in a model than in
the block:

.. code-block:: text

   PASS ports:SS:input_hold: 911 inputs, model less block -15.7 (apb_paddr[9]) to -0.4 ps (wb_index[39]), limit +0.5 ps
   PASS ports:SS:tree:input_hold: 911 inputs, model less block -15.6 (apb_paddr[3]) to -0.4 ps (prs_data[348]), limit +0.5 ps
   PASS ports:SS:tree:output_setup: 1094 outputs, model less block -29.5 (dp_data[57]) to -4.5 ps (apb_pslverr), limit +0.5 ps

The ECO's LEF equals release 1.3's, which the same run wrote again from the
rebuilt base.

CI
--

``bash .ci/run`` with an empty ``HOME`` in a fresh clone of 8314f87, the
release commit, gave 12 passed and 0 failed in 1,072 s, beside the final run
at a lower priority. The commits after it add ``make eco-legs``, a guard
that stops make when the ECO's build folder is the base's, and documents.
On 18bdd63, the commit of this record, ``bash .ci/run`` gave 12 passed and 0
failed in 898 s.

A report run with ``ECO_BUILD`` set to the base's folder had rebuilt
release 1.3's database in the final run's clone from the patched RTL, after
the run and its records were complete, which the guard now prevents.

Rebuild at the record's commit
------------------------------

``make signoff THREADS=8`` (both levels, without ``--record``) in a fresh
clone of 18bdd63 with the lock beside it rebuilt release 1.3's final DEF with
the checksum of ``eco/start.md5`` and the ECO's final DEF with the checksum of
this run (83d9ec905a09295225f2e15399c29a92). It gave ``SIGNOFF PASS
genoa_phv: 29 passed`` and ``SIGNOFF PASS genoa_phv_eco1: 30 passed``, whose
record check compared the 17 recorded figures and passed. Every own check of
both levels passed except release 1.3's RC slack correlation (146 of 1,188,
as on ``signoff_release_1_3``), so make ended with its error status.
