Runs
====

Runs of the block, each made from the flow as committed then. The sizing and
placement runs used ``BUILD=build/genoa_phv``, the layout runs from the clock
tree on ``BUILD=build/pd``, and the last five rows of release 1.0 are ``make
signoff`` in a fresh clone. The rows from ``r11_sizing`` on are release 1.1,
on its smaller outline. ``grt_clock_spef`` was stopped after the sign-off's timing
checks, and ``signoff_clock_rc`` rebuilt the layout of ``signoff_clean``.
Slacks are the worst over both modes: setup at SS, hold over SS, TT and FF. Up
to the route they are the flow's own estimates, from there on extracted, and
the sign-off's where the stage says so. Overflow is the global route's,
counted against the capacity left after the 0.25 reserve on every signal
layer. Area is that of the cells, taps and macros, and utilization counts it
over the core (32,659 um2 at 24 containers in release 1.0, 30,146 um2 in
release 1.1).

======================== ============== ========== ======== ========= ========== ========= ============ =============
Run                      Stage reached  WNS (ps)   TNS (ps) Hold (ps) Overflow   DRC       Utilization  Area (um2)
======================== ============== ========== ======== ========= ========== ========= ============ =============
`r01_sizing`_            synthesis      \-         \-       \-        \-         \-        \-           14,276
`r02_place_n24`_         placement      +44.2      0        \-        0          \-        49.9%        16,296
`cts_sram_clock`_        clock tree     +65.5      0        +9.2      \-         \-        52.2%        17,048
`grt_port_strips`_       global route   +96.9      0        +5.6      549        \-        52.2%        17,048
`route_pin_tracks`_      detailed route +108.2     0        +8.2      156        1,089     51.9%        16,950
`signoff_first`_         sign-off       +20.5      0        +7.0      184        0 (243)   52.8%        17,244
`eco_first`_             ECO, checks    +22.2      0        +7.0      184        0         52.9%        17,277
`signoff_final`_         checks         +114.5     0        +6.0      83         0 (0)     52.3%        17,081
`signoff_clean`_         sign-off PASS  +114.5     0        +6.0      98         0 (0)     52.2%        17,045
`grt_clock_spef`_        sign-off slack +109.1     0        +5.9      98         \-        52.2%        17,041
`signoff_clock_rc`_      sign-off PASS  +114.5     0        +6.0      98         0 (0)     52.2%        17,045
`signoff_hold_margin`_   sign-off PASS  +114.1     0        +9.8      98         0 (0)     52.5%        17,154
`signoff_release`_       sign-off PASS  +113.7     0        +9.6      98         0 (0)     52.5%        17,028
`r11_sizing`_            placement      +83.5      0        \-        0          \-        49.8%        15,013
`grt_writeback_region`_  global route   +30.6      0        +8.5      161        \-        52.0%        15,676
`trial_two_buffer`_      GDS, checks    +120.8     0        +10.1     161        0         52.2%        15,624
`signoff_release_1_1`_   sign-off PASS  +126.7     0        +9.7      161        0 (0)     52.2%        15,624
`trial_grt_hold`_        GDS, checks    +120.6     0        +18.2     161        0         53.3%        15,914
`trial_seed_2`_          GDS, checks    +121.1     0        +10.3     137        0         52.3%        15,625
`trial_seed_4`_          GDS, checks    +111.2     0        +10.3     174        0         52.3%        15,628
`signoff_release_1_2`_   sign-off PASS  +122.9     0        +9.7      132        0 (0)     52.2%        15,619
`trial_fanout_16`_       global route   +90.9      0        +9.3      154        \-        52.6%        15,853
`trial_kit_hold_cells`_  global route   +110.0     0        +10.5     141        \-        51.4%        15,495
`trial_sram_levels`_     clock tree     +35.1      0        +10.1     \-         \-        51.0%        15,374
`trial_place_1_tail`_    final          +105.2     0        +10.3     \-         0         51.1%        15,397
`trial_place_2_tail`_    final          +97.5      0        +10.4     \-         0         50.8%        15,320
`trial_place_3`_         global route   +28.1      0        +10.1     258        \-        51.4%        15,495
`trial_place_1`_         final          +98.9      0        +11.4     136        0         51.1%        15,395
`trial_place_2`_         final          +103.3     0        +10.4     166        0         50.8%        15,324
`signoff_scan_tail`_     sign-off FAIL  +105.8     0        +10.0     \-         0         51.0%        15,368
`signoff_release_1_3`_   sign-off PASS  +109.5     0        +10.5     136        0 (0)     51.4%        15,390
`eco1_grt_repair`_       ECO, GDS       +102.2     0        +10.8     \-         0         51.2%        15,445
`eco1_leaf_limit`_       ECO, GDS       +99.3      0        +10.8     \-         0         51.2%        15,422
`eco1_names`_            ECO, checks    +99.3      0        +10.8     \-         0 (0)     51.2%        15,422
`eco1_ready_fix`_        ECO, checks    +109.2     0        +10.5     \-         0 (0)     51.1%        15,413
`signoff_release_1_4`_   sign-off PASS  +109.2     0        +10.5     \-         0 (0)     51.1%        15,413
`c32_trial_1`_           global route   +38.8      0        +10.1     \-         \-        51.6%        18,196
`c32_trial_2`_           global route   +61.9      0        +10.0     \-         \-        \-           \-
`c32_trial_3`_           global route   +84.0      0        +10.0     \-         \-        52.3%        18,443
`c32_trial_4`_           sign-off FAIL  +87.6      0        +9.8      896        0 (0)     51.9%        18,179
`signoff_release_1_5`_   sign-off PASS  +87.6      0        +9.8      896        0 (0)     51.9%        18,179
======================== ============== ========== ======== ========= ========== ========= ============ =============

