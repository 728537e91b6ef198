RC correlation of release 1.1, diagnosed
========================================

The final run of release 1.1, ``signoff_release_1_1`` (commit ef4cded), left
336 of its 1,381 compared endpoints more than 25 ps from extracted slack. This
record takes that run's databases and stage timing as they were, and splits
each miss with ``make rc-diagnose``. For every endpoint over the limit it times
the worst path at global route and after extraction, follows the path that
reads worse through the same pins on the other side, and sums the change of
each net's wire delay and of its driver's delay. Setup at SS in ``func``, both
sides in OpenROAD, as the correlation check times them.

Selection and bias
------------------

Global route minus extracted slack, in ps, over every ``clk`` endpoint under
900 ps and over the sets that the check compares:

================================ ====== ====== ====== ===== ====== ====== =====
Set                              Count  Mean   Median SD    5%     95%    Over
================================ ====== ====== ====== ===== ====== ====== =====
every endpoint                   29,353 -2.6   -0.8   10.3  -22.8  +13.0  1,551
compared (union)                 1,381  -9.6   -6.8   16.4  -29.6  +19.5  336
1,000 worst at global route      1,000  -15.0  -20.1  15.1  -33.3  +10.3  302
1,000 worst extracted            1,000  -3.2   -2.2   14.4  -26.6  +25.9  128
================================ ====== ====== ====== ===== ====== ====== =====

The estimate's own bias is the mean over every endpoint, -2.6 ps. The other
-7.0 ps of the compared mean is selection: an endpoint that the estimate makes
pessimistic is more likely to be among the 1,000 worst at global route, whose
mean is -15.0 ps against -3.2 ps for the 1,000 worst after extraction. The
repair to 95 ps at global route does not pile endpoints up at the margin. The
1,000th worst endpoint lies at 203.4 ps (199.2 ps in release 1.0), and 684
endpoints lie between 175 and 200 ps at global route (772 in release 1.0).

Parts of each miss
------------------

Of the 336 misses, 283 read worse at global route than extracted and 53 read
better. Sums over the 336 paths, in ps of global route minus extracted slack:

========================= ========= =======
Part                      Sum       Mean
========================= ========= =======
data path                 -8,497.1  -25.3
launch clock              -2,327.1  -6.9
capture clock             +1,451.9  +4.3
clock reconvergence       +310.3    +0.9
setup time                -57.3     -0.2
another path worst        +2,224.0  +6.6
========================= ========= =======

The last row is the slack by which the path that reads worse on one side is
better than the worst path on the other. 53 paths have a cell added after
global route, all of them a hold buffer of the ECO, each costing 30 to 36 ps
of setup. These are the 53 misses that read better at global route, on the
write-back's ``data_q`` registers (23) and the deparser's ``dp_data`` outputs.
No path has a cell resized or removed after global route.

Nets that carry the misses
--------------------------

A miss is carried by the fewest nets of its sign whose error, taken away,
brings the endpoint within 25 ps. 124 distinct nets and cells carry the 336:

=============================== ==== ===========================
Class                           Nets Endpoints (first carrier)
=============================== ==== ===========================
hold buffers of the ECO         52   52
shared, 16 loads or more        2    0
long, 80 um or more             6    16
medium, 10 to 80 um             62   260
short, 10 um or less            2    2
no carrier (within 25 ps)       0    6
=============================== ==== ===========================

No single clock net carries a miss, while the clock paths together cost 2.6 ps
a miss on average. With every clock net taken from the extraction, by hand on
the same global route, 179 endpoints stayed over, so the clock estimate is
worth about 150 of the misses, spread over the tree.

One net carries 205 misses. They are the slot manager's ``deparse_store``
entries, whose write enable is decoded from the deparse queue's pop. Their
worst path starts at ``u_parser_in.valid_q`` and shares eight stages before
the enable fans out to the 1,088 entry registers, so one error on that prefix
is 205 misses:

.. code-block:: text

   u_slot_manager.deparse_store[164]/D   global route minus extracted -50.1 ps on this path
     launch -8.3, data -36.8, capture clock +4.5, reconvergence +1.2
   net          driver        cell (ps)      wire (ps)    share of the error (ps)
   _013267_     SDFHx1 QN     138.2 / 134.7  1.1 / 0.7    -3.9
   net8078      OR3x2         68.4 / 65.3    5.8 / 4.1    -4.8
   net13579     INVx1         59.9 / 54.9    2.6 / 1.9    -5.7
   net7749      INVx2         30.6 / 26.3    5.9 / 3.4    -6.8
   _047027_     AO31x2        25.9 / 24.3    0.8 / 0.5    -1.9
   _050758_     AO331x2       51.1 / 48.6    4.7 / 2.6    -4.6

Every stage is a few ps slow at global route, in its wire and in its driver's
load. The nets carrying the most misses, at global route against the routed
and extracted net:

