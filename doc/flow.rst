Genoa-PHV implementation flow
=============================

Genoa-PHV is built by the project's own Tcl flow, one script per stage, each
saving a database that the next stage reads, driven by ``make``. Python
derives the set-up from the installed kit before synthesis and correlates the
estimates of each stage with sign-off afterwards. The tools that run each
stage are named in ``tools/README.rst``. This document gives the set-up and
what it tightens, the cell lists, the RC tables and the setup margins of the
stages, and the checks that hold the block to the targets that the sign-off
command does not measure.

Stages
------

Every stage writes its database and a DEF into its own folder under
``$(BUILD)`` (``build/genoa_phv`` by default). The DEF is the form that
OpenROAD and the sign-off command read.

============== ==================== ============================ ==============================
Stage          Target               Script                       Database
============== ==================== ============================ ==============================
kit set-up     ``make kit``         ``scripts/kit_setup.py``     ``kit/kit.tcl``,
                                                                 ``kit/layer_rc.tcl``
synthesis      ``make synth``       ``tools/synth.tcl``          ``synth/synth.v``
floorplan      ``make floorplan``   ``flow/floorplan.tcl``       ``floorplan/floorplan.odb``
global place   ``make gpl``         ``flow/global_place.tcl``    ``gpl/gpl.odb``
placement      ``make place``       ``flow/place.tcl``           ``place/place.odb``
clock tree     ``make cts``         ``flow/cts.tcl``             ``cts/cts.odb``
global route   ``make grt``         ``flow/grt.tcl``             ``grt/grt.odb``
detailed route ``make route``       ``flow/drt.tcl``             ``route/route.odb``
ECO            ``make eco``         ``flow/eco.tcl``             ``eco/eco.odb``
final          ``make final``       ``flow/final.tcl``           ``final/final.odb``,
                                                                 ``final/final.def``
GDS            ``make gds``         ``flow/gds.py``              ``final/final.gds``
views          ``make views``       ``flow/views.tcl``,          ``views/``
                                    ``scripts/refer_model.py``
============== ==================== ============================ ==============================

The floorplan stage places the macros, pins, taps and power grid and swaps the
flops for scan flops. Global placement stitches the chains by location.
Placement buffers the ports, repairs slew and capacitance with ``scan_en``
freed from its case analysis, repairs setup and legalizes. The clock tree
stage builds the tree, hangs each SRAM on it two levels above its nearest
leaf, stitches each chain again leaf group by leaf group
(``flow/scan_order.tcl``) and repairs. The clock tree and global route stages
repair both modes at every corner, each with its own setup and hold margin.
Global route repairs setup to 95 ps (``route(setup_margin)``), above its
stage margin, so that it leaves the stage with the slack that sign-off can
still take. ``make signoff`` rebuilds the level from the kit to the
GDS, runs the sign-off command and then ``make own-checks``.

The port registers are bound to strips along the edge of their port, and the
rest of the block is placed freely. The write-back can instead be bound to a
region above the vector bank row, under the north edge's write-back pins, sized
for its cells at the global placement's density (``floorplan(writeback_region)``
in ``flow/settings/floorplan.tcl``, or ``WRITEBACK_REGION=1`` for one build
folder). Its cells are its registers and the cells that synthesis left unnamed,
each given to the unit of most of its neighbours on short nets. A change of the
variable reruns the floorplan. The default is the free placement.

Kit set-up
----------

``scripts/kit_setup.py`` reads the platform's ``config.mk``, Liberty, LEF,
``setRC.tcl`` and extraction rules, and writes ``kit.tcl`` (lists and paths for
the stage scripts), ``kit.mk`` (Liberty lists for make) and ``layer_rc.tcl``
(the layer values). It stops with a message when a file or a value that it
needs is missing. It only tightens or removes, relative to the platform:

* Signals are routed on M2 to M7, the platform's lowest layer and the
  specification's highest. M8 and M9 carry only the power mesh, and M5 and M6
  the straps. Clock nets start at M4.
* The don't-use list is the platform's own, plus every flop that has no scan
  twin of the same clock edge, output and threshold, every latch except the
  clock gates, and every cell without a layout.
* All three thresholds are read. The SLVT share is held by a check (see below),
  not by the library list.
* Clock buffers are the LVT buffers of drive 4 and above, and hold buffers the
  two smallest RVT buffers.

The lists as generated for ``build/genoa_phv``:

================ ==============================================================
List             Cells
================ ==============================================================
don't-use        the platform's ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*`` and
                 ``ICG*``, then ``DFFHQx4`` and ``DFFLQx4`` (Q output, no scan
                 twin), ``DFFASRHQNx1`` (set and reset, no scan twin) and the
                 latches ``DHLx1`` to ``x3`` and ``DLLx1`` to ``x3``, each in
                 the three thresholds
clock buffers    ``BUFx4``, ``x4f``, ``x5``, ``x6f``, ``x8``, ``x10``, ``x12``,
                 ``x12f``, ``x16f`` and ``x24``, LVT
hold buffers     ``BUFx2`` and ``BUFx3``, RVT
scan twins       18 pairs, each plain flop to the smallest scan flop of the
                 same edge, output and threshold
================ ==============================================================

``SDF*`` and ``ICG*`` stay barred although the block contains both, because
neither synthesis nor repair may add them. The scan flops are swapped in after
the floorplan, and the clock gates are instantiated behind the
``phv_clock_gate`` wrapper.

Runs named here
---------------

The RC values, the margins and the results below come from these runs, each
kept with its timing under ``build/checks/`` and recorded in ``runs/``:

==================== ========= ============================================ ==================
Run                  Release   Layout                                       Sign-off command
==================== ========= ============================================ ==================
pd_run1              1.0       detailed route with 1,089 router violations  not run
pd_run2              1.0       detailed route with no violation left,       not run
                               final database written
signoff_clean        1.0       ``make signoff`` from a clean checkout       SIGNOFF PASS
grt_clock_spef       1.0       flow to the ECO, sign-off timing only        slack checks only
signoff_hold_margin  1.0       ``make signoff``                             SIGNOFF PASS
signoff_release      1.0       ``make signoff``, release 1.0                SIGNOFF PASS
trial_two_buffer     1.1       flow to GDS, own checks                      some checks only
signoff_release_1_1  1.1       ``make signoff``, release 1.1                SIGNOFF PASS
trial_grt_hold       1.2       flow to GDS from the tree of                 not run
                               signoff_release_1_1, hold repaired to 20 ps
                               at global route
trial_seed_2         1.2       flow to GDS from the tree of                 not run
                               signoff_release_1_1, global-route seed 2
trial_seed_4         1.2       the same, global-route seed 4                not run
signoff_release_1_2  1.2       ``make signoff``, release 1.2, seed 3        SIGNOFF PASS
trial_kit_hold_cells 1.3       flow to global route from the placement of   not run
                               signoff_release_1_2, hold repair limited to
                               the kit's hold list
