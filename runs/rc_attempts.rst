RC correlation, attempts of release 1.2
=======================================

Three changes followed the diagnosis of ``signoff_release_1_1``
(``rc_diagnosis``). Each was timed first on that run's own global route
against its own extraction, and then on a full layout. The layouts below come
from the same synthesis, placement and clock tree as ``signoff_release_1_1``,
copied from its build, since the flow rebuilds them bit for bit, and differ from
global route on.

Attempt 1, values fitted on a release 1.1 layout
------------------------------------------------

``make fit-rc`` on ``signoff_release_1_1`` moved no signal layer by more than
6%, and the clock values by up to 49% (resistance on M2 and M7). Timed on the
same global route:

================================ ========= ================ ======= =========
Values                           Over      Range (ps)       Mean    C
================================ ========= ================ ======= =========
as committed (release 1.1)       336/1,381 -67.1 to +41.8   -9.6    -0.29%
signal and clock fitted again    501/1,383 -72.2 to +36.6   -12.4   +1.70%
clock fitted again               271/1,368 -64.8 to +40.7   -9.6    -0.28%
================================ ========= ================ ======= =========

The signal fit is a least-squares fit of capacitance, so the long nets set it.
It added 2% to the total capacitance, mostly on long nets, and the compared
paths already read too slow. It was not kept. The clock values fitted on this run's tree took
65 misses away, mostly on the ``deparse_store`` prefix, whose launch clock read
8.3 ps late. They are kept (``scripts/layer_rc_fitted.tcl``, clock values of
``signoff_release_1_1``, signal values of pd_run2 as before). The clock values
are used only by the estimate of the checks, so they do not change the layout,
and they were judged on full layouts together with attempt 3.

Attempt 2, hold repaired at global route to the ECO's margin
------------------------------------------------------------

The 53 misses that read better at global route carry an ECO hold buffer.
Global route repaired hold to 5 ps and the ECO to 10 ps, and hold at FF fell by
8.5 ps from global route to the routed layout. Global route was set to repair
hold to 20 ps (``route(hold_margin)``), the ECO's margin and that loss rounded
up, in a full layout from the clock tree of ``signoff_release_1_1``
(trial_grt_hold, with the values of release 1.1):

========================================= =================== ===================
Figure                                    signoff_release_1_1 trial_grt_hold
========================================= =================== ===================
hold buffers at global route              909                 5,093
hold buffers of the ECO                   1,118               469
cells at the end                          69,443              72,978
setup after the ECO, func SS              +120.8 ps           +120.6 ps
endpoints over 25 ps                      336 of 1,381        433 of 1,390
range, mean                               -67.1 to +41.8,     -67.4 to +36.2,
                                          -9.6 ps             -12.4 ps
capacitance                               -0.29%              -0.00%
misses read better at global route        53                  0
========================================= =================== ===================

The misses that read better went, but the ``deparse_store`` prefix of this
layout read 30 ps slow on average, and 322 of its 323 compared endpoints
missed. The change cost 4,184 more hold buffers at global route, 5% more cells
and 1.1 points of utilization, to take 53 endpoints with about 200 ps of setup
slack out of the compared set, and was not kept. ``route(hold_margin)`` stays
at 5 ps.

Attempt 3, capacitance scaled by the density of the route
---------------------------------------------------------

The estimate counts, in every gcell of every layer from M2 up, the nets whose
global route occupies it, divided by the layer's tracks in a gcell. The
density of a net's route is the mean of that figure over the gcells that the
net occupies. Each signal net's capacitance is then scaled by a + b times its
density, held between the 5% and 95% points of the fitted nets
(``flow/estimate.tcl``). ``make fit-rc FIT_RC_ARGS="--clock-only --density"``
fits a and b on the nets that keep their global-route estimate (20,900 nets of
``signoff_release_1_1``, the short nets and clock nets left out), with the
ratio of extracted to estimated capacitance weighted by capacitance, so that
the total is kept:

.. code-block:: text

   fit_rc: density: 20900 signal nets, density 0.286 to 0.773 (5% and 95%), capacitance 109.04 pF
   extracted, 108.69 pF estimated, 109.04 pF scaled by 0.8977 + 0.1957 * density
   set density_rc {0.897736 0.195728 0.2862 0.7735}

A net in the sparsest wiring is scaled by 0.954 and one in the densest by
1.049. Together with the clock values of attempt 1:

======================== ============== ========= ================ ======= =========
Layout                   Global route   Over      Range (ps)       Mean    C
======================== ============== ========= ================ ======= =========
signoff_release_1_1      seed 1         132/1,320 -62.0 to +37.9   -8.4    +0.00%
(its own, fitted on it)
trial_seed_2             seed 2         119/1,244 -59.8 to +44.4   -6.5    +0.11%
trial_seed_4             seed 4         96/1,161  -43.6 to +43.9   -3.1    -0.22%
======================== ============== ========= ================ ======= =========

==================== ============ ==============
Layout               Read better  Read worse
                     (ECO hold    at global
                     buffers)     route
==================== ============ ==============
signoff_release_1_1  44           88
trial_seed_2         43           76
trial_seed_4         78           18
==================== ============ ==============

The ``deparse_store`` entries no longer miss on either trial. On
trial_seed_2 the write-back's queue registers lead the misses that read worse
(36, -44.9 ps on average). On trial_seed_4 the misses that read better are
most of what is left, on the deparser's ``dp_data`` outputs (48), the
write-back's ``data_q`` (27) and ``index_q`` (10) registers, each with an ECO
hold buffer on its path.

Not checked
-----------

trial_grt_hold was not run through sign-off, and neither trial was rebuilt in
a clean clone. The attempts were judged on setup at SS in ``func`` only, as
the correlation is.
