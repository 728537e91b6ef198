Whole sign-off of release 1.5 (derivative at 32 containers)
============================================================

``make signoff SIGNOFF_LEVELS=genoa_phv_c32 SIGNOFF_ARGS=--record THREADS=8``
in a fresh clone of commit 48839c8, with an empty build folder and the locked
limits beside the clone, so that the lock check applied. Make built the
derivative's source copy (the frozen RTL, testbench and model with release
1.4's patches and ``NUM_CONTAINERS`` at 32), took it from synthesis to GDS in
16 minutes, ran the sign-off of ``genoa_phv_c32`` (58 minutes) and its own
checks (35 minutes). The base database was not built, since neither base
level was named. This is the final run of release 1.5. Its layout is that of
``c32_trial_4`` (``runs/c32_trials.rst``): both final DEFs have the checksum
19443ee8d37037093c6deb40c80053e9.

.. image:: signoff_release_1_5.png
   :width: 480

The picture is the final layout with its signal wires, without the power
grid. ``signoff_release_1_5_units.png`` shows the final cells coloured by
unit: the eight vector banks stand in one row of four facing pairs across the
middle of the die, the head banks in the south-east corner, the key unit
north-east under its pins and the deparser east, beside its pins. Both were
made from the final DEF by ``make c32/build/genoa_phv_c32/final/final.png``
and ``make c32/units-picture``, the first scaled to 640 pixels with
ImageMagick (``convert -resize 640x -colors 256``).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 677 s
   PASS  electrical   13 of 13 items passed, 679 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  corners      11 of 11 items passed, 689 s
   PASS  lvs          7 of 7 items passed, 890 s
   PASS  crossings    7 of 7 items passed, 891 s
   PASS  bench        16 of 16 items passed, 1409 s
   PASS  equiv        6 of 6 items passed, 1412 s
   PASS  macros       11 of 11 items passed, 1416 s
   PASS  coverage     3 of 3 items passed, 1437 s
   PASS  rtl          7 of 7 items passed, 1470 s
   PASS  power        4 of 4 items passed, 2126 s
   PASS  ir           2 of 2 items passed, 3008 s
   PASS  gatesim      24 of 24 items passed, 3162 s
   PASS  exceptions   3 of 3 items passed, 3227 s
   PASS  constrained  19 of 19 items passed, 3228 s
   PASS  clocks       16 of 16 items passed, 3228 s
   PASS  sdc          21 of 21 items passed, 3233 s
   PASS  routing      6 of 6 items passed, 3271 s
   PASS  drc          3 of 3 items passed, 3455 s
   PASS  mutants      2 of 2 items passed, 3466 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genoa_phv_c32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was recorded, and ``runs/signoff.csv`` holds its figures under
``genoa_phv_c32`` (written by the sign-off command and copied from the
clone). A later run of the level compares its figures with these.

================================= ===================================== ==========
Figure                            Measured                              Limit
================================= ===================================== ==========
setup, ``func`` SS / TT / FF      +87.6 / +190.8 / +238.4 ps            0
setup, ``shift`` SS / TT / FF     +183.9 / +418.0 / +539.9 ps           0
hold SS / TT / FF, both modes     +30.7 / +15.2 / +9.8 ps               0
port registers from the mean      18.2 ps at SS                         47.2 ps
clock slew at TT                  37.0 ps                               60 ps
slew and capacitance              0.272 ns, 4.5 fF                      0.32 ns,
                                                                        23.0 fF
