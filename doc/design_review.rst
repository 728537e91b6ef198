Genoa-PHV design review
=======================

The plan was reviewed before design work by reviewers who had taken no part in
it and read only the specification's requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Model cases are the JSON
files in ``tests/cases/``, and bench runs are named as the testbench names
them.

Plan for 32 containers
----------------------

Each fault below was shown by its failing case and fixed in the plan before
the RTL was written.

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

Plan changed to 24 containers
-----------------------------

The block is delivered at 24 containers, with 6 vector banks in three pairs
and a core sized from the first synthesis, and the changed plan and interface
were reviewed in the same way. The review found the faults below. Each was
fixed in the specification, the interface or the integration notes, and the
fixes describe what the RTL does. E and R are the first clock edges at which
a reset is sampled low and then high again, and t is the edge at which a key
request is accepted. The review also recomputed the area and pins against the
floorplan, the port budgets, the SRAM paths, the key latency, the IR budget,
the scan shift time and the container mapping at N = 24, and found no fault
there.

N24-6 corrects a figure and changes no behaviour. The last column names the
bench run that covers each other row, and says where it covers a row only in
part.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N24-1
     - A ``rst_n`` pulse while a beat waits on ``dp_ready`` low: the beat is
       withdrawn at E + 3, against the hold rule. A key requested at E - 2
       never comes, though only transfers from E were said to be lost.
     - high
     - At E + 3 ``dp_valid`` and ``key_valid`` are cleared whatever
       ``dp_ready`` is. Keys of requests accepted from E - 2 on are never
       sent, a packet partly sent ends without ``dp_last``, and the hold
       rule does not apply at that edge. The traffic manager drops an open
       packet when it resets with ``rst_n``.
     - Bench run core_reset. A packet partly sent waits on ``dp_ready`` low
       across resets of one, three and twenty periods, with a key request
       accepted one to six edges before E. The beat must be held to E + 3
       and withdrawn there, nothing more of the packet may be offered, and
       only the key of a request accepted at E - 3 or earlier may leave.
   * - N24-2
     - A write raised as the core reset ends is first seen by the ``clk``
       logic at R + 4. The plan served it, while the interface refused a
       request "pending" as reset ended, which no design can tie to the APB
       side exactly.
     - high
     - The outcome follows the synchronized request. One seen at E + 3 to
       R + 3 gets ``apb_pslverr`` and no effect, others are served, and one
       raised in the ``clk`` cycle that ends at E or at R + 1 may get
       either outcome.
     - Bench run core_reset, in part. A request raised well inside a long
       reset must get ``apb_pslverr``. Across the short pulses either
       outcome is accepted, so the boundary edges are not judged.
   * - N24-3
     - A ``rst_n`` pulse sampled at no edge leaves the block running while
       the stages reset. A missed ``presetn`` pulse lets the old
       acknowledge complete the master's next transfer.
     - medium
     - A pulse of one full clock period or more, with the clock running, is
       always taken, and a shorter one may be missed. The stages and the
       APB master use at least that width, and a missed ``presetn`` with an
       abandoned transfer is outside the specification.
     - Bench runs core_reset and apb_reset. ``rst_n`` pulses of exactly one
       ``clk`` period, of 3 and 20 periods and of half a period across an
       edge, and ``presetn`` pulses of exactly one, 1.5 and 4 ``pclk``
       periods, must all be taken. A counter and a table row set before a
       one-period ``rst_n`` pulse must read their reset values after it, and
       a read abandoned across a one-period ``presetn`` pulse must not
       complete the next read.
   * - N24-4
     - The core domain was in reset up to the edge at which the logic sees
       the release (R + 3), while a ``ready`` may be high there.
     - low
     - The core domain is in reset at edges E + 3 to R + 2 and runs from
       R + 3, where a ``ready`` may be high.
     - Bench run core_reset. The readies are checked low at E + 3 to R + 2
       with every ``valid`` held, and the beat 0 offered across the reset
       is taken at the first edge that allows it.
   * - N24-5
     - ``presetn`` sampled low at ``pclk`` edge 20 alone resets the slave at
       22 and releases it at 23, but no release edge, ``apb_pready`` rule or
       first served access was given.
     - low
     - The slave is in reset at ``pclk`` edges E + 2 to R + 1 and runs from
       R + 2, with ``apb_pready`` low in reset. The first access served is
       the first in its access phase at R + 2 or later.
     - Bench run apb_reset, and the monitor of every run, which fails
       ``apb_pready`` high at ``pclk`` edges E + 3 to R + 2. Accesses held
       across a reset, and first accesses with their access phase at R + 1,
       R + 2 and R + 3, must be answered exactly.
   * - N24-6
     - 15 ``clk`` chains of 1,138 or 1,139 flops hold 17,073, so the 17,154
       ``clk`` tree sinks counted the 81 ``pclk`` flops.
     - medium
     - The ``clk`` tree has 17,073 flops, 95 clock gates and 14 SRAM clock
       pins, and the ``pclk`` tree 81 flops.
     - Document only. No clock tree has been built yet.
   * - N24-7
     - At N = 24, MASK 0 after reset reads 0xFFFFFFFF by "reset all ones"
       and 0x00FFFFFF by "bits N to 31 read zero".
     - low
     - MASK p resets to bits 0 to N - 1 (0x00FFFFFF at N = 24), and bits N
       to 31 read zero.
     - Bench runs tables and core_reset, which read every mask after all
       ones are written and after each reset. Model case
       ``index_and_select_above_n24``.
   * - N24-8
     - SEL0 0 written with 0x1F1E1D1C read back as zero by the first table
       of the interface and unchanged by its register map.
     - low
     - Select fields store and read back all 5 bits, 0 to 31, and a select
       of N or more gives a key slot of zero.
     - Bench runs tables and random, which read back random selects and
       check keys with selects of 24 to 31. Model case
       ``index_and_select_above_n24``.
   * - N24-9
     - At N = 24, lane 13 with its enable high was both ignored and not
       allowed, and a design that writes it passes a bench that drives
       those lanes low.
     - low
     - Lanes N/2 to 15 and their enables change nothing, whatever their
       values.
     - Every bench run drives lanes N/2 to 15 with random data and random
       enables at N = 24 and 28, and the model ignores them.
   * - N24-10
     - With two packets waiting and ``key_req_valid`` low, the plan let
       ``key_req_ready`` stay high, and the interface never two cycles in a
       row.
     - low
     - One rule in both documents: low in the cycle after each accepted
       request and while no packet waits, and never high in two
       consecutive cycles.
     - Every bench run. The monitor fails ``key_req_ready`` high in two
       consecutive cycles or with no packet waiting, and back_to_back holds
       ``key_req_valid`` high.
   * - N24-11
     - Key selects were read at cycle 1 of the key (plan), at acceptance
       (interface) or either (requests-meet table), and the mask at fetch
       or at deparse start.
     - low
     - The order of an APB table write and a packet's table read is stated
       once as free, and the sentences that fixed a moment are removed.
     - Bench run tables, since row V1 below. The earlier check in tables
       and random, with profiles rewritten only while no packet used them,
       passed an RTL copy whose writes landed after ``apb_pready``.
   * - N24-12
     - A write-back for slot s sent at t + 1 could race the key's word 1
       read of s, and no outcome was given.
     - low
     - A write-back counts for a slot only from t + 6, the edge after
       ``key_valid`` rises for it. An earlier one is dropped and counted in
       ``ERR_WB``, a row of the requests-meet table.
     - Bench run errors. With 63 packets held before write-back, a new
       packet takes the one free slot. Write-backs for that slot at t + 1,
       t + 2 and t + 5 must be dropped and counted in ``ERR_WB``, and the
       one at t + 6 (or t + 9) is the packet's own. ``ERR_WB`` and the
       deparsed data are checked exactly.

