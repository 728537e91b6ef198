Genoa-PHV specification
=======================

Genoa-PHV holds the packet header vector (PHV) of one switch pipeline between
the parser and the match-action stages. It takes each packet from the parser as
two beats of containers and one beat of head bytes, serves one 512-bit lookup
key per packet to the stages, takes the containers that the stages return, and
deparses the final vector with the head bytes toward the traffic manager. The
block is built in ASAP7 for a core clock of 943 ps (1.06 GHz) and sustains one
packet every four cycles (265 Mpps).

The block is one flat level, ``genoa_phv``. At about 61,500 placed cells it
fits one layout run, and a partition boundary would cut the gather bus between the
vector banks and the key crossbar, which is the most critical wiring of the
block. The ports, data formats, register map, error outcomes and the cases
where requests meet are specified in the document Genoa-PHV interface
and are not repeated here. This document gives the structure behind them, the
derivation of the sizes and margins, the floorplan and clocking, and the
verification plan.

Parameters
----------

==================== ============ =================================================
Parameter            Value        Note
==================== ============ =================================================
``NUM_CONTAINERS``   24           24, 28 and 32 are accepted (N below)
vector banks         N / 4        6 at N = 24, one bank fewer per four containers
packet slots         64
profiles             16           each with a container mask and 16 key selects
key slots            16           32 bits each
write-back entries   8            per packet, one beat
head bytes           0 to 64      per packet
==================== ============ =================================================

Units
-----

Each unit is a module of its own (the deparser and the configuration have
submodules), and each SRAM, clock gate and synchronizer sits behind a wrapper
(``phv_vector_bank``, ``phv_head_bank``, ``phv_clock_gate``, ``phv_sync``,
``phv_reset_sync``).

======================= ===================================================================
Module                  Function
======================= ===================================================================
``phv_parser_in``       registers each parser beat at the west edge, writes beats 0 and 1
                        into the vector banks and beat 2 into the head banks
``phv_slot_manager``    free list of 64 slots, per-slot state, key queue, deparse queue and
                        the error events
``phv_vector_store``    the N/4 vector banks with their read and write arbitration
``phv_head_store``      the two head banks
``phv_key_unit``        gather register, 16 select multiplexers and the key output
                        registers at the north edge
``phv_writeback``       two-entry input buffer, decode into masked bank writes, a write
                        queue per bank
``phv_deparse_fetch``   reads the final vector and head bytes of the next packet into one
                        of two record buffers, forms its packing plan and frees the slot
``phv_deparser``        packing from the record buffers and the output registers at the
                        east edge
``phv_config``          profile tables and error counters in the ``clk`` domain, and the
                        APB slave in the ``pclk`` domain
======================= ===================================================================

Memories and vector mapping
---------------------------

========== ====================== ===== =========================== ==============
Instance   Macro                  Count Ports                       Size (um)
========== ====================== ===== =========================== ==============
vector     ``fakeregfile_128x64`` N/4   masked 1R1W, ``rclk`` and   8.36 x 33.6
                                        ``wclk``
head       ``fakeram7_64x256``    2     single port, no mask        33.25 x 46.8
========== ====================== ===== =========================== ==============

The delivered block has 8 macros: 6 vector banks and 2 head banks. The kit
ships no simulation model with the right ports for either macro, so
both have simulation models in ``models/``. Both macros have typical timing
views only, and the figures below that rest on those views are estimates.

Container c of slot s is stored in word w = c / (N/2) of bank (c mod N/2) / 2,
in half c mod 2 (half 0 in bits 31:0), at bank address 2s + w. Lane i of
parser beat b carries container b N/2 + i. Beat 0 therefore writes word 0 of
all banks in one cycle, and beat 1 writes word 1. A container whose enable is low is
written as zero, which keeps the data of an earlier packet in the same slot out
of keys and output. Head bank h holds head bytes 32h to 32h + 31 of slot s at
address s.

=== ===== ============== ================= ================= =============
N   Banks Lanes per beat Word 0 containers Word 1 containers Lanes ignored
=== ===== ============== ================= ================= =============
24  6     0 to 11        0 to 11           12 to 23          12 to 15
28  7     0 to 13        0 to 13           14 to 27          14 and 15
32  8     0 to 15        0 to 15           16 to 31          none
=== ===== ============== ================= ================= =============

At N = 24 the container numbers 24 to 31 name no container. A key select,
a write-back index or a mask bit in that range is handled as the interface
document states for values of N or more.

Port schedule
-------------

At one packet every four cycles each vector bank serves these accesses per
packet:

======= ===================================== ========== ==========
Port    User                                  Accesses   Priority
======= ===================================== ========== ==========
read    key unit, word 0 then word 1          2          first
read    deparse fetch, word 0 and word 1      2          second
write   parser, beats 0 and 1                 2          first
write   write-back, one per touched word      0 to 2     second
======= ===================================== ========== ==========

Both ports are fully used at the sustained rate. Eight returned containers
touch both words of some bank in almost all packets, and the write-back cannot
wait for the parser to leave a gap of two cycles. The write-back therefore
decodes each beat ahead into a write queue per bank, one entry per word, and
each bank has a decoded write ready in each cycle that the parser leaves free.
A write-back is complete when the last of its bank writes has issued, and
write-backs complete in the order in which they were accepted. The bank
queues hold the words of one write-back at a time and load the next only once
they have drained, so a write-back of one word cannot overtake an earlier one
of many, and at most one write-back completes in a cycle. The deparse
fetch reads into the second record buffer whenever the key unit leaves the
read port free and that buffer's vector part is free, and the two words of one
packet need not be read in adjacent cycles.

Each head bank takes one write (parser beat 2) and one read (deparse fetch)
per packet on its single port, and the write goes first. A slot is handed to
the next unit no earlier than the cycle after its last write, so no read meets
a write of the same address.

Key path
--------

======= ===================================================================
Cycle   Step
======= ===================================================================
0       request taken into the port register, the head of the key queue
        gives the slot and profile
1       word 0 read address to all banks, the profile's key selects read
        from the table
2       word 0 data captured in the gather register, word 1 read address
3       N/2-to-1 selection among the word 0 containers registered (12-to-1
        at N = 24), word 1 data captured in the gather register
4       N/2-to-1 selection among the word 1 containers and the final 2-to-1,
        into the key output register at the north edge
5       ``key_valid``, ``key_slot`` and ``key_data`` at the ports
======= ===================================================================

The latency is 5 cycles against the specification's 7. The two spare cycles
are kept for a register stage that the crossbar wiring or the bank address
fan-out may need after placement. One key holds the read ports for two
cycles, so ``key_req_ready`` is low in the cycle after each accepted request
and while no packet waits, and it is never high in two consecutive cycles.
Keys therefore do not queue inside the block, and all keys have the same
latency.

The crossbar is 16 select multiplexers, one per key slot, as in the switchbox
of a fully connected crossbar interconnect (A Flexible Datapath Interconnect
for Embedded Applications, section IV.B). The selects are decoded one-hot per
word. The crossbar is bit-sliced. Bit j of each key slot is selected from bit j
of the containers, and the gather register (one word of all banks, N x 16
bits, 384 at N = 24, loaded twice per key) is laid out with bit j of all containers side by side.
Each of the 32 slices is then local. A select of N or more matches no container
and gives zero.

Write-back
----------

The write-back port has a two-entry input buffer because its ready comes from a
register and is set one transfer ahead. Each buffered beat is checked against
the slot state (a slot not waiting for a write-back drops the beat and counts
``ERR_WB``). It is then decoded: for each container the highest enabled entry
that names it gives the data, entries whose index is N or more are ignored, and
the result becomes one masked write per touched bank word. The decoded writes
enter the per-bank queues, and the slot passes to the deparse queue once all
of them have issued.

Deparser
--------

The deparse path holds at most two records, one in each of two record
buffers in the deparse fetch. The fetch takes the oldest packet of the deparse
queue, reads its two vector words and its head bytes into the packet's
buffer, and works out its packing plan from the profile mask. The packer in
the deparser reads the record where it lies and emits its beats through the
output registers at the east edge. No record is copied on its way.

================== ============================================ ==============
Register set       Contents                                     Flops at N = 24
================== ============================================ ==============
record buffer (2)  vector words 0 and 1 as read (N x 32 bits),  2 x 1,431
                   head bytes with those at and above the
                   count cleared (512), source container of
                   each packed position (N x 5), lanes of
                   beats 0 and 1, last beat and its byte count
                   (19), head byte count (7), part and busy
                   flags (5)
fetch control      current packet (23), slot release (7), read  93
                   tags (8), profile mask with its valid and
                   buffer flags (28), kept counts below each
                   group of four and in all (27)
packer             plan of the record being sent (14), offset,  110
                   rotation, room and step (18), lane masks of
                   the next beat (72), beat, buffer pointers
                   and valid (6)
output             output registers and one skid entry,         1,045
                   2 x 521, and their valid and ready
================== ============================================ ==============

These sum to 4,110 flops at N = 24, which is also the count of the
synthesized netlist (Sizes and margins), against 7,788 for the fetch and
deparser of release 1.0. That design copied each record through a second
read-ahead record, two input stages and the packer's own record.