static drop, VDD / VSS            0.77% / 0.73% at SS                   2%
power at SS, workload             124.31 mW (26.18 mW without macros)   \-
cells (sign-off's count)          67,378 logic cells                    100,000
die                               37,138 um2                            38,400
testbench                         12 of 12 runs, rate 4, key latency 5  4, 7
coverage, mutants                 100% and 100%; 30 of 30, 20 of 20     90%;
                                                                        85%, 70%
================================= ===================================== ==========

The worst ``func`` path at SS is ``dp_ready`` into ``skid_valid`` of the
deparse output, whose registers were bound to the pin's strip after the first
trial. The worst ``shift`` path is the APB read crossing,
``request_address[6]`` to ``acknowledge_rdata[28]``, at +183.9 ps at SS under
its 943 ps maximum delay; at 24 containers it was +109.7 ps on release 1.4.
The worst hold is ``apb_psel`` into ``apb_pready`` at FF. Every mutant of the
default draw was caught; one (a clock gate's scan enable stuck at 0) was set
aside by the command's rule.

Own checks
----------

.. code-block:: text

   PASS insertion:limit: 14934 sinks, latency 200.8 to 320.7 ps, worst u_key_unit.select_q[35]$_DFFE_PP_/CLK, limit 350 ps
   PASS start:aspect: die 219.726 x 169.020 um, 1.3000 to 1, target 1.3 within 0.01
   PASS start:utilization: 47.92% (cells, taps and macros over a 214.110 x 164.700 um core), target 48.0% within 1.0 point
   PASS final:slvt: 11003 SLVT of 82515 cells (fill, decap and taps aside), 13.3%, limit 35%
   FAIL key-latency:run: ValueError: build/signoff_genoa_phv_c32/report.json: run/test=workload is missing, not pass
   c32-own-checks: check-key-latency FAILED
   FAIL correlation:slack: 1282 endpoints (the 1000 worst at either), global route minus extracted -67.5 to +36.5 ps, mean -21.7, limit 25 ps; 580 over, worst u_deparser.u_output.dp_data[170]$_SDFF_PP...
   PASS correlation:capacitance: 84527 nets, 181.87 pF at global route against 179.15 pF extracted, +1.52%, limit 5%
   c32-own-checks: check-rc FAILED
   path_changes: 0 of 580 endpoints have a cell added, removed or resized after global route on their worst path (0 on the data path, 0 on the launch clock path); 580 have none; table in build/checks/...
   FAIL margins:clock_tree:clock_gate: 94 endpoints, largest loss 86.9 ps at u_deparse_fetch.g_buffer[1].u_second_gate.u_icg/ENA, margin 70 ps; 1 over: u_deparse_fetch.g_buffer[1].u_second_gate.u_icg/...
   FAIL margins:global_route:data: 32773 endpoints, largest loss 92.7 ps at u_deparse_fetch.g_buffer[1].second_q[15]$_DFF_P_/D, margin 90 ps; 2 over: u_deparse_fetch.g_buffer[1].second_q[15]$_DFF_P_/D...
   c32-own-checks: check-margins FAILED
   scan_shift: PASS, 16 chains, 15000 scan flops, 1395 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1240 clk edges and 114 pclk edges after reset
   PASS lef:ports: 2017 signal pins, the ports of the final DEF
   15 passed, 0 failed
   PASS slews:SS: clk 48.6 ps, the largest at 1927 port registers (13.7 to 48.6, mean 35.1); pclk 16.1 ps, the largest at 81 port registers (12.4 to 16.1, mean 14.5), read back at 0 ps and at these
   51 passed, 0 failed

The outline, SLVT, insertion, scan shift, four-state and views checks passed.
The floorplan and placed-design checks were not among this run's own checks;
they ran on the same layout at 63427d3 (below).
The insertion check reaches every register clock pin and all 18 SRAM clock
pins of ``clk``; the latest sink is a gated select register of the key unit.
The views' read-back found the abstract at the die's size with 2,017 signal
pins, each group on its edge and layers (15 of 15), and no timing model
better than the block at any port at SS, TT and FF (51 of 51). The key
latency check stopped on a fault of its own (below).

Both flow results were measured on this run with the RC tables and stage
margins released with 1.3, and both miss:

* RC slack correlation: 580 of the 1,282 endpoints compared lie more than 25
  ps from their extracted slack, between -67.5 and +36.5 ps with a mean of
  -21.7 ps, so the global-route estimate reads the worst endpoints
  pessimistic. The worst lie at the deparse output's ``dp_data`` registers.
  Total wire capacitance is within 1.52% of extraction. No cell was added,
  removed or resized on the worst path of any of the 580 after global route
  (``make rc-path-changes``), so the miss lies in the estimate and not in a
  later repair. On release 1.3's base run 146 of 1,188 missed. No table was
  refitted.
* Stage margins: 3 of 32,867 endpoints lose more than their margin, all in
  the deparse fetch and each with 290 ps or more of final slack.
  ``g_buffer[1].second_q[15]`` and ``g_buffer[0].first_q[15]`` lose 92.7 and
  92.0 ps from global route, against 90 ps. Vector bank 0 drives each read
  data net about 100 um east to the fetch straight from its macro pin; the
  net's delay is 119.9 ps at global route and 204.6 ps extracted, and the
  capture clock arrives 23.5 ps earlier. The enable of
  ``g_buffer[1].u_second_gate`` loses 86.9 ps from the clock tree stage,
  against 70 ps. The tree taps that gate two levels from the root, about 215
  ps before the registers that launch its enable, and most of the loss came
  between the tree stage (379.4 ps) and global route (256.6 ps).

Both misses stand in ``signoff/pending``, where the RC row gains this run's
figure and ``stage_margins`` is new.

The key latency check
---------------------

The key latency check stopped before it judged anything:

.. code-block:: text

   FAIL key-latency:run: ValueError: build/signoff_genoa_phv_c32/report.json: run/test=workload is missing, not pass

It looked for the testbench run by its exact name, and the derivative's runs
carry ``+containers=32`` after the test's own plusargs. It now takes the one
workload run whatever follows its name (commit 925d20d). It still fails on
its bad case, gives the base's and the ECO's reports of release 1.4 as
before, and on this run's report gives:

.. code-block:: text

   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles

Made again at 925d20d
---------------------

The same command in a fresh clone of 925d20d, the commit of the key latency
check's fix, gave the same final DEF (19443ee8d37037093c6deb40c80053e9),
SIGNOFF PASS with 28 checks passed and the same recorded figures. Its own
checks gave the same lines as above, and the key latency check passed in the
make run:

.. code-block:: text

   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles

The scan shift, the four-state run and the views' read-back (15 of 15 and 51
of 51) passed again. Make ended with its error status only because of the two
flow results (``c32-own-checks: check-rc FAILED`` and ``check-margins
FAILED``), as in the first run.

Placement checks, made again at 63427d3
---------------------------------------

``scripts/check_floorplan.py`` and ``scripts/check_placed.tcl`` took their
macro count from the frozen ``rtl/genoa_phv.sv`` (24 containers, six vector
banks), so they could not judge the derivative, and neither of the runs above
ran them on it. From commit 63427d3 both take the size from the top of the
level checked, and the derivative's own checks run them on its floorplan and
placed DEFs, and once more with the base's top (``make c32-size-bad``), where
each must fail its macro count.

The same command in a fresh clone of 63427d3 (run 22:48 to 23:34 UTC on
2026-12-21, 46 minutes) gave the same final DEF
(19443ee8d37037093c6deb40c80053e9), SIGNOFF PASS with 28 checks passed, and
recorded figures equal to those in ``runs/signoff.csv``. The other own checks
gave the lines above, the key latency check passing. The placement checks
gave:

.. code-block:: text

   PASS floorplan:utilization: 47.92% of a 214.11 x 164.70 um core, target 48.0% within 1.0
   note: 32 containers in build/genoa_phv_c32/src/rtl/genoa_phv.sv
   PASS macros:count: 8 fakeregfile_128x64 (want 8), 2 fakeram7_64x256 (want 2)
   PASS macros:orientation: all R0 or MY
   PASS macros:keepout: every macro has a keep-out of 1.0 um
   PASS macros:channels: every channel beside a macro is 14.0 um of rows or has none
   PASS macros:pin_channels: 10 pin edges with at least 14.0 um between halos
   PASS pins:edges: every pin on its edge
   PASS pins:layers: edge pins on layers across the edge
   PASS scan:balance: clk chains of 994 to 995 flops, pclk chain 84
   35 passed, 0 failed
   PASS sdc:func:constrained: 0 unconstrained endpoints, 2 bounded by set_max_delay alone, 0 unclocked registers
   PASS macros:legal: 10 of 10 macros, fixed, inside, on grid, R0 or MY, apart
   9 passed, 0 failed
   FAIL macros:count: 8 fakeregfile_128x64 (want 6), 2 fakeram7_64x256 (want 2)
   check-size-bad: the floorplan check fails its macro count with rtl/genoa_phv.sv as it must
   FAIL macros:legal: 10 of 8 macros, fixed, inside, on grid, R0 or MY, apart
   check-size-bad: the placed-design check fails its macro count with rtl/genoa_phv.sv as it must

The settings items (utilization 0.48, aspect 1.3, 1 um halo, 14 um pin
channel, pin layers M4 and M6, M5 and M7, signals on M2 to M7) and the
power, supply and scan items passed as well: 16 chains from ``scan_in`` to
``scan_out``, 15,000 of 15,000 flops, chain 15 on ``pclk``. Both checks pass,
so the layout was not changed. Make ended with its error status only for the
two flow results, as before. CI at 63427d3 (fresh clone, empty HOME): 17 of
17 steps passed in 349 s, the base's floorplan and placed-design checks
among them.

Against release 1.3
-------------------

=================================== ==================== ====================
Figure                              Release 1.3 (24)     Release 1.5 (32)
=================================== ==================== ====================
cells at synthesis, placement, end  54,791, 61,478,      67,472, 76,049,
                                    66,277               82,515
die                                 31,880.6 um2         37,138.1 um2
setup, func SS                      +109.5 ps            +87.6 ps
hold FF                             +10.5 ps             +9.8 ps
insertion (own check)               221.9 to 314.9 ps    200.8 to 320.7 ps
global-route overflow after repair  136                  896
power at SS                         99.38 mW             124.31 mW
wire length                         697,453 um           950,739 um
RC correlation misses               146 of 1,188         580 of 1,282
endpoints over their stage margin   0                    3
=================================== ==================== ====================

The global route after repair left 896 overflow, 601 of it on M6, counted
after the 0.25 reserve on every signal layer, with its tightest gcell at 107%
beside bank 7. Detailed routing ended with no violation, and sign-off's
routing and drc groups passed.

Not checked
-----------

* The SRAMs have typical views only, so every path through a macro pin, the
  macros' share of the power and the static drop rest on estimates.
* Sign-off's rtl check left 17 of 47,776 compare points on 20,000 random
  cycles, the deparse fetch's kept counts, as at 24.
* The derivative's ``ERR_SELECT`` can never count, so its counting is not
  exercised at 32.
* The variants that the review asked for (key pins centred over the bank
  row, banks mirrored in y, the profile table bound beside the crossbar) were
  not tried (design review, C1, C3, C8).