trial_sram_levels    1.3       the clock tree stage alone, SRAMs two levels not run
                               ahead, the repair's own cells
trial_place_1_tail   1.3       flow to the final database from bae52ca,     not run
                               placement seed 1, global-route seed 3
trial_place_2_tail   1.3       the same, placement seed 2                   not run
trial_place_3        1.3       the same, placement seed 3, stopped at       not run
                               global route
trial_place_1        1.3       as trial_place_1_tail, from ce9b560          not run
trial_place_2        1.3       as trial_place_2_tail, from ce9b560          not run
signoff_scan_tail    1.3       ``make signoff`` from 89c23c7, whose scan    equiv, power, ir fail
                               reorder moved a functional buffer
signoff_release_1_3  1.3       ``make signoff``, release 1.3, placement     SIGNOFF PASS
                               seed 1, global-route seed 5
==================== ========= ============================================ ==================

The signal values of the RC tables were fitted on pd_run2, and the clock
values and the density scaling on signoff_release_1_1. The margins of release
1.2 were derived from signoff_release_1_1, trial_seed_2 and trial_seed_4, and
held on signoff_release_1_2. Those of release 1.3 were derived from the
four trial_place runs that reached the final database. Each check reads the stage databases of one run
only.

RC tables
---------

Before extraction, wires are estimated from per-layer resistance and
capacitance (``set_layer_rc``). Placement uses one signal value for all layers
(``set_wire_rc -signal``), and clock nets are estimated on M5, where the tree
is built. The starting values are the platform's correlation result. M1 has no
capacitance there, and M8 and M9, which the platform leaves without
resistance, take the least-width resistance of the extraction rules.

======== ===================== =====================
Layer    Resistance (ohm/um)   Capacitance (fF/um)
======== ===================== =====================
M1       70.4                  0
M2       46.2                  0.185
M3       36.3                  0.154
M4       20.3                  0.189
M5       19.3                  0.172
M6       11.9                  0.176
M7       12.5                  0.147
M8       8.4
M9       8.9
signal   32.3                  0.173
======== ===================== =====================

``scripts/fit_rc.py fit`` fits new values to OpenRCX extraction of this
block. It reads the global route of a routed run (the length of every net on
every layer, and the estimate's own capacitance and resistance of each net)
and the extraction of the same run's routed layout (``extract_parasitics``
with the platform's ``rcx_patterns.rules``). The estimate measures its own
lengths, so each net's estimated capacitance is split over the layers in
proportion to length times starting value, and one scale per layer is fitted
by least squares to the extracted wire capacitance of every net. Resistance
is fitted alike, after the estimate's via resistance is taken off. A layer
that carries less than 1% of a group's routed length keeps its starting
value, as does one whose fit comes out negative. Signal nets and clock nets
are fitted apart. The signal value for placement becomes the mean of the
fitted layers weighted by routed length.

``make fit-rc CHECK_RUN=...`` writes ``scripts/layer_rc_fitted.tcl``, which
is committed with its generator and names its runs. The signal values below
were fitted on run pd_run2, the flow through detailed route with no router
violation left (75,831 nets). A fit on the run before it, pd_run1, gave values
within 12% of these on every layer. The kit set-up writes the committed values
into ``kit/layer_rc.tcl`` in place of the platform's, so every stage estimates
with them. ``signoff_clean`` was the first run to do so.

======== ====== =============== =============== =============== ===============
Layer    Length Resistance      Resistance      Capacitance     Capacitance
                start (ohm/um)  fitted (ohm/um) start (fF/um)   fitted (fF/um)
======== ====== =============== =============== =============== ===============
M2       16.5%  46.2            37.0            0.185           0.177
M3       27.8%  36.3            34.2            0.154           0.159
M4       21.6%  20.3            21.5            0.189           0.174
M5       10.8%  19.3            19.6            0.172           0.168
M6       12.1%  11.9            17.7            0.176           0.161
M7       11.2%  12.5            15.9            0.147           0.169
signal          32.3            26.4            0.173           0.168
======== ====== =============== =============== =============== ===============

Clock nets
~~~~~~~~~~

The global route draws the clock tree's leaf nets about 55% longer than the
router does (30.8 mm against 19.9 mm on ``signoff_clean``), where signal nets
come out about 25% longer (860 mm against 690 mm), which the signal values
absorb. With the signal values the clock nets got 5.32 pF against 4.36 pF
extracted, and the tree 20 to 37 ps more latency than when routed. The clock
nets (those marked as clock in the database, 1,048 on this block) therefore
have values of their own, ``clock_rc`` in the fitted file. They were first
fitted on ``signoff_clean``, and for release 1.2 again on
``signoff_release_1_1``, whose tree they had not seen, with
``FIT_RC_ARGS=--clock-only``, which keeps the signal values:

======== ====== =============== =============== =============== ===============
Layer    Length Resistance      Resistance      Capacitance     Capacitance
                signal (ohm/um) clock (ohm/um)  signal (fF/um)  clock (fF/um)
======== ====== =============== =============== =============== ===============
M2       25.8%  37.0            15.5            0.177           0.148
M3       40.3%  34.2            38.9            0.159           0.128
M4       17.2%  21.5            15.2            0.174           0.142
M5       8.5%   19.6            19.7            0.168           0.139
M6       5.1%   17.7            11.7            0.161           0.133
M7       3.1%   15.9            6.4             0.169           0.146
======== ====== =============== =============== =============== ===============

The values of ``signoff_clean`` were 26.4, 33.3, 17.4, 19.0, 11.1 and
12.5 ohm/um and 0.151, 0.125, 0.145, 0.138, 0.110 and 0.163 fF/um from M2 to
M7.

``estimate_global_route`` (``flow/estimate.tcl``) estimates once with the
clock values, keeps the clock nets in ``clock_nets.spef``, estimates again
with the signal values and reads the clock nets back. The stage timing of the
checks (``scripts/stage_timing.tcl``) calls it on the global-route database,
so the correlation and the global-route margins use the clock values. The
flow's global-route stage keeps the router's own estimate for its repairs and
reports: with the clock nets read from a file the repair took every wire as
extracted and lost its sizing pass (``runs/grt_clock_spef.rst``), and in the
stage's session of six scenes the file did not reach the timing
(``tools/README.rst``).

Global route gives the nets that carry the clock tree's non-default rule (40
on ``signoff_release_1_2``) the layers M5 to M7 by name
(``route(clock_rule_layers)``), where the router draws them. The clock range
of ``set_routing_layers`` leaves out every clock net that reaches a clock pin
of a register, clock gate or macro, so the trunk net ``clknet_leaf_0_clk``,
which drives two clock gates, had been drawn 39% on M2 and M3 and its
resistance read 38% high with the clock values (run ``grt_clock_layers``).