Each set is there for the rate. A record is needed at most once in four
cycles and leaves in at most three beats, but landing it takes longer. A
vector word is captured at the end of the second cycle after its grant, the
key unit goes first at the read port, and the packer can take a record no
earlier than the edge that writes its last part. One buffer would therefore
give at least seven cycles a packet for the largest record, so two are
needed, and a buffer is shared out in parts to take up the key unit's delays:

* The vector part (both words and the position selects) is taken by the next
  packet in the cycle in which the last beat that holds containers leaves.
  That is beat 0, or beat 1 when more than 16 containers are kept.
* The head part is read once the record has left, because head data is
  captured at the end of the cycle after its grant.
* The plan (lanes, last beat and byte count) is copied into the packer when it
  takes a record, because the next packet's plan may land in the buffer while
  the last beat is still being sent.

The largest record (three beats, at least 17 containers kept) sends beat 0 in
cycle t and beat 1 in cycle t + 1. The next packet for that buffer takes the
vector part in cycle t + 1 and can be granted its words in cycles t + 1 and
t + 2. Word 1 is captured at the end of cycle t + 4, the packer takes the
record at that edge, and its beat 0 leaves in cycle t + 5. The buffer thus
turns round in five cycles, or in seven when the key unit holds the read port
in cycles t + 1 and t + 2. The two buffers then allow a packet every 2.5 or
3.5 cycles, and the packer one every three, against the four that the rate
needs. This holds while key
requests come promptly, which is the condition under which the interface
states the rate. A key unit that holds the port for longer runs, as when key
requests come in bursts, delays the words further, and the read port cycles
that it leaves while both vector parts are held are lost. The fetch frees
the slot once its last read is issued, as before.

The profile mask is read when a packet takes its buffer, so a packet in
flight during an APB write to its mask sees the mask before or after the
write, as the interface allows. The kept count below each container takes two
registered steps, the count below each group of four and then the count
inside the group. The select of packed position q is then formed by decoding,
for every kept container, whether exactly q kept containers lie below it, and
is written into the buffer two cycles after the mask. It cannot land after
word 1.

The packer forms each beat from the buffer that it is sending, selected by a
registered one-hot pointer. Packed position q takes the container that its
select names. Beat 0 takes positions 0 to 15 and beat 1 the rest, and the
head bytes fill the lanes above the containers. Head lanes sent in earlier
beats are cut before the rotation, so no head byte is sent twice and the
lanes above the last byte are zero. The packer's running byte offset (7 bits)
and the rotation that it selects form the only one-cycle loop of the block.
The offset for the next beat is formed from registered counts, so the loop
holds only the 7-bit add and the select, about nine gates. Beside the loop
the packer registers the lane masks of the next beat (head lanes not yet sent,
for each buffer, and the lanes that take containers), so that the wide beat
assembly starts from flops.

The output registers and a skid entry sit at the east edge. ``dp_ready``
reaches only this output stage, through the enables of the output and skid
registers and their valid flags. The packer sees a registered ready, and a
beat that it offers while the output stalls lands in the skid entry. A core
reset clears the buffers' part flags, the read tags, the packer and the
output stage. A packet of which some beats have left then ends without
``dp_last``, as the interface states.

Slot life and ordering
----------------------

================ ============================== =================================
State            Entered on                     Left on
================ ============================== =================================
free             reset, or the slot is read     beat 0 of a packet
                 by the deparse fetch
parsing          beat 0                         beat 2, or abandonment
waiting for key  beat 2                         accepted key request
keyed            accepted key request (edge t)  edge t + 6, the edge after
                                                ``key_valid`` rises
waiting for      edge t + 6                     accepted write-back to the slot
write-back
waiting for      last bank write of the         read by the deparse fetch
deparse          write-back
================ ============================== =================================

Keys are served in the order in which beats 2 were taken. Packets leave in the
order in which their write-backs were accepted, which may differ from key
order. The order in which free slots are taken is not specified, and the
reference model and the testbench learn each slot number from ``key_slot``.
A beat 0 always starts a new packet. If a packet is still in progress, it is
abandoned and its slot is reused. A lost beat then costs only the packet it
belongs to (design review, R10). A write-back for a slot that is keyed but not
yet waiting is dropped and counted in ``ERR_WB``, so no write-back meets the
key's reads of the slot.

Resets
------

Each reset passes a two-flop synchronizer (``phv_reset_sync``) in its own
domain and then acts synchronously, because the kit's scan flops have no
asynchronous reset. The interface document gives the shortest pulse that is
always taken, the edges at which each domain is in reset, and what a reset of
each domain alone clears. Three rules make a reset of one domain alone safe.

Ready gating (design review, R9). The output of the core reset synchronizer
clears the ``ready`` registers, and the rest of the ``clk`` logic takes the
reset one cycle later from a further register. No port therefore takes a
transfer in a cycle at whose end the logic behind it enters reset. The
synchronized reset is ORed into the enable of each clock gate in front of a
register that has a reset value, and gated table rows and wide registers take
their reset values without an APB write or a packet.

APB handshake (design review, R4). A transfer crosses from ``pclk`` to ``clk``
by a four-phase request and acknowledge, each through ``phv_sync``, with the
address and data held in the ``pclk`` domain while the request is high and the
read data held in the ``clk`` domain while the acknowledge is high. The read
data and the error bit are loaded in the cycle in which the ``clk`` side takes
the request and have no reset, so a core reset cannot change an answer while
the ``pclk`` side captures it. The
acknowledge carries an error bit. The ``clk`` side answers every request, in
reset too, because its acknowledge follows the synchronized request whatever
the reset. A request that it sees while its logic is in reset gets the error
bit and has no effect. So does one that it first sees at the edge after the
reset ends, because that request rose while the reset was on. The interface
document gives the edges. The ``pclk`` side ends a transfer only on an
acknowledge and raises a new request only once the acknowledge is low. After a
``presetn`` reset it raises no request until the synchronized acknowledge reads
low. With the ``clk`` period at most a quarter of the ``pclk`` period
(interface document, Clocks, resets and modes), the acknowledge of a request
that the reset abandoned reaches the synchronizer before the slave leaves
reset. No transfer therefore completes on a stale acknowledge, and none waits
for ever.

Slot numbers across a core reset (design review, R8). Slot numbers issued
before a ``rst_n`` reset mean nothing after it. The block cannot tell a late
write-back for an old slot from one for a new packet in the same slot, and the
stages must reset their key and write-back state together with ``rst_n``. A
write-back that arrives anyway is accepted and dropped unless its slot waits
for a write-back. The rule is stated for chip integration in the integration
notes.

Clocks and modes
----------------

========= =================== ============ ============
Clock     Function            ``func``     ``shift``
========= =================== ============ ============
``clk``   core                943 ps       10 ns
``pclk``  APB, asynchronous   10 ns        10 ns
========= =================== ============ ============

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. The two clocks
are asynchronous, and the only paths between them are the synchronized request
and acknowledge of the APB handshake and the words that they qualify.

