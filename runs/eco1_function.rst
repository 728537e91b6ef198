Function checks of functional ECO 1
===================================

Functional ECO 1 adds ``ERR_SELECT`` at 0x210. Its testbench patch was run on
the copy that ``make eco-src`` builds, with ``make eco-bench``,
``eco-bench-sizes``, ``eco-bench-base`` and ``eco-xcheck``, and with the
sign-off command's lock, design, bench, coverage and mutant checks of
``signoff/genoa_phv_eco1.toml`` (``-j 4``, folder
``build/signoff_eco1_function``). Two runs fail, so the sign-off's coverage
and mutant checks stop with an error and give no figures.

=========================== ========================== ======================== =====================
Run                         N = 24, patched RTL        N = 28 and 32            release 1.3 RTL
=========================== ========================== ======================== =====================
workload, back_to_back,     pass                       pass                     not run
backpressure, random 1 to 3
apb_reset, tables, saturate pass                       pass                     pass
wb_order_apb_core_reset     pass                       pass                     not run
errors                      FAIL (8 mismatches)        28 FAIL, 32 pass         pass
core_reset                  FAIL (stopped after 43)    FAIL                     FAIL (as at N = 24)
four-state run              pass                       not run                  not run
=========================== ========================== ======================== =====================

Counter read and clear timing
-----------------------------

The errors run raises a read or a clear of ``ERR_SELECT`` at a known access
edge, so that X is known, and accepts the key request of a profile with one
select of N or more so that its ``key_valid`` rises at X + 1 to X + 8. The
interface gives the count after edge S and the clear at S + 1, with S equal
to X + 2 or X + 3. The patched RTL returns the count as it stood before edge
X + 2 and clears at X + 2, one edge earlier, for every counter:

.. code-block:: text

   MISMATCH 12966.250 ns: ERR_SELECT read raised in the cycle to edge X left out a key whose key_valid rose at X + 2: 00000000, expected 00000001
   MISMATCH 13103.217 ns: ERR_SELECT clear raised in the cycle to edge X kept a key whose key_valid rose at X + 3: 00000001, expected 00000000
   ERR_SELECT reads by the key's edge X + 0 to X + 8 (left out/included): 0/0 0/3 2/0 5/0 2/0 6/0 4/0 3/0 3/0
   ERR_SELECT clears by the key's edge X + 0 to X + 8 (cleared/kept): 0/0 4/0 1/0 0/6 0/1 0/8 0/0 0/7 0/1

The reset window of the same section (a request seen at E + 3 to R + 3 is
answered with ``apb_pslverr``) agrees with the RTL for S = X + 2, so the two
statements of the interface cannot both hold. At 32 containers no key counts
and the run passes. The clear and the increment of one edge (X + 2) leave
zero, as the registers require.

Reset seen at one edge
----------------------

After a ``rst_n`` pulse sampled low at one edge alone (R = E + 1), the
``ready`` registers load at R + 2 = E + 3 from the state before the logic's
own reset at that edge. With a packet waiting for its key, ``key_req_ready``
is high at E + 4 although no packet waits, and a request taken there sends
keys that no request asked for:

.. code-block:: text

   MISMATCH 5198.288 ns: cycle 5513: key_req_ready high with no packet waiting for its key
   MISMATCH 5198.288 ns: key request accepted at cycle 5513 with no packet waiting for its key
   MISMATCH 5203.946 ns: key of packet 1023: latency 0 cycles, expected 5
   MISMATCH 5206.775 ns: key_valid at cycle 5522 with no request in flight

Here edge E is cycle 5509, in the run's loop of pulses seen at one edge alone.
The release 1.3 testbench passes that loop only because no packet waited for
its key at those resets. The reads of 0x210 that ``check_counters`` adds move
the traffic, and the patched testbench resets the block with a second packet
waiting in every ``ERR_SELECT`` round, so the case is met on each round of one
period (cycles 11556, 15562 and 19544 at 28 containers). Release 1.3 fails in
the same way.

Figures with the misses taken out
---------------------------------

A copy of the patched testbench, not committed, expected the RTL's counter
timing one edge earlier and used pulses of two periods in place of the pulses
seen at one edge. On it every run passed, in 16.5 s of simulation:

========================== ============= ========
Check                      Figure        Bar
========================== ============= ========
lines                      100% (607)    90%
branches                   100% (228)    90%
mutants, all               28 of 30      26 of 30
mutants, control logic     19 of 20      14 of 20
========================== ============= ========

Mutant 24 inverts bit 2 of key slot 15's select in the comparison with N. At
24 containers that comparison depends on bits 4 and 3 alone, so no test can
catch it, and its proof was not reached within the time allowed. Mutant 90
removes the reset of the slot manager's ``ERR_START`` event register. The
release 1.3 sign-off caught it in core_reset, with the pulses seen at one edge
that the copy had replaced. Mutant 7, which holds the vector store's deparse
read enable high, survived release 1.3 as well.