From release 1.3 the checks time global route with the flow's own estimate
by default (``CHECK_ESTIMATE=stage``): the layer values on every net, on the
global route that the stage left, with the ruled clock nets on M5 to M7. That
is the estimate that the global-route stage repairs with and holds to its
margin, and the stage margins of release 1.3 were measured on it. The clock
values, the short-net rule and the density scaling below make the checks'
estimate (``CHECK_ESTIMATE=checks``), which the stage cannot take and which
is reported beside the stage's own. The stages time as follows:

============== ==============================================================
Stage          Estimate
============== ==============================================================
placement      placement estimate, ``set_wire_rc`` values, ideal clocks
clock tree     placement estimate, propagated clocks
global route   global route with the layer values (``estimate_parasitics
               -global_routing``), propagated clocks
ECO            the kit's extraction rules, on the routed layout
sign-off       sign-off's own extraction at each corner
============== ==============================================================

Route density
~~~~~~~~~~~~~

A net in sparse wiring has fewer neighbours to couple to, so it extracts less
capacitance per um than the layer values, which are means over the block. Over
the signal nets of 10 um or more of ``signoff_release_1_1``, extracted over
estimated capacitance runs from 0.91 in the sparsest tenth to 1.01 in the
densest. The global route knows the wiring around each net, and the estimate
uses it. In every gcell of every layer from M2 up it counts the nets whose
global route occupies the gcell and divides by the layer's tracks in a gcell.
The density of a net's route is the mean of that figure over the gcells that
the net occupies (``route_densities`` in ``flow/estimate.tcl``, written to
``density.tsv``). Each signal net's capacitance is then scaled by

.. code-block:: text

   a + b * density, the density held between its 5% and 95% points

with a = 0.8977 and b = 0.1957 between 0.286 and 0.773 (``density_rc`` in the
fitted file), so by 0.954 in the sparsest wiring and by 1.049 in the densest.
``make fit-rc FIT_RC_ARGS="--clock-only --density"`` fits a and b on the
signal nets that keep their global-route estimate (20,900 nets of
``signoff_release_1_1``, short nets and clock nets left out), to the ratio of
extracted to estimated capacitance weighted by capacitance, so that the total
is kept. The layer values are unchanged and remain the tables of the
hand-off. The scaling, like the clock values, applies to the estimate of the
checks; the flow's own stages estimate with the layer values alone.

Correlation
~~~~~~~~~~~

The specification requires that, on the final run, the global-route slack of
the 1,000 worst setup endpoints lie within 25 ps of the extracted slack and
the total net capacitance within 5%. ``make check-rc`` takes the 1,000 worst
endpoints at global route and the 1,000 worst after extraction, so that an
estimate that hides a failing path fails too. It also fails unless the run
estimated with the committed values.

Both sides are timed in OpenROAD, the timer of sign-off, so that only the
wires differ. The flow's own timer and OpenROAD time the same parasitics alike
except at outputs whose delay counts from a register's clock pin, where
OpenROAD gives the deparse outputs up to 35 ps more slack (``tools/README.rst``).
That difference is a matter of timers, not of wires, and the check prints the
figure with the flow's timer beside the one that it judges.

========================== ==================== ================== ==================== ============
Estimate                   Run timed            Endpoints over     Global route minus   Wire
                                                25 ps              extracted slack      capacitance
========================== ==================== ================== ==================== ============
starting values, flow's    pd_run2              315 of 1,217       -120.5 to +58.6 ps,  +4.56%
timer                                                              median -14.1
values fitted on pd_run2,  signoff_clean        525 of 1,304       -75.0 to +25.7 ps,   +2.27%
flow's timer                                                       mean -20.2
the same, OpenROAD         signoff_clean        208 of 1,181       -75.2 to +26.3 ps,   +2.27%
                                                                   mean -12.9
clock values, OpenROAD     signoff_clean        68 of 1,153        -72.2 to +27.8 ps,   +1.53%
                                                                   mean -6.5
clock values, OpenROAD     grt_clock_spef       107 of 1,095       -60.3 to +22.8 ps,   +1.05%
                                                                   mean -6.3
clock values, OpenROAD     signoff_clock_rc     68 of 1,153        -72.2 to +27.8 ps,   +1.53%
                                                                   mean -6.5
clock values, OpenROAD     signoff_hold_margin  68 of 1,154        -72.2 to +27.7 ps,   +1.46%
                                                                   mean -6.4
short nets from pins,      signoff_hold_margin  67 of 1,170        -71.8 to +29.4 ps,   +0.36%
OpenROAD                                                           mean -4.1
clock values, OpenROAD     signoff_release      101 of 1,160       -70.4 to +23.4 ps,   +1.28%
                                                                   mean -7.1
short nets from pins,      signoff_release      89 of 1,174        -70.1 to +25.5 ps,   +0.18%
OpenROAD                                                           mean -4.7
short nets from pins,      signoff_release_1_1  336 of 1,381       -67.1 to +41.8 ps,   -0.29%
OpenROAD                                                           mean -9.6
signal and clock values    signoff_release_1_1  501 of 1,383       -72.2 to +36.6 ps,   +1.70%
fitted on it (1.2,                                                 mean -12.4
attempt 1)
clock values fitted on it  signoff_release_1_1  271 of 1,368       -64.8 to +40.7 ps,   -0.28%
(1.2, attempt 1)                                                   mean -9.6
hold repaired to 20 ps at  trial_grt_hold       433 of 1,390       -67.4 to +36.2 ps,   -0.00%
global route, values of                                            mean -12.4
1.1 (1.2, attempt 2)
route density and clock    signoff_release_1_1  132 of 1,320       -62.0 to +37.9 ps,   +0.00%
values fitted on                                                   mean -8.4
signoff_release_1_1 (1.2,
attempt 3)
the same                   trial_seed_2         119 of 1,244       -59.8 to +44.4 ps,   +0.11%
                                                                   mean -6.5
the same                   trial_seed_4         96 of 1,161        -43.6 to +43.9 ps,   -0.22%
                                                                   mean -3.1
the same, release 1.2      signoff_release_1_2  149 of 1,262       -63.0 to +36.8 ps,   +0.41%
                                                                   mean -11.4
stage's own estimate, the  trial_place_1_tail   134 of 1,211       -45.4 to +45.6 ps,   +1.37%
ruled clock nets on M5 to                                          mean -8.2
M7 (1.3)
the same                   trial_place_2_tail   108 of 1,338       -44.5 to +31.3 ps,   +0.86%
                                                                   mean -10.8
the same                   trial_place_1        274 of 1,141       -81.0 to +36.8 ps,   +1.60%
                                                                   mean -18.2
the same                   trial_place_2        413 of 1,331       -51.2 to +27.1 ps,   +1.13%
                                                                   mean -15.1