Clock gates (``phv_clock_gate``, the kit's ICG cell) gate the wide registers:
the gather, selection and key output registers, the deparse records and output
registers, and the table rows. The test enable of each clock gate is
``scan_en``.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``clk`` and
balanced, and chain 15 is on ``pclk``. Flops are swapped to scan flops after
the floorplan and stitched by location after the first global placement, so
the RTL drives ``scan_out`` low and leaves ``scan_in`` unread. At N = 24 the
``clk`` chains hold 893 flops each and the ``pclk`` chain 81, so a pattern
shifts in about 8.9 us at 10 ns (run r11_sizing). No chain ends on the first stage of a synchronizer.

Once the clock tree is built, each chain keeps its flops and its ports and is
stitched again leaf group by leaf group: the flops of one clock leaf follow one
another, and the groups follow the order in which the chain first reached them.
A link within a leaf sees no skew, and the scan flop's clock-to-output at FF
(35 ps) then covers the scan input's hold (up to 10 ps), the 8 ps hold
uncertainty and the 10 ps repair margin without a hold buffer. On the placement
of release 1.2 the order by location alone left 6,295 of the 13,460 links
between leaves, and the order by leaf leaves 1,111. The links between leaves
take hold buffers where they need them. The reorder keeps each chain's length
and the rule on synchronizers, and runs before the clock tree stage's hold
repair, so no buffer is left on a link that no longer exists. The scan shift
simulation and sign-off's equivalence check run on the final netlist, after the
reorder.

In ``shift`` mode ``scan_en`` is 1, all clock gates are open through their
test enables, both clocks run at 10 ns, and each port has 40% of its clock
period outside the block.

Sizes and margins
-----------------

Cell count and delivered size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan estimated about 55,000 cells at N = 32, 13,700 of them flops,
and took 50,000 cells of 0.2 um2 for the floorplan. The first full synthesis
gave far more, so the delivered size was chosen from measured counts. The
specification accepts 24 to 32 containers, and N = 24 comes nearest its
50,000 placed cells. The counts below are those of release 1.1, whose deparse
path holds two records in place of four copies.

=== ===== ====== ========= ============ ============
N   Banks Cells  Registers Area (um2)   Placed cells
=== ===== ====== ========= ============ ============
32  8     67,597 14,993    10,313       not placed
28  7     60,427 14,237    9,383        not placed
24  6     54,791 13,484    8,551        61,478
=== ===== ====== ========= ============ ============

Cells, registers and area are those of the synthesis summary. Cells and area
count standard cells alone, and the registers include the macros. Placed cells
leave out the taps and end caps. Every figure is from commit b60494e, N = 28
and 32 by synthesis alone with ``NUM_CONTAINERS`` changed in a copy of the RTL,
and N = 24 by make place (run r11_sizing). At release 1.0 the same sizes gave
72,847, 66,857 and 61,381 cells.

The block therefore holds about 55,000 synthesized and 61,500 placed cells at
N = 24, about 23% more than the first plan's 50,000. Placement adds 3,018
port buffers and inverters and about 3,700 buffers from timing-driven global
placement and the repair after it.

The table compares the estimate with the flops of the synthesized netlists,
counted by unit, and with release 1.0 at N = 24.

======================== ======== ====== ====== =============
Unit                     Estimate N = 32 N = 24 N = 24, 1.0
======================== ======== ====== ====== =============
parser input             550      543    539    539
slot manager and queues  1,800    2,717  2,717  2,717
vector store             0        656    492    492
key unit                 1,700    2,169  1,913  1,913
write-back               2,800    2,190  1,856  1,856
deparse fetch            1,600    3,565  2,955  2,666
deparser                 3,300    1,163  1,155  5,122
configuration            1,950    1,975  1,844  1,844
reset registers          0        5      5      5
total                    13,700   14,983 13,476 17,154
======================== ======== ====== ====== =============

The deparse path, 4,110 flops at N = 24 and 4,728 at N = 32, now stays
within the first plan's 4,900. The fetch holds the two record buffers, which
grow with N, and the deparser the packer and the output stage, which do not.
The slot manager's queues and per-slot tables still add about 900 flops over
the estimate, and the registered bank writes of the vector store 656. The
write-back, with its two-entry buffer and write queues, came out about 600
below its estimate.

The other cells, about 41,000 at N = 24, cannot be split by unit because
synthesis flattens the logic. The largest logic that grows with N is the key
crossbar. It is bit-sliced, so each of the 512 key bits has its own selection
among N container bits, and the one-hot selects of the 16 key slots fan out
to all 32 slices.

Core and macros
~~~~~~~~~~~~~~~

The 8 macros take 6 x 280.9 + 2 x 1,556.1 = 4,797.6 um2 (8.36 x 33.6 um and
33.25 x 46.8 um). Utilization is counted as cells, taps and macros over the
core at the start of placement, and the target is 48%. The floorplan script
sizes the core from the synthesized netlist after the flops are swapped to
scan flops, 9,533.8 um2 of cells, and adds the macros and the taps. At 1.3:1
and rounded to whole rows and sites, the core is 197.964 x 152.280 um
(30,146 um2), and the starting utilization is 47.9%. The die adds 2.808 um at
the sides and 2.160 um at top and bottom, so it is 203.580 x 156.600 um
(31,880.6 um2), 7.5% less than release 1.0's 211.680 x 162.810 um and within
the specification's die-area goal of 34,464 um2. After placement the
utilization is 49.8% (run r11_sizing, commit b60494e).

Pin density
~~~~~~~~~~~

The ports do not depend on N, and the block has 2,017 signal pins at every
size (west 543, north 833, east 523, south 118, of which ``clk`` and ``rst_n``
sit at the centre of the south edge). Pins lie on the die edge. The north and
south edges use the vertical layers M5 (0.048 um pitch) and M7 (0.064 um
pitch), and the west and east edges the horizontal layers M4 (0.048 um) and
M6 (0.064 um), with the pins of each span alternating between the two layers.

====== ============================= ===== ========= ========= ==========================
Edge   Span used                     Pins  Spacing   Per layer Tracks per pin of a layer
====== ============================= ===== ========= ========= ==========================
north  key, east 60% (122 um)        521   0.23 um   0.47 um   10 on M5, 7 on M7
north  write-back, west 40% (81 um)  312   0.26 um   0.52 um   11 on M5, 8 on M7
west   whole edge (157 um)           543   0.29 um   0.58 um   12 on M4, 9 on M6
east   above the head banks (107 um) 523   0.20 um   0.41 um   8 on M4, 6 on M6
south  west of the head banks        116   0.88 um   1.8 um    37 on M5, 28 on M7
       (102 um)
====== ============================= ===== ========= ========= ==========================

The north edge carries 833 pins in 203.6 um, one every 0.24 um on average.
The spans above are the room that each group may use. The pin placer draws
each group toward its port registers and used less of it in run r11_sizing:
43 um of the east edge for the deparse pins, and 95 um and 41 um of the north
edge for the key and write-back pins, at two tracks or more apart.

Port budgets
~~~~~~~~~~~~

Each input is registered at its port and each output comes from a register
next to its port, because the budgets leave less than half a cycle inside the
block. Port delays count from the mean clock arrival at the registers. A port
register may lie up to 47 ps (5% of the period) from that mean, and 5% OCV on
a clock path of 350 ps moves its edge by a further 17.5 ps. What is left inside
is the period less the budget, the 30 ps setup uncertainty, the 47 ps and the
17.5 ps.

============ ========== ===================== ============ ==============
Interface    Budget     Reverse signal        Left inside  Edge
============ ========== ===================== ============ ==============
parser       380 ps     ``prs_ready``         468.5 ps     west
key          425 ps     ``key_req_valid``     423.5 ps     north
write-back   470 ps     ``wb_ready``          378.5 ps     north
deparse      515 ps     ``dp_ready``          333.5 ps     east
============ ========== ===================== ============ ==============

The reverse signal of each interface takes that interface's figure. The APB
ports have 4.0 ns outside the block (40% of the ``pclk`` period), and in
``shift`` mode each port has 40% of its clock period outside. More than half of
the period is left inside in both cases. Minimum
delays are 0, each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output
drives 10 fF. The port registers are balanced to the rest of the tree, not
clocked early, and they stay within 47 ps of the mean arrival at all
corners.

SRAM timing
~~~~~~~~~~~

The kit's own cells are 1.37 to 1.47 times slower at SS than at TT, while the
macros have typical views only. The constraints therefore derate the macros'
delays and setup checks by 1.5 at the slow corner. This is an estimate and well
above the 10% that sign-off asks of a typical-only view. A read gives data
218 x 1.5 = 327 ps after ``rclk``, and the setup of address, data and mask
becomes 50 x 1.5 = 75 ps. Hold stays at the view's 50 ps at all corners.
From a bank's read data to the gather register in its channel, 943 - 327 - 30
= 586 ps remain for a wire of under 20 um and the flop's setup. From a
register to a macro input 943 - 30 - 75 = 838 ps remain for the address
fan-out across the bank row. At N = 24 the macros have 1,392 inputs besides
their clocks (144 on each vector bank, 264 on each head bank), each with the
50 ps hold.

After placement at N = 24, with ideal clocks and the derate, the worst path
from a macro's read data has 421.6 ps of slack (a vector bank into the key
unit's gather register) and the worst path into a macro input 199.3 ps (the
vector store's write mask into bank 4), in run r11_sizing. Both figures are
estimates.

Clock insertion
~~~~~~~~~~~~~~~

The tree must reach all sinks within 350 ps at SS so that the block balances
with the parser and stage blocks. At N = 24 its sinks are the 13,395 flops of
the 15 ``clk`` scan chains, 94 clock gates and 14 SRAM clock pins (``rclk`` and
``wclk`` of each of the 6 vector banks and ``clk`` of each head bank), 13,503
in all. The 81 flops of the ``pclk`` chain are on the ``pclk`` tree. Clock slew
at register pins is at most 60 ps at the typical corner. The 350 ps is also the
clock path on which the 5% OCV of the port budgets is taken.

IR drop
~~~~~~~

The specification limits static drop to 2% per rail at the slow corner,
0.02 x 0.63 V = 12.6 mV. The budget is shared as 3 mV in the M8 and M9 mesh,
6 mV in the M5 and M6 straps with their vias, and 3 mV in the M1 and M2 rails.
The macros are taken at the specification's 4 mW for each vector bank and
6 mW for each head bank, which at 0.63 V is 6.3 and 9.5 mA. The 8 macros of
the delivered block draw 6 x 6.3 + 2 x 9.5 = 57 mA (36 mW). These macro
figures are estimates. The logic's current comes from the sustained workload's
power at the slow corner.

The flow estimates the drop after placement, with an input activity of 0.1 in
place of the workload and the macro figures above, fed at the M9 pins. It
gives 11.2 mV (1.78%) on VDD and 9.8 mV (1.56%) on VSS for 88.3 mW in all
(run r11_sizing).
That activity is higher than the workload's, so the estimate lies above the
sign-off figure, which takes the workload's activity: 1.02% (6.4 mV) for
99.4 mW on run signoff_release_1_2.

First floorplan
---------------

North is up and coordinates are in um from the lower left corner of the die
(203.580 x 156.600 um), whose core runs from (2.808, 2.160) to (200.772,
154.440). The plan follows the data flow: the parser enters at the west edge
and writes across the bank row, the key crossbar takes the gather bus north to
the key pins, the write-back comes down from the north, and the deparser reads
the bank row and the head banks and leaves at the east edge. The figures below
are those of the floorplan, placement and global route at N = 24 of release
1.1 (run r11_sizing and its global route, commit 8b1e53c). The scripts place
every macro, channel, pin span and port strip from the outline, so the smaller
outline of release 1.1 moved them without a change of script.

Vector bank row. The 6 vector banks stand in one row just south of the key
crossbar band, which takes the top 36% of the core height (55 um). The row
runs from y = 64.80 to 98.40. The banks form three facing pairs. The left
bank of each pair is mirrored (MY) and the right bank is unrotated (R0). Both
pin edges then face a shared channel that holds the read capture, the gather
register bits and the write multiplexers of the pair. A pair is 2 x 8.36 + 14
+ 2 x 1 = 32.7 um wide before the macros are snapped to the placement grid,
and the pairs lie 2 um apart.

===== ================ ====================== =================
Pair  Banks (MY, R0)   Bank x                 Channel x
===== ================ ====================== =================
1     0, 1             18.144, 42.792         26.504 to 42.792
2     2, 3             53.136, 77.784         61.496 to 77.784
3     4, 5             88.128, 112.776        96.488 to 112.776
===== ================ ====================== =================

Each channel has 14.29 um of rows between the halos. The row runs from the
parser strip at x = 18.1 to x = 121.1. The outline and the row are laid out
for N = 24 alone.

Channels (design review, R5). The macro pins all lie on M4 along one vertical
edge. Macros are therefore placed unrotated or mirrored about the vertical axis
(R0 or MY) and are not turned by 90 degrees. Each macro has a 1 um halo. A
channel beside a macro is either at least 14 um of rows between the halos, so
that its rows get taps, or free of rows and used for routing alone. Each pin
edge has a 14 um channel for the read capture and the hold buffers. The
2 um gaps between pairs hold no rows.

Head banks. The two head banks stand side by side at the south edge, east of
centre and against the east edge of the core, unrotated, each with its 14 um
pin channel to the west. They lie at x = 117.504 and 167.184, from y = 2.16 to
48.96. With their halos and channels they take 99 x 48 um, from x = 102.5 to
the east edge of the core.

Regions. The flow binds only the port registers, to strips 14 um deep along
the edge of their port. The rest is placed freely, and the placer puts some
units elsewhere than the data flow suggests: the write-back beside the west
end of the bank row, the slot manager above the bank row near the key unit
that reads its queue, and the configuration in the south-west beside the APB
pins.

======================== ============================== ====== ===============
Unit                     Planned region                 Flops  Placed centroid
======================== ============================== ====== ===============
parser input             strip along the west edge      539    (12, 48)
key unit                 band above the bank row, key   1,913  (139, 125)
                         outputs on the north edge
                         east of x = 85
write-back               north-west, above the banks    1,856  (50, 67)
                         it writes
vector store             around the bank row            492    (61, 60)
deparse fetch            east of the bank row, above    2,955  (146, 73)
                         the head banks
deparser                 east of the bank row, outputs  1,155  (182, 73)
                         on the east edge
slot manager             north-west, above the bank     2,717  (58, 119)
                         row
configuration, APB slave south, west of the head banks  1,844  (90, 31)
======================== ============================== ====== ===============

The placed centroid is the mean position of the unit's registers at global
route (``make unit-wires``). Binding the write-back to its planned region
above the bank row was tried on this outline and judged at global route
against the free placement (run grt_writeback_region):

============================== ================ ================
At global route                free (kept)      north region
============================== ================ ================
write-back register centroid   (50, 67)         (50, 125)
write-back signal wire         181.0 mm         163.4 mm
write-back worst setup         80.0 ps          103.0 ps
worst setup, data              30.6 ps          29.8 ps
worst setup, clock gates       42.8 ps          33.8 ps
placement worst setup          83.5 ps          36.9 ps
first route's overflow         161              420
============================== ================ ================

The region shortens the write-back's own wire by 10% and gains 23 ps on its
worst endpoint, but it pushes the slot manager and the configuration away
from their neighbours, and the rest of the block loses more. The free
placement is kept. The trial global route after placement
has no overflow. The first global route of the routing stage has 161
overflowed edges (6 on horizontal layers and 1 on vertical at worst), and
its tightest area, 102% of what detailed routing can fill, lies below the
south-west corner of bank 1.

Pins. The parser pins take the west edge, the deparse pins the east edge above
the head banks, the write-back pins the west 40% of the north edge and the key
pins the rest of it. The APB and scan pins and ``pclk`` and ``presetn`` take
the south edge west of the head banks (x below 102.5), and ``clk`` and
``rst_n`` sit at the centre of the south edge.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power alone. The block's supply pins
are on M9, where the chip grid can feed each M9 strap. The grid steps down from
an M8 and M9 mesh (1.6 um straps at a 10 um pitch) to M5 straps (0.312 um at a
2.7 um pitch) and M6 straps (0.288 um at a 5.4 um pitch), and to the M1 and M2
rails. The M5 straps are wider and denser than the kit's default because they
carried most of the drop at 0.12 um every 5.4 um. M8 runs parallel to M6 and
connects down to the M5 straps that it crosses. Each macro's supply pins (M4)
meet the M5 straps that cross it. The via arrays above M6 are given an
explicit cut pitch, because the default arrays break the cut spacing rules
there.

Clock plan
~~~~~~~~~~

``clk`` enters at the centre of the south edge (x = 101.79) and runs on a trunk
to the middle of the die, which lies in the channel of the third and eastmost
bank pair. The tree is built on M5 and above with non-default rules. The SRAM
clock pins join the register tree rather than a separate macro tree, so that
the banks are clocked with the flops that launch into them and capture from
them. ``pclk`` has a small separate tree in the south region. No clock is
generated inside the block.

Every macro input asks 50 ps of hold at every corner. Clocked at the depth of
the registers around it, a macro input was up to 23 ps short of hold at FF
without hold buffers, and the macro inputs took 1,049 of the 7,033 hold buffers
of release 1.2 (run signoff_release_1_2, ``runs/hold_census.rst``). Each SRAM
clock pin is therefore driven by a buffer of its own that taps the register
tree two levels above the leaf nearest to the macro, so that the macro is
clocked ahead of the registers that launch into it. On the final layout of
release 1.3 (run signoff_release_1_3, the flow's extraction) the macros are
reached at 117 to 144 ps at FF against 139 to 186 ps for the registers, and at
191 to 238 ps at SS against 230 to 315 ps. The advance comes out of the setup
slack of the macro inputs, which was 199.3 ps after placement with ideal
clocks, and it adds as much to the read paths, which launch from the macro. The
constraints derate the macros' delays by 0.9 early at every corner, so the read
data arrives no sooner than 196 ps after the macro's clock, against an advance
of at most 69 ps at FF, and the read paths keep their hold. These figures rest
on the typical-only views and are estimates. The insertion limit of 350 ps
binds the latest register, not the macros.

Functional ECO 1: ERR_SELECT
----------------------------

Release 1.4 adds the ``ERR_SELECT`` counter (interface document, Registers) as
a functional ECO on the routed database of release 1.3, so that closure is not
run again. The RTL and scripts of release 1.3 stay as they are and make still
rebuilds that database, whose final DEF is pinned by its checksum
(``eco/start.md5``). The RTL change is ``eco/rtl.patch``, and the testbench and
model change is ``eco/bench.patch``. Make applies both to a copy under the
build folder.

RTL patch
~~~~~~~~~

================= ==============================================================
Module            Change
================= ==============================================================
``phv_key_unit``  ``select_over`` is high when one of the 16 selects in
                  ``select_q`` is N or more, compared on six bits so that
                  nothing is flagged at N = 32. ``select_error_q``, cleared by
                  the core reset, takes ``stage3_q`` and ``select_over`` and is
                  the event, high in the cycle before ``key_valid``. The
                  request port's ``ready_q`` also stays low while ``reset`` is
                  high (below).
``genoa_phv``     The event is wired from the key unit to the configuration.
``phv_config``    Decode of 0x210 on all 12 address bits
                  (``select_counter_hit``), its clear on any write, its read
                  into bits 15:0, and a fifth event. The other decodes are
                  unchanged.
``phv_config_``   A fifth counter, under the rules of the other four.
``counters``
================= ==============================================================

``select_q`` holds a key's selects from the edge that ends its stage 1 to the
same edge of the next key, which comes two cycles later at the earliest. The
flag is therefore sampled in stage 3, and the event register is high in stage
4, so that the counter changes at the edge at which ``key_valid`` rises. The
key's data and its count come from the same ``select_q``, which gives the
outcome that the interface document states for a select write meeting a key.

The ECO's testbench found a fault of release 1.3 that the change must not
carry on. After a ``rst_n`` pulse seen at one edge alone (R = E + 1), the
ready registers load at R + 2 = E + 3, the edge at which the logic takes its
reset, from the state before it. With a packet waiting for its key,
``key_req_ready`` then rose although no packet waited after the reset, and a
request taken at E + 4 sent keys that nobody asked for. The key unit's ready
register therefore also takes ``reset``. After a longer pulse it loads at
R + 2 from the reset state, in which no packet waits, so the change shows only
after a pulse seen at one edge. The parser's and the write-back's ready
registers load from free room, which the reset only adds to, and keep their
logic.

The registers of the patch are listed in ``eco/compare_points.txt``. The 17
new ones are the counter's 16 bits and the event register. The 18 changed ones
are ``acknowledge_rdata[15:0]``, ``acknowledge_error`` and the key unit's
``ready_q``. Bits 31 to 16 of
the read register keep their function, since 0x210 read zero before the change
and reads zero in those bits after it. Every other register keeps its next
state, which the equivalence check against release 1.3 proves.

Distance and timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the ``select_q`` flops lie at x = 99 to 165 um and y = 72 to
124 um, and the counters and the APB read register at x = 64 to 95 um and
y = 4 to 23 um, 137 um apart centre to centre and up to 221 um corner to
corner. One cycle is 943 ps. At SS the registers are reached at 230 to 315 ps,
so up to 85 ps of skew, and 5% OCV and 30 ps of setup uncertainty take about
50 ps more. With about 100 ps of clock-to-output and setup, some 710 ps remain
for each leg. The event register sits beside the key unit and the new counter
between the two units, which splits the distance into three legs. The lengths
below are bounds from the units' spans; in the final run of release
1.4 the event register stands at (101.8, 81.8) um and the counter's bits at
x = 95 to 102 um and y = 40 to 62 um:

=========================== ========== ===========================================
Leg                         Length     Logic
=========================== ========== ===========================================
``select_q`` to event       up to 66   16 six-bit compares and an OR tree, about
register                    um         six levels
event register to counter   up to 159  the 16-bit saturating increment, about ten
                            um         levels
counter to read register    up to 79   the read mux, three levels
                            um
=========================== ========== ===========================================

A buffered route of 159 um costs about 110 ps at SS, and ten levels about
400 ps, so each leg fits in the cycle without a pipeline stage beyond the
event register, which also releases ``select_q`` for the next key. The
final run measured each leg with 290 ps or more of setup slack at SS (``make
eco-legs``, record of ``signoff_release_1_4``).

Size of the patch
~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL with the release's script and constraints gives
54,979 cells and 13,501 registers, against 54,791 and 13,484 for release 1.3.
The 188 extra cells are the new logic and a regrouping of logic that keeps its
function, since synthesis places the whole design again. What the patch adds to
the routed design is therefore set by the way it is taken in, below. Taken in
by the router's netlist update, it is 153 gates and 17 registers added, one
gate removed, none resized, and 27 start cells with a pin on another net,
counted with the scan inputs that the new registers take.

Taking the patch in
~~~~~~~~~~~~~~~~~~~

#. The synthesized netlist of the patched RTL gets the routed design's scan
   flops and chains (``scripts/eco_scan_netlist.py``). Each register takes its
   routed master and its scan input from its routed predecessor, and each chain
   end drives its ``scan_out``. A new register takes its scan twin, with its
   scan pins on ``scan_en`` until it is stitched.
#. The router's netlist update takes this netlist into the routed database
   (``tools/pnr.tcl``). Registers, macros and ports pair by name, since gate
   and net names differ between the two netlists. A proof shows which routed
   nets already carry the new netlist's signals (7,560 of them), only the rest
   of the changed registers' fan-in cones comes in (58 gates of the new
   netlist, 17 signals mended by a few gates), and the gates that nothing
   reads any more are removed. A register whose synthesized name gained
   another suffix (``ready_q``, now with a synchronous clear) keeps its routed
   instance. A first version copied the cones whole, taking only SAT-proved
   equal nets from the routed netlist. On the first patch, which held the
   counter alone, it added 536 cells and removed 407, because the table read
   mux had been regrouped, and was dropped (``runs/eco1_trials.rst``).
#. The fillers are removed. New cells stand where the update put them, near
   their connections, and are legalized with every unchanged start cell locked.
#. Each new register joins the nearest ungated ``clk`` leaf, measured to the
   leaf's buffer, with at most four new registers a leaf. The tree's clusters
   hold up to 24 sinks within 40 um, and eight new registers on one leaf raised
   its clock-pin slew at TT to 59 ps against the sign-off limit of 60 ps. The
   insertion delay must stay at or below 350 ps.
#. Each new register is scanned just ahead of the nearest register on its
   leaf, in that register's chain. It takes that register's scan input net,
   with whatever hold buffers are on it, so the link from the register before
   keeps its buffers, and the new link into the register lies within one leaf.
   Chains 5, 6, 7 and 8 grow to 897, 894, 901 and 897 flops, and the others
   keep 893 (chain 15, on ``pclk``, 81).
#. The touched nets are routed globally, and setup and hold are repaired on
   the global routes with the release's margins of that stage (95 ps and
   10 ps). Start cells and nets that the patch left alone are marked
   don't-touch, so that repair sizes and buffers only the new logic and its
   nets. The changed nets are then routed in detail, repaired on extracted
   wires with the ECO stage's margins (5 ps and 10 ps), the fillers go back,
   and the router mends what they touch. Final database, netlist, parasitics,
   GDS and views are made by the release's own stage rules.

