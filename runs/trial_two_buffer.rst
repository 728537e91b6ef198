Two-buffer deparse path from placement to GDS
=============================================

The first layouts of release 1.1, on the new outline of 197.964 x 152.280 um
of core, made in ``build/genoa_phv`` from the commits named below. The run
named trial_two_buffer is the last of them, ``make gds`` on commit 8b1e53c,
with the own checks of margins and correlation after it.

Global route below its margins
------------------------------

The first global routes of the two-buffer path stopped the flow, because their
worst setup slack lay below the stage's margins (90 ps for data and 50 ps for
clock-gate enables):

========================== ============ ============ ============ =============
Commit                     Placement    Clock tree   Global route Global route
                           data         data         data         clock gates
========================== ============ ============ ============ =============
a4630ca (first RTL)        50.2 ps      33.5 ps      23.3 ps      41.5 ps
b60494e (lane masks,       83.5 ps      48.9 ps      30.6 ps      42.8 ps
decoded selects)
8b1e53c (repair to 95 ps   83.5 ps      48.9 ps      112.3 ps     102.2 ps
at global route)
========================== ============ ============ ============ =============

On a4630ca 499 of the ``dp_data`` output registers lay below 40 ps at global
route. Their paths started at the packer's offset, beat and lane count and at
the buffer pointer, each of which fanned out to hundreds of multiplexers
before the beat assembly:

.. code-block:: text

   u_deparser.u_packer.offset[1] (120.3 ps, 5 loads) -> INVx2 -> BUFx3 (10 loads)
     -> AO21 -> AO21 -> OR2x2 (10 loads) -> BUFx6f (23 loads) -> OAI22 -> AO32 x3
     -> AO221 -> AO32 -> u_deparser.u_output.dp_data[38]/D   slack +83.8 ps (after the tree)

The packer now registers the lane masks of the next beat beside its loop, and
the fetch forms each packed position's select by decoding the kept count below
each container, in place of a chain of adders and a five-stage shift network
(commits 7b12dee and b60494e). Placement's worst slack rose to 83.5 ps, but
global route still gave 30.6 ps, and not only in the deparse path: the key
unit's select registers (44.2 ps), the slot manager's counters (44.2 ps), the
configuration's read data (54.2 ps) and the output clock-gate enables (42.8
and 45.8 ps) all lay below 90 ps. Release 1.0 had them all above 99 ps at
this stage. Global route repaired setup only to 5 ps, so these paths kept
the slack that placement had left them.

Global route now repairs to its data margin and 5 ps more
(``route(setup_margin)`` 95). From the same clock-tree database it gave
112.3 and 102.2 ps, for 222 more buffers, 989 cells sized up and 909 hold
buffers, and the flow went on to the GDS without a router violation.

Checks of the layout
--------------------

========================================= =============================
Figure                                    trial_two_buffer
========================================= =============================
setup after the ECO, func SS / TT / FF    +120.8 / +204.2 / +254.2 ps
setup after the ECO, shift SS             +161.4 ps
hold after the ECO, worst                 +10.1 ps (FF)
placed cells at the end                   69,443
router DRC markers, antenna, wiring       0, 0, 0
insertion, clk at SS                      229.6 to 297.7 ps
outline and SLVT share                    1.3000 to 1, 47.93%; 3.1%
========================================= =============================

``make check-margins`` held every endpoint to release 1.0's table, which
this layout did not set, and every class passed:

.. code-block:: text

   PASS margins:synthesis:data: 15929 endpoints, largest loss 408.2 ps at u_head_store.g_bank[1].u_bank.u_macro/wd_in[79], margin 545 ps
   PASS margins:synthesis:clock_gate: 94 endpoints, largest loss 336.7 ps at u_key_unit.u_key_gate.u_icg/ENA, margin 485 ps
   PASS margins:placement:data: 29421 endpoints, largest loss 189.3 ps at u_parser_in.data_q[390]$_DFF_P_/SI, margin 295 ps
   PASS margins:placement:clock_gate: 94 endpoints, largest loss 270.7 ps at u_deparse_fetch.g_buffer[1].u_head_gate.u_icg/ENA, margin 320 ps
   PASS margins:clock_tree:data: 29421 endpoints, largest loss 123.3 ps at u_writeback.buffer_data[436]$_DFFE_PP_/D, margin 170 ps
   PASS margins:clock_tree:clock_gate: 94 endpoints, largest loss 7.4 ps at u_key_unit.u_gather_gate.u_icg/ENA, margin 80 ps
   PASS margins:global_route:data: 29421 endpoints, largest loss 48.2 ps at u_head_store.g_bank[1].u_bank.u_macro/wd_in[223], margin 90 ps
   PASS margins:global_route:clock_gate: 94 endpoints, largest loss 16.5 ps at u_key_unit.u_gather_gate.u_icg/ENA, margin 50 ps

The table therefore stays as committed. The RC slack correlation misses:

.. code-block:: text

   FAIL correlation:slack: 1381 endpoints (the 1000 worst at either), global route minus extracted -67.1 to +41.8 ps, mean -9.6, limit 25 ps; 336 over
   PASS correlation:capacitance: 70185 nets, 124.76 pF at global route against 125.12 pF extracted, -0.29%, limit 5%
   path_changes: 52 of 336 endpoints have a cell added, removed or resized after global route on their worst path

205 of the 336 are the slot manager's deparse queue entries
(``deparse_store``), which share their write enables and data, 42 are
deparse outputs, 29 the vector store's write data and 23 the write-back's
input data. Global route is pessimistic on average (mean -9.6 ps).

The RC values were fitted again on this run (``make fit-rc``), as the
specification allows on a run before the final one. No signal layer's value
moved by more than 8% (M4 capacitance +6.2%, M6 resistance -7.6%), and total
capacitance already lies within 0.3% of extraction. The clock values moved
more on the layers that carry little of the tree (resistance -41% on M2 and
-49% on M7, capacitance +21% on M6). The fit was not committed: it would move
every stage's estimate and give the final run a layout that no run had
tested, and whether its clock values would reduce the misses was not timed.
The row stays open in ``signoff/pending``.

Not run on this layout: the sign-off command as a whole. Its structure,
crossings and rtl checks ran and passed (``signoff run --only``), and the
rest was left to the final run, which rebuilds the same layout.
