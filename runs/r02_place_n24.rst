R02: placement at 24 containers
===============================

``make place BUILD=build/genoa_phv THREADS=8`` at commit 328cf7e, the first
floorplan sized from the synthesis at 24 containers. Timing is at SS in
``func`` with scan flops, clock gates, 5% OCV, 30 ps setup uncertainty and the
SRAM derate of 1.5, on estimated parasitics with ideal clocks.

.. image:: r02_place_n24.png
   :width: 480

============================ ==============================================
Item                         Result
============================ ==============================================
core                         206.064 x 158.490 um, die 211.680 x 162.810 um
starting utilization         47.9% (cells, taps and macros over the core)
placed cells                 68,726, utilization 49.9%, SLVT 0.3%
worst setup slack            +44.2 ps, TNS 0
trial global route           22.85% of tracks used, no overflow
tightest area                119% of what detailed routing can fill, 1.6% of
                             the die above 100%
============================ ==============================================

Worst setup slack by class, from ``place.log``::

   place: reg2reg          44.2 ps  u_config.u_counters.g_counter[2].count[0] -> count[14]
   place: in2reg          208.8 ps  dp_ready -> u_deparser.u_output.skid_valid
   place: reg2out         137.1 ps  u_config.u_tables...select_row[5] -> scan_out[6]
   place: macro2reg       320.3 ps  g_bank[0] rdata_out[52] -> u_deparse_fetch.out_first_q[52]
   place: reg2macro       231.1 ps  u_parser_in.beat_q[0] -> head bank 1 addr_in[5]

By unit: configuration 44.2 ps, deparser 63.4, slot manager 78.6, deparse
fetch 120.9, write-back 126.0, key unit 160.7, vector store 195.5 ps.

The worst register path is the carry of a 16-bit saturating error counter,
which synthesis builds as a ripple chain under its default goal. It meets with
44 ps to spare and was left as it is. The crossbar and the deparser's shift
network, the risks named in the statement of work, have 160 ps and 63 ps left
before the clock tree.

Before, at 32 containers (``build/flow``, commit 7071bca): 80,935 placed cells,
49.7%, worst setup slack +51.5 ps on the same counter path.

Not checked here: hold (no clock tree yet), the ``shift`` mode, and timing with
extracted parasitics.