Sign-off configuration and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/genoa_phv_eco1.toml`` has the base's modes, macros, crossings and
allowances and the specification's limits of the ECO level. Its ``[frozen]``
table starts from release 1.3's final DEF and keeps the ports, pins, pin
order, outline, placement and clock tree. Release 1.3 has no spare cells, so
the change is made in every layer, and neither the logic nor the base layers
are kept. The exceptions are the new registers (clock tree) and the gate that
the update removes (placement).

The goals on the ECO's own figures are derived from the patch as taken in,
before the final run. The update adds 170 cells, removes one, resizes none and
puts a pin of 27 start cells on another net. About 1,190 nets have a pin on a
new or changed cell.

================= ========= ====================================================
Figure            Bound     Derivation
================= ========= ====================================================
cells_added       260       170 cells of the patch, and repair cells for the
                            new logic, at most one for every two patch cells
cells_removed     1         the gate that the update removes. Unchanged start
                            cells are don't-touch, and a removal by repair
                            would also fail the frozen placement.
cells_resized     27        the 27 start cells with a pin on another net,
                            which repair may size
cells_moved       27        the same 27 cells, since every other start cell is
                            locked whenever cells are legalized
nets_rerouted     1,300     about 1,190 nets with a pin on a new or changed
                            cell, and one net for each repair cell