The three trials of release 1.2 start from the clock tree of
``signoff_release_1_1`` and are recorded in ``rc_attempts.rst``. Their
utilization is the ECO's last legalization.
``trial_fanout_16`` reruns placement, clock tree and global route from the
global placement of ``signoff_release_1_2`` with a fanout limit of 16 added
to a copy of the functional constraints.

The trials of release 1.3 start from the placement of ``signoff_release_1_2``
(``trial_kit_hold_cells``, ``trial_sram_levels``) or from its floorplan with
a placement seed of their own (the ``trial_place`` runs), and their slacks are
the flow's own. ``signoff_scan_tail`` failed sign-off's equivalence, and its
slacks are the flow's. The overflow of the tail builds and of
``signoff_scan_tail`` was not kept, and the area of the runs that stopped
before the final database is their utilization times the core.

The ``c32`` trials of release 1.5 build the derivative at 32 containers
(``c32_trials.rst``) on its own core of 35,264 um2, over which its
utilization is counted. Their slacks up to global route are the flow's own,
and the overflow of the first three was not kept. ``c32_trial_4`` and
``signoff_release_1_5`` have the same layout and the sign-off's slacks, as do
the whole runs made again at 925d20d and 63427d3, which have no row of their
own (``signoff_release_1_5.rst``).
``signoff_release_1_5.png`` and ``signoff_release_1_5_units.png`` are the
derivative's final layout and its cells coloured by unit.

The ``eco1`` trials of release 1.4 apply functional ECO 1 to the rebuilt
database of ``signoff_release_1_3`` (``eco1_trials.rst``); the first three
trials stopped earlier and have no row. Their slacks are the flow's own, except
``eco1_ready_fix``, whose slacks are those of a sign-off run without the
function checks. The ECO adds no global-route overflow column of its own.
``signoff_release_1_4`` is the final run of release 1.4, the ECO level's whole
sign-off in a fresh clone.

``grt_clock_layers`` routes the clock tree of ``signoff_release_1_2``
globally again, with the tree's ruled nets on M5 to M7, and repairs and routes
nothing further, so it has no row.