========== ======= ============ ============= ============= ============ ======== ============
Net        Misses  Length (um)  Layers at     Layers        C (fF)       Coupling R (ohm)
                   route/routed global route  routed        est/ext      (fF)     est/ext
========== ======= ============ ============= ============= ============ ======== ============
net7749    205     46.7 / 43.1  M2-M3 48%,    M5-M6 92%     7.43/5.66    2.62     1,356/765
                                M6 44%
_032457_   18      45.6 / 40.3  M4-M7 92%     M5-M6 84%     8.21/5.70    1.75     1,411/1,111
net3089    8       99.8 / 88.1  M5-M7 90%     M6-M7 84%     15.89/12.87  4.51     1,971/1,466
_007887_   7       34.8 / 30.6  M4-M6 90%     M2-M4 89%     6.57/5.02    2.16     982/1,129
net3923    6       78.1 / 70.3  M4, M7 72%    M6-M7 82%     13.12/10.99  4.77     1,962/1,451
========== ======= ============ ============= ============= ============ ======== ============

The global route draws these nets 8 to 14% longer than the router, less than
the average net of their length (about 23%, which the fitted values absorb),
so their length is not what makes them slow. Their capacitance is 19 to 44%
over the extraction, against 3% over for all nets of 20 to 50 um. Over the nets of the paths that miss, the extraction is
0.88 to 0.91 of the estimate and the coupling share 0.45, against 0.97 to
1.03 and 0.49 to 0.57 over every net of the same length. These nets lie in
sparse wiring: the eight nets of the ``deparse_store`` prefix have a route
density of 0.24 to 0.62 nets per track, most under 0.42, against a mean of
0.57 over the block (``density.tsv`` of the estimate of release 1.2). The
resistance of net7749 is 77% over, because the global route puts half of it on
M2 and M3, which the router lifts to M5 and M6.

Over every signal net of 10 um or more, the extracted capacitance falls with
the density of the global route. From the sparsest tenth to the densest tenth,
in bands of 10, 15, 25, 25, 15 and 10% of the nets, extracted over estimated
is 0.91, 0.95, 0.97, 1.00, 1.01 and 1.01. One value per layer cannot
follow this. Fitting the layer values again on this run does not either: it
moves no signal layer by more than 6% and puts more capacitance on the long
nets of these paths (``rc_attempts`` attempt 1).

What turned 89 misses into 336
------------------------------

Release 1.0 against release 1.1, the final runs ``signoff_release`` and
``signoff_release_1_1`` with the same values and estimate:

=========================================== ============= =============
Miss                                        Release 1.0   Release 1.1
=========================================== ============= =============
``deparse_store`` entries, read worse       8             205
other endpoints, read worse                 79            78
read better (ECO hold buffer on the path)   2             53
total                                       89            336
=========================================== ============= =============

* The new deparse path is the largest cause. Its pop now decodes the deparse
  queue's write enable from a deeper cone, so 409 ``deparse_store`` endpoints
  were compared against 65 in release 1.0, behind one eight-stage prefix in
  sparse wiring that the estimate makes 27 ps pessimistic. Of all 2,192
  endpoints of the deparse queue, 284 lie over 25 ps against 9 in release
  1.0.
* ECO hold buffers on compared paths add 51. The ECO inserted 1,118 hold
  buffers (1,354 in release 1.0), and in release 1.1 some landed on the
  write-back and deparser output paths, whose setup slack of about 200 ps then
  put them among the 1,000 worst extracted. Hold at FF falls from +8.7 ps at
  global route to +0.2 ps on the routed layout, and the ECO repairs it to
  10 ps.
* The smaller die widens the error: its standard deviation over every endpoint
  rose from 9.1 to 10.3 ps and the share over 25 ps from 3.1% to 5.3%. The
  count of other misses stayed at 78 against 79, and total capacitance stayed
  within 0.3% (+0.18% and -0.29%).
* The repair to 95 ps at global route adds no visible selection, as above.

Findings for the flow
---------------------

* Capacitance per um follows the density of the wiring around a net, which the
  global route knows. The estimate of release 1.2 scales each signal net by a
  line in the density of its route (``rc_attempts`` attempt 3).
* The clock values were fitted on release 1.0's tree and miss this tree's
  branches. They are fitted again on this run (attempt 1).
* The ECO's hold buffers change paths after global route. Global route repairs
  hold to 5 ps and the ECO to 10 ps. Repairing hold at global route to the
  ECO's margin and the loss to the routed layout was tried as attempt 2.

Not checked
-----------

The clock-from-extraction figure (179 over) and the density deciles were made
by hand on the same databases, with short scripts that are not kept. The
diagnosis covers setup at SS in ``func`` only, as the correlation does. Paths
were followed through the same pins, so where a hold buffer was added the
followed path passes the same pins and the buffer counts as a changed cell.