================= ========= ====================================================

Derivative at 32 containers
---------------------------

Release 1.5 builds the block at the size that the statement of work plans, as
the level ``genoa_phv_c32``. Its RTL is that of release 1.3 with
``NUM_CONTAINERS`` at 32 and the patches of release 1.4, so it has the register
map of 1.4, and ``ERR_SELECT`` reads 0 because no select can reach N. It has
ten macros (eight vector banks and two head banks) and eighteen SRAM clock
pins, and parser lanes 12 to 15 carry containers. The figures below come from
the first synthesis, floorplan and placement of the derivative (commit
88c11da, with the outline held at the size derived below) and from the trial
runs c32_trial_1 to c32_trial_3 on the fixed outline. Those of release 1.3
come from run ``signoff_release_1_3`` and from its layout as rebuilt in run
``signoff_release_1_4``. The statement of work (Known risks) names three risks
of this size: the gather into the crossbar, the deparser's running byte
offset and the clock insertion delay. Each is budgeted below. Every figure
that rests on the typical-only SRAM views (SRAM paths, macro power and drop)
is an estimate, and so is every figure taken before extraction.

Cell count at 32
~~~~~~~~~~~~~~~~

================== ================ ============== ==========
Stage              N = 32           N = 24         Ceiling
================== ================ ============== ==========
synthesis          67,472           54,791         100,000
placement          76,049           61,478         100,000
global route       82,515           65,899         100,000
end of the flow    82,515           66,277         100,000
================== ================ ============== ==========

Synthesis gives 15,010 registers (the ten macros included) and 10,309.8 um2 of
standard cells, with SLVT at 1.6% of cells (60,649 RVT, 5,770 LVT, 1,053
SLVT). The specification's limits give 14,983 flops and 10,313 um2, taken from
a synthesis of the frozen RTL at 32, which lacks the 17 registers of the
functional ECO. The two area figures come from separate syntheses and differ
by 0.03%. Placement adds 3,021 port buffers and inverters and 5,404 cells of
global placement and repair. Repair also changes the threshold voltage of
cells in both directions (8,212 such swaps on c32_trial_3), so the SLVT share
after placement moves from run to run: 0.3% on the first placement and 1.3%
on c32_trial_3, both far under the specification's 35%.

The statement of work plans about 50,000 placed cells at 32. The count after
placement is 52% above that plan and 24% under the ceiling, which is the
figure that the limits hold. The final run, ``signoff_release_1_5``, places
76,049 cells and ends with 82,515, 17% under the ceiling; the count of the
first placement (c32_trial_1) was 75,897.

