Genoa-PHV interface
===================

Genoa-PHV holds the packet header vector of one switch pipeline between the
parser and the match-action stages. This document gives what is seen at the
ports and in the registers, in enough detail to verify the block from it. The
parameter ``NUM_CONTAINERS`` (N below) is 24 in the delivered block, and the
RTL also builds at 28 and 32. The ports are the same at every size. The
container numbers that N leaves unused are handled as follows.

===================================== ============ ============ ============
Item                                  N = 24       N = 28       N = 32
===================================== ============ ============ ============
``prs_data`` lanes used on beats 0, 1 0 to 11      0 to 13      0 to 15
lanes and ``prs_enable`` bits ignored 12 to 15     14, 15       none
key selects that give a zero key slot 24 to 31     28 to 31     none
``wb_index`` values ignored           24 to 31     28 to 31     none
mask bits that read zero              24 to 31     28 to 31     none
===================================== ============ ============ ============

Clocks, resets and modes
------------------------

=========== ======================= ===========================================================
Signal      Domain                  Meaning
=========== ======================= ===========================================================
``clk``     core, 943 ps            every port except APB and scan
``rst_n``   ``clk``                 core reset, active low, asynchronous input
``pclk``    APB, 10 ns              asynchronous to ``clk``. The ``clk`` period must be at most
                                    a quarter of the ``pclk`` period. ``pclk`` may stop between
                                    APB transfers, while no access is under way.
``presetn`` ``pclk``                APB reset, active low, asynchronous input
``scan_en`` both                    scan shift enable, 0 in functional mode
=========== ======================= ===========================================================

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously. A reset pulse that stays low for at least one full period of its
clock, with the clock running, is always taken, because it is sampled low at
one rising edge or more. A shorter pulse may be missed. No port accepts a
transfer while the logic behind it is in reset.

Core reset. Let edge E be the first rising edge of ``clk`` at which ``rst_n``
is sampled low, and edge R the first edge after it at which ``rst_n`` is
sampled high. The ``ready`` registers are cleared by the synchronizer output,
one register ahead of the rest of the logic.

=============== ===============================================================
``clk`` edge    Core domain
=============== ===============================================================
E to E + 2      parser beats, key requests and write-backs can still be taken,
                and they are discarded at E + 3 with the rest of the state
E + 2           ``prs_ready``, ``key_req_ready`` and ``wb_ready`` are cleared,
                so no transfer is taken at edges E + 3 to R + 2
E + 3           the logic takes its reset, and ``dp_valid`` and ``key_valid``
                are cleared whatever ``dp_ready`` is
E + 3 to R + 2  the logic is in reset
R + 2           the ``ready`` registers load again
R + 3           the logic runs, and a ``ready`` may be high at this edge, so a
                transfer can be taken there. ``key_req_ready`` is high only
                for a packet that waits after the reset, also when the pulse
                is seen at one edge alone (R = E + 1)
=============== ===============================================================

A deparse beat offered at edge E + 3 is taken if ``dp_ready`` is high at that
edge and is withdrawn otherwise, so the hold rule does not apply at E + 3. A
packet of which some beats have been sent ends without ``dp_last``, and the
first packet after the reset starts with ``dp_first``. A key whose
``key_valid`` is high in the cycle before edge E + 3 (its request accepted at
edge E - 3) still leaves, and the keys of requests accepted at E - 2 or later
are never sent.

APB reset. Let edges E and R of ``pclk`` be the first edge at which
``presetn`` is sampled low and the first edge after it at which it is sampled
high. The APB slave is in reset at edges E + 2 to R + 1 and runs from edge
R + 2. ``apb_pready`` is low from edge E + 2 to edge R + 2, so no transfer
completes at edges E + 3 to R + 2. The first access served after the reset is
the first one whose access phase is under way at edge R + 2 or later. The
slave takes it at the first such edge at which the acknowledge of any earlier
request has been seen low, and samples ``apb_pwrite``, ``apb_paddr`` and
``apb_pwdata`` at that edge. When a ``presetn`` pulse is missed while the APB
master abandons a transfer, the outcome is outside this specification.

A reset of one domain alone:

* ``rst_n`` clears the slots, the queues, the error counters and the tables.
  The tables return to their pass-through values: every profile mask keeps
  containers 0 to N - 1 and key slot k of every profile selects container k.
  Slot numbers issued before the reset mean nothing after it, so the stages
  must reset their key and write-back state with it.
* ``presetn`` returns the APB slave to idle and abandons a transfer in flight.
  A write whose request had already crossed into the ``clk`` domain may still
  take effect. Nothing else is written.

Handshakes
----------

