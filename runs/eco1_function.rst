Function checks of functional ECO 1
===================================

Functional ECO 1 adds the key counter ``ERR_SELECT`` at 0x210. The RTL patch
and the testbench and model patch are applied to the copy that ``make
eco-src`` builds, and the patched testbench was run there with ``make
eco-bench``, ``eco-bench-sizes``, ``eco-bench-base`` and ``eco-xcheck``. The
sign-off command ran its lock, design, bench, coverage and mutant checks of
``signoff/genoa_phv_eco1.toml`` with ``-j 4`` into
``build/signoff_eco1_function``. Every figure below comes from commit 12168ae
(the testbench patch), which carries the RTL patch of commit e0eddf7.

Results
-------

=========================== ============= ============= ============= ==================
Run                         N = 24        N = 28        N = 32        release 1.3 RTL
=========================== ============= ============= ============= ==================
workload, back_to_back,     pass          pass          pass          not run
backpressure, random 1 to 3
core_reset                  pass          pass          pass          FAIL (known fault)
apb_reset, tables, saturate pass          pass          pass          pass
errors                      pass          pass          pass          pass
wb_order_apb_core_reset     pass          pass          pass          not run
four-state run              pass          not run       not run       not run
=========================== ============= ============= ============= ==================

The twelve runs take 16.3 s at N = 24, 18.6 s at N = 28 and 22.3 s at
N = 32. The four-state run reports:

.. code-block:: text

   xcheck: PASS, no control output unknown at 1240 clk edges and 114 pclk edges after reset

Release 1.3 runs the patched testbench with ``+select_counter=0``, which
expects 0x210 to be unmapped. Its core_reset run fails at the first reset seen
at one edge alone with a packet waiting, because release 1.3 has the
``key_req_ready`` fault described below:

.. code-block:: text

   MISMATCH 5198.288 ns: cycle 5513: key_req_ready high with no packet waiting for its key
   MISMATCH 5198.288 ns: key request accepted at cycle 5513 with no packet waiting for its key
   BENCH FAIL: stopped after 43 mismatches

================================ ======================== ========
Sign-off check                   Figure                   Bar
================================ ======================== ========
lines                            100 % (607 of 607)       90 %
branches                         100 % (228 of 228)       90 %
mutants, all                     28 of 30 (93.3 %)        26 of 30
mutants, control logic           20 of 20                 14 of 20
================================ ======================== ========

The five checks passed in 654 s, the time of the CI step ``ci-eco-function``
with the copy already built. Nine mutants were set aside by the sign-off's rule
and redrawn. Two survive, and no test can catch either:

* Mutant 7 holds the vector store's read enable high
  (``deparse_read`` stuck at 1 in ``key_read || deparse_read``). The banks then
  also read in idle cycles, but the key unit and the deparse fetch capture
  ``read_data`` only in the cycle after a granted read, so no output changes.
  It survived release 1.3 too.
* Mutant 24 inverts bit 2 of key slot 15's select in the comparison with N. At
  N = 24 a 5-bit select is 24 or more exactly when bits 4 and 3 are set, so
  bit 2 never changes the result. The proof did not finish in the time the
  sign-off allows.

Mutant 90, which removes the reset of the slot manager's ``ERR_START`` event
register, is caught again by core_reset now that the pulses seen at one edge
are back in the testbench.

Faults found by the first version
---------------------------------

The first version of the testbench patch (commit e32a25e) failed in two runs,
and the coverage and mutant checks gave no figures.

===================================== ================== ==================
Run                                   Before (aefef42)   After (12168ae)
===================================== ================== ==================
errors, N = 24                        FAIL, 8 mismatches pass
errors, N = 28                        FAIL               pass
core_reset, N = 24, 28 and 32         FAIL               pass
sign-off coverage and mutants         no figures         pass
===================================== ================== ==================

Counter read and clear edge. The testbench followed the interface
document, which gave a counter read the count after the edge S at which the
``clk`` logic sees the request, and the clear at S + 1. The RTL of every
counter since release 1.0 returns the count from before S and clears at S,
which also matches the reset window of the same section. The document was
wrong, and commit e0eddf7 corrected it (Genoa-PHV interface, Registers, APB
transfers). The timed trials of the errors run now take S as X + 2 or X + 3,
since the testbench cannot tell which edge an access meets, and accept the
outcome of either edge and nothing else. A read includes a key whose
``key_valid`` rises at K only when K is before S, and a clear leaves the key
only when K is after S. The run also fails unless clears have met a counted
key at t + 4, t + 5 and t + 6 (request accepted at t), leaving 1, 0 and 0:

.. code-block:: text

   ERR_SELECT reads by the key's edge X + 0 to X + 8 (left out/included): 0/0 0/5 7/0 8/0 7/0 10/0 7/0 8/0 4/0
   ERR_SELECT clears by the key's edge X + 0 to X + 8 (cleared/kept): 0/0 8/0 3/0 0/12 0/1 0/16 0/0 0/14 0/2
   ERR_SELECT clears that can have landed at t + 3 to t + 8 of the key (cleared/kept): 0/17 0/13 3/0 11/0 8/0 0/0
   ERR_SELECT accesses explained by S = X + 2 alone 19, X + 3 alone 0, either 93

Key request ready after a reset seen at one edge. After a ``rst_n`` pulse
sampled low at one edge alone (R = E + 1), the key unit's ready register
loaded at E + 3 from the state before the reset and rose with no packet
waiting, and a request taken at E + 4 sent keys that no request asked for. The
fault is in release 1.3 as well, but its testbench never reset the block with
a packet waiting. Commit e0eddf7 holds the register low while the logic takes
its reset. The testbench keeps a second packet waiting in every
``ERR_SELECT`` reset round, with pulses of one, three and twenty periods, and
core_reset now passes at every size.

Added checks
------------

The tables run writes and then reads every word address other than 0x210, and
every byte address from 0x201 to 0x21F and from 0xA11 to 0xA13 that is not a
word address. The counters are first raised to 1, 2, 3, 4 and 5, so that a
clear or a read that reaches the wrong register shows. The unmapped addresses
go first, and every register is read before the mapped ones are written in
turn. ``ERR_SELECT`` is read after each access from 0x200 to 0x21F and from
0xA00 to 0xA1F, and after every 64 others:

.. code-block:: text

   address sweep from counters 1 2 3 4 5
   address sweep: 966 unmapped addresses and 84 registers written and read

The core_reset run adds four rounds in which two key requests are accepted
before the reset, at E - 3 and E - 1 or at E - 4 and E - 2. Only the first key
leaves, and the first access after the reset reads ``ERR_SELECT`` as zero. The
pair E - 3 and E - 2 that was asked for cannot be made, because
``key_req_ready`` is never high in two consecutive cycles, so these requests
are met in separate rounds as before. The select write that lands before or
after a key's table read was already covered in the tables run.

Not checked
-----------

* No access was seen at S = X + 3 in simulation. The trials raise every
  request 100 ps or more from a ``clk`` edge, so the RTL synchronizer always
  takes it at X.
* The count of a key whose ``key_valid`` rises at E + 2 cannot be observed. A
  read seen at E + 2 returns the count from before that edge, and one seen at
  E + 3 to R + 3 is answered with ``apb_pslverr``. Only the zero after the
  reset is checked.
* The model case ``apb_registers.json`` expects 0x210 to be unmapped and
  belongs to release 1.3, so it stays as it is. The patched model fails it at
  step 7, the read of 0x210. The model needed no other change.