Outline at 32
~~~~~~~~~~~~~

The floorplan script sizes the core as for the base (Core and macros). The
cells take 11,403.3 um2 once the 15,000 flops are swapped to scan flops, and
the macros 8 x 280.9 + 2 x 1,556.1 = 5,359.4 um2. The script counts the taps
as 610 rows of about 7.3 taps, 4,442 x 0.029 = 130 um2. At 48% the
16,892 um2 need a core of 35,192 um2, 164.5 um high at 1.3:1. Rounded up to
610 rows of 0.270 um and 3,965 sites of 0.054 um, the core is
214.110 x 164.700 um (35,263.9 um2). The tap step then placed 1,792 taps and
1,576 end caps (98 um2). The outline check counts 47.92% as placement starts
on the final run, cells, taps and macros over the core. The die adds 2.808 um at the sides and 2.160 um at top
and bottom.

========================= ============================ ============================
Figure                    N = 32                       N = 24
========================= ============================ ============================
cells with scan flops     11,403.3 um2                 9,533.8 um2
macros                    5,359.4 um2 (10)             4,797.6 um2 (8)
core                      214.110 x 164.700 um         197.964 x 152.280 um
die                       219.726 x 169.020 um         203.580 x 156.600 um
die area                  37,138.1 um2                 31,880.6 um2
utilization, start        47.92%                       47.93%
utilization, placed       49.9%                        49.8%
========================= ============================ ============================

The die is 16.5% larger than at 24 and 1,262 um2 (3.3%) under the
specification's bound of 38,400 um2.

Macro placement at 32
~~~~~~~~~~~~~~~~~~~~~

The base's scripts place the ten macros from the new outline without a change.
The parser enters at the west edge and writes each beat across the whole bank
row. The key crossbar takes the gather bus north to the key pins in the east
60% of the north edge, and the write-back comes down from the west 40%. The
deparse fetch and the deparser read the bank row and the head banks from the
east and leave at the east edge above the head banks.

The crossbar band is the top 36% of the core height (59 um). The bank row is
placed below it at y = 73.44 to 107.04, since 166.86 - 0.36 x 164.70 - 33.6 =
73.97 um is snapped down to the 2.16 um macro grid. The pairs keep the base's
pitch of 34.992 um, so banks 0 to 5 stand at release 1.3's x positions and
banks 6 and 7 are added east of them.

===== ================ ====================== =================
Pair  Banks (MY, R0)   Bank x                 Channel x
===== ================ ====================== =================
1     0, 1             18.144, 42.792         26.504 to 42.792
2     2, 3             53.136, 77.784         61.496 to 77.784
3     4, 5             88.128, 112.776        96.488 to 112.776
4     6, 7             123.120, 147.768       131.480 to 147.768
===== ================ ====================== =================

All eight banks are read in the same cycle for one key word and written in the
same cycle by one parser beat. They must therefore lie at one distance from
the crossbar band and on one write and address bus. One row puts every read
data pin within 35 um of the band. A second row would put four banks a
further 35.6 um (a bank and its halos) from the band and split the address
fan-out. Facing pairs serve two pin edges with one channel, so the row needs
four channels of 14.29 um of rows between the halos instead of eight, and it
ends at x = 156.1. The channels hold the read capture, the hold buffers and
the write multiplexers of each pair. The 1.98 um gaps between pairs hold no
rows. East of the row 59.8 um remain for the deparse fetch and the deparser,
against 78.6 um at 24.

The head banks stand at x = 133.920 and 183.600 from y = 2.16 to 48.96,
unrotated against the east edge of the core. With their halos and pin channels
they take 98 x 48 um from x = 118.9. Bank 7 stands above head bank 0 and bank 6
above its pin channel, with 22.5 um of rows between the halos, against
13.8 um at 24. The APB and scan pins keep the south edge west of x = 116.9.

Nothing binds the gather register. The placer puts it at x = 102.3 to 197.0
and y = 102.6 to 136.3, with 89% of its bits in the band and 61% east of the
row, much as at 24. The long wire of the gather therefore falls on the read
leg, which has the smaller budget (Gather distance and crossbar budget).

The outline, the row and the pin spans follow the base, so that the
derivative's floorplan is made by release 1.3's scripts and method. Two
variants that would shorten the gather were not tried for that reason. With
the key pin span centred over the bank row, the farthest read pin would lie
about 233 um from a key pin, against 288.7 um. With the vector banks mirrored
in y, the read pins would lie within about 10 um of the band, against 25 to
35 um. Both stay open.

Gather distance and crossbar budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each key gathers 1,024 bits in two reads of the eight banks. Each word feeds
sixteen 16-to-1 selects, which with the final 2-to-1 form the 32-to-1 select
of each key slot. The read data pins lie 0.06 to 9.13 um above the origin of
each bank (y = 73.5 to 82.6), 25 to 35 um below the band. The key pins lie on
the north edge (y = 169.02) between x = 87.9 and 219.7. From the read pins of
bank 0 (x = 26.5) the farthest key pin lies 193.2 + 95.5 = 288.7 um away,
against 268.8 um at 24. The key pins as placed end at x = 184.0, which gives
252.9 um.

The register-to-register lengths below were measured on the two placements,
Manhattan, from each pin or register to every register that it drives.

=============================== ============== ============== ======
Leg                             N = 32         N = 24         Cycle
=============================== ============== ============== ======
read pin to gather register     225.0 um max,  203.3 um max,  2
                                111.9 mean     111.4 mean
gather to ``partial_q``         122.3 um max,  99.3 um max,   3
                                50.1 mean      40.5 mean
gather to ``key_data_q``        124.3 um max,  100.7 um max,  4
                                65.2 mean      57.9 mean
=============================== ============== ============== ======

The budget follows Key path, SRAM timing and the ECO's distance budget, and
every leg is charged the same terms at SS: 30 ps of setup uncertainty, 85 ps
of skew and about 20 ps of OCV on the clock paths. A read leg then leaves
943 - 327 - 30 - 85 - 20 = 481 ps for the wire and the setup, where 327 ps is
the SRAM's read time with the slow-corner derate (an estimate). A register
leg leaves 943 - 30 - 85 - 20 - 100 = 708 ps once about 100 ps of
clock-to-output and setup are taken. A buffered route costs about 0.7 ps per
um at SS, a logic gate level about 40 ps and a buffer level about 30 ps. Each
gather bit drives 32 gates (the sixteen key slots of both words) and each
one-hot select bit the 32 bit slices, which costs about two buffer levels
(60 ps).

================================= ======== ========== ================= ==========
Leg                               Budget   Wire       Logic             Spare
================================= ======== ========== ================= ==========
read pin to gather register       481 ps   155 ps     setup, 30 ps      about 300
gather to ``partial_q``           708 ps   85 ps      4 levels and      about 400
                                                      fan-out, 220
gather and ``partial_q`` to       708 ps   86 ps      5 levels and      about 360
``key_data_q``                                        fan-out, 260
``profile1_q`` through the        708 ps   160 ps     profile fan-out   about 270
profile table to ``select_q``              (230 um)   and 16-to-1
                                                      select, 7 levels,
                                                      280
================================= ======== ========== ================= ==========

The select path starts at ``profile1_q`` in the key unit, reads the
configuration's profile table (1,280 flops) and ends at ``select_q``, whose 80
bits fan out to the bit slices. On c32_trial_3 the placer put the table below
the bank row (x = 69.7 to 111.8, y = 14.8 to 67.0) and ``select_q`` above it
(x = 86.1 to 190.2, y = 106.7 to 147.2), so the path crosses the row. Binding
the table beside the crossbar was not tried.

The measured slacks below are setup at SS. Placement times with ideal clocks
and the derates, global route with propagated clocks. A path that is not
among the 1,000 worst endpoints at global route has more than 173.6 ps there.

================================= ========================= =========================
Leg                               Placement                 Global route, c32_trial_3
================================= ========================= =========================
read pin to gather register       403.6 ps (c32_trial_1,    over 173.6 ps
                                  bank 0 into
                                  ``gather_q[480]``)
gather to ``partial_q`` and       not reported apart        over 173.6 ps
``key_data_q``
``profile1_q`` to ``select_q``    51.5 ps at
                                  ``select_q[25]`` before   148.4 ps
                                  repair (first placement)  (``select_q[36]``)
key unit, worst endpoint          84.5 ps (c32_trial_1),    148.4 ps
                                  104.2 ps (c32_trial_3)
================================= ========================= =========================

The select path measures well below its estimate and is the key unit's worst
path on every run. Its logic estimate is therefore not relied on, and the path
is judged on the measured figure at each stage. The flow applies its stage
margins (implementation flow, Stage margins) at global route, where the data
margin is 90 ps, and the key unit's worst endpoint clears it by 58.4 ps on
c32_trial_3. The placement margin of 295 ps is printed only, and no final run
of the base met it either. The key latency stays at 5 cycles, the figure of
the bench at N = 32 (``make bench-sizes``, commit b60494e), and both spare
cycles of the specification's 7 are kept. The derivative's own figure comes
from its bench on the final run.

Macro inputs at 32
~~~~~~~~~~~~~~~~~~