Every ``valid``/``ready`` pair follows one rule. A transfer happens on a rising
edge of ``clk`` at which both are high. ``valid`` never waits for ``ready``,
and the payload is held while ``valid`` is high and ``ready`` is low. Once
high, an input ``valid`` stays high until its transfer, unless the sender is
reset. Every
``ready`` the block drives comes from a register. The one exception is edge
E + 3 of a core reset, at which ``dp_valid`` falls as described above.

Ports
-----

============================ ===== ====== ===== ====================================================
Port                         Dir   Width  Edge  Meaning
============================ ===== ====== ===== ====================================================
``prs_valid``                in    1      west  parser beat valid
``prs_ready``                out   1      west  parser beat ready
``prs_beat``                 in    2      west  0 first container beat, 1 second, 2 head beat
``prs_data``                 in    512    west  beat payload
``prs_enable``               in    16     west  container write enables, beats 0 and 1
``prs_profile``              in    4      west  packet profile, sampled on beat 0
``prs_head_bytes``           in    7      west  head byte count, sampled on beat 2
``key_req_valid``            in    1      north key request
``key_req_ready``            out   1      north key request ready
``key_valid``                out   1      north one-cycle key strobe
``key_slot``                 out   6      north slot of the keyed packet
``key_data``                 out   512    north 16 key slots of 32 bits
``wb_valid``                 in    1      north write-back valid
``wb_ready``                 out   1      north write-back ready
``wb_slot``                  in    6      north slot, as given by ``key_slot``
``wb_enable``                in    8      north entry e carries a container
``wb_index``                 in    40     north container number of entry e, bits 5e+4:5e
``wb_data``                  in    256    north container data of entry e, bits 32e+31:32e
``dp_valid``                 out   1      east  deparse beat valid
``dp_ready``                 in    1      east  deparse beat ready
``dp_data``                  out   512    east  64 bytes, byte i in bits 8i+7:8i
``dp_first``                 out   1      east  first beat of a packet
``dp_last``                  out   1      east  last beat of a packet
``dp_bytes``                 out   7      east  valid bytes in the beat, 0 to 64
``apb_psel``                 in    1      south APB select
``apb_penable``              in    1      south APB enable
``apb_pwrite``               in    1      south APB write
``apb_paddr``                in    12     south APB byte address
``apb_pwdata``               in    32     south APB write data
``apb_prdata``               out   32     south APB read data
``apb_pready``               out   1      south APB ready
``apb_pslverr``              out   1      south APB error
``scan_en``                  in    1      south scan shift enable
``scan_in``                  in    16     south scan chain inputs
``scan_out``                 out   16     south scan chain outputs
``clk``, ``rst_n``           in    1, 1   south core clock and reset
``pclk``, ``presetn``        in    1, 1   south APB clock and reset
============================ ===== ====== ===== ====================================================

The scan chains are stitched in the layout. In the RTL ``scan_out`` is driven
low and ``scan_in`` is unread. ``scan_en`` enables every clock gate through its
test enable and must be 0 in functional operation.

Data formats
------------

Container c is 32 bits. Its byte k is bits 8k+7:8k.

Parser beats. Lane i of ``prs_data`` is bits 32i+31:32i. On beat b (0 or 1)
lane i carries container b * N/2 + i, written when ``prs_enable[i]`` is high and
written as zero when it is low. Lanes N/2 to 15 and their enables change
nothing, whatever their values. On beat 2, byte i of ``prs_data`` is head byte
i, and ``prs_head_bytes`` gives the number of head bytes, 0 to 64. A value
above 64 is taken as 64 and counted as an error.

Key. Key slot k is bits 32k+31:32k of ``key_data``. It carries the container
that select k of the packet's profile names, or zero when the select is N or
more.

Write-back. Entry e with ``wb_enable[e]`` high writes ``wb_data`` bits
32e+31:32e into container ``wb_index`` bits 5e+4:5e of the slot ``wb_slot``.
An entry whose index is N or more is ignored. When two enabled entries name one
container, the higher entry wins. Containers that no entry names keep their
values.

Deparse. The output of one packet is the containers whose bit is set in the
profile mask, in ascending container order, 4 bytes each with byte 0 first,
followed by the packet's head bytes. It is 0 to 192 bytes long and leaves in
ceil(bytes / 64) beats, or in one beat when it is 0 bytes. Every packet starts
on a new beat. Every beat but the last carries 64 bytes. ``dp_data`` bytes at
and above ``dp_bytes`` are zero. ``dp_bytes`` is 0 only on the single beat of
an empty packet, which has both ``dp_first`` and ``dp_last`` set. The outputs
are held while ``dp_valid`` is high and ``dp_ready`` is low, except at edge
E + 3 of a core reset. While ``dp_valid`` is low, ``dp_data``, ``dp_first``,
``dp_last`` and ``dp_bytes`` hold the last beat, and are zero from edge E + 3
of a core reset until the first beat after it.

Packet life
-----------

