Genoa-PHV specification
=======================

Genoa-PHV holds the packet header vector (PHV) of one switch pipeline between
the parser and the match-action stages. It takes each packet from the parser as
two beats of containers and one beat of head bytes, serves one 512-bit lookup
key per packet to the stages, takes the containers that the stages return, and
deparses the final vector with the head bytes toward the traffic manager. The
block is built in ASAP7 for a core clock of 943 ps (1.06 GHz) and sustains one
packet every four cycles (265 Mpps).

The block is one flat level, ``genoa_phv``. At about 69,000 placed cells it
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
``phv_deparse_fetch``   reads the final vector and head bytes of the next packet into a
                        read-ahead record and frees the slot
``phv_deparser``        compaction, packing and the output registers at the east edge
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
fetch reads into a second vector register whenever the key unit leaves the
read port free, and the two words of one packet need not be read in adjacent
cycles.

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

The deparse fetch takes the oldest packet of the deparse queue, reads its two
vector words, its head bytes and its profile mask, and passes the record
(vector, mask, head bytes, head byte count) to the deparser. The slot is freed
once the record is read. The deparser takes a record at least once in three
cycles while ``dp_ready`` is high and does not limit the sustained rate.

The kept containers are compacted by a five-stage shift network. Each
container moves down by the number of dropped containers below it, a prefix
count that is computed one stage ahead. The packer then joins the compacted
containers and the head bytes into 64-byte beats. Its running byte offset
(7 bits) and the rotation that it selects form the only one-cycle loop of the
block. The offset for the next beat is formed from registered counts, so the
loop holds only the 7-bit add and the select, about nine gates. The output
registers and a two-entry skid buffer sit at the east edge, and ``dp_ready``
goes only into a register.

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
``presetn`` reset it starts as if an acknowledge were still high, until the
synchronized acknowledge reads low. No transfer therefore completes on a stale
acknowledge, and none waits for ever.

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
``clk`` chains hold 1,138 or 1,139 flops each and the ``pclk`` chain 81, so a
pattern shifts in about 11.4 us at 10 ns (make place, build/genoa_phv, commit
328cf7e). No chain ends on the first stage of a synchronizer.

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
50,000 placed cells.

=== ===== ====== ========= ============ ============
N   Banks Cells  Registers Area (um2)   Placed cells
=== ===== ====== ========= ============ ============
32  8     72,847 19,407    11,188       80,935
28  7     66,857 18,283    10,312       not placed
24  6     61,381 17,162    9,478        68,726
=== ===== ====== ========= ============ ============

Cells, registers and area are those of the synthesis summary. Cells and area
count standard cells alone, and the registers include the macros. Placed cells
leave out the taps and end caps. The figures come from these runs:

* N = 32: make place, build/flow, commit 7071bca
* N = 28: synthesis alone, build/size_n28, commit 72bcea0 with
  ``NUM_CONTAINERS`` set to 28
* N = 24: make place, build/genoa_phv, commit 328cf7e (synthesis in
  build/size_n24 at commit 72bcea0 gave the same 61,381 cells)

The block therefore holds about 61,000 synthesized and 69,000 placed cells at
N = 24, about 37% more than the first plan's 50,000. Placement adds 2,007 port
buffers and about 5,340 buffers from timing-driven global placement and the
repair after it.

At N = 32 the flops explain about a third of the excess over the estimate.
The table compares the estimate with the flops of the synthesized netlists,
counted by unit.

======================== ======== ====== ======
Unit                     Estimate N = 32 N = 24
======================== ======== ====== ======
parser input             550      543    539
slot manager and queues  1,800    2,717  2,717
vector store             0        656    492
key unit                 1,700    2,169  1,913
write-back               2,800    2,190  1,856
deparse fetch            1,600    3,194  2,666
deparser                 3,300    5,948  5,122
configuration            1,950    1,975  1,844
reset registers          0        5      5
total                    13,700   19,397 17,154
======================== ======== ====== ======

Most of the extra flops lie in the deparse path. The fetch holds two
read-ahead records, and the deparser has two input stages ahead of the packer
besides the packer and output registers, 9,142 flops at N = 32 against 4,900
estimated. The slot manager's queues and per-slot tables add about 900 flops,
and the registered bank writes of the vector store 656. The write-back, with
its two-entry buffer and write queues, came out about 600 below its estimate.