Every macro input asks 50 ps of hold at every corner, and there are 1,680 of
them at 32 (8 x 144 + 2 x 264) against 1,392. The SRAM setup of 75 ps and read
time of 327 ps are the view's typical values with the slow-corner derate of
1.5, and the hold of 50 ps is the view's value at every corner. All three are
estimates.

Each SRAM clock pin is driven by its own buffer, which taps the tree two
levels above the leaf nearest to the macro (Clock plan). That tap sets the
advance of the macro clock over the registers that launch into it. The plan
bounds the advance to at most 100 ps at SS and at least 20 ps at FF. On
c32_trial_3 the tree stage reached the macros 48 to 100 ps before the mean
register arrival at SS (195.0 to 247.3 ps against 295.1 ps), and 23 to 65 ps
before it at FF (113.3 to 154.9 ps against 178.2 ps).

The setup budget of a register into a macro input at SS is as follows.

============================================ ==========
Term                                         ps
============================================ ==========
period                                       943
setup uncertainty                            -30
SRAM setup with derate (estimate)            -75
SRAM clock advance, at most                  -100
OCV, clock paths and data                    -50
clock-to-output                              -60
hold buffers at SS                           -40
left for wire and logic                      588
============================================ ==========

Hold at FF needs 50 ps and 8 ps of uncertainty, less the advance at FF and
the path's own delay. A hold buffer costs about twice its FF delay at SS,
which is why the table reserves 40 ps. The longest legs into macro inputs are
the parser's ``beat_q`` into the address of head bank 1 (far south-east,
about 220 um, 155 ps of wire) and lanes 12 to 15 into banks 6 and 7, whose
pin columns lie 115 to 131 um east of the parser's port registers (about
160 um, 112 ps). Both leave more than 400 ps of the 588 ps for logic.

========================================== ==================== =======================
Figure                                     Run                  Result
========================================== ==================== =======================
setup into a macro input, placement        c32_trial_1          129.8 ps (``beat_q``
                                                                into head bank 1)
same path, placement                       c32_trial_3          217.9 ps
setup into a macro input, global route     c32_trial_3          over 173.6 ps
hold at a macro input, FF, global route    c32_trial_3          19.9 ps (bank 2,
                                                                ``wdata_in[36]``)
========================================== ==================== =======================

Staging the head bytes next to the head banks would shorten the first leg,
but it needs another register stage in the RTL or the port registers moved
off their strip, and was not tried.

Deparse strip at 32
~~~~~~~~~~~~~~~~~~~

East of the row the strip shrinks from 78.6 to 59.8 um while the packing
logic grows with N. Cell area over the strip's area above the head banks
(x = 157 um to the core edge, y above 50 um) is 40.9% on the
placement of c32_trial_3, against 47.7% on release 1.3's rebuilt layout, so
the placer moved part of the deparse logic west of the strip rather than
packing it denser.

The deparse fetch reads bank 0 (x = 26.5) into the strip (x = 157 and more),
130 um or more with the vertical run, and the packer's running byte offset
(``offset`` and ``rotation`` of the packer) is the only one-cycle loop of the
block (Deparser).

================================= ======== ========== ================= ==========
Leg                               Budget   Wire       Logic             Spare
================================= ======== ========== ================= ==========
bank 0 to the deparse fetch       481 ps   120 ps     setup, 30 ps      about 330
                                           (170 um)
running byte offset and           708 ps   15 ps      add and select,   about 330
rotation                                              9 levels, 360
================================= ======== ========== ================= ==========

On c32_trial_3 the worst path from a macro at placement is the deparse
fetch's (bank 0 ``rdata_out[16]`` into ``g_buffer[0].second_q[16]``,
396.4 ps). At global route neither leg is among the 1,000 worst endpoints
(over 173.6 ps). The deparse output holds a worst endpoint at global route on every trial
(Port budgets at 32).

Port budgets at 32
~~~~~~~~~~~~~~~~~~

The port delays count from the clock arrival of the register nearest to the
mean arrival of all registers (Port budgets), so the insertion delay cancels
from every port leg and its growth at 32 costs nothing there. A port leg
loses only the offset of its own register from that mean, up to 47 ps, and
the OCV of its clock path, 17.5 ps. The legs at 32 are therefore those of the
base.

=============== ========== ============= ===================================
Leg             Budget     Left inside   Measured offset of port registers
=============== ========== ============= ===================================
key outputs     425 ps     423.5 ps      22.9 ps at the tree stage and
deparse outputs 515 ps     333.5 ps      29.6 ps at global route, over
                                         1,927 port registers (c32_trial_3)
=============== ========== ============= ===================================

On c32_trial_1 the deparse output's skid registers (``skid_valid``,
``beat_ready``) were placed 80 um west of the ``dp_ready`` pin, beside the
packer, and the clock-gate enable that ``dp_ready`` reaches kept 38.8 ps at
global route against its 50 ps margin. From c32_trial_2 the registers that
``dp_ready`` reaches through up to six gate levels join the east strip of the
pin's registers (``floorplan(port_logic)``), and that enable keeps 84.0 ps on
c32_trial_3. The worst data endpoint of c32_trial_3 is ``dp_ready`` into
``beat_ready`` at 86.5 ps, 3.5 ps short of the 90 ps margin. At placement the
worst key output keeps 178.8 ps (``key_slot[3]``).

Routing at 32
~~~~~~~~~~~~~

Every key slot needs every gather bit, so at least 512 gather nets cross each
vertical cut of the band. A parser beat writes 512 data and 512 mask bits
across the row, so 768 bits pass bank pair 1 eastward. The macros block the
layers up to M4, and M5 and M7 run vertically.

============================== ========== =================== =============
Cut                            Height     Horizontal tracks   Bits to pass
============================== ========== =================== =============
crossbar band                  59 um      1,229 M4, 922 M6    512 (24%)
bank row                       33.6 um    525 M6              768
============================== ========== =================== =============

The write bus does not fit over the row on M6 alone, so most of it must run
below the row, where there are no macros west of x = 118.9, or through the
band. The flow does not guide it, and the router places it. The parser pins,
which spread over 149.8 um at 24, use 83.9 um (y = 25.5 to 109.3) on
c32_trial_3, which is about the height from below the row to its top.

========================== ========================= ===========================
Congestion                 c32_trial_1, placement    c32_trial_3, global route
========================== ========================= ===========================
tightest gcell             120% at (148.2, 88.9),    106% at (155.0, 70.7)
                           beside bank 7
die above 100%             3.5%                      0.4%
overflow                   none                      none after repair, 737
                                                     gcell edges over the
                                                     adjusted capacity, all
                                                     with free tracks
========================== ========================= ===========================

On c32_trial_3 the edges over capacity lie mostly on M6 (546 of 778
overflowed tracks) at the east end of the row, between bank 7, the head
banks and the deparse strip. The congestion map of the final run's global
route is the check of this plan.

Pins at 32
~~~~~~~~~~

The ports do not depend on N, so the block keeps the base's 2,017 signal pins
(west 543, north 833, east 523, south 118). At 24 ``prs_enable[15:12]`` and
``apb_pwdata[31:29]`` drove nothing, and at 32 every one of the 2,015 pins
that the pin placer places has a sink (``clk`` and ``rst_n`` are placed by the
script). Lanes 12 to 15 of beats 0 and 1 write banks 6 and 7, whose pin
columns (x = 131.5 and 147.8) lie 115 to 131 um east of the parser's port
registers. The spans are set as in Pin density.

The pin placer puts 56 to 60% of each group on the lower layer and the rest
on the upper, in step with their track pitches (0.048 and 0.064 um). The tracks per
pin below are the span over the pins of that layer, in that layer's tracks,
on the placement of c32_trial_3.

====== ================== ===== ========= ======= =========== ========= ===========
Edge   Span allowed       Pins  Pins per  Spacing Tracks per  Span used Tracks per
                                layer             pin,                  pin, used
                                                  allowed
====== ================== ===== ========= ======= =========== ========= ===========
north  key, east 60%      521   309 M5,   0.25 um 8.9 M5,     91.0 um   6.1 M5,
       (131.8 um)                212 M7            9.7 M7                6.7 M7
north  write-back, west   312   175 M5,   0.28 um 10.5 M5,    41.7 um   5.0 M5,
       40% (87.9 um)             137 M7            10.0 M7               4.8 M7
west   whole edge         543   322 M4,   0.31 um 10.9 M4,    83.9 um   5.4 M4,
       (169.0 um)                221 M6            11.9 M6               5.9 M6
east   above the head     523   314 M4,   0.23 um 7.9 M4,     62.6 um   4.2 M4,
       banks (119.1 um)          209 M6            8.9 M6                4.7 M6
south  west of the head   116   65 M5,    1.01 um 37.5 M5,    106.5 um  34.1 M5,
       banks (116.9 um)          51 M7             35.8 M7               32.6 M7
====== ================== ===== ========= ======= =========== ========= ===========

The pin placer draws each group toward its port registers, so the pins stand
in clusters at two tracks apart. That is the smallest spacing on every edge
and layer, and the median on all but the south's M7. The figures above are
therefore the room per pin rather than a spacing. The deparse pins are the densest group.