checks' estimate of 1.2 on trial_place_1        111 of 1,138       -72.7 to +44.9 ps,   +0.28%
such a route                                                       mean -12.2
stage's own estimate,      signoff_release_1_3  146 of 1,188       -66.0 to +33.0 ps,   +1.51%
release 1.3                                                        mean -13.7
checks' estimate of 1.2,   signoff_release_1_3  96 of 1,159        -61.7 to +39.7 ps,   +0.19%
release 1.3                                                        mean -7.6
========================== ==================== ================== ==================== ============

The fourth row times the global route of ``signoff_clean`` again with the
clock values. ``signoff_clock_rc`` rebuilt that layout and gives the same
figures, and ``signoff_hold_margin`` shares its global route and differs only
after the ECO. The final run, ``signoff_release``, has a global route of its
own. With the clock values the clock nets come to
4.36 pF at global route, as extracted. With every clock net taken from the extraction instead, 59
endpoints stayed over, so the clock values leave little to gain on the tree.
The endpoints still over lie behind the write-back port and in the slot
manager, on chains of small cells whose short nets global route overestimates
net by net. Over all signal nets the estimate is 13% high on nets under 5 um
and 4% low on nets over 80 um, and on one ``AO331x1`` output of a
write-back path it gives 6.3 fF against 3.9 fF extracted. A fit weighted
towards short nets moved the error to the other side (72 endpoints over, from
-63.9 to +36.1 ps), and the router's other estimate, from gcell centres as
OpenROAD makes it, did worse (226 over, capacitance +4.32%). Neither was
taken. One value per layer cannot follow an
error that depends on each net's length and surroundings.