A packet arrives as beats 0, 1 and 2 in that order, with any number of idle
cycles between them. Beat 0 takes a free slot (64 slots), and the profile is
sampled. After beat 2 the packet waits for its key.

``key_req_valid`` asks for the key of the oldest packet that waits for one, in
the order in which their beats 2 were taken. A packet waits for its key from
the edge at which its beat 2 is taken to the edge at which its request is
accepted. ``key_req_ready`` is low in the cycle after each accepted request and
while no packet waits, and it is never high in two consecutive cycles. While a
packet waits, it is high in every other cycle. When beat 2 is taken at edge b
and no other packet waits, it is first high in the cycle after edge b + 2, so
the request can be taken at b + 3. A
request accepted at edge t gives ``key_valid`` high for the one cycle after
edge t + 5, that is a latency of 5 cycles, with ``key_slot`` and ``key_data``,
unless a core reset clears it first. ``key_slot`` and ``key_data`` hold the
last key while ``key_valid`` is low, and are zero from edge E + 3 of a core
reset until the first key after it.

After its key the packet waits for exactly one write-back beat, whose
``wb_slot`` names it. The slot waits for it from edge t + 6, the edge after
``key_valid`` rises for the slot, so a write-back counts only when it is
accepted at that edge or later. ``wb_enable`` may be zero. A write-back to a
slot that is not waiting for one, such as one accepted before edge t + 6, is
accepted at the port, dropped and counted in ``ERR_WB``, and leaves the packet
in that slot as it was.

After its write-back the packet waits for the deparser. Packets are deparsed in
the order in which their write-back beats were accepted, which may differ from
key order. A write-back that writes fewer words never overtakes an earlier one. The deparser reads the vector after all write-back writes of the
packet have landed. The slot is free again once the deparser has read it.
``prs_ready`` is low while no slot is free, also for beats 1 and 2 of the
packet that took the last slot.

Apart from a core reset, two bounds hold. ``prs_ready`` is never low in more
than two consecutive cycles while a slot is free, because it is computed from
the free slots less those that the beats 0 in flight may take. While
``wb_valid`` is high, ``wb_ready`` is low in at most five consecutive cycles as
long as the parser sends the beats of each packet in order. The two-entry
input buffer frees an entry once its beat is written into the banks, which
takes at most two cycles in which the banks' write port carries no parser beat
0 or 1, and beats in order leave one such cycle in every three. A parser that
sends a beat 0 or 1 in every cycle, restarting packets or out of order, holds
``wb_ready`` low for as long as it does so while a write-back is in the
buffer.

Sustained rate: with key requests and write-backs answered promptly, the block
deparses one packet every four cycles.

Errors
------

======================================= ============================================================== ============
Event                                   Outcome                                                        Counter
======================================= ============================================================== ============
beat 0 while a packet is in progress    packet in progress abandoned, its slot reused by the new one   ``ERR_START``
beat 1 or 2 out of order                beat dropped, packet in progress abandoned, its slot freed     ``ERR_ORDER``
``prs_head_bytes`` above 64             taken as 64                                                    ``ERR_HEAD``
write-back to a slot not waiting        beat accepted and dropped                                      ``ERR_WB``
two write-back entries, one container   the higher entry wins                                          none
``wb_index`` of N or more               entry ignored                                                  none
key select of N or more                 key slot is zero, the key counted once                         ``ERR_SELECT``
======================================= ============================================================== ============

A beat 1 or 2 with no packet in progress is out of order. A packet is in
progress from its beat 0 to its beat 2. A beat numbered 3 is always out of
order. A beat dropped as out of order writes nothing, its
``prs_head_bytes`` is not checked, and it counts in ``ERR_ORDER`` alone.

Registers
---------

APB addresses are byte addresses of 32-bit words. An access to an address not
in this table is answered with ``apb_pslverr`` high, reads zero and has no
effect. Reserved bits read zero and ignore writes.

=============== ========== ====== ==============================================================
Address         Name       Access Fields
=============== ========== ====== ==============================================================
0x000 + 0x20p   MASK p     RW     bit c: keep container c of profile p; reset bits 0 to N-1 set
0x004 + 0x20p   SEL0 p     RW     bits 8j+4:8j: select of key slot j (j = 0 to 3); reset j
0x008 + 0x20p   SEL1 p     RW     bits 8j+4:8j: select of key slot 4 + j; reset 4 + j
0x00C + 0x20p   SEL2 p     RW     bits 8j+4:8j: select of key slot 8 + j; reset 8 + j
0x010 + 0x20p   SEL3 p     RW     bits 8j+4:8j: select of key slot 12 + j; reset 12 + j
0x200           ERR_START  RW     bits 15:0: saturating count; any write clears
0x204           ERR_ORDER  RW     bits 15:0: saturating count; any write clears
0x208           ERR_HEAD   RW     bits 15:0: saturating count; any write clears
0x20C           ERR_WB     RW     bits 15:0: saturating count; any write clears
0x210           ERR_SELECT RW     bits 15:0: saturating count of keys; any write clears
=============== ========== ====== ==============================================================