Clock plan at 32
~~~~~~~~~~~~~~~~

The tree is built as for the base (Clock plan), on M5 and above with
non-default rules. Its sinks are 14,916 flops on ``clk``, 94 clock gates and
18 SRAM clock pins, 15,028 in all against 13,503 at 24 (11.3% more). The
other 84 scan flops, three more than at 24, are on ``pclk``. Clusters of up
to 24 sinks give about 620 leaves against 560. The vector banks' clock pins
lie at the top of their pin edges (y = 105.1 to 105.3), next to the crossbar
band.

``clk`` enters at x = 109.9 on the south edge, and the farthest corner of the
die lies 109.9 + 169.0 = 278.9 um from it, against 258.4 um at 24. From the
middle of the east or west edge it would lie 304.2 um, and the north edge
carries the key and write-back pins, so the pin stays where it is.

The insertion figures below are the latest late arrival at SS, with the
constraints' 5% late derate, over every sink.

=================== ============= ============= ==================
Run                 Tree stage    Global route  Final, extracted
=================== ============= ============= ==================
signoff_release_1_3 326.4 ps      335.0 ps      314.9 ps
(N = 24)
c32_trial_1         321.5 ps      350.0 ps      not run
c32_trial_2         345.9 ps      366.1 ps      not run
c32_trial_3         346.3 ps      363.7 ps      not run
signoff_release_1_5 334.2 ps      355.8 ps      321.2 ps
=================== ============= ============= ==================

Distance alone does not explain the growth. On c32_trial_3 the latest sinks
are registers behind clock gates, where the gate adds about 47 ps and its own
two-level subtree about 52 ps, and the tree balances every other branch to
them. The SRAM pins do not set the latest arrival (195.0 to 247.3 ps against
346.3 ps for the latest register at the tree stage). On release 1.3 the final
layout measured 6% under its global route. The same ratio on c32_trial_3
gives about 342 ps, an estimate 8 ps under the limit of 350 ps, which makes
insertion the tightest figure of the derivative.

The plan therefore reduces the insertion rather than relying on the
extraction, with a target of 320 ps at the tree stage. Copies of the clock
gates changed nothing (the builder made none), and a smaller root cell made
the tree later. Clusters of 32 sinks within 50 um, with no BUFx4 in the tree,
take one branch level off most registers and brought the tree stage to 334.2
ps, 14 ps over the target. The derivative is built with them
(``runs/c32_trials.rst``). The final run's insertion check, over every sink
with the 18 SRAM pins, gave 200.8 to 320.7 ps on the extracted layout, 29.3
ps under the limit. The estimate at global route (355.8 ps) stays over the
limit, and the final layout measured 9.7% under it, against 6% at 24.

Power grid and drop at 32
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's straps and mesh (Power grid), because the derivative
changes only the outline. At the specification's 4 and 6 mW the macros draw
8 x 6.3 + 2 x 9.5 = 69 mA (44 mW), against 57 mA (36 mW) at 24. Each vector
bank draws what it drew at 24 and is crossed by as many M5 straps, and the
placement estimate's power per area grows by only 2%.

============================== ================= ================= ================
Static drop after placement    N = 32, first     N = 32,           N = 24
                               placement         c32_trial_3
============================== ================= ================= ================
power (activity 0.1, macros    105 mW            104 mW            88.3 mW
as above)
VDD                            10.0 mV (1.59%)   8.84 mV (1.40%)   11.2 mV (1.78%)
VSS                            9.8 mV (1.56%)    9.63 mV (1.53%)   9.8 mV (1.56%)
============================== ================= ================= ================

The mesh keeps its pitch and gains M9 supply pins with the die, so the drop
follows the power per area, which rose by 2%, rather than the total power.
The two placements at 32 differ by 1.2 mV on VDD at about the same power, so
the change from 24 lies within the spread between placements. The estimate
does not report where the worst drop lies. Sign-off on the final run, with
the workload's activity, gives 0.77% (4.88 mV) on VDD at vector bank 6 and
0.73% (4.61 mV) on VSS at vector bank 3, both in the bank row.

Against the limit of 12.6 mV (2% at SS) the estimate after placement leaves
3.8 mV on VDD and 3.0 mV on VSS on c32_trial_3. The block takes its own
sign-off drop from the specification's 2%, and the chip grid down to the M9
pins takes the rest (integration notes, Power). The sign-off figure was
1.01% at 24.

Open points at 32
~~~~~~~~~~~~~~~~~

* Clock insertion meets its limit on the extracted final layout (320.7 ps)
  but the tree stage ends at 334.2 ps, over the 320 ps target, and the
  global-route estimate at 355.8 ps, over the limit.
* Not tried: the key pin span centred over the row, vector banks mirrored in
  y, the profile table bound beside the crossbar, the gather register bound
  into the channels, head-byte staging beside the head banks and a route
  guide for the write bus.
* On the final run (``signoff_release_1_5``) the RC slack correlation
  misses (580 of 1,282 endpoints over 25 ps) and three endpoints of the
  deparse fetch lose more than their stage margin, each with 290 ps or more
  of final slack (README, Status).

Verification plan
-----------------

The interface document, this specification and the reference model
(``model/genoa_phv_model.py``) come before the RTL. The model is transaction
level. It takes parser beats, key requests, write-backs, APB accesses and a
core reset, and gives keys, deparse beats, register reads and error counters.
It learns slot numbers from the keys, and any allocation order checks alike.
Directed cases in ``tests/cases/`` are JSON files that the model checks, and
``tests/test_model.py`` runs them under two allocation orders and shows that a
wrong expectation fails.

The self-checking top-level testbench is written from the interface document
by someone other than the RTL's author, and compares the block against a
transaction model in SystemVerilog, because the signed-off bench
uses no DPI and writes no files. Its runs are:

* the sustained workload, with write-backs that touch both words of a bank and
  parser gaps between beats, which prints ``FIGURE packet_interval_cycles``
  (mean cycles between packets leaving, over at least 512 packets in steady
  state, at most 4.0) and ``FIGURE key_latency_cycles`` (the largest latency
  seen, at most 7), and gives the activity for power
* back-to-back transfers with ``valid`` held high on every interface
* back-pressure on each interface
* a key request burst after a stall
* each reset alone in mid-traffic with an access in the first cycle after it
  ends, including a ``rst_n`` pulse of three ``clk`` cycles and a ``presetn``
  pulse of 1.5 ``pclk`` periods with an APB write and read in flight
* ``rst_n`` asserted with ``valid`` held on every port
* APB table changes under traffic
* every error of the interface document's error table

The bench of the functional ECO (``eco/bench.patch``) extends these runs for
``ERR_SELECT``: keys with one and with several selects of N or more, a select
write before and after the key's table read, a clear at the edges before, at
and after an increment, saturation at 0xFFFF, a core reset in mid-traffic and
an access in the first cycle after each reset ends, and a read and write of
every other address, whose answers must not change. It runs at N = 24 and, on
the patched copy, at 28 and 32, where no select can count. Run against the
release 1.3 RTL with its plusarg, it reads 0x210 as unmapped.

The bench models N = 24 by default, as the RTL does. It also runs at N = 28
and 32 (``scripts/bench_sizes.sh``) with every container enabled, keyed and
deparsed. Those runs use a copy of the RTL with another default and run
outside sign-off, whose bench cannot override parameters. At N = 24 the
bench writes masks and key selects over the whole range 0 to 31 and sends
write-back indexes of 24 to 31. Every run drives lanes 12 to 15 and their
enables with random values, which the block must ignore. The errors run sends
write-backs for a slot at the edges before and at t + 6, t being the edge of
its key request, and checks that only the one at t + 6 counts.

================= ================================ ===========================
Run               Result                           Where
================= ================================ ===========================
sign-off bench at 12 of 12 runs passed,            ``make ci-function``,
N = 24            ``packet_interval_cycles`` 4,    commit b60494e; final run
                  ``key_latency_cycles`` 5         signoff_release_1_3
bench at N = 28   all 12 runs passed at each size, ``make bench-sizes``,
and 32            4.000 and 5                      commit b60494e
largest records   4.000 with prompt key requests   ``make bench-stress``,
only                                               commit 3a9224c
placement at      worst setup +83.5 ps at SS in    run r11_sizing, commit
N = 24            ``func`` with ideal clocks, no   b60494e
                  failing endpoint, no overflow in
                  the trial route
whole sign-off    SIGNOFF PASS in both modes at    ``make signoff`` from a
                  SS, TT and FF: setup +109.5 ps,  clean checkout, commit
                  hold +10.5 ps, drop 1.01%,       0e85e88 (run
                  66,277 placed cells              signoff_release_1_3)
================= ================================ ===========================

Short scripts of the project cover what the sign-off command does not measure:
a scan shift simulation through each chain, a four-state simulation in which no
control output is unknown after reset, the clock insertion delay, the
utilization, outline, pin sides, macro orientation, channels and SLVT share,
and the two correlation results of the flow. A figure that rests on the
typical-only SRAM views (the SRAM paths, the key path margin, the macro power
and the IR drop) is marked as an estimate.