The other cells, about 53,000 at N = 32 against 41,000 estimated, cannot be
split by unit because synthesis flattens the logic. The largest logic that
grows with N is the key crossbar. It is bit-sliced, so each of the 512 key
bits has its own selection among N container bits, and the one-hot selects of
the 16 key slots fan out to all 32 slices. From N = 32 to 24 the other cells
fall by about 9,200.

Core and macros
~~~~~~~~~~~~~~~

The 8 macros take 6 x 280.9 + 2 x 1,556.1 = 4,797.6 um2 (8.36 x 33.6 um and
33.25 x 46.8 um). Utilization is counted as cells, taps and macros over the
core at the start of placement, and the target is 48%. The floorplan script
sizes the core from the synthesized netlist after the flops are swapped to
scan flops, 10,728.6 um2 of cells, and adds the macros and the taps. At 1.3:1
and rounded to whole rows and sites, the core is 206.064 x 158.490 um
(32,659 um2), and the starting utilization is 47.9%. The die adds 2.808 um at
the sides and 2.160 um at top and bottom, so it is 211.680 x 162.810 um.
After placement the utilization is 49.9% (make place, build/genoa_phv, commit
328cf7e).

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
north  key, east 60% (127 um)        521   0.24 um   0.49 um   10 on M5, 7 on M7
north  write-back, west 40% (85 um)  312   0.27 um   0.54 um   11 on M5, 8 on M7
west   whole edge (163 um)           543   0.30 um   0.60 um   12 on M4, 9 on M6
east   above the head banks (113 um) 523   0.22 um   0.43 um   9 on M4, 6 on M6
south  west of the head banks        116   0.94 um   1.9 um    39 on M5, 29 on M7
       (109 um)
====== ============================= ===== ========= ========= ==========================

The north edge carries 833 pins in 211.7 um, one every 0.25 um on average.
The spans above are the room that each group may use. The pin placer draws
each group toward its port registers and used less of it in the placed run:
the deparse pins take y = 57 to 97 um of the east edge, the key pins x = 85
to 168 um and the write-back pins x = 32 to 76 um of the north edge, at two
tracks or more apart (make place, build/genoa_phv, commit 328cf7e).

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
from a macro's read data has 320 ps of slack (a vector bank into the deparse
fetch) and the worst path into a macro input 231 ps (make place,
build/genoa_phv, commit 328cf7e). Both figures are estimates.

Clock insertion
~~~~~~~~~~~~~~~

The tree must reach all sinks within 350 ps at SS so that the block balances
with the parser and stage blocks. At N = 24 its sinks are the 17,073 flops of
the 15 ``clk`` scan chains, 95 clock gates and 14 SRAM clock pins (``rclk`` and
``wclk`` of each of the 6 vector banks and ``clk`` of each head bank), 17,182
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
gives 9.1 mV (1.44%) on VDD and 8.3 mV (1.32%) on VSS for 81 mW in all (make
place, build/genoa_phv, commit 328cf7e). Sign-off's figure with the
workload's power has not been run yet.

First floorplan
---------------

North is up and coordinates are in um from the lower left corner of the die
(211.680 x 162.810 um), whose core runs from (2.808, 2.160) to (208.872,
160.650). The plan follows the data flow: the parser enters at the west edge
and writes across the bank row, the key crossbar takes the gather bus north to
the key pins, the write-back comes down from the north, and the deparser reads
the bank row and the head banks and leaves at the east edge. The figures below
are those of the floorplan and placement at N = 24 (make place,
build/genoa_phv, commit 328cf7e).

Vector bank row. The 6 vector banks stand in one row just south of the key
crossbar band, which takes the top 36% of the core height (57 um). The row
runs from y = 69.12 to 102.72. The banks form three facing pairs. The left
bank of each pair is mirrored (MY) and the right bank is unrotated (R0). Both
pin edges then face a shared channel that holds the read capture, the gather
register bits and the write multiplexers of the pair. A pair is 2 x 8.36 + 14
+ 2 x 1 = 32.7 um wide before the macros are snapped to the placement grid,
and the pairs lie 2 um apart.