Second review of the plan
-------------------------

A second review read the requirements and the plan and worked the cases below
through it, without running anything. S1 held against the first completion
rule, which did not say in which order write-backs complete, and S2 against
the APB handshake, which held the read data while the acknowledge is high but
did not say that a core reset leaves it alone. The RTL as frozen already
behaved as the fixes state, so only the documents changed, and each case got a
bench run. Sign-off runs both as one run, wb_order_apb_core_reset, because it
takes twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Write-back A writes both words of bank 0 and write-back B, accepted
       next, one word of bank 1. With parser beats holding the write ports,
       B could finish first and leave first, or both finish in one cycle and
       a single-entry push lose a packet and its slot.
     - high
     - Write-backs complete in acceptance order. The bank queues hold one
       write-back at a time, load the next only once drained, and complete
       at most one a cycle. The interface states that a write-back of fewer
       words never overtakes an earlier one.
     - Bench run wb_order. 477 pairs (both words then one, the mirror, and
       one bank shared) under continuous and gapped parser beats, with and
       without deparse stalls. An order checker apart from the model tags
       every write-back and fails any packet that leaves ahead of an
       earlier write-back, and all 64 slots are taken and freed again.
   * - S2
     - A core reset that acts while the ``pclk`` side captures a read answer
       resets the mask under it. If the answer followed the reset, a capture
       could return a mixture of old and reset values, and zero-delay
       simulation would not show it.
     - high
     - The read data and error bit are loaded when the ``clk`` side takes the
       request, have no reset, and hold while the acknowledge is high. The
       interface states that a reset after that edge changes neither
       ``apb_prdata`` nor ``apb_pslverr``, and gives the edge at which a
       request is seen as X + 2 or X + 3.
     - Bench run apb_core_reset. A read of a mask written 0x0000FFFF, with
       the fall of ``rst_n`` swept in 800 ps steps over the whole transfer
       at four phases of ``pclk`` against ``clk``. Only 0x0000FFFF with
       ``apb_pslverr`` low or zero with it high may return, the one that the
       edges fix is checked exactly, and both must occur. A copy of the RTL
       whose answer takes the reset fails it.

Review of the implementation
----------------------------

