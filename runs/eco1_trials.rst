Trials of functional ECO 1
==========================

Each trial applies the ERR_SELECT patch to the release 1.3 database, rebuilt at
commit e8dd79f or later with its final DEF equal to that of
``signoff_release_1_3`` (checksum 210929d2feb00e73e72119f15de434f7), and runs
``make eco`` at 4 to 8 threads. Slacks are the flow's own, extracted: setup is
the worst of both modes at SS, hold at FF. Cell counts are against release 1.3,
fillers and taps aside.

===================== ======= ======== ======= ======= ========= =========== ===========
Trial                 Cells   Cells    Setup   Hold FF Clock-pin Start cells Commit
                      added   removed  SS (ps) (ps)    slew TT   and nets
                                                       (ps)      kept
===================== ======= ======== ======= ======= ========= =========== ===========
``eco1_cone_copy``    536     407      +11.2   +10.8   66.0      cells       09a58c1
``eco1_update``       264     23       -294.8  +10.8   59.5      cells       uncommitted
``eco1_grt_repair``   649     23       +102.2  +10.8   56.6      cells       uncommitted
``eco1_kept_nets``    338     23       +99.3   +10.8   58.9 (GR) cells, nets 36703d5
``eco1_leaf_limit``   339     23       +99.3   +10.8   53.4      cells, nets 9538114
``eco1_names``        339     23       +99.3   +10.8   53.4      cells, nets 1f2749f
``eco1_ready_fix``    see     1        +96.1   +10.8   see below cells, nets 8df1ba9
                      below
===================== ======= ======== ======= ======= ========= =========== ===========

Copy of the cones
-----------------

``eco1_cone_copy`` copied the fan-in cones of the 34 listed registers from the
synthesized netlist of the patched RTL into the routed database, taking from
the routed netlist each net that random simulation paired with a cone net and
a SAT proof showed equal. Resynthesis had regrouped the table read mux, so only
222 nets matched and the copy added 536 cells and left 407 dead. Its new
counter bits were placed far apart, and one leaf took eight of them, so the
clock-pin slew at TT reached 66.0 ps against sign-off's 60 ps. The copy was
dropped for the router's netlist update.

Netlist update
--------------

``eco1_update`` gave the router's netlist update the patched netlist with the
routed scan flops and chains put in. The update proved 6,800 routed nets equal
to the new netlist's and added 247 gates and 17 registers, removing 23 gates
and resizing 7. The counter's carry chain came in unrepaired::

  eco_route_start: func_SS   setup   -293.4 ps  tns    -4315.7 ps  hold     30.1 ps
  eco_route: func_SS   setup   -294.8 ps  tns    -4283.4 ps  hold     30.1 ps

The routed repair left it, because it does not take on a clock missed by more
than a tenth of its period. ``eco1_grt_repair`` therefore repairs on the global
routes first, with the release's margins of that stage (95 ps and 10 ps),
which took the chain to +95.8 ps there and +102.2 ps extracted. That repair
also added 282 hold buffers and 100 buffers on start nets, whose global-route
estimate fell below the margins although their extracted slack in release 1.3
met them. ``eco1_kept_nets`` marks every start net that no new or changed cell
touches don't-touch as well as the start cells, and the repair cells fell from
385 to 74 (70 setup buffers, 3 slew buffers and 1 hold buffer), with the same
slacks as release 1.3.

Clock leaves
------------

Up to ``eco1_kept_nets`` each new register joined the leaf of the nearest
register, and two leaves took eight counter bits each. ``eco1_leaf_limit``
takes the nearest leaf by the distance to its buffer, with at most four new
registers a leaf, and the worst clock-pin slew at TT fell to 53.4 ps. Its first
attempt scanned four registers ahead of themselves, because the update had
already put them on a leaf and they were counted among its registers; the log
showed it (``scanned ahead of u_config.u_counters.g_counter[4].count[0]...``)
and new registers are now left out of the leaves' registers.

On ``eco1_leaf_limit`` the equivalence proofs passed: the ECO netlist against
the patched RTL in 33 s, and against release 1.3 off the 34 listed registers
in 25 s, with 13,570 registers paired one to one. The bad copy, with one input
of a gate of ``u_config.u_counters.g_counter[3].count[0]`` moved, failed at
that register in 27 s. Sign-off's frozen check found three start cells moved
by the routed repair's legalization, which did not lock the start cells; it
now does.

Register names
--------------

The database keeps escaped brackets in its register names
(``u_config.acknowledge_rdata\[0\]$_DFFE_PP_``). ``eco1_leaf_limit`` gave the
update's new registers the names without them, and the DEF then read their
brackets as bus bits: sign-off's extraction found 54 nets with partial
parasitics, every one on a new register's pin. ``eco1_names`` keeps the
update's names and passed ``parasitics`` in a trial sign-off without the
function checks (``/var/cache`` folder ``so_trialG``, not kept). Its frozen
check still found three start cells moved by the functional stage, and the
stage now reports the start cells that each step moves.

Key ready fault
---------------

The ECO's testbench found that the key request port's ready register loads,
after a reset seen at one edge alone, from the state before the reset
(``runs/eco1_function.rst``). ``eco1_ready_fix`` carries the RTL patch with
the fix, and with it resynthesized the table read mux came out grouped as in
release 1.3: the update proved 7,560 nets equal and added 153 gates and 17
registers, removing one gate, resizing none and moving no start cell. Its
counter path needed no repair beyond the setup margin of global route::

  functional: func_SS   setup     28.1 ps  tns        0.0 ps  hold     29.9 ps
  functional_repaired: func_SS   setup     90.0 ps  tns        0.0 ps  hold     29.9 ps
  final: func_SS   setup     96.1 ps  tns        0.0 ps  hold     30.1 ps

The ECO synthesis had depended on the copy's ``design.json`` alone, so the
first attempt of this trial took the earlier netlist; it now depends on the
patched RTL files. The resynthesis also renamed the ready register's suffix
(``ready_q$_SDFF_PP0_`` for ``ready_q$_DFF_P_``), so that the update took it
for a new register and removed the old one; the scan netlist now gives such a
register its routed instance name.
