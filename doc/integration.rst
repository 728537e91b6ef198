Genoa-PHV integration notes
===========================

Genoa-PHV is one hard block, ``genoa_phv``, placed once in each of the 32
switch pipelines between the parser and the match-action stages. It is
delivered at ``NUM_CONTAINERS`` = 24 as a routed block of 211.680 x
162.810 um with 8 SRAM macros inside (6 vector banks and 2 head banks).
Containers 24 to 31 do not exist in it, and the interface document states how
the ports and registers treat them. Its ports, data formats and registers
are specified in the document Genoa-PHV interface, and its
structure, floorplan and budgets in the Genoa-PHV specification. These
notes give what the chip must provide and may assume.

Placement and pins
------------------

============= ==================================================================
Edge          Ports
============= ==================================================================
west          parser (``prs_``)
north         write-back (``wb_``) on the west 40%, key (``key_``) on the rest
east          deparse (``dp_``), above the head banks
south         APB (``apb_``), scan (``scan_``), ``pclk`` and ``presetn`` west of
              the head banks, ``clk`` and ``rst_n`` at the centre
============= ==================================================================

Signal pins are on M4 and M6 (west and east) and on M5 and M7 (north and
south). The block uses M1 to M7 for signals and M8 and M9 for its power mesh,
and no chip signal wire may cross it. The block is placed unrotated, so
that the parser faces west and the deparse output faces the traffic manager
to the east.

Clocks
------

========= ================ ============================================================
Clock     Period           Note
========= ================ ============================================================
``clk``   943 ps           enters at the centre of the south edge, insertion at most
                           350 ps at SS to balance with the parser and stage blocks
``pclk``  10 ns            asynchronous to ``clk``
both      10 ns in shift   scan shift at 100 MHz
========= ================ ============================================================

The block's timing model gives the insertion delay of ``clk`` as built. The
chip balances the parser and the stage blocks to it. Both clocks must run
while their resets are asserted, because the resets act synchronously.

Resets
------

``rst_n`` (for ``clk``) and ``presetn`` (for ``pclk``) are active low and may
change at any time. Each passes a two-flop synchronizer inside the block and
then acts synchronously, at the edges that the interface document gives.
Either reset may be asserted alone, in the middle of traffic, and the
interface document states what each clears. A pulse that stays low for at
least one full period of its clock, with the clock running, is always taken,
and a shorter one may be missed. The parser, the stages, the traffic manager
and the APB master must be reset with pulses at least that long. A stage that
takes a ``rst_n`` pulse that the block missed drops packets whose slots then
wait for a write-back for ever. An APB master that abandons a transfer on a
``presetn`` pulse that the block missed can have its next transfer completed
by the old acknowledge, which is outside the specification.

A ``rst_n`` reset discards every packet in the block, and slot numbers issued
before it mean nothing after it. The stages and the traffic manager are
therefore reset with ``rst_n``. A write-back for a slot from before the reset
must not be sent afterwards, because it cannot be told from a write-back for a
new packet that has taken the same slot and would be written into that packet.
A write-back to a slot that is not waiting for one is dropped and counted in
``ERR_WB``. The parser restarts with a beat 0 (a beat 1 or 2 with no packet in
progress is dropped and counted in ``ERR_ORDER``). The block clears
``dp_valid`` and ``key_valid`` as its logic takes the reset, whatever
``dp_ready`` is, so a packet partly sent ends without ``dp_last`` and the keys
still in the key pipeline are never sent. The traffic manager drops an open packet, one
whose ``dp_last`` it has not seen, when it resets with ``rst_n``.

A ``presetn`` reset alone returns the APB slave to idle and abandons the
transfer in flight. A write whose request had already reached the ``clk``
domain may still take effect, so software reads back a table row that it was
writing when ``presetn`` fell.

Traffic
-------