The fourth attempt changed how a short net is measured. Nets whose pins lie
within 5 um, where global route is 12% high and a Steiner tree over the pins
within 3%, are estimated from their pins with the values of M2 to M4 that
they use (``estimate_short_nets`` in ``flow/estimate.tcl``, written to
``short_nets.spef`` beside the route's estimate and read over it by the
correlation's timing; the flow's own timing and the stage margins keep the
route's estimate). On both layouts it brought capacitance within 0.4% and
took 1 and 12 endpoints off the misses, and the requirement is still not met.
``make rc-path-changes`` traces the worst path to each endpoint over 25 ps at
global route and after extraction: on both runs none had a cell added,
removed or resized after global route, so the misses are estimate error. The
worst of them (``u_writeback.buffer_hit[36]``, -70.1 ps on
``signoff_release``) lie behind nets that global route and the router draw
equally long on the same layers, but with up to 40% less capacitance per um
extracted than the layer values give, because they have fewer neighbours than
the average that the values are fitted to. An estimate by length cannot see
that, and the requirement stays open after four estimates (the starting
values, the fitted values, the clock values with one timer and the short nets
from their pins).

Release 1.1 kept the values and the estimate. Its final run missed on 336
endpoints, 205 of them the slot manager's deparse queue entries, which share
their write enables and data, so that one estimate error is counted many
times.

Release 1.2 diagnosed those misses with ``make rc-diagnose``, which follows
the worst path to every endpoint over the limit through the same pins on both
sides and sums each net's change (``runs/rc_diagnosis.rst``). The estimate's
own bias over every endpoint was -2.6 ps, and the rest of the compared mean of
-9.6 ps was selection, since the 1,000 worst at global route gather the
endpoints that the estimate makes pessimistic (mean -15.0 ps, against -3.2
for the 1,000 worst extracted). 283 misses read worse at global route, a few
ps on every stage of paths that run through sparse wiring, and 205 of them lie
behind one eight-stage prefix into the deparse queue. 53 read better, each
with an ECO hold buffer added after global route. The clock paths cost
2.6 ps a miss on average, with values fitted on release 1.0's tree.

Three attempts followed (``runs/rc_attempts.rst``), the rows marked 1.2
above. Fitting the signal values again added capacitance to the long nets
and was not kept, while the clock values fitted on ``signoff_release_1_1``
were. Repairing hold at global route to the ECO's margin removed the misses
that read better but cost 5% more cells, and was not kept. Scaling each net's
capacitance by the density of its route, with those clock values, is the
estimate of release 1.2. On the layouts that it was not fitted on, it left 119,
96 and 149 endpoints over, the last on the final run, against 336 on release
1.1's own, and capacitance stayed within 0.5%. The requirement is still not
met. On the final run 41 misses carry an ECO hold buffer, 53 lie behind eight
nets of 16 loads or more that global route draws 24 to 51% longer than the
router, 13 behind the clock trunk, whose resistance the estimate puts 38% too
high, and 42 behind 45 other nets (``runs/signoff_release_1_2.rst``). The
first two kinds are what an estimate of release 1.2's form cannot follow: a
cell that does not exist at global route, and a tree that global route draws
longer than the router on nets of many loads. The second reading was later
found to rest on ``report_wire_length -global_route``, which adds a gcell to
every segment: the global route's own trees on those nets are 0.93 of the
routed length (``runs/high_fanout_nets.rst``).

Release 1.3 measures the correlation on the flow's own estimate, which the
global-route stage repairs and checks its margin with (section Clock nets).
Its capacitance runs 0.9 to 1.6% high. The clock nets alone read about 22%
high with the layer values (0.7 pF on the tree of release 1.2, run
``grt_clock_layers``), and the compared endpoints read 8 to 18 ps pessimistic
on average. On the final run 146 of 1,188 endpoints are over: 65 behind 59
nets of medium length, 50 behind 10 nets of 16 loads or more, 18 behind two
clock nets, 12 behind an ECO hold buffer and 1 without a carrier. The checks'
estimate gives 96 on the same layout. With the same flow the figure moves
between 108 and 413 over four layouts, because global route repairs every path
to 95 ps and the compared endpoints then sit close together.

Stage margins
-------------

Each stage repairs setup against its own estimate, so it must keep a margin
for the slack that is lost between that stage and sign-off. The margin of a
stage is measured per endpoint as the setup slack at the stage minus the slack
after extraction of the final layout, in ``func`` at SS, and is the largest
such loss rounded up to 5 ps. Clock-gate enables are counted apart from the
other endpoints, because a gate sits near the root of the tree and its
registers at the leaves, so its enable loses most of the tree's depth once
clocks propagate.

Each stage is timed as the flow saw it:

============== ============================================================
Stage          Timing of the stage
============== ============================================================
synthesis      the synthesis netlist after the electrical repair that
               placement makes first, cells unplaced and wires of no length,
               ideal clocks
placement      placed database, wires from ``set_wire_rc``, ideal clocks
clock tree     database after the tree, wires from ``set_wire_rc``,
               propagated clocks
global route   database after global routing, wires from the route and
               ``set_layer_rc``, propagated clocks
sign-off       final DEF, OpenRCX extraction, propagated clocks
============== ============================================================

``make measure-margins CHECK_RUN=... CHECK_RUN_NAME=...`` enters a run's
largest loss in each class as a row of ``scripts/stage_losses.tsv``, and
``make derive-margins`` writes the margins from that table into
``scripts/stage_margins.tsv``. The runs measured, in order:

==================== ========= ========= ========= ========= ========= =========
Stage and class      pd_run2   signoff   signoff   grt_clock signoff   Largest
                               _clean    _clean,   _spef     _hold
                                         clock               _margin
                                         values
==================== ========= ========= ========= ========= ========= =========
synthesis, data      478.5     484.5               513.3     484.8     513.3
synthesis, gates     454.5     380.4               355.9     380.4     454.5
placement, data      263.6     184.1               175.4     184.1     263.6
placement, gates     289.3     288.8               289.7     288.8     289.7
clock tree, data     139.0     72.0                82.2      72.2      139.0
clock tree, gates    49.2      9.4                 12.6      9.7       49.2
global route, data   58.6      54.5      56.6      46.6      56.3      58.6
global route, gates  -3.2      4.0       16.7      17.2      16.7      17.2
==================== ========= ========= ========= ========= ========= =========

Losses are in ps. The first two runs timed global route with the signal values
on every net, and the later ones with the clock nets' own values, so the third
column times the global route of ``signoff_clean`` again. The rows of the first
four runs are the largest losses of the tables committed with those runs.
Synthesis has no scan inputs yet, so it has fewer endpoints (19,623 against
36,793 data endpoints, and 95 gate enables at every stage).

A margin taken as the largest loss so far was broken by each run that did not
set it, so every margin carries an allowance for the movement between runs.
The movement of a class is how far an added run raised the largest loss of
the runs before it. Global-route losses are compared only within one
estimate, since a change of estimate is not a movement between runs:

==================== =================== ======================================
Run added            Rises               Largest loss before it
==================== =================== ======================================
signoff_clean        synthesis data      478.5 to 484.5 ps (+6.0)
                     global-route gates  -3.2 to 4.0 ps (+7.2), signal values
grt_clock_spef       synthesis data      484.5 to 513.3 ps (+28.8)
                     placement gates     289.3 to 289.7 ps (+0.4)
                     global-route gates  16.7 to 17.2 ps (+0.5), clock values
signoff_hold_margin  none
==================== =================== ======================================

The largest rise is 28.8 ps, so the allowance is 30 ps for every class, and
each margin is the largest loss plus 30 ps, rounded up to 5 ps. A rise of
that size came from a run whose ECO differed (``grt_clock_spef`` repaired on
extracted clock nets and padded hold with 1,251 buffers), and a class with
less history cannot be given a smaller one on evidence:

============== ============ ============ ======== ===========================================
Stage          Class        Largest loss Margin   Largest loss at
============== ============ ============ ======== ===========================================
synthesis      data         513.3        545 ps   a deparser vector register
synthesis      gates        454.5        485 ps   enable of the key unit's gate
placement      data         263.6        295 ps   a parser input register
placement      gates        289.7        320 ps   enable of the gather register's gate
clock tree     data         139.0        170 ps   a parser input register
clock tree     gates        49.2         80 ps    enable of the packer's record gate
global route   data         58.6         90 ps    a write-back buffer register
global route   gates        17.2         50 ps    enable of the gather register's gate
============== ============ ============ ======== ===========================================

The largest losses before the tree lie at the clock gates, whose enables lose
the tree's depth, and at the registers and SRAM pins behind the ports. Most
endpoints lose far less: on ``signoff_hold_margin`` the 99th percentile of
the loss is 325.9 ps at synthesis, 140.6 at placement, 40.0 after the tree
and 27.6 at global route for data endpoints.

This table was committed before the final run and is not changed after it.
The final run draws its own global route (``route(global_seed)`` in
``flow/settings/route.tcl``), so its layout from global route on is in none
of the runs above. Its synthesis, floorplan, placement and clock tree are
those of ``signoff_clean``, ``signoff_clock_rc`` and ``signoff_hold_margin``,
which rebuilt the same databases up to the clock tree.

Applying the margins
~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree and global route each print, for data endpoints
and for clock-gate enables, the worst setup slack less the stage's margin.
Where that figure is not negative, no endpoint is expected to fail setup at
sign-off, within the movement of the runs measured. Global route stops with
an error when either figure is negative, so detailed routing starts only from
a global route that keeps its margins. Global route repairs setup to its data
margin and 5 ps more, so that it reaches that figure where sizing and buffering
can. The final runs of the two releases printed:

============== ============ ================= ================= ========
Stage          Class        signoff_release   signoff_release   Margin
                                              _1_1
============== ============ ================= ================= ========
placement      data         71.6 ps           83.5 ps           295 ps
placement      gates        251.8 ps          235.0 ps          320 ps
clock tree     data         57.6 ps           48.9 ps           170 ps
clock tree     gates        85.8 ps           61.2 ps           80 ps
global route   data         104.6 ps          112.3 ps          90 ps
global route   gates        99.4 ps           102.2 ps          50 ps
============== ============ ================= ================= ========

The final run of release 1.2 printed 83.5, 235.0, 48.9, 61.2, 102.0 and
98.3 ps in the same order, against its margins of 220, 305, 170, 55, 80 and
50 ps. Release 1.0 repaired at global route to 5 ps and reached its margins
from the placement that it had. The first layouts of release 1.1 left 30.6 and 42.8 ps
there and stopped the flow (run ``trial_two_buffer``), and the repair to the
margin gave the figures above for 222 more buffers and 909 hold buffers.

Before global route the figure is negative on this block although the layout
signs off. A margin covers the largest loss of any endpoint, and those losses
lie at endpoints with slack to spare (the parser's input registers, the
SRAMs' write pins and the gates near the tree's root), while the worst
endpoints lose far less. A negative figure at placement or after the tree
therefore asks for a look at the endpoints below their margin, with ``make
measure-margins`` on a trial run, rather than a stop.

The synthesis margin, 545 ps, is more than half the period, because
synthesis is timed with wires of no length and ideal clocks. Its largest
loss lies at one deparser register whose loss follows its slack in the final
layout rather than any estimate. No synthesis netlist of this block keeps it
(the worst slack after the electrical repair is 152.2 ps), so it does not
gate the flow. It bounds every endpoint, and the 99th percentile of the loss
(325.9 ps on ``signoff_hold_margin``) is the practical figure for comparing
netlists: an endpoint with more slack than that at synthesis is not expected
to fail after placement. A wire estimate in synthesis could make the margin
decide, and was not tried.

``make check-margins`` holds every endpoint of a run to the committed
margins. Held to margins that they did not set, and without the allowance,
the runs gave:

================ =========================== =================================================
Run              Held to the margins of      Result
================ =========================== =================================================
pd_run2          pd_run1                     synthesis 478.5 ps against 460, clock tree
                                             139.0 against 70 (940 endpoints), global route
                                             58.6 against 50 (5 endpoints); floorplan and
                                             tree differed
signoff_clean    pd_run2                     synthesis 484.5 ps against 480 (one endpoint),
                                             global-route gates 4.0 against 0 (19 enables)
grt_clock_spef   pd_run2 and signoff_clean   synthesis 513.3 ps against 485 (one endpoint);
                                             every other class within its margin
signoff_hold     pd_run2 to grt_clock_spef   every class within its margin (synthesis 484.8
_margin                                      ps against 515, placement gates 288.8 against
                                             290)
signoff_release  the derived table above     every class within its margin, 39.6 ps or more
                                             to spare (global-route data 50.4 ps against 90)
================ =========================== =================================================

The synthesis margin is set by one deparser register (``vector_b[562]``),
whose loss follows the slack of the final layout rather than the estimate.
``signoff_clock_rc`` and ``signoff_hold_margin`` passed the margins that they
were held to, but shared every stage before the ECO with ``signoff_clean``,
which had set them. ``signoff_release`` is the first run held to margins that
it did not set on a layout that is new from global route on.

Release 1.1 held the table unchanged on a design that set none of it: a new
deparse path, a smaller outline and a new placement and tree. On
``trial_two_buffer`` and on the final run ``signoff_release_1_1``, which
rebuilt the same layout, every class held:

============== ============ ================ ======== ===========
Stage          Class        Largest loss     Margin   To spare
============== ============ ================ ======== ===========
synthesis      data         408.2 ps         545 ps   136.8 ps
synthesis      gates        336.7 ps         485 ps   148.3 ps
placement      data         189.3 ps         295 ps   105.7 ps
placement      gates        270.7 ps         320 ps   49.3 ps
clock tree     data         123.3 ps         170 ps   46.7 ps
clock tree     gates        7.4 ps           80 ps    72.6 ps
global route   data         48.2 ps          90 ps    41.8 ps
global route   gates        16.5 ps          50 ps    33.5 ps
============== ============ ================ ======== ===========

No class lost more than the largest loss of release 1.0's runs, so no revised
table was committed.

Margins of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The estimate of release 1.2 changes the global-route losses, so the table was
derived again by the same method from runs timed with the committed estimate
only. The losses table now holds three layouts of this design, which share
synthesis, placement and the clock tree of ``signoff_release_1_1`` and draw
global-route seeds 1 (``signoff_release_1_1`` itself), 2 (``trial_seed_2``)
and 4 (``trial_seed_4``). Losses in ps:

==================== ============ ============ ============ ========= ========
Stage and class      Seed 1       Seed 2       Seed 4       Largest   Margin
==================== ============ ============ ============ ========= ========
synthesis, data      408.2        432.0        404.7        432.0     460 ps
synthesis, gates     336.7        343.5        341.8        343.5     370 ps
placement, data      189.3        191.7        188.7        191.7     220 ps
placement, gates     270.7        276.3        275.0        276.3     305 ps
clock tree, data     123.3        143.1        73.4         143.1     170 ps
clock tree, gates    7.4          29.0         2.0          29.0      55 ps
global route, data   51.6         52.7         43.1         52.7      80 ps
global route, gates  20.7         16.1         13.4         20.7      50 ps
==================== ============ ============ ============ ========= ========

The largest rise that one added run made is 23.8 ps (synthesis data, from
trial_seed_2), so the allowance is 25 ps. Since the three runs share every
stage before global route, the allowance covers the movement that a new
global route, detailed route and ECO bring, and not a change of netlist,
placement or tree. A release that changes those must measure again before
its final run. Global route still repairs setup to 95 ps, above its new data
margin of 80 ps. The final run, ``signoff_release_1_2``, draws seed 3, so its
layout from global route on is in none of the three. Held to this table every
class passed, with 25.8 ps or more to spare (the synthesis margin of the clock
gates, 344.2 ps against 370).

Margins of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the clock tree, the scan order and the estimate that the
global-route losses are measured on, so the table was derived again. Its runs
differ from global placement on (placement seeds 1 and 2, each with
global-route seed 3), so the allowance covers placement and the tree as well
as the routes. Each was timed with the stage's own estimate
(``runs/trial_place.rst``). Both seeds were built twice, first from a commit
whose scan reorder moved a functional buffer (the ``_tail`` runs) and again
after the fix. Losses in ps:

==================== ========== ========== ========== ========== ========= ========
Stage and class      1_tail     2_tail     1          2          Largest   Margin
==================== ========== ========== ========== ========== ========= ========
synthesis, data      458.5      460.8      458.5      462.4      462.4     505 ps
synthesis, gates     377.9      395.0      405.1      360.6      405.1     450 ps
placement, data      214.5      203.8      253.6      244.2      253.6     295 ps
placement, gates     315.9      295.3      350.7      304.3      350.7     395 ps
clock tree, data     123.5      96.9       155.4      142.8      155.4     200 ps
clock tree, gates    14.3       -1.4       25.9       17.8       25.9      70 ps
global route, data   44.9       47.6       42.4       48.9       48.9      90 ps
global route, gates  6.2        7.5        -1.2       9.7        9.7       50 ps
==================== ========== ========== ========== ========== ========= ========

The two builds of seed 1 share synthesis and placement, yet the second raised
the placement data loss by 39.1 ps, on the head banks' data inputs, whose
extracted slack follows the route. The allowance is therefore 40 ps. The
largest losses at synthesis and placement now lie on those inputs, which give
the macros' clock advance out of their setup slack. A third placement (seed 3)
stopped at global route on ``dp_ready`` into the output skid gate and gives no
row. Global route still repairs to 95 ps, 5 ps above its data margin. The final
run keeps placement seed 1 and draws global-route seed 5, so its layout from
global route on is in none of the runs. That global route was checked against
the new margin before the final run (96.6 ps of data slack).

Hold repair
-----------

Hold is repaired to 10 ps at every corner and in both modes by the clock tree
stage, by global route and by the ECO on the extracted layout, so that the
ECO repairs only what moved after global route. The hold buffers are the
repair's own choice of BUFx2 and BUFx4 in RVT: limited to the kit's hold list
it placed 30% more cells on the input-port registers (run
``trial_kit_hold_cells``). ``make hold-census`` counts them on a routed run by
the stage that added them and the endpoint that each chain protects, and
``make hold-movement`` gives each stage's hold loss to the extracted layout at
FF (``runs/hold_census.rst``, ``runs/trial_place.rst``).

Two causes took most of the hold buffers of release 1.2 and were removed. The
scan chains, stitched by location before the tree, crossed between clock
leaves on 6,295 of 13,460 links, and 2,529 of those needed buffers; the chains
are now ordered by leaf after the tree. The macros were clocked with their
registers while their inputs ask 50 ps of hold; they are now clocked two tree
levels ahead (plan, section Clock plan). The input-port registers keep their
buffers, because the specification's minimum input delay of 0 from the mean
clock arrival leaves each about 23 ps short at FF and the port registers must
stay near the mean.

The hold lost from global route to the extracted layout at FF was -0.3 ps at
the median and -2.0 to -2.2 ps at the worst 1% on the four margin runs, and
-4.1 to -7.5 ps at the worst single endpoint. A global-route margin
of the ECO's 10 ps plus that worst loss would give a buffer to each of the 521
endpoints of trial_place_1_tail between 10 and 18 ps, against the 395 that its
ECO added, so the margin stays at 10 ps.

Own checks
----------

The targets below are not measured by the sign-off command. Each check is a
script with a make target, fails when it cannot run (a missing database or
report, a report line that it cannot parse, a tool that stops), and has a
``-bad`` target that runs it on an input in ``tests/cases/`` on which it must
fail. ``make own-checks`` runs them all. They judge the run named by
``CHECK_RUN`` (default ``$(BUILD)``) and write into ``build/checks/``.

=================== ====================== ================================= ===================================
Target              Make target            Limit                             Bad input
=================== ====================== ================================= ===================================
insertion delay     ``check-insertion``    350 ps at SS to every ``clk``     ``insertion_late_sram.tsv``
                                           sink, the 14 SRAM clock pins
                                           included
outline             ``check-outline``      rectangle, 1.3 to 1 within 0.01,  ``outline_l_shaped.def``
                                           the same die at the end
utilization         ``check-outline``      48% as placement starts, within   ``outline_l_shaped.def``
                                           1 point
SLVT share          ``check-slvt``         35% of cells, placed and final    ``slvt_heavy.def``
key latency         ``check-key-latency``  7 cycles                          ``key_latency_8.json``
RC correlation      ``check-rc``           25 ps and 5%                      ``correlation_far/``
stage margins       ``check-margins``      the committed margins             ``stage_margins_exceeded/``
abstract            ``check-views-lef``    the die, pin edges and layers,    ``abstract_pin_off_edge/``
                                           M9 supplies, full obstructions
timing models       ``check-views-timing`` every port's arcs, and the        ``model_missing_arcs/``
                                           model against the block
model's ports       ``check-views-timing`` no port 0.5 ps better in the      ``model_optimistic_port/``
                                           model than in the block
tree's clock slew   ``check-views-timing`` the same with the clock ports at   ``model_flat_clock_slew/``
                                           the largest slew at the port
                                           registers
=================== ====================== ================================= ===================================

The two view checks need ``make views`` first and are not part of ``make
own-checks``; their bad cases run in CI. ``make rc-path-changes``, within
``make own-checks``, is a report and not a check: for each endpoint that the
RC check misses it counts the cells added, removed or resized on the worst
path after global route. ``make rc-diagnose``, outside ``make own-checks``,
splits each of those endpoints into clock, data and the nets of its path
(section Correlation). ``make unit-wires`` is a report too: it gives the
global-route length of the nets that reach one unit (``UNIT``, by default
``u_writeback``) and the centroid of its cells, and stops on a database without
global routes.

Pin sides, macro orientation, keep-outs, channels and the scan chains are held
by ``scripts/check_floorplan.py`` (``make ci-floorplan``), and the macros'
legality, constraints that match, the constrained endpoints and the supplies by
``scripts/check_placed.tcl`` (``make ci-placed``). Both read the floorplan and
placed DEFs and the settings of one level, and take its macro count from the
``NUM_CONTAINERS`` default of that level's own top RTL (``TOP_RTL``, the
``genoa_phv.sv`` of the level's RTL list). CI runs both on the base, and the
derivative's own checks on its databases. ``make check-size-bad
SIZE_BAD_TOP=FILE`` gives them another level's top and must see each fail its
macro count.

The insertion delay is the late arrival of the rising edge at each register
clock pin of ``clk`` and at every SRAM clock pin, with the constraints'
derates, on the final DEF with extracted parasitics. A clock net with more
than 100 loads is taken as no tree, so a database from before the tree fails
instead of reporting the latency of an ideal net. Utilization counts cells,
taps and macros over the core of the floorplan database. The SLVT share counts
every standard cell except fill, decap and taps. The key latency is the
largest of ``bench_key_latency_cycles`` and ``bench_max_key_latency_cycles``
in the sign-off report, taken only when the workload run passed.

The RC check compares the global-route slack of the 1,000 worst setup
endpoints, taken at either global route or extraction, with the extracted
slack, and the total wire capacitance of every net found in both. The margin
check holds every endpoint of every stage to its class margin.

Results of the checks on ``signoff_release_1_3``, the final run of release
1.3, ``make signoff`` from a clean checkout of commit 0e85e88:

=================== ============================ ===================================================
Target              Run                          Result
=================== ============================ ===================================================
insertion delay     extracted                    221.9 to 314.9 ps over 13,409 sinks; passes
outline             floorplan and final          die 203.580 x 156.600 um, 1.3000 to 1, the same
                                                 at the end; passes
utilization         floorplan                    47.93% of a 197.964 x 152.280 um core; passes
SLVT share          placed and final             219 of 61,478 cells (0.4%) placed, 2,568 of
                                                 66,277 (3.9%) final; passes
key latency         sign-off report              5 cycles; passes
RC correlation      the stage's own estimate     146 of 1,188 endpoints over 25 ps, capacitance
                                                 +1.51%; fails on slack
stage margins       every stage                  every class passes, against margins committed
                                                 before the run, 36.0 ps or more to spare
abstract            views of the run             15 passed
timing models       views of the run             51 passed, at 0 ps and at the tree's slew
=================== ============================ ===================================================

Second configuration
--------------------

The derivative at 32 containers (level ``genoa_phv_c32``, specification,
Derivative at 32 containers) is built by the same stage scripts and make rules
in its own folder, ``build/genoa_phv_c32``. A configuration differs from the
base in three places:

* Its source is a copy under ``src/`` in its folder, made by ``make c32-src``
  from the frozen ``rtl/``, ``tb/`` and ``model/`` with ``eco/rtl.patch`` and
  ``eco/bench.patch`` applied and the default of ``NUM_CONTAINERS`` set to 32.
  The copy's ``design.json`` names the copied files and adds
  ``+containers=32`` to every testbench run, since the testbench cannot read
  the size from the RTL.
* Its settings are the files of ``flow/settings/c32/``. Each base settings
  file reads the file of the same name in the folder that ``FLOW_CONFIG``
  names, after its own values, so a configuration holds only the values that
  differ. A file there joins the content stamps of the stages that read the
  base file of its name, so a change reruns the flow from the first of them.
* Its sign-off configuration, ``signoff/genoa_phv_c32.toml``, names the copy's
  ``design.json`` and includes the locked limits of the derivative.

``make c32/STAGE`` runs any target of the base flow on the copy, with
``BUILD``, ``FLOW_CONFIG``, the RTL list and the SRAM clock pin count of the
checks set for it (``make c32/place``, ``make c32/gds``, ``make c32/views``).
``make signoff-c32`` builds the level from an empty folder to GDS, runs the
sign-off command and then ``make c32-own-checks``. ``make signoff`` runs it
when ``SIGNOFF_LEVELS`` names ``genoa_phv_c32``. The base database is not
rebuilt unless the base or the ECO level is also named.

The own checks of the derivative are those of the base, on its own databases:
insertion with 18 SRAM clock pins, outline, SLVT share, key latency, the RC
correlation, the stage margins, the floorplan and placed-design checks (ten
macros), the same two given the base's top (``make c32-size-bad``, which must
fail their macro counts), the scan shift, the four-state run of the copy and
the read-back of its views. The RC tables and the stage margins are
the base's, as released with 1.3, and are not refitted for the derivative.

