Genoa-PHV design review
=======================

The plan was reviewed before design work by reviewers who had taken no part in
it and read only the specification's requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Each fault below was
shown by its failing case and fixed in the plan before the RTL was written.
Model cases are the JSON files in ``tests/cases/``.

The plan reviewed here was for 32 containers. The block is now delivered at
24, with 6 vector banks in three pairs and a core sized from the first
synthesis, and that change goes through the same review. Its findings will be
added as further rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``wb_ready`` loaded high in cycle 20 stays high in cycle 21, so a
       second write-back overwrites the first before its word 1 write.
       Two key requests at adjacent edges claim the read ports in one
       cycle.
     - high
     - Each registered ``ready`` is set one transfer ahead. The write-back
       port has a two-entry input buffer, and ``key_req_ready`` is
       never high in two adjacent cycles.
     - Bench run: back-to-back transfers with ``valid`` held high on the
       key and write-back ports.
   * - R2
     - A write-back held until done takes 6 cycles against one packet
       per 4, and the parser is throttled to about 177 Mpps.
     - high
     - The write-back decodes ahead from its buffer into a write queue
       per bank, one entry per word.
     - Bench run: sustained workload with write-backs that touch both
       words of a bank and parser gaps, ``packet_interval_cycles`` at
       most 4.0.
   * - R3
     - At N = 24, beat 0 lanes 12 to 15 fall into word 1 of banks 0 and
       1. Beat 1 overwrites them, and containers 12 to 15 are lost.
     - high
     - Lane i of beat b carries container b N/2 + i, and lanes N/2 to 15
       are ignored.
     - The bench at N = 24, its default, and its runs at N = 28 and 32,
       with every container enabled, keyed and deparsed. Model cases
       ``index_and_select_above_n24`` and ``lanes_n28``.
   * - R4
     - A ``rst_n`` reset with an APB write in flight lets the write land
       while ``apb_pslverr`` reports it failed, and a stale acknowledge
       completes the next transfer.
     - high
     - The acknowledge carries an error bit. The ``clk`` side answers
       with the error and no effect while in reset and for a request
       found high as its reset ends. The ``pclk`` side ends a transfer
       only on an acknowledge.
     - Bench run: a ``rst_n`` pulse of three ``clk`` cycles and a
       ``presetn`` pulse of 1.5 ``pclk`` periods, each with an APB write
       and read in flight.
   * - R5
     - 12 um pin channels leave 10 um of rows, too narrow for taps, and
       the head banks do not fit the east third with the deparser.
     - high
     - A channel has at least 14 um of rows between halos or no rows.
       The head banks stand along the south edge east of centre,
       unrotated.
     - Floorplan check in CI (orientation, channels, keep-outs) and the
       tap rule of the early sign-off run on the placed database.
   * - R6
     - 2% taken of 0.7 V gives 14 mV, while the limit at SS (0.63 V) is
       12.6 mV.
     - high
     - 12.6 mV at SS, shared as 3 mV in M8 and M9, 6 mV in straps and
       vias and 3 mV in rails, with the macros at 6.3 and 9.5 mA (57 mA
       for the 8 macros at N = 24).
     - Sign-off IR check at SS on the first routed layout.
   * - R7
     - After a stall, key requests at four adjacent edges make the
       fourth key take 8 cycles.
     - medium
     - ``key_req_ready`` is low in the cycle after each accepted request.
     - Bench run: key request burst after a stall,
       ``key_latency_cycles`` at most 7.
   * - R8
     - After a ``rst_n`` reset, a write-back from before it lands on a
       new packet that took the same slot.
     - medium
     - None in the block, which cannot tell the two apart. The stages
       reset their key and write-back state with ``rst_n`` (integration
       notes), and a write-back to a slot not waiting for one is dropped
       and counted.
     - Bench run: ``rst_n`` in mid-traffic with the stage model reset
       too. Model case ``writeback_not_waiting``.
   * - R9
     - Ports take transfers as the reset begins, and table rows behind a
       clock gate never take their reset values.
     - medium
     - The ``ready`` registers are cleared a cycle before the logic
       enters reset, and the synchronized reset is ORed into clock-gate
       enables.
     - Bench run: ``rst_n`` asserted with ``valid`` held on every port.
       Four-state run with no unknown control output after reset.
   * - R10
     - A lost beat 2 also loses the next packet, whose beats are dropped
       as out of order.
     - medium
     - A beat 0 always starts a new packet and reuses the abandoned slot.
     - Bench run: one beat 2 dropped in a stream. Model cases
       ``dropped_beat2`` and ``out_of_order_beats``.
   * - R11
     - A 10% derate of the typical SRAM view gives a 240 ps read where
       about 310 ps is realistic.
     - medium
     - Macro delays and setup checks are derated by 1.5 at the slow
       corner (read 327 ps, setup 75 ps), and the figures are marked as
       estimates.
     - Placed timing at SS with the derate, with the SRAM read and write
       paths in the run record.
   * - R12
     - The port budgets left out 47 ps of port-register skew and 17.5 ps
       of clock OCV.
     - medium
     - The budgets left inside are 468.5, 423.5, 378.5 and 333.5 ps.
     - Placed timing of every port path at SS, and the sign-off clock
       check of port-register skew.
   * - R13
     - An empty packet emits one beat of 0 bytes while ``dp_bytes`` was
       given as 1 to 64.
     - medium
     - ``dp_bytes`` is 0 to 64, and 0 only on the single beat of an
       empty packet.
     - Bench run: all-dropped profile with no head bytes. Model case
       ``empty_packet``.
