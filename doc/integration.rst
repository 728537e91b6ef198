Genoa-PHV integration notes
===========================

Genoa-PHV is one hard block, ``genoa_phv``, placed once in each of the 32
switch pipelines between the parser and the match-action stages. It is
delivered at ``NUM_CONTAINERS`` = 24 as a routed block of 203.580 x
156.600 um with 8 SRAM macros inside (6 vector banks and 2 head banks).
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
``pclk``  10 ns            asynchronous to ``clk``; the ratio of the two periods and
                           the pauses of ``pclk`` as the interface document, Clocks,
                           resets and modes, requires
both      10 ns in shift   scan shift at 100 MHz
========= ================ ============================================================

The insertion delay of ``clk`` as built, from the ``clk`` port to the
register and SRAM clock pins on the extracted final layout of run
``signoff_release_1_3``, with the port driven by a ``BUFx4_ASAP7_75t_R``
(the final stage's clock report):

====== ====================== ================ ============ ================
Corner Registers              SRAM clock pins  Mean         Port registers
====== ====================== ================ ============ ================
SS     231.9 to 316.0 ps      191.4 to 239.9   265.6 ps     within 25.3 ps
TT     173.1 to 232.0 ps      143.6 to 179.6   197.6 ps     within 17.3 ps
FF     140.1 to 187.5 ps      117.5 to 146.4   160.1 ps     within 13.8 ps
====== ====================== ================ ============ ================

The SRAMs are clocked two tree levels ahead of the registers around them, so
that their inputs' 50 ps hold comes out of setup slack. ``pclk`` reaches its
registers in 55.9 to 67.7 ps at SS (mean 61.8 ps), 41.3 to 50.4 at TT and 33.5
to 41.1 at FF. The chip balances the parser and the
stage blocks to the mean arrival of ``clk``, against which the port budgets
below count. The timing models carry the insertion as clock-tree-path arcs,
without the driving cell (see Hand-off views). Both clocks must run while
their resets are asserted, because the resets act synchronously.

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
The key that leaves in the cycle before edge E + 3 of the reset (interface
document, Clocks, resets and modes) carries a slot number from before the
reset, and the stage must send no write-back for it, even when its own reset
has already ended.
A write-back to a slot that is not waiting for one is dropped and counted in
``ERR_WB``. The parser restarts with a beat 0 (a beat 1 or 2 with no packet in
progress is dropped and counted in ``ERR_ORDER``). The block clears
``dp_valid`` and ``key_valid`` as its logic takes the reset, whatever
``dp_ready`` is, so a packet partly sent ends without ``dp_last`` and the keys
still in the key pipeline are never sent. The traffic manager drops an open packet, one
whose ``dp_last`` it has not seen, when it resets with ``rst_n``.

The first access after a reset follows the edges of the interface document.
After ``rst_n``, with R the first ``clk`` edge after the reset at which
``rst_n`` is sampled high, the ``ready`` outputs load again at R + 2 and the
first parser beat, key request or write-back can be taken at R + 3. After
``presetn``, with R the first such ``pclk`` edge, the first APB access served
is the first whose access phase is under way at edge R + 2 or later. The
tables are pass-through after ``rst_n`` until software writes them, so traffic
may start at R + 3.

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

Release 1.4
-----------

Release 1.4 adds the counter ``ERR_SELECT`` at 0x210, which counts the keys
that had a select of N or more and so carried a zero key slot (interface
document, Registers). Nothing else in the register map, the ports or the
timing budgets changes. Software that reads 0x210 must know the release: in
release 1.3 the address is not in the table and is answered with
``apb_pslverr`` high and read data zero, while in release 1.4 it reads the
count in bits 15:0 without an error, and any write clears it. At the delivered
size of 24 containers a select of 24 to 31 counts. A profile programmed only
with selects below 24 never counts, so software can poll the counter after
programming the tables to find a misprogrammed profile from the keys it has
served.

Release 1.4 also mends a fault of release 1.3 after a ``rst_n`` pulse that the
block samples low at one edge alone. With a packet waiting for its key at the
reset, release 1.3 raised ``key_req_ready`` after the reset although no packet
waited, and a request taken then gave keys that nobody asked for. In release
1.4 ``key_req_ready`` stays low until a packet waits after the reset. A chip
that drives ``rst_n`` low for two ``clk`` periods or more never meets the fault
in either release.

Release 1.4 is built as a functional ECO on the routed block of release 1.3,
so its abstract is the same and its pins, outline and placement stay, apart
from the cells of the change. Its timing models, netlist, parasitics and GDS
are new and replace release 1.3's.

Derivative at 32 containers
---------------------------

Release 1.5 delivers a second block, ``genoa_phv_c32``, with
``NUM_CONTAINERS`` = 32 and release 1.4's register map. Its module name and
ports are those of ``genoa_phv``, so a chip takes one or the other. Its
figures below are from the extracted final layout of run
``signoff_release_1_5``.

============================ ============================ ============================
Item                         ``genoa_phv`` (1.3, 1.4)     ``genoa_phv_c32`` (1.5)
============================ ============================ ============================
die                          203.580 x 156.600 um         219.726 x 169.020 um
vector banks, head banks     6 and 2                      8 and 2
parser lanes used            0 to 11                      0 to 15
``prs_enable`` bits read     11:0                         15:0
``apb_pwdata`` bits read     28:0                         31:0
``ERR_SELECT``               counts selects of 24 to 31   always reads 0
============================ ============================ ============================

The pins keep the edges and layers of the base, and their spans along each
edge follow the placement of the derivative:

============= ===== ================================================= ==========
Group         Pins  Span                                              Layers
============= ===== ================================================= ==========
parser        543   west edge, y = 25.452 to 109.328 um               M4, M6
write-back    312   north edge, x = 33.040 to 74.768 um               M5, M7
key           521   north edge, x = 87.948 to 178.956 um              M5, M7
deparse       523   east edge, y = 51.756 to 114.320 um               M4, M6
APB and scan  116   south edge, x = 10.384 to 116.880 um              M5, M7
clock, reset  2     south edge, x = 107.868 to 109.884 um             M5
============= ===== ================================================= ==========

Lanes 12 to 15 of ``prs_data`` and ``prs_enable[15:12]`` carry containers 12
to 15 and 28 to 31 on beats 0 and 1, so the parser must drive them. With all
32 containers a key select never names an absent container, and the mask
registers use all 32 bits of a write (interface document, Registers).

``clk`` reaches the registers and SRAM clock pins of the derivative as below
(the final stage's clock report, the port driven by a ``BUFx4_ASAP7_75t_R``).
The insertion check over every sink at SS gave 200.8 to 320.7 ps.

====== ====================== ================ ============ ================
Corner Registers              SRAM clock pins  Mean         Port registers
====== ====================== ================ ============ ================
SS     226.6 to 321.2 ps      173.4 to 259.2   261.2 ps     within 18.9 ps
TT     167.7 to 241.5 ps      132.3 to 194.5   192.6 ps     within 15.7 ps
FF     134.2 to 197.7 ps      109.8 to 159.5   154.7 ps     within 14.6 ps
====== ====================== ================ ============ ================

``pclk`` reaches its registers in 58.6 to 71.4 ps at SS (mean 64.8 ps), 43.3
to 53.0 at TT and 35.0 to 43.1 at FF. The port budgets and the way the chip
balances its clock against the mean arrival are those of the base.

The ten macros are estimated at 4 mW for each vector bank and 6 mW for each
head bank, 44 mW (70 mA at 0.63 V) in all. The block's own static drop at
SS, from its M9 pins to the cells with the workload's power and these
estimates, is 0.77% (4.88 mV) on ``VDD`` and 0.73% (4.61 mV) on ``VSS``, so
the chip's grid down to the block's pins may take the remaining 1.23% (7.7
mV).

The derivative's hand-off views are written and read back as the base's
(``make c32/views``, ``make c32-views-read-back``), in
``build/genoa_phv_c32/views``. Every one of its 2,017 signal ports has its
arcs: with 32 containers no parser enable or APB data bit is left unread, and
only ``scan_en`` has no arc. Against the block on its parasitics, the models
read every input 0.2 to 15.4 ps worse at SS and every output 4.3 to 27.0 ps
worse, with the clock ports unslewed and at the tree's largest slew at the
port registers (48.6 ps for ``clk`` and 16.1 ps for ``pclk`` at SS).

Port timing
-----------

Port delays count from the mean arrival of the port's clock at the block's
registers, which the timing model states. In the block's own timing they
count from the clock pin of the register nearest that mean, at its late
arrival for maximum delays and its early arrival for minimum delays. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.
Minimum delays are 0 at every port.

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

With these budgets the worst slack of each interface on the extracted
final layout of ``signoff_release_1_2``, timed as the views are written
(without the input driving cell), was as below. Release 1.3 changed no port
constraint, and this table was not made again for it; its views' read-back
(``runs/signoff_release_1_3.rst``) gives the ports against the models.

============= ========== ========== ========== ==========
Interface     Setup in   Setup out  Hold in    Hold out
              (SS)       (SS)       (FF)       (FF)
============= ========== ========== ========== ==========
parser        +288.5 ps  +297.9 ps  +12.9 ps   +87.2 ps
key           +275.8     +248.8     +22.2      +61.2
write-back    +200.3     +211.5     +15.5      +84.1
deparse       +135.8     +192.4     +18.9      +58.6
APB           +5,541.3   +5,754.0   +10.2      +63.1
scan          +297.1     +191.8     +12.2      +60.8
============= ========== ========== ========== ==========

Scan
----

There are 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 is on
``pclk``, with ``scan_in[k]`` and ``scan_out[k]`` at the south edge.
``scan_en`` opens every clock gate and selects the scan path, and must be 0
in functional operation. In the routed netlist of ``signoff_release_1_3``:

=========== ======== ======= ===========================================
Chains      Clock    Flops   ``scan_out`` against ``scan_in``
=========== ======== ======= ===========================================
0 to 14     ``clk``  893     inverted
15          ``pclk`` 81      inverted
=========== ======== ======= ===========================================

The scan flops have an inverting output only, so a chain inverts where it
passes through an odd number of inversions. To shift, hold ``scan_en`` at 1,
run ``clk`` and ``pclk`` at 10 ns (the ``shift`` constraints) and apply each
chain's bit before the rising edge of its clock; ``scan_out[k]`` shows the bit
that entered ``scan_in[k]`` as many edges earlier as the chain has flops, with
the polarity above. A load takes 893 edges of ``clk``, and chain 15 fills
in its first 81 ``pclk`` edges. Capture is one functional edge with
``scan_en`` at 0. The chains were flushed in simulation of the routed netlist
with both clocks and with each clock alone, and stand still while their clock
is held (``make scan-shift``).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on the M9 straps
of its mesh (1.6 um wide at a 10 um pitch, 19 ``VDD`` and 20 ``VSS`` straps).
The chip grid must connect to every M9 strap. The specification allows 2% of
0.63 V (12.6 mV) of static drop per rail at the slow corner. On
``signoff_release_1_2`` the block's own drop, from its M9 pins to the cells
with the workload's power and the macro estimates below, is 1.02% (6.4 mV), so
the chip's grid down to the block's pins may take the remaining 0.98%
(6.2 mV). The macros are estimated
at 4 mW for each vector bank and 6 mW for each head bank, 36 mW (57 mA at
0.63 V) for the eight, and the drop rests on those estimates.

Hand-off views
--------------

=================== ===============================================================
View                Content
=================== ===============================================================
GDS                 the routed block with the macros merged
LEF                 abstract with pins, obstructions over the die on M1 to M9 and
                    the M9 supply pins
Liberty             timing model at the slow, typical and fast corners, one corner
                    per file
netlist             the routed netlist with the scan chains
SPEF                parasitics of the routed block
SDC                 the ``func`` and ``shift`` constraints of the block
=================== ===============================================================

Each Liberty view is written in a session that holds that corner alone, from
constraints without the input driving cells, so that no arc carries the
driver's delay twice when the chip times the block. The abstract blocks the
whole die on every layer that the block uses, M1 to M9,
and its read-back (``make check-views-lef``) finds the die's size, every
signal pin on the edge and layer given above and the supply pins on M9.

``make views`` builds them from the final stage's database into ``views/``
under the build folder (``build/genoa_phv/views/`` by default).

Each model was read back in OpenSTA and compared with the block itself on
its extracted parasitics, both under the views' constraints (``make
check-views-timing``, run record "Timing models referred to the register of
the port delays"). Every port has its arcs, except eight that no path of the
block times: ``apb_pwdata[31:29]``, ``prs_enable[15:12]`` (containers 24 to
31) and ``scan_en``. The read-back counts each port delay from the middle of
the model's ``clk`` or ``pclk`` insertion, as the budgets above do from the
mean arrival, and times the model with the cell derates of the ``func``
constraints, because the clock-to-output arcs are written without them. It
fails where any port reads more than 0.5 ps better in the model than in the
block, with the clock ports unslewed and again with each at the largest slew
that the block's tree has at the clock pins of its port registers (``clk``
59.5 ps and ``pclk`` 18.1 ps at SS, 42.2 and 13.7 ps at TT, 34.3 and 11.6 ps
at FF). At those slews no port reads better in a model either, and the
outputs read up to 0.9 ps worse than with unslewed clocks (run record "Timing
models read back at the clock tree's slew").

The setup and hold tables of every input include the spread of the reference
register's arrival and 0.5 ps more. With the clock ports unslewed, the late
arrival of the ``clk`` register lies 21.6 ps after the middle of the insertion
and the early one 20.6 ps before it at SS (16.3 and 12.9 ps at TT, 9.9 and
12.9 ps at FF) on ``signoff_release_1_2``. Counted that way, the chip reads
every input 0.4 to 4 ps worse than the block for setup and 0.3 to 16 ps worse
for hold, the larger figures at the APB inputs (run record "Hand-off views of
release 1.2, read back"). The hold of 23 APB inputs reads 14.4 to 15.4 ps
worse at SS (7.4 to 7.9 ps at FF) because the router's timer, which writes the
models, counts the two inputs of the ``AO32x1_ASAP7_75t_R`` that each of these
bits drives as switching together, and the block's read-back does not. The
models keep that pessimism. The clock-to-output arcs are kept as written,
because the block counts an output's capture from the same derated
arrivals, which is the lenient way round. The outputs therefore read 2 to 22
ps worse than the block, by about the spread above for the ``clk`` ports. The
chip needs no margin of its own for the models at the ports. A chip that times the launching
registers' clock paths with its own derates, instead of counting from the
middle of the insertion, counts the inputs' spread a second time.

The models leave out the ``set_max_delay`` bounds between ``clk`` and
``pclk``. Every path under them starts and ends inside the block (1,839
endpoints from ``pclk`` to ``clk`` and 34 the other way in release 1.0, none
at a port), so
the chip applies nothing for them at the boundary. The bounds on ``rst_n``
and ``presetn`` to their synchronizers become ordinary setup arcs in the
models, with no hold arc, so the chip bounds those two wires itself. The
models cover ``func`` only: scan shift is timed at the chip flat or from the
block's ``shift`` constraints, since ``scan_en`` has no arc.

The SRAMs have typical views only. Every arc through a macro, the macros'
share of the power and the static drop that follows from it are therefore
estimates, and so is the slow and fast timing of the paths that start or end
at a macro pin.
