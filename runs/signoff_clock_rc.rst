Whole sign-off with clock values at global route
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
d7c57af, with an empty build folder, then ``make -k own-checks`` with the
stage margins of commit 76ba2cd. It is the first run whose checks time the
global route with the clock values, while the repairs of every stage run as
before. The flow took 13 minutes and the sign-off 50.

The global-route stage of that commit also read the clock nets into its own
session after the repairs, but its reports did not change (340.8 ps of
insertion, as on ``signoff_clean``), so that call was taken out again and the
stage is as it was at edd2a2a. The layout does not depend on it.

The flow rebuilt the layout of ``signoff_clean`` exactly: the components and
nets of the two final DEFs are identical, so the picture of that run
(``signoff_clean.png``) shows this one too. The sign-off figures are those
of ``signoff_clean``, and ``--record`` left ``runs/signoff.csv`` unchanged.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 710 s
   PASS  electrical   13 of 13 items passed, 700 s
   PASS  power        4 of 4 items passed, 1679 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  ir           2 of 2 items passed, 1993 s
   PASS  drc          3 of 3 items passed, 2406 s
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2416 s
   PASS  clocks       16 of 16 items passed, 2996 s
   SIGNOFF PASS genoa_phv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.11447 hold_slack_ns=0.006033 ... power_mw=101.02 ...

The gate-level simulation now has 24 items, two more than before, because
the testbench gained the run ``wb_order_apb_core_reset``.

The project's own checks:

.. code-block:: text

   PASS insertion:limit: 17087 sinks, latency 262.1 to 308.9 ps, limit 350 ps
   PASS start:utilization: 47.91% (cells, taps and macros over a 206.064 x 158.490 um core), target 48.0% within 1.0 point
   PASS final:slvt: 403 SLVT of 76101 cells (fill, decap and taps aside), 0.5%, limit 35%
   PASS key_latency:limit: bench_key_latency_cycles 5, bench_max_key_latency_cycles 5; limit 7 cycles
   flow's timer on the same endpoints: global route minus extracted -72.2 to +27.6 ps, mean -10.4, 171 over 25 ps (not judged)
   FAIL correlation:slack: 1153 endpoints (the 1000 worst at either), global route minus extracted -72.2 to +27.8 ps, mean -6.5, limit 25 ps; 68 over
   PASS correlation:capacitance: 77975 nets, 130.21 pF at global route against 128.25 pF extracted, +1.53%, limit 5%
   PASS margins:synthesis:data: 19623 endpoints, largest loss 484.5 ps at u_deparser.vector_b[562]$_DFF_P_/D, margin 515 ps
   PASS margins:placement:clock_gate: 95 endpoints, largest loss 288.8 ps at u_key_unit.u_gather_gate.u_icg/ENA, margin 290 ps
   PASS margins:global_route:data: 36793 endpoints, largest loss 56.6 ps at u_head_store.g_bank[1].u_bank.u_macro/wd_in[117], margin 60 ps
   PASS margins:global_route:clock_gate: 95 endpoints, largest loss 16.7 ps at u_key_unit.u_gather_gate.u_icg/ENA, margin 20 ps
   scan_shift: PASS, 16 chains, 17154 scan flops, 1539 shift cycles at 10 ns
   xcheck: PASS, no control output unknown at 1166 clk edges and 107 pclk edges after reset

Every -bad demonstration failed as it must. ``make signoff`` stopped its own
checks at the first failing one (``check-rc``), so the margin check and the
demonstrations were run afterwards by hand with ``make -k own-checks``, and
the ``signoff`` target now passes ``-k``.

=================================== ================ ==================
Figure                              signoff_clean    signoff_clock_rc
=================================== ================ ==================
clock net capacitance at global     5.32 pF          4.36 pF
route (4.36 pF extracted)
endpoints over 25 ps                525 of 1,304     68 of 1,153
global route minus extracted slack  -75.0 to +25.7,  -72.2 to +27.8,
                                    mean -20.2 ps    mean -6.5 ps
total wire capacitance              +2.27%           +1.53%
=================================== ================ ==================

The slack correlation still misses. The 68 endpoints lie behind the
write-back port (``u_writeback.buffer_hit``, ``buffer_entry``), at the vector
banks' write data and in the slot manager, where short nets of small cells are
estimated net by net up to 45% above extraction (``doc/flow.rst``, section
Correlation). The stage margins hold, but this layout's losses are those of
``signoff_clean``, which are in the table, so the run does not test them.