The sizing row gives the synthesized cell area at 24 containers (9,478 um2)
with the 4,798 um2 of macros, before scan flops and taps; its record gives the
counts at 32 and 28 containers.

The DRC column gives the router's markers, and in brackets those of the
sign-off deck outside the rules that stock blocks break too.

.. _cts_sram_clock: cts_sram_clock.rst
.. _grt_port_strips: grt_port_strips.rst
.. _route_pin_tracks: route_pin_tracks.rst
.. _signoff_first: signoff_first.rst
.. _eco_first: eco_first.rst
.. _signoff_final: signoff_final.rst
.. _signoff_clean: signoff_clean.rst
.. _grt_clock_spef: grt_clock_spef.rst
.. _signoff_clock_rc: signoff_clock_rc.rst
.. _signoff_hold_margin: signoff_hold_margin.rst
.. _signoff_release: signoff_release.rst
.. _r01_sizing: r01_sizing.rst
.. _r02_place_n24: r02_place_n24.rst
.. _r11_sizing: r11_sizing.rst
.. _grt_writeback_region: grt_writeback_region.rst
.. _trial_two_buffer: trial_two_buffer.rst
.. _signoff_release_1_1: signoff_release_1_1.rst
.. _trial_grt_hold: rc_attempts.rst
.. _trial_seed_2: rc_attempts.rst
.. _trial_seed_4: rc_attempts.rst
.. _signoff_release_1_2: signoff_release_1_2.rst
.. _trial_fanout_16: high_fanout_nets.rst
.. _trial_kit_hold_cells: hold_census.rst
.. _trial_sram_levels: hold_census.rst
.. _trial_place_1_tail: trial_place.rst
.. _trial_place_2_tail: trial_place.rst
.. _trial_place_3: trial_place.rst
.. _trial_place_1: trial_place.rst
.. _trial_place_2: trial_place.rst
.. _signoff_scan_tail: signoff_scan_tail.rst
.. _signoff_release_1_3: signoff_release_1_3.rst
.. _eco1_grt_repair: eco1_trials.rst
.. _eco1_leaf_limit: eco1_trials.rst
.. _eco1_names: eco1_trials.rst
.. _eco1_ready_fix: eco1_trials.rst
.. _signoff_release_1_4: signoff_release_1_4.rst
.. _c32_trial_1: c32_trials.rst
.. _c32_trial_2: c32_trials.rst
.. _c32_trial_3: c32_trials.rst
.. _c32_trial_4: c32_trials.rst
.. _signoff_release_1_5: signoff_release_1_5.rst

.. image:: signoff_release_1_3.png
   :width: 640

The picture is the signed-off layout of release 1.3's final run
(``signoff_release_1_3``), signal wires without the power grid, and
``signoff_release_1_3_units.png`` its cells coloured by unit (``make
units-picture``). ``signoff_release_1_4.png`` and
``signoff_release_1_4_zoom.png`` show the cells of functional ECO 1 on the
final layout of release 1.4 (``make eco-picture``), and
``signoff_release_1_4_units.png`` its cells coloured by unit; no picture of
its wires was made. ``signoff_release_1_2.png``,
``signoff_release_1_2_units.png``, ``signoff_release_1_1.png`` and
``signoff_release_1_1_units.png`` are those of the final runs of releases 1.2
and 1.1, and
``signoff_release.png`` and ``signoff_release_units.png`` those of release
1.0's. ``signoff_hold_margin.png``
is the layout of ``signoff_hold_margin``, ``signoff_clean.png`` that of
``signoff_clean`` and ``signoff_clock_rc``, ``final.png`` that of
``signoff_final`` and ``route_clean.png`` the first clean route.
``views_release.rst``, ``views_release_1_1.rst`` and
``views_release_1_2.rst`` record the read-back of each release's hand-off
views, and ``views_model_reference.rst`` the models of release 1.1 written
again with referred input checks. ``rc_diagnosis.rst`` diagnoses the RC
correlation of release 1.1, and ``rc_attempts.rst`` records the attempts of
release 1.2.
