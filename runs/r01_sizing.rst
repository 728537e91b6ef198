R01: container count from the first synthesis
=============================================

The first full synthesis at 32 containers counted far more cells than the
planned 50,000, so the container count was set from measured counts, as the
statement of work allows (24 to 32 containers, one bank fewer per four
containers fewer).

Each count is from ``make synth`` on the same RTL (commit 72bcea0), with only
the default of ``NUM_CONTAINERS`` changed. Placed cells are from ``make place``
on the same flow.

============ ============ =========== ============= ==================== =========
Containers   Cells        Registers   Cell area     Placed cells         Build
============ ============ =========== ============= ==================== =========
32           72,847       19,407      11,188 um2    80,935 (commit 7071bca) build/flow
28           66,857       18,283      10,312 um2    not placed           build/size_n28
24           61,381       17,162      9,478 um2     68,726 (commit 328cf7e) build/genoa_phv
============ ============ =========== ============= ==================== =========

24 containers come nearest 50,000 placed cells, so the block is built at 24
(commit a5d19d5). Function is unchanged: every bench run passes at 24, 28 and
32 containers (``signoff run --only lock,design,bench,coverage,mutants`` at 24,
``scripts/bench_sizes.sh`` at 28 and 32).

Cause of the excess. About 19,400 registers at 32 containers, of which the
deparse path holds about 9,100 (two read-ahead records in the fetch, the
deparser's two input stages, the packer record and the output registers with
their skid entry), and the bit-sliced key crossbar, which is the largest logic
that grows with the container count. The specification now gives the corrected
planned size.

Not done. The deparse path's buffering was not reduced, because the sustained
rate of one packet every four cycles leaves the read port no spare cycle, and a
single read-ahead record was not shown to keep that rate.