===== ================ ====================== =================
Pair  Banks (MY, R0)   Bank x                 Channel x
===== ================ ====================== =================
1     0, 1             18.144, 42.768         26.504 to 42.768
2     2, 3             53.136, 77.760         61.496 to 77.760
3     4, 5             88.128, 112.752        96.488 to 112.752
===== ================ ====================== =================

Each channel has 14.26 um of rows between the halos. The row runs from the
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
pin channel to the west. They lie at x = 125.712 and 175.392, from y = 2.16 to
48.96. With their halos and channels they take 99 x 48 um, from x = 109.7 to
the east edge of the core.

Regions. The flow binds only the port registers, to strips 14 um deep along
the edge of their port. The rest is placed freely, and the placer puts some
units elsewhere than the data flow suggests: the write-back next to the south
side of the bank row, and the slot manager and the configuration along its
north side, near the key unit that reads their queue and tables. Setup is met
after this placement with ideal clocks (worst +44.2 ps at SS).

======================== ============================== ====== ===============
Unit                     Planned region                 Flops  Placed centroid
======================== ============================== ====== ===============
parser input             strip along the west edge      539    (10, 46)
key unit                 band above the bank row, key   1,913  (130, 128)
                         outputs on the north edge
                         east of x = 85
write-back               north-west, above the banks    1,856  (57, 68)
                         it writes
vector store             around the bank row            492    (62, 64)
deparse fetch            east of the bank row, above    2,666  (139, 67)
                         the head banks
deparser                 east of the bank row, outputs  5,122  (160, 75)
                         on the east edge
slot manager             south of the bank row, west    2,717  (36, 98)
                         of the head banks
configuration, APB slave south of the bank row, west    1,844  (90, 104)
                         of the head banks
======================== ============================== ====== ===============

The placed centroid is the mean position of the unit's flops. Over the free
core the cells take 42% of the area. The band above the bank row is at 40%,
which leaves room for the crossbar's wires. The densest part, at 53%, lies
east of the bank row between the head banks and that band (87 x 54 um), where
the deparser and the deparse fetch sit, and it is the region to widen first if
routing fails there. The trial global route after placement has no overflow.
Its tightest area (119% of what detailed routing can fill) is at the west pin
edge of bank 3, and 1.6% of the die is above 100%.

Pins. The parser pins take the west edge, the deparse pins the east edge above
the head banks, the write-back pins the west 40% of the north edge and the key
pins the rest of it. The APB and scan pins and ``pclk`` and ``presetn`` take
the south edge west of the head banks (x below 108.7), and ``clk`` and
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

``clk`` enters at the centre of the south edge (x = 105.8) and runs on a trunk
to the middle of the die, which lies in the channel of the third and eastmost
bank pair. The tree is built on M5 and above with non-default rules. The SRAM
clock pins join the register tree rather than a separate macro tree, so that
the banks are clocked with the flops that launch into them and capture from
them, and the hold buffers at the macro inputs stay few. ``pclk`` has a small
separate tree in the south region. No clock is generated inside the block.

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
sign-off bench at 15 of 15 runs passed,            build/signoff_n24, commit
N = 24            ``packet_interval_cycles`` 4,    a5d19d5
                  ``key_latency_cycles`` 5
bench at N = 28   all 11 runs passed at each size, scripts/bench_sizes.sh,
and 32            4.000 and 5                      build/bench_sizes, commit
                                                   a5d19d5
placement at      worst setup +44.2 ps at SS in    make place, build/genoa_phv,
N = 24            ``func`` with ideal clocks, no   commit 328cf7e
                  failing endpoint, no overflow in
                  the trial route
whole sign-off    SIGNOFF PASS in both modes at    make signoff from a clean
                  SS, TT and FF: setup +114.5 ps,  checkout, commit edd2a2a
                  hold +6.0 ps, drop 0.83%, 76,101 (run signoff_clean)
                  placed cells
================= ================================ ===========================

Short scripts of the project cover what the sign-off command does not measure:
a scan shift simulation through each chain, a four-state simulation in which no
control output is unknown after reset, the clock insertion delay, the
utilization, outline, pin sides, macro orientation, channels and SLVT share,
and the two correlation results of the flow. A figure that rests on the
typical-only SRAM views (the SRAM paths, the key path margin, the macro power
and the IR drop) is marked as an estimate.