A further configuration needs a folder under ``flow/settings/``, a source
rule and a sign-off configuration of its own, and its folder name in a make
fragment like ``mk/c32.mk``. The base settings must not be edited for it,
because releases 1.3 and 1.4 rebuild from them to the final DEFs that
``eco/start.md5`` and the run record of release 1.4 pin.

Functional ECO stage
--------------------

Release 1.4 is functional ECO 1 (specification, Functional ECO 1) on the routed
database of release 1.3. ``make eco`` takes it from that database to GDS, and
``make signoff-eco1`` adds the sign-off of its own level and its own checks.
The database of release 1.3 is made first by the release's flow, unchanged,
and its final DEF must match ``eco/start.md5``. Each step keeps its database or
netlist in ``build/genoa_phv_eco1`` and reruns only when its inputs' content
changes.

================== ================================ ==============================================
Step               Output                           Work
================== ================================ ==============================================
``eco-src``        ``src/``                         copy of ``rtl/``, ``tb/`` and ``model/`` with
                                                    ``eco/rtl.patch`` and ``eco/bench.patch``
                                                    applied, and a ``design.json`` naming the copy
``eco-synth``      ``synth/synth.v``                synthesis of the patched RTL with the release's
                                                    script and constraints
patched netlist    ``functional/patched.v``         the synthesized netlist with the routed scan
                                                    flops and chains (``scripts/eco_scan_netlist.py``)