A review of the flow, the checks and the bench against the statement of work
raised the cases below. T1 to T3 concern the flow and its two correlation
results, and V1 and V2 the bench. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - ``flow/eco.tcl`` called ``repair_routed_timing``, and the ECO and
       final stages ``set_extraction_rules_file``, which OpenROAD does not
       have. The scripts of ``flow/`` must keep to OpenROAD's commands and
       options.
     - medium
     - Every command and option of ``flow/`` and ``scripts/`` was compared
       with OpenROAD's ``info commands`` and ``help``. Six were the
       router's own (also ``extract_parasitics -for_timing``,
       ``check_wiring``, ``global_placement -random_seed`` and
       ``clock_tree_synthesis -max_skew -max_slew``), and they now stand
       behind procs in ``tools/pnr.tcl``.
     - A run of the flow rebuilt the databases of ``signoff_hold_margin``
       bit for bit up to the clock tree. Run signoff_release signs off with
       it.
   * - T2
     - The RC slack correlation misses on 68 endpoints, and no attempt so
       far changed how global route measures a short net.
     - medium
     - Nets whose pins lie within 5 um are estimated from their pins with
       the values of M2 to M4, where global route is 12% high. On
       ``signoff_hold_margin`` capacitance improved from +1.46% to +0.36%,
       but 67 endpoints stay over 25 ps, and on the final run 89 (101 with
       the route's estimate alone).
       None of them has a cell added, removed or resized on its path after
       global route, so the misses are estimate error. Their nets have the
       router's length but up to 40% less capacitance per um than the
       layer values, from fewer neighbours. The row stays open.
     - ``make rc-path-changes`` and ``check-rc`` on signoff_hold_margin and
       on signoff_release.
   * - T3
     - Every run was held to margins that included its own losses or
       shared its stages with a run that set them.
     - medium
     - The margins are derived from a committed table of every run's
       losses, plus a 30 ps allowance, the largest rise that one added run
       made, and were fixed before the final run. That run draws its own
       global route.
     - Run signoff_release, whose layout from global route on is in no run
       of the table: every class holds, with 39.6 ps or more to spare.
   * - V1
     - The bench rewrote a profile only while no packet used it, so the
       free order of an APB table write and a packet's table read was not
       exercised.
     - medium
     - The tables run rewrites masks and key selects while packets that use
       them sit in the key pipeline and the deparser, and accepts, register
       by register, only the outcomes that the interface allows. The RTL
       passed unchanged.
     - Bench run tables (534 writes). RTL copies that split a mask write,
       land a write after ``apb_pready``, or reload selects only on a
       profile change fail it.
   * - V2
     - Mutant 10 of the default draw, a vector bank's read enable stuck at
       1, survives.
     - low
     - None. Every consumer takes bank read data one cycle after a read
       that it asked for, so the extra reads change no output. The macro's
       views give no rule against a read that nobody uses, and the model's
       unknown data on a read of the word being written is the project's
       own assumption, which every bank meets once at time 0 before reset.
       The mutant is kept listed as equivalent.
     - Output hashes of every port at every clock edge in all 12 runs are
       equal with and without the mutant. The seed 2 draw's survivors are
       one more of that kind (every bank writing during reset) and an APB
       request register reloaded while APB holds its inputs stable.


Correlation of release 1.1
--------------------------

The RC slack correlation of release 1.1 missed on 336 endpoints. Its diagnosis
(``runs/rc_diagnosis.rst``) found the cases below, each of which changed the
flow or was tried on it. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - One eight-stage path prefix into the slot manager's deparse queue
       reads 27 ps slow at global route and carries 205 misses. Its nets lie
       in sparse wiring (route density 0.24 to 0.42 against a block mean of
       0.57) and extract 19 to 44% less capacitance than the layer values
       give. Over every net of 10 um or more, extracted capacitance runs from
       0.91 of the estimate in the sparsest tenth to 1.01 in the densest.
     - high
     - The estimate scales each signal net's capacitance by a line in the
       density of its global route, fitted on signoff_release_1_1
       (``density_rc`` in ``scripts/layer_rc_fitted.tcl``).
     - Attempt 3 of ``runs/rc_attempts.rst``: 132 over on the same global
       route, 119 and 96 on the trials of seeds 2 and 4, and the final run.
   * - C2
     - The clock values were fitted on release 1.0's tree. On release 1.1
       the launch clock of the same prefix read 8.3 ps late, and the clock
       estimate is worth about 150 misses.
     - medium
     - The clock values are fitted again on signoff_release_1_1. The signal
       values are kept, because a signal fit added 2% of capacitance to the
       long nets and raised the misses to 501.
     - Attempt 1 of ``runs/rc_attempts.rst``: 271 over with the clock values
       alone.
   * - C3
     - 53 misses read better at global route, because the ECO put a hold
       buffer of 30 to 36 ps on their paths. Global route repairs hold to
       5 ps and the ECO to 10 ps, and hold at FF falls 8.5 ps between them.
     - medium
     - None. Repairing hold to 20 ps at global route removed these misses
       but cost 4,184 hold buffers and 5% of the cells, for endpoints with
       about 200 ps of setup slack. The misses stay listed in
       ``signoff/pending``.
     - Attempt 2 of ``runs/rc_attempts.rst`` (trial_grt_hold).
   * - C4
     - The stage margins of release 1.0 were measured with another estimate
       at global route, so they no longer describe the flow's losses.
     - medium
     - The losses table holds only runs timed with the committed estimate
       (signoff_release_1_1 and the trials of seeds 2 and 4), with an
       allowance of 25 ps. Those runs share synthesis, placement and the
       tree, so the allowance covers the movement between global routes
       only. The final run draws seed 3.
     - ``make check-margins`` on the final run.
   * - C5
     - The timing models of release 1.1 read input setup and hold 9 to
       22 ps better than the block, because the port delays count from one
       register's clock pin, late arrival for setup and early for hold,
       while the models count from the middle of the insertion.
     - medium
     - The models' input checks are referred to that register's early and
       late arrival, and the read-back fails where a port reads better in
       the model than in the block.
     - ``runs/views_model_reference.rst``, and ``make check-views-timing``
       on the final run.

Two-buffer deparse path
-----------------------

Release 1.1 replaces the deparse path's copies of each record with two record
buffers that the packer reads in place. A fresh review read only the
requirements and the changed plan, worked the cases below cycle by cycle, and
recomputed the flop table and the rate argument. The fixes are in the plan's
Deparser section. The RTL did not change for any of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Every record is the largest (three beats) and key requests come 2,
       3 and 7 cycles apart in turn, a mean of 4. The key unit holds the
       read port for up to four cycles in a row, both vector parts are held
       when it lets go, and the read cycles in between are lost. The
       reviewer's cycle model gives 4.67 cycles a packet, and 4.13 with
       random gaps of 3 or 5.
     - high
     - None in the design. The interface states the rate with key requests
       answered promptly, and the plan now says that bursty key requests
       lose read-port cycles. Release 1.0, with four record copies, loses
       them as well. In a copy of the workload run with only the largest
       records and a key request raised in a cycle by chance, release 1.0
       and 1.1 give 4.288 and 4.248 cycles a packet at 30%, 4.056 and 4.047
       at 50%, and 4.003 and 4.003 at 70%. A third vector part would cost
       888 flops, above the 4,500 of the size target. Listed as a known
       limit.
     - Workload run: 4.000 with prompt key requests. ``make bench-stress``
       (``scripts/bench_stress.sh``, only the largest records): 4.000, and
       the figures above with ``-k 30``, ``50`` and ``70``, and ``-r`` on
       release 1.0's RTL.
   * - D2
     - The rate argument counted the turn-round from beat 1 and read
       "word 1 lands three cycles later" as one cycle later than the RTL
       captures it, so its 3.5 cycles a packet did not follow.
     - medium
     - The plan gives the turn-round cycle by cycle: beat 0 in cycle t, the
       next words granted in t + 1 and t + 2, word 1 captured at the end of
       t + 4, beat 0 in t + 5. That is 5 cycles a buffer, or 7 when the key
       unit holds the port in t + 1 and t + 2.
     - Workload run and the largest-record copy of it, both 4.000.
   * - D3
     - The flop table's fetch control row and sum did not follow from the
       listed contents, and the sizes, chains, clock sinks and region table
       still gave release 1.0's counts.
     - low
     - Recounted from the synthesized netlist (4,110 flops in the deparse
       path), and every dependent figure taken again from the 1.1 runs.
     - Synthesis and make place at the 1.1 RTL, flops counted by unit.
   * - D4
     - "``dp_ready`` goes only into a register", read literally, cannot
       advance the output register, so a beat would be taken twice.
     - medium
     - The plan says that ``dp_ready`` reaches only the output stage,
       through the enables of the output and skid registers and their
       valid flags, and that the packer sees a registered ready.
     - Bench runs backpressure and random, which check that every beat is
       taken once.
   * - D5
     - A core reset after beats 0 and 1 of a three-beat packet have left
       clears beat 2 and both buffers, and the plan gave no outcome at the
       deparse port.
     - medium
     - The plan states the interface's outcome: the cut packet ends
       without ``dp_last`` and the next starts with ``dp_first``. The part
       flags, read tags, packer and output stage have reset values.
     - Bench run core_reset.
   * - D6
     - The profile mask is read when a packet takes its buffer, which
       depends on ``dp_ready`` history, so a packet in flight during an
       APB mask write may leave with either mask.
     - medium
     - The plan states that either mask is allowed, as the interface's
       rule for an APB write and a packet's table read does.
     - Bench run tables, which accepts only the outcomes that the
       interface allows.
   * - D7
     - 10 kept containers and 64 head bytes: the rotation of beat 1 would
       bring head bytes 0 to 23 into lanes 40 to 63 again.
     - low
     - No fault in the design: head lanes sent in earlier beats are cut
       before the rotation, so those lanes are zero. The plan now says so.
     - Every run compares each beat's 64 bytes, those at and above
       ``dp_bytes`` included.
   * - D8
     - "The packer takes a record only at the edge that writes its last
       part" reads as a deadlock when the packer is busy at that edge.
     - low
     - Reworded to "no earlier than that edge".
     - Bench run back_to_back.

Cases worked without a fault: ``dp_ready`` low for 100 cycles, with the next
packet taking a vector part but no head part; a packet with no container kept
and 0 or 64 head bytes; 16 kept with 64 head bytes and 24 kept with none; the
largest record followed by the smallest and the reverse; selects landing no
later than word 1; slot release and reuse with reads in flight; a write-back
to a slot being read, which is dropped and counted; and packet order across
the two buffers.

Review of release 1.2
---------------------

A review of release 1.2 raised the findings below. Each has its fix, or the
reason for none, and the run that covers it. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The estimate that the correlation and the margins of release 1.2
       measured (clock values, short-net rule, density scaling) was not the
       one that the global-route stage times and repairs with, which is the
       layer values alone.
     - high
     - The checks time global route with the stage's own estimate by
       default (``CHECK_ESTIMATE=stage``), and the margins of release 1.3
       were measured on it. The stage's repair cannot take clock values read
       from a file (run ``grt_clock_spef``), so the earlier estimate is kept
       only as the checks' estimate and reported beside the stage's own.
     - ``make check-rc`` on the final run with both estimates, in
       ``runs/signoff_release_1_3.rst``.
   * - R2
     - Global route drew 39% of the trunk ``clknet_leaf_0_clk`` on M2 and
       M3, which the router runs on M6 and M7, because the clock layer range
       of global route leaves out nets that reach a clock gate.
     - medium
     - Global route gives the 40 nets of the tree's non-default rule M5 to M7
       by name. The trunk's estimate fell from 7.01 to 4.67 kohm against
       5.08 kohm extracted. The clock nets' capacitance still reads 22% high
       with the layer values, since a ruled net couples less, so the clock
       values stay in the checks' estimate. The stage's estimate cannot take
       them.
     - ``runs/grt_clock_layers.rst``, and the final run.
   * - R3
     - 53 misses lay behind 8 nets of 16 or more loads that global route
       was said to draw 24 to 51% longer than the router.
     - low
     - No change. The length came from a report that adds one gcell to
       every route segment; the global route's own trees are 0.93 of the
       routed length on these nets. They are leaves of repair's buffer trees
       and meet every limit. A fanout limit of 16 cost 4,464 cells and 31 ps
       of setup at placement, and moved the misses out of the compared set
       rather than closer.
     - ``runs/high_fanout_nets.rst`` (``trial_fanout_16``).
   * - R4
     - Global route repaired hold to 5 ps and the ECO to 10 ps, so every
       endpoint left between them got a buffer after routing.
     - medium
     - Global route repairs to 10 ps, as the clock tree stage and the ECO
       do. The hold lost from global route to the extracted layout at FF is
       -0.3 ps at the median and -2.0 to -2.2 ps at the worst 1% on the four
       margin runs, with single endpoints up to -7.5 ps. A margin of 10 plus
       that worst loss would add a buffer to each of the 521 endpoints that
       lie between 10 and 18 ps at global route on trial_place_1_tail, to
       spare that ECO's 395, so it was not taken. The 8.5 ps of release 1.2
       was the worst endpoint's loss, mostly the clock's (see R2). With the
       ruled nets on their layers the worst hold at FF moved from 10.0 ps at
       global route to 9.3 ps before the ECO on trial_place_1_tail. On the
       final run the ECO added 378 hold buffers, against 1,150 on release
       1.2.
     - ``make hold-movement`` on the margin runs (``runs/trial_place.rst``),
       and the census of the final run.
   * - R5
     - The margins of release 1.2 rested on runs that shared synthesis,
       placement and the tree.
     - medium
     - The margins were derived again from placement seeds 1 and 2, each
       built twice (the ``trial_place`` runs) and timed with the stage's own
       estimate. Two builds of one placement moved a class by 39.1 ps, so the
       allowance is 40 ps. Seed 3 stopped at global route on ``dp_ready`` into
       the output skid gate and gives no row. The final run keeps placement
       seed 1 and draws global route seed 5.
     - ``make check-margins`` on the final run.
   * - R6
     - The models were read back at 0 ps clock slew only, and the APB input
       hold read about 15 ps worse in the model for an untraced cause.
     - low
     - The read-back runs also at the tree's largest slew at the port
       registers. The APB offset comes from the router's timer, which times
       the two inputs of an AO32 on one net as switching together (23.5 ps
       against OpenSTA's 37.7 ps at SS). The model is pessimistic there, and
       the block meets that hold by 32.9 ps.
     - ``runs/views_clock_slew.rst``, ``make check-views-slew-bad``, and the
       read-back of the final run's views.

Clock schedule and scan order of release 1.3
--------------------------------------------

Release 1.3 clocks each SRAM two tree levels ahead of its nearest leaf and
orders the scan chains by clock leaf after the tree. A fresh review read only
the requirements and the changed plan. Its findings and the answers follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - K1
     - The read paths lose the macro's advance from their hold, and the plan
       gave no fast-corner access time.
     - medium
     - The constraints derate the macros' delays by 0.9 early at every
       corner, so a read gives data no sooner than 196 ps after the macro's
       clock, against an advance of at most 68 ps. The figure rests on the
       typical-only view and is an estimate.
     - Hold at FF on the final run (sign-off), and the census, where no
       hold buffer sits behind a macro output.
   * - K2
     - The advance is given as ranges, so a register that launches early
       into a late macro may see none.
     - medium
     - The census counts what is left on the macro inputs: 159 buffers on
       the final run against 1,049 on release 1.2. Without them the least
       hold on a macro input would be 5.7 ps, inside the 10 ps margin but
       not negative.
     - Census of the final run.
   * - K3
     - The setup cost at SS is up to 122 ps and was set against a
       post-placement slack with ideal clocks.
     - medium
     - The macro inputs keep at least 531 ps of setup through their hold
       chains at SS on the final run, and sign-off's setup at SS passes.
     - Census and sign-off of the final run.
   * - K4
     - The macros' clock paths now split from the registers' two levels
       higher, so common-path credit falls.
     - low
     - Sign-off and the flow time with OCV and common-path credit, so the
       figures above include it.
     - Sign-off of the final run.
   * - K5
     - The latest register reached 326 ps at SS at the clock tree stage,
       against the limit of 350 ps, and the taps load the upper tree.
     - medium
     - The limit is held on the extracted layout by ``make
       check-insertion``. The design is fixed at 24 containers, so the
       18-pin case of 32 does not arise.
     - ``make check-insertion`` on the final run.
   * - K6
     - Later steps might move or resize the SRAM clock buffers and undo the
       advance.
     - low
     - The stages report the macros' arrival range at every step, and the
       final layout's range is in its record.
     - ``clock_report`` lines of the final run.
   * - K7
     - A link within one leaf still sees the leaf's wire skew, and the
       hold budget of such a link is thin.
     - low
     - The census gives the links that still need buffers, with their
       leaves.
     - Census of the final run.
   * - K8
     - The plan did not say how the links between leaves meet shift-mode
       hold.
     - low
     - They are repaired with hold buffers like any other endpoint, and
       the census counts them. No lockup latch is needed within one clock.
     - Census and sign-off of the final run.
   * - K9
     - CI's scan checks see the chains before the reorder, and the rule that
       no chain ends on a synchronizer's first stage must hold after it.
     - high
     - The case was real. The first final run of the release
       (``signoff_scan_tail``) failed sign-off's equivalence on 34 registers
       and one macro input, because the reorder moved a chain's tail by the
       first buffer on the way to ``scan_out``, which on some chains also
       drove functional loads. The reorder now moves only the buffer that
       drives the port's net, and stops if any input other than a scan input
       changes its net. It enforces the synchronizer rule itself. The chain
       lengths are unchanged, so the hand-off's chain description holds.
     - Sign-off's equiv and ``make scan-shift`` on the final run. The new
       check stopped the old reorder at chain 2 on the same placement.
   * - K10
     - The hold margins of the stages were not derived from measured
       movement.
     - medium
     - See R4.
     - ``make hold-movement``.

Functional ECO 1
----------------

The plan of the ``ERR_SELECT`` ECO (specification, Functional ECO 1) was given
with the interface document and the requirements to a fresh reviewer, who
worked the cases below through it. Each row has its fix in the plan, the
interface document or the flow. The counting edge, the core reset cases, the
counter's rules, the figures of the patch and the insertion budget were worked
without a fault. Rows T1 and T2 were found by the ECO's testbench, written from
the interface document by someone other than the RTL's author.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Nothing proves that addresses other than 0x210 answer as before: the
       equivalence check against release 1.3 leaves out the read and error
       registers, which carry every answer. A decode of fewer bits would
       answer 0x211 or 0xA10 as ``ERR_SELECT``.
     - medium
     - The decode compares all 12 address bits, as the plan now says. The
       bench reads and writes every other address and checks each answer
       against the model.
     - The address sweep of the patched bench, and the equivalence of every
       other register with release 1.3.
   * - E2
     - A new register put ahead of the first register of a leaf group makes
       the link from the register before it cross leaves, which at FF is 30
       to 40 ps short of hold without its buffers. The plan gave no chain
       lengths.
     - medium
     - The new register takes the scan input net of the register it goes
       ahead of, with its hold buffers, so the old link keeps them and the
       new link lies within one leaf. The plan gives the chain lengths.
     - Sign-off's shift-mode hold and ``make eco-scan-shift`` on the final
       run, ``signoff_release_1_4``: hold +10.5 ps at FF, and the shift
       passes through all 16 chains.
   * - E3
     - The goal bounds and frozen exceptions counted only the netlist
       update, not the start cells that repair may size or that
       legalization may move, and the net bound left little for repair.
     - medium
     - The bounds are derived from the patch as taken in, with the 27 start
       cells whose pins moved and one net for each repair cell. Unchanged
       start cells are locked and don't-touch in both repairs, and the
       functional stage reports every start cell that a step moves.
     - Frozen and goals of the final run, ``signoff_release_1_4``: 7 of 7
       and 8 of 8 passed (199 cells added, 1 removed, 4 resized, 0 moved,
       462 nets rerouted).
   * - E4
     - The plan named no ``ERR_SELECT`` tests, and did not say that the
       sizes 28 and 32 run on the patched copy.
     - medium
     - The verification plan lists the cases, and the size runs use the
       patched copy.
     - ``make eco-bench``, ``make eco-bench-sizes`` and ``make
       eco-bench-base``.
   * - E5
     - The timing budget left out skew and OCV: with 85 ps of skew at SS
       and 5% OCV about 710 ps remain, not 800, and the 150 um was a centre
       distance, not the longest leg.
     - low
     - The budget is given for each of the three legs, with skew and OCV.
     - ``make eco-legs`` on the final run, ``signoff_release_1_4``: setup
       slack of +292.1, +422.7 and +432.4 ps on the three legs at SS.
   * - E6
     - The interface stated the clear rule by cycle for the counters and by
       edge for ``ERR_SELECT``, so a clear at t + 4 read as either 0 or 1.
     - low
     - Both rules are stated by edge: a clear at the edge of an increment
       leaves zero, so a clear at t + 4 leaves 1 and at t + 5 leaves 0.
     - Clear cases of the patched bench.
   * - T1
     - The interface gave a counter read the count after the edge S at which
       the request is seen and the clear at S + 1. Its own reset window, and
       the RTL of every counter since release 1.0, put both one edge
       earlier, so the testbench's timed reads and clears failed.
     - medium
     - The interface now states that a read returns the count from before S
       and that a write clears at S. The RTL did not change.
     - Timed reads and clears of the errors run: 112 trials, clears at
       t + 4, t + 5 and t + 6 leaving 1, 0 and 0.
   * - T2
     - After a core reset seen at one edge alone (R = E + 1), the key unit's
       ready register loaded at E + 3, the logic's reset edge, from the state
       before the reset. With a packet waiting it rose with no packet
       waiting after the reset, and a request taken at E + 4 sent keys that
       nobody asked for. Release 1.3 has the fault; its testbench met no
       such reset with a packet waiting.
     - high
     - The ECO's RTL patch holds the ready register low while the logic's
       reset is high, which changes nothing after a longer pulse. The
       register is listed among the patch's changed registers.
     - core_reset of the patched testbench, with one-edge pulses and a packet
       waiting; the same run fails on release 1.3's RTL.

Derivative at 32 containers
---------------------------

The specification's section on the derivative at 32 containers was given with
the statement of work and the derivative's limits to a fresh reviewer, who
recomputed its budgets and worked its floorplan, clock and power figures. Each
row has its fix in that section. The cell counts, the outline, the macro
placement, the gather geometry, the pin totals, the mapping of lanes 12 to
15, ``ERR_SELECT`` reading 0, the clock sink counts and distances, the macro
input counts, the macro currents and the drop percentages were worked without
a fault. The trial runs c32_trial_1 to c32_trial_3 gave the measured figures
in the fixes, and the final run, ``signoff_release_1_5``, the results at the
end of each row. Its endpoint slacks are the checks' timing of the extracted
final layout at SS (``make check-margins``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The macro inputs had no budget. The SRAM clock advance was to come out
       of their 129.8 ps of setup slack after placement, but its size was
       not given, and at 24 it ran 38 to 122 ps, before 5% OCV. Each of the
       1,680 inputs needs 50 ps of hold and 8 ps of uncertainty at FF, where
       the advance shrinks, and a hold buffer costs about twice its FF delay
       at SS. Lanes 12 to 15 into banks 6 and 7 were a new long leg. The
       SRAM setup and hold were not marked as estimates.
     - high
     - A macro-input budget (period, uncertainty, SRAM setup, advance, OCV,
       clock-to-output, hold buffers at SS) leaves 588 ps for wire and
       logic. The advance is bounded to at most 100 ps at SS and at least
       20 ps at FF, and c32_trial_3 measured 48 to 100 and 23 to 65 ps. The
       SRAM figures are marked as estimates. Head-byte staging beside the
       head banks needs an RTL stage or the port registers moved, and was not
       tried. It stays open.
     - Global route of c32_trial_3: no macro input among the 1,000 worst
       setup endpoints at SS (all over 173.6 ps), worst macro-input hold
       +19.9 ps at FF. The final run's setup at SS and hold at FF over every
       macro input on extracted parasitics, and ``make check-insertion`` for
       the arrival at each of the 18 SRAM pins. Final run: every macro
       input has 199.0 ps or more of setup slack (worst ``wmask_in[32]`` of
       bank 6), sign-off's worst hold is +9.8 ps at FF on an APB input, and
       the SRAM pins are reached at 173.4 to 259.2 ps at SS.
   * - C2
     - The insertion estimate of 340 to 352 ps at the tree stage passed the
       350 ps limit with no plan to reduce it. It scaled only the extra
       20.5 um, left out the 11.3% more sinks, did not say whether it held
       the 5% late derate, and stated without a figure that the new SRAM
       pins do not set the latest arrival.
     - high
     - The estimate is replaced by the trials' figures with the late derate
       (346.3 ps at the tree stage and 363.7 ps at global route on
       c32_trial_3). The latest sinks are registers behind clock gates, and
       the SRAM pins end at 247.3 ps. The plan sets a tree-stage target of
       320 ps, tried with gate copies, root drive and cluster size, and
       keeps ``clk`` at the middle of the south edge (278.9 um to the
       farthest corner against 304.2 um from the east or west). The
       reduction's outcome is not yet known.
     - Tree stage and global route of the run that carries the reduction,
       latest arrival at SS over all 15,028 sinks. ``make check-insertion``
       on the final run, over every sink including the 18 SRAM pins. Final
       run: clusters of 32 sinks within 50 um and no BUFx4 brought the tree
       stage to 334.2 ps (over the 320 ps target) and global route to 355.8
       ps; the insertion check on the extracted layout gave 200.8 to 320.7
       ps over 14,934 sinks, under the limit. The target at the tree stage
       stays missed.
   * - C3
     - The key unit's worst endpoint had 84.5 ps after placement with ideal
       clocks, less than the register leg's deduction of 85 ps skew and
       about 20 ps OCV, against "about 360 to 400 ps spare". The path was
       not named, the select path had no budget row, and no stage margin was
       applied.
     - high
     - The worst key unit path is the select path from ``profile1_q``
       through the configuration's profile table to ``select_q``, which
       crosses the bank row. It has its own row (about 270 ps spare as
       estimated) and a table of measured slacks per leg. The flow's stage
       margin is applied at global route (90 ps for data), and the key
       unit's worst endpoint clears it by 58.4 ps on c32_trial_3. Binding
       the profile table beside the crossbar was not tried and stays open.
     - Global route of c32_trial_3: key unit worst 148.4 ps at
       ``select_q[36]``, and no ``gather_q``, ``partial_q`` or
       ``key_data_q`` endpoint among the 1,000 worst. The final run's setup
       at SS on the same endpoints, and ``make check-margins``. Final run:
       ``select_q[79]`` +167.0 ps, ``partial_q`` +221.8, ``key_data_q``
       +190.4; no key unit endpoint loses more than its stage margin.
   * - C4
     - The read leg was charged no skew or OCV while the register legs were,
       and the section said the long wire falls on the read leg "which has
       the larger budget", while 586 ps is less than 710 ps. Its slack rested
       on the SRAM read time from the typical view but read as measured.
     - medium
     - Every leg is charged 30 ps uncertainty, 85 ps skew and about 20 ps
       OCV, which gives 481 ps for a read leg and 708 ps for a register leg.
       The sentence now says the read leg has the smaller budget. Figures
       from the SRAM views are marked as estimates.
     - Global route of c32_trial_3, propagated clocks and OCV: no read path
       into ``gather_q`` among the 1,000 worst endpoints. The final run's
       setup at SS on bank 0 into ``gather_q[480]``. Final run: +400.0 ps
       on ``gather_q[480]``, +369.7 ps on the worst gather register.
   * - C5
     - There was no congestion estimate for the band or the bank row. At
       least 512 gather nets cross each vertical cut of the 59 um band
       (about 24% of its M4 and M6 tracks), and 768 write bits pass bank
       pair 1, against about 525 free M6 tracks over the row. The parser
       pins were packed into 90.5 um against 149.8 um at 24.
     - medium
     - The section gives a track budget of the band and the row, and states
       that the write bus must run below the row or through the band. The
       router places it, and a route guide for it was not tried. The
       parser pins use 83.9 um on c32_trial_3, about the height from below
       the row to its top. The trials' congestion is entered.
     - Global route of c32_trial_3: tightest gcell 106% at (155.0, 70.7),
       0.4% of the die above 100%, no overflow after repair. The final
       run's global-route congestion map around the bank row, the west edge
       and the band. Final run: after repair the global route left 896
       overflow (601 on M6, counted after the 0.25 reserve) with its tightest
       gcell at 107% beside bank 7 (155.0, 70.7 um) and 0.6% of the die over
       100%; detailed routing ended with no violation, and sign-off's
       routing and drc passed.
   * - C6
     - The deparser's running byte offset, one of the three risks in the
       statement of work, was left out while the strip east of the row
       shrinks from 78.6 to 59.8 um. The deparse fetch's read leg from bank 0
       (130 um or more) had no budget.
     - medium
     - The introduction names all three risks. A new subsection gives the
       strip's cell density (40.9% on c32_trial_3 against 47.7% on release
       1.3's rebuilt layout) and budget rows for the deparse fetch's read
       leg and the byte-offset loop (about 330 ps spare each).
     - Placement of c32_trial_3: worst read path is the deparse fetch's at
       396.4 ps. Global route of c32_trial_3: neither leg among the 1,000
       worst endpoints. The final run's setup at SS on the packer's
       ``offset`` and ``rotation`` and on the deparse fetch's read
       registers. Final run: ``rotation[0]`` +296.9 ps, the fetch's read
       registers +347.5 ps or more. Two of them lose 92.0 and 92.7 ps from
       global route against the 90 ps margin, on the read data net that
       bank 0 drives straight from its pin (``signoff/pending``,
       ``stage_margins``).
   * - C7
     - The output legs did not show how the larger insertion enters the port
       budgets. Unless the external clock gets the same latency, the deparse
       output keeps about 58 ps, and the key output loses the growth.
     - medium
     - The constraints count the port delays from the clock arrival of the
       register nearest to the mean of all registers, so insertion cancels
       from every port leg. A leg loses only its register's offset from the
       mean (up to 47 ps) and 17.5 ps of OCV. Rows for the key and deparse
       outputs give 423.5 and 333.5 ps inside the block.
     - Port registers within 22.9 ps of the mean at the tree stage and
       29.6 ps at global route on c32_trial_3. The final run's port budgets
       on ``dp_*`` and ``key_*`` in sign-off. Final run: port registers
       within 18.2 ps of the mean at SS (limit 47.2 ps), sign-off's sdc and
       clocks passed, and the worst ``func`` path at SS is ``dp_ready`` into
       the skid register at +87.6 ps.
   * - C8
     - The key pins take the east 60% of the north edge while the bank row
       is anchored west, so the farthest read pin lies 288.7 um from a key
       pin (about 233 um with the span centred over the row). The read pins
       lie 25 to 35 um from the band, where banks mirrored in y would bring
       them within about 10 um. The channels were argued for the gather
       register, which is not placed or bound there.
     - medium
     - The channel argument for the gather register is dropped. The centred
       key span and the mirrored banks were not tried, because the outline
       and the pin plan follow the base so that the derivative's floorplan
       keeps release 1.3's method. Both are listed as open.
     - None yet. A trial of each variant would compare the read-leg and
       gather-leg lengths and worst slacks at placement.
   * - C9
     - The VDD drop fell from 11.2 to 10.0 mV although power rose 18.9% and
       the die 16.5%. The worst location was not given, and the section did
       not say how the 2% is shared with the chip.
     - low
     - The section explains the figure by the power per area (up 2%) on an
       unchanged mesh, and adds c32_trial_3 (8.84 mV at 104 mW), which shows
       a spread of 1.2 mV between placements. The block takes its own
       sign-off drop and the chip the rest of the 2%. The placement estimate
       does not give the location, so it is left to sign-off.
     - The final run's static drop at SS in the sign-off power group, with
       the workload's activity and 4 and 6 mW per macro. Final run: 0.77%
       (4.88 mV) on VDD at vector bank 6 and 0.73% on VSS at bank 3.
   * - C10
     - The "used" columns of the pin table did not follow from span and
       count with pins alternating between two layers, and gave more tracks
       on M6 than on M4.
     - low
     - The table states the pins per layer (56 to 60% on the lower layer)
       and is recomputed from the placement of c32_trial_3. The text says
       that the pins stand two tracks apart in clusters, so the figures are
       room per pin.
     - Pin placement in sign-off and the read-back of the views on the final
       run. Final run: the abstract's read-back passed 15 of 15, with every
       group on its edge and layers.
   * - C11
     - Smaller figures were unsupported: the SLVT fall from 1.6% to 0.3%, a
       buffer level at 30 ps against 40 ps per gate level, synthesis figures
       other than the limits', the starting utilization with estimated taps,
       the count against the statement of work's 50,000, and a key latency
       of 5 at 32 with no run.
     - low
     - Repair swaps threshold voltage both ways, and the SLVT share after
       placement was 0.3% and 1.3% on two runs. Buffer and gate levels are
       given apart. The limits' figures come from the frozen RTL without the
       ECO's 17 registers. The start is 47.8% with the taps as placed. The
       count is stated against both 50,000 and the ceiling, and the latency
       cites ``make bench-sizes`` at N = 32.
     - ``make check-slvt`` and ``make check-key-latency`` on the final run,
       the latter from the derivative's workload run. Final run: SLVT 1.3%
       after placement and 13.3% at the end, key latency 5 cycles.
