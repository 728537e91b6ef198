Port buffers outside the port-register strips
=============================================

Every port register is held in a strip along the edge of its port. The first
global route after the clock tree ended with 549 tracks over the routing
reserve (0.25 of every signal layer), 234 of the 253 crowded gcell edges in
one column at x = 194.4 um, the inner edge of the east strip:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:18 usage:25 congestion:7
           bbox = (194.3700, 74.6700) - (194.9400, 75.2400) on Layer -
   Total          4006811       1304203           32.55%             8 /  3 / 549

The picture showed a wall of cells about 3 um deep along that edge, outside
the strip. They were 398 ``BUFx2`` and 441 ``INVx1``: the port buffers that
repair puts on every port and the inverters behind the scan flops' ``QN``.
Only the registers were members of the strip's region, and the detailed
placer keeps other cells out of it, so every deparse output ran from its
register west to the wall and back east to its pin.

The placement stage now adds the buffers and inverters between a port and its
register to that register's group (3,013 cells).

=========================================== ========== =========
Figure                                       before     after
=========================================== ========== =========
worst setup after placement (func, SS)       +44.2 ps   +116.0 ps
global route after the tree, over reserve    549        156
crowded gcell edges at the east strip        234        26
worst setup at global route (func, SS)       +96.9 ps   +108.2 ps
hold at global route (FF)                    +5.6 ps    +8.2 ps
=========================================== ========== =========

The 156 tracks left lie on edges that still have free tracks (GRT-9010), and
the router's estimate of its tightest area fell from 103% to 101%. Lower
reserves on the horizontal layers (0.2, and 0.1 on M6) brought the count
down to 2 to 58 but raised the tightest area to 109 to 121%, so the stock
0.25 was kept.