``eco-functional`` ``functional/functional.odb``,   the router's netlist update, placement of the
                   ``functional/repaired.odb``      new cells, clock leaves, scan links, global
                                                    route, repair on global routes
``eco-route``      ``eco_route/eco_route.odb``      detailed route of the changed nets, repair on
                                                    extracted wires, fillers, routing again
``eco``            ``final/``                       final database, DEF, netlist, parasitics and
                                                    GDS by the release's own rules
``eco-views``      ``views/``                       the hand-off views by the release's own rules
================== ================================ ==============================================

The functional step lists in ``functional/`` the cells that it adds, removes
and resizes and the start cells with a pin on another net. Every other start
cell, and every net that none of these cells touches, is don't-touch during
both repairs and locked whenever cells are legalized, so repair changes only
the new logic and the nets around it. The margins are the release's: 95 ps
setup and 10 ps hold on global routes, 5 ps and 10 ps on extracted wires.

The ECO level's own checks (``make eco-own-checks``) are the insertion delay,
outline, SLVT share and key latency checks on the ECO layout, the scan shift
through every chain with the new registers, the four-state run of the patched
RTL, the three equivalence targets below, the read-back of the ECO's views and
a comparison of its abstract with release 1.3's. The RC correlation and the
stage margins are results of the base flow's stages, which the ECO does not
run again, so they are not measured on the ECO layout.

