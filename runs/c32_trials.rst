Trials of the derivative at 32 containers
=========================================

The derivative ``genoa_phv_c32`` was taken through the base flow with its own
outline (``flow/settings/c32/floorplan.tcl``), from a synthesis of 67,472
cells and 15,010 registers. Each trial below was made with ``make c32/grt``
or ``make c32/gds`` at 8 threads in ``build/genoa_phv_c32`` and names the
change that it brought. The slacks are the flow's own estimates at the stage
named, in ``func_SS``, and insertion is the latest register or SRAM clock pin
at SS with the 5% late derate, as the stage logs report it (``grt: clk
func_SS insertion``).

c32_trial_1: the first placement
--------------------------------

Placement left +50.8 ps on the APB read crossing, +403.6 ps on the gather
from the vector banks and +84.5 ps in the key unit. The trial global route
found no overflow; its tightest gcell stood beside bank 7 at 120% of what
detailed routing can fill, with 3.5% of the die above 100%.

The clock tree stage stopped in the chain reorder:

.. code-block:: text

   Error: cts.tcl, 183 scan_order: chain 3 has 435 flops and no path to its scan output

Placement repair had buffered the output of ``deparse_entry[14]`` in the
slot manager, a flop with 35 functional loads, with a ``CKINVDCx16`` that
also drove the next flop's scan input. The reorder followed only ``BUF`` and
``INV`` cells along a link. It now also follows the kit's clock buffers and
inverters (commit 52afd8d). At 24 containers no placement has held such a
cell, so the base flow is unchanged.

The tree then reached 321.5 ps. Global route ended short of both its margins:

.. code-block:: text

   grt: data       worst setup    73.0 ps, global_route margin   90 ps, slack less margin   -17.0 ps
   grt: clock_gate worst setup    38.8 ps, global_route margin   50 ps, slack less margin   -11.2 ps
   grt: clk  func_SS insertion  350.0 ps (registers  228.2 to  350.0, macros  160.4 to  243.8), mean  285.2 ps

All five endpoints under 90 ps lay in the deparse output, behind the
``dp_ready`` input and its 515 ps budget: the skid gate's enable, ``dp_valid``,
``skid_valid``, ``beat_ready`` and two ``dp_data`` bits. ``skid_valid``,
``beat_ready`` and the skid byte count had been placed at x = 124 um, 80 um
west of the pin, beside the packer that drives their data. At 24 containers
they stood 15 um from the deparse strip.

c32_trial_2: the skid registers in the pin's strip
--------------------------------------------------

An input named in ``floorplan(port_logic)`` also takes into its strip the
registers that it reaches through gates, here ``dp_ready`` through up to six
levels (``flow/port_regions.tcl``). ``skid_valid`` and ``beat_ready`` joined
the east strip. The worst input path at placement rose from +197.3 to +253.8
ps, and the skid gate's enable reached +89.6 ps at global route. The worst
data path moved to the packer:

.. code-block:: text

   grt: data       worst setup    61.9 ps, global_route margin   90 ps, slack less margin   -28.1 ps
   grt: clk  func_SS insertion  366.1 ps (registers  256.0 to  366.1, macros  199.3 to  275.4), mean  296.1 ps

The path runs from the packer's ``sending_buffer[1]`` through its buffer tree
and nine levels of the byte-shift mux to ``dp_data[257]``, 80 um east. Its
launch clock arrives at 327.8 ps and its capture clock at 262.5 ps. The
repair stopped with the report that one percent of the period was worth 2.9%
of cell area at that slack. The tree reached 345.9 ps at its own stage, and
the routed estimate was 16 ps over the limit.

c32_trial_3: repair priced for a core with room, no BUFx4 in the tree
---------------------------------------------------------------------

The repair on global routes may spend up to 10% of cell area for one percent
of the period (``route(area_price)``), since the core is 52% full. It
closed the packer's paths to within 3.5 ps of the margin, for 1,078 buffers
and 83,728 placed cells (52.3%):

.. code-block:: text

   grt: data       worst setup    86.5 ps, global_route margin   90 ps, slack less margin    -3.5 ps
   grt: clock_gate worst setup    84.0 ps, global_route margin   50 ps, slack less margin    34.0 ps
   grt: clk  func_SS insertion  363.7 ps (registers  250.6 to  363.7, macros  197.8 to  256.9), mean  304.7 ps

The tree of trial 2 had put BUFx4 cells on the trunk at 61 ps each. Without
them the worst slew at a register fell from 67.2 to 44.7 ps, but the tree's
own latency stayed at 279.4 to 306.7 ps. Its latest sinks were registers
behind clock gates. The path to ``select_row[19]`` of the profile table runs
through three tree buffers to a leaf, then the ``ICGx1`` (46.7 ps) and two
more levels of its own subtree (52.4 ps). The builder balances the rest of
the tree to such branches, so the gated registers set the whole tree's depth.

Clock tree experiments
----------------------

Each experiment ran the clock tree stage alone on the placement of trial 3, at
4 threads, with one value changed. The tree's latency is its own report
(``CTS-0901``); insertion is the stage's report at SS with derate.

================================ ==================== =========== =================
Change                           Tree latency (ps)    Insertion   Slew at registers
================================ ==================== =========== =================
none (trial 3)                   279.4 to 306.7       346.3 ps    44.7 ps
clock gates may be copied        279.4 to 306.7       346.3 ps    44.7 ps
root cell BUFx16f                297.2 to 320.5       378.7 ps    42.8 ps
clusters of 32 sinks, 50 um      266.8 to 282.7       334.2 ps    52.7 ps
clusters of 40 sinks, 60 um      269.7 to 290.5       stopped     67.8 ps
================================ ==================== =========== =================

The builder made no copies of the gates. A smaller root cell slowed the whole
tree, because the root's input slew is set by the port's driving cell. The
clusters of 32 sinks within 50 um removed one branch level for most registers
and moved the bulk of the sinks from 300 to 320 ps down to 280 to 300 ps. The
clusters of 40 gave a later tree at the edge of the slew aim and were stopped.
The 32-sink tree, taken through global route at 6 threads, gave +96.6 ps of
data slack, +91.1 ps at the clock gates and an estimate of 355.8 ps, with the
latest sinks in the key unit's select registers, which are gated.

The flow of the derivative takes the 32-sink clusters and the tree without
BUFx4 (``flow/settings/c32/cts.tcl``).

c32_trial_4: the full flow and a first sign-off
-----------------------------------------------

``make c32/gds`` at commit bb88a98 took the 32-sink tree through detailed
route, the routed repair, the final database and the GDS, and gave the layout
that the final run repeats (its final DEF checksum 19443ee8...). The sign-off
command on it passed every group but two:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 125 s
           fail listed: 3 [[allow]] names that match no finding: unread_input apb_pwdata[29], unread_input apb_pwdata[30], unread_input apb_pwdata[31]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for genoa_phv_c32: run once with --record, and commit it

At 32 containers the mask registers take all 32 bits of an APB write, so the
base's allowance for the three unread data bits does not hold, and it was
dropped from the derivative's configuration (commit f329446). The record
needs the final run's ``--record``. The own checks found two faults of their
own: the loop of ``c32-own-checks`` split the RTL list at its spaces, and the
four-state run gave the testbench no size, so it checked the copy at 32 with
a model at 24 and reported mismatches. Both were mended (f329446, 48839c8)
and the four-state run then passed at 32 containers.
