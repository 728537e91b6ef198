Clean build to GDS and sign-off of the final layout
===================================================

``make signoff BUILD=build/pd`` rebuilt the level from the kit set-up with
every fix of the first sign-off: the grid's seven-row M5-to-M8 vias, the scan
enable tree repaired at global route and the ECO stage on the routed database.
The kit set-up now also took the wire values fitted to this block's
extraction. Stage times on 8 threads:

============= ======= ============== =======
Stage         Time    Stage          Time
============= ======= ============== =======
synthesis     46 s    global route   151 s
floorplan     4 s     detailed route 93 s
placement     64 s    ECO            119 s
clock tree    225 s   final          55 s
============= ======= ============== =======

Global route ended 83 tracks over the reserve, on edges that all still have
free tracks, and detailed routing closed with no marker in 65 s of routing.
The ECO found one slew miss left and mended it with one buffer. The flow's own
extracted figures at the end:

.. code-block:: text

   final: func_SS   setup    108.4 ps  tns        0.0 ps  hold     18.1 ps
   final: func_FF   setup    241.8 ps  tns        0.0 ps  hold      6.0 ps
   final: clk  func_SS insertion  309.1 ps (registers  229.6 to  309.1, macros  219.9 to  293.1), mean  268.6 ps, port registers 1924 within  17.0 ps of it
   final: clk  clock pin slew at TT up to  53.2 ps (u_deparse_fetch.out_first_q[290]$_DFF_P_/CLK)
   final: 76101 cells, 16920.6 um2 with macros, die 211.680 x 162.810 um, 34463.6 um2

The whole sign-off that followed was stopped from outside the run after
six minutes (placement, size, design, grid, equivalence and crossings had
passed), while another whole sign-off of the project ran on the machine. In
its place the layout and timing checks ran with ``--only`` on the same
layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  grid         7 of 7 items passed, 75 s
   FAIL  structure    7 of 8 items passed, 83 s
           fail pending/unread_input: nothing fails under the pending row genoa_phv:structure:unread_input: remove the row
   PASS  macros       11 of 11 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 347 s
   FAIL  electrical   13 of 14 items passed, 556 s
           fail pending/slew/*/SS: nothing fails under the pending row genoa_phv:electrical:slew/*/SS: remove the row
   PASS  slack        36 of 36 items passed, 563 s
   PASS  routing      6 of 6 items passed, 1826 s
   FAIL  drc          3 of 4 items passed, 2276 s
           fail pending/rule/M6.W.2: nothing fails under the pending row genoa_phv:drc:rule/M6.W.2: remove the row

All three failures are pending rows under which nothing fails any more, and the
rows were removed.

=============================== ===================== ===================== ==============
Sign-off timing (ps)            SS                    TT                    FF
=============================== ===================== ===================== ==============
setup, func                     +114.5                +197.9                +242.4
setup, shift                    +163.2                +413.1                +544.2
hold, func and shift            +17.2                 +11.6                 +6.0
=============================== ===================== ===================== ==============

TNS is 0 in every scene. The deck ran on 75 of the die's 374 windows, and a
scan of the whole M6 layer of the final GDS found no shape over 640 nm tall.
The clock check was still running when this record was written; on the ECO'd
first layout it passed. Bench, gate-level simulation, power, static drop,
mutants, coverage and the record were not run on this layout.