Equivalence of the functional ECO
---------------------------------

The functional ECO of release 1.4 takes the changed registers' fan-in cones
into the routed database of release 1.3. Its final netlist is checked against
the patched RTL and against the final netlist of release 1.3, and a third
target shows the second check failing on a bad copy.

============================== ================ ============================= =================================
Target                         Golden           Candidate                     Passes when
============================== ================ ============================= =================================
``make eco-equivalence-rtl``   patched RTL,     ``ECO_NETLIST``               the ECO netlist equals the patched
                               through its                                    synthesized netlist register by
                               synthesized                                    register, and that netlist equals
                               netlist                                        the RTL
``make eco-equivalence-base``  ``BASE_NETLIST`` ``ECO_NETLIST``               every register not in
                                                                              ``ECO_POINTS`` pairs one to one
                                                                              and all compared points are equal
``make eco-equivalence-bad``   ``BASE_NETLIST`` ``ECO_NETLIST`` with one more the check fails at that register
                                                register changed
============================== ================ ============================= =================================

``ECO_NETLIST`` is ``build/genoa_phv_eco1/final/genoa_phv.v`` and
``BASE_NETLIST`` is ``build/genoa_phv/final/genoa_phv.v`` unless given.
``ECO_POINTS`` is ``eco/compare_points.txt``, which lists 17 new registers
(``u_key_unit.select_error_q`` and ``u_config.u_counters.g_counter[4].count``)
and 18 changed ones (``u_config.acknowledge_rdata[15:0]``,
``u_config.acknowledge_error`` and ``u_key_unit.ready_q``).

The proof against the RTL is made in two steps, because the ECO netlist keeps
release 1.3's structure, which the hints of the patched synthesis do not
follow. A single proof with those hints ended undecided. The ECO netlist is
proved equal to the patched synthesized netlist register by register, on a
copy of that netlist whose registers take the ECO netlist's instance names
where only the suffix differs (``ready_q`` was synthesized with another
suffix, and the ECO keeps its routed instance). The synthesized netlist is
then proved equal to the RTL with its own hints.

The check against release 1.3 cannot leave points out, so
``scripts/netlist_edit.py cut`` writes a copy of each netlist for it:

* A listed register of both netlists has its D input driven from a new input
  port named after the register, in both copies. Its next state is no longer
  compared, but it stays paired, and its output reaches the logic downstream
  as an input common to both copies.
* A listed register found only in the ECO netlist is removed from the ECO
  copy, and its outputs are driven from such a port, which the base copy
  leaves unread. A compared point of the ECO that still reads a new register
  then depends on an input that release 1.3 ignores, and fails.
* ``scan_out`` is taken off both copies, because the ECO restitches the
  chains and ``scan_en`` is held low.

Every other register must pair with its namesake and have the same next
state, clock and controls, and every output port and macro input must be
equal. A change that the list does not name therefore fails the check. On
trials, leaving ``u_config.acknowledge_error`` out of the list failed at its
D input, and leaving out ``g_counter[4].count[15]`` failed as a register
without partner. The editor stops when a listed register is missing from the
ECO netlist, when a name matches two flip-flops, or when a register is listed
twice. Neither check covers the order of the scan chains, which the scan
shift check does.

The bad copy moves the first input of the cell that drives the D input of
``u_config.u_counters.g_counter[3].count[0]`` to the output of
``g_counter[2].count[5]``. Exit 2 or a crash fails the target, as does a
difference only at other registers. The results of the final run are in its
record (``runs/signoff_release_1_4.rst``).