The block holds 64 packets. Once every slot is taken, ``prs_ready`` stays low
until the deparser frees a slot, also for beats 1 and 2 of the packet that took
the last slot. Slots are freed only as packets are written back and deparsed,
so the stages must go on answering keys and sending write-backs for the packets
already keyed while the parser is held. A stage that waits for the key of the
held packet before it sends an earlier write-back stops the block.

Port timing
-----------

Port delays count from the mean arrival of the port's clock at the block's
registers, which the timing model states. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 10 fF. Minimum delays are 0 at
every port.

============= ============================================ ========= ==========
Interface     Ports                                        Input     Output
============= ============================================ ========= ==========
parser        ``prs_*``                                    380 ps    380 ps
key           ``key_*``                                    425 ps    425 ps
write-back    ``wb_*``                                     470 ps    470 ps
deparse       ``dp_*``                                     515 ps    515 ps
APB           ``apb_*``                                    4.0 ns    4.0 ns
scan          ``scan_*``, ``func`` and ``shift``           40%       40%
============= ============================================ ========= ==========

Every input goes straight to a register and every output comes straight from
one. The deparse budget covers the route across the die to the traffic
manager. The reverse signal of each handshake (``prs_ready``,
``key_req_valid``, ``wb_ready``, ``dp_ready``) takes the budget of its
interface. In ``shift`` mode every port has 40% of its clock period.

Registers
---------

The APB slave decodes a 12-bit byte address, so the chip gives each
Genoa-PHV a 4 KB window. The register map (profile masks and key selects at
0x000 to 0x1F0, error counters at 0x200 to 0x20C) is in the Registers section
of the interface document. An address outside the map answers with
``apb_pslverr``. After a ``rst_n`` reset the tables are pass-through, every
container kept and key slot k selecting container k, so traffic flows before
software has written them. Software changes a profile only while no packet
uses it, because a profile changed in several writes can be seen half updated
by a packet in flight.

Scan
----

There are 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 is on
``pclk``, with ``scan_in[k]`` and ``scan_out[k]`` at the south edge.
``scan_en`` opens all clock gates and selects the scan path, and must be 0 in
functional operation. Both clocks shift at 10 ns. The chain lengths are in the
hand-off netlist. After placement each ``clk`` chain holds 1,138 or 1,139
flops and the ``pclk`` chain 81.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on the M9 straps
of its mesh (1.6 um wide at a 10 um pitch). The chip grid must connect to
every M9 strap. The block holds its own static drop within 2% of 0.63 V,
12.6 mV at the slow corner, measured from its M9 pins. The chip's own drop
down to those pins adds to it and is budgeted at chip level. The macros are
estimated at 4 mW for each vector bank and 6 mW for each head bank, 36 mW
(57 mA at 0.63 V) for the eight. The logic's power comes from the sustained workload and is given with
the hand-off.

Hand-off views
--------------

=================== ===============================================================
View                Content
=================== ===============================================================
GDS                 the routed block with the macros merged
LEF                 abstract with pins, obstructions on M1 to M9 and the M9 supply
                    pins
Liberty             timing model at the slow, typical and fast corners, one corner
                    per file
netlist             the routed netlist with the scan chains
SPEF                parasitics of the routed block
SDC                 the ``func`` and ``shift`` constraints of the block
=================== ===============================================================

Each Liberty view is written in a session that holds that corner alone, from
constraints without the input driving cells, so that no arc carries the
driver's delay twice when the chip times the block. The SRAM macros have
typical views only, and the block's arcs that pass through them are
estimates.

``make views`` builds them from the final stage's database into ``views/``
under the build folder (``build/genoa_phv/views/`` by default).

Inside the block every hold check keeps at least 10 ps at every corner in the
flow's timing (+9.8 ps at FF in sign-off), because flat timing at the chip
level can read hold inside a block several ps worse than the block's own
timing does. Hold paths that cross the block's ports are the chip's to close
against the timing model.
