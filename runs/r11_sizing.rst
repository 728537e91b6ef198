R11: container count of the two-buffer deparse path
====================================================

Release 1.1 cut the deparse path from four copies of each record to two
record buffers, so the container count was checked again against the
specification's 50,000 placed cells.

Each count is from ``make synth`` on commit b60494e, with only the default of
``NUM_CONTAINERS`` changed in a copy of the RTL for 28 and 32. Placed cells
are from ``make place`` at 24 containers on the same commit.

============ ============ =========== ============= ============ =============
Containers   Cells        Registers   Cell area     Placed cells Deparse path
============ ============ =========== ============= ============ =============
32           67,597       14,993      10,313 um2    not placed   4,728 flops
28           60,427       14,237      9,383 um2     not placed   4,419 flops
24           54,791       13,484      8,551 um2     61,478       4,110 flops
============ ============ =========== ============= ============ =============

24 containers stay nearest 50,000 placed cells, so the block is built at 24
as before. The deparse path (fetch and deparser) is 4,110 flops against 7,788
at release 1.0, and the block's registers fell from 17,162 to 13,484. Every
bench run passes at 24, 28 and 32 containers (``make bench`` and
``make bench-sizes``).

======================== ================ ================
Figure at 24 containers  Release 1.0      Release 1.1
======================== ================ ================
synthesized cells        61,381           54,791
registers                17,162           13,484
cell area                9,478 um2        8,551 um2
placed cells             68,726           61,478
core                     206.064 x        197.964 x
                         158.490 um       152.280 um
======================== ================ ================

The first synthesis of the new path (commit a4630ca) counted 54,710 cells.
A version that folded the buffer pointer into each position's decode reached
61,351 cells and was not kept (commit b60494e explains it).