p is the profile, 0 to 15. Mask bits N to 31 read zero and ignore writes, so
MASK p reads 0x00FFFFFF after a reset at N = 24. Each select field stores and
reads back all 5 bits, 0 to 31, and a select of N or more gives a key slot of
zero. A counter increments by one for each event and stops at 0xFFFF.
``ERR_START``, ``ERR_ORDER``, ``ERR_HEAD`` and ``ERR_WB`` increment at edge
t + 2 for the beat or write-back accepted at edge t. A write
clears a counter at one ``clk`` edge, and a clear at the edge at which an event
would increment the counter leaves it at zero.

``ERR_SELECT`` counts keys, not key slots. A key counts once when one or more
of the 16 selects it was built with are N or more, however many slots are zero.
For a request accepted at edge t, the key reads its profile's selects as the
table holds them after edge t + 1, and the counter increments at edge t + 5,
the edge at which ``key_valid`` rises for the key. At N = 32 no select can be N
or more, and the counter stays at zero. The counter follows the rules of the
other counters: it stops at 0xFFFF, any write clears it, a clear at the edge
of an increment leaves it at zero, and a core reset clears it. Only the whole
address 0x210 selects it. A
key whose ``key_valid`` rises at edge E + 2 of a core reset is counted and then
cleared at E + 3, and the keys that are never sent are never counted.

``ERR_SELECT`` is built only by the functional ECO of release 1.4, from the RTL
with the ECO's patch. In release 1.3, and in the RTL from which its database is
rebuilt, 0x210 is not in the table: an access to it is answered with
``apb_pslverr`` high, reads zero and has no effect.

APB transfers. The slave follows the APB protocol with wait states. It takes
an access at a ``pclk`` edge in the access phase, sampling ``apb_pwrite``,
``apb_paddr`` and ``apb_pwdata`` there, and raises a request to the ``clk``
domain. The request and its acknowledge form a four-phase handshake, with the
address and data held, and the slave asserts ``apb_pready`` for one cycle when
the acknowledge returns, with ``apb_prdata`` and ``apb_pslverr``. A table
register changes at one ``clk`` edge. A new request is raised only after the
previous acknowledge has been seen low, so every transfer completes on its own
acknowledge, at the clock ratio that Clocks, resets and modes requires.

Let X be the first ``clk`` edge after the slave raises a request. The ``clk``
logic sees the request at edge X + 2, or at X + 3 when the first synchronizer
flop samples the request as it changes. With E and R the edges of a core
reset, a request that the ``clk`` logic sees at edges E + 3 to R + 3 (in reset,
or at the first edge after it) is answered with ``apb_pslverr`` high, read data
zero and no effect. A request seen at E + 2 or earlier, or at R + 4 or later, is
served normally. A request with X = E or X = R + 1 can therefore get either
outcome.

The answer is fixed at the edge at which the ``clk`` logic sees the request. A
read of a counter that the ``clk`` logic sees at edge S returns the count as it
stood before edge S, so an increment at S is not in it, and a write clears the
counter at edge S. A
core reset that comes later, while the answer crosses to ``pclk``, changes
neither ``apb_prdata`` nor ``apb_pslverr``, so a read served before the reset
returns the value that the register held before it.

Where requests meet
-------------------

=================================================== ==================================================================
Case                                                Outcome
=================================================== ==================================================================
parser and write-back writes to one bank            the parser goes first; the write-back's write waits a cycle
key and deparser reads of one bank                  the key unit goes first; the deparser waits
write-back and the deparser's read of one slot      the read starts only after the last write of that write-back
slot release and reuse                              a freed slot can be taken by a beat 0 in the next cycle
APB write and a packet's table read                 the order is free. The packet's key and its deparse each see a
                                                    table register either before or after the write, and a profile
                                                    changed in several writes can be seen half updated by a packet in
                                                    flight. A packet whose beat 0 is taken after the write's
                                                    ``apb_pready`` sees the write.
APB write to a select and a key of that profile     the order is free. The key and ``ERR_SELECT`` see the same
                                                    selects, those that the table holds after edge t + 1 (request
                                                    accepted at t). The key counts exactly when one of the selects
                                                    that built it is N or more, whether the write lands before or
                                                    after that edge.
write-back and the key of one slot                  a write-back accepted for the slot before edge t + 6 (the key
                                                    request accepted at t) is dropped and counted in ``ERR_WB``. From
                                                    t + 6 on it is the packet's write-back, and no write-back reaches
                                                    the key.
two write-back entries naming one container         the higher entry wins
=================================================== ==================================================================
