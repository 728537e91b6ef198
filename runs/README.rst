Runs
====

Layout runs of the block from placement to sign-off, each made with
``make ... BUILD=build/pd THREADS=8`` from the flow as committed then. The
last one is ``make signoff``, which rebuilds the level from the kit set-up. Slacks
are the worst over both modes: setup at SS, hold over SS, TT and FF. Up to the
route they are the flow's own estimates, from there on extracted, and the
sign-off's where the stage says so. Overflow is the global route's, counted
against the capacity left after the 0.25 reserve on every signal layer.
Utilization counts cells, taps and macros over the 32,659 um2 core.

==================== ============== ========== ======== ========= ========== ========= ============
Run                  Stage reached  WNS (ps)   TNS (ps) Hold (ps) Overflow   DRC       Utilization
==================== ============== ========== ======== ========= ========== ========= ============
`cts_sram_clock`_    clock tree     +65.5      0        +9.2      \-         \-        52.2%
`grt_port_strips`_   global route   +96.9      0        +5.6      549        \-        52.2%
`route_pin_tracks`_  detailed route +108.2     0        +8.2      156        1,089     51.9%
`signoff_first`_     sign-off       +20.5      0        +7.0      184        0 (243)   52.8%
`eco_first`_         ECO, checks    +22.2      0        +7.0      184        0         52.9%
`signoff_final`_     checks         +114.5     0        +6.0      83         0 (0)     52.3%
==================== ============== ========== ======== ========= ========== ========= ============

The DRC column gives the router's markers, and in brackets those of the
sign-off deck outside the rules that stock blocks break too.

.. _cts_sram_clock: cts_sram_clock.rst
.. _grt_port_strips: grt_port_strips.rst
.. _route_pin_tracks: route_pin_tracks.rst
.. _signoff_first: signoff_first.rst
.. _eco_first: eco_first.rst
.. _signoff_final: signoff_final.rst

.. image:: final.png
   :width: 800

The picture is the final layout (run ``signoff_final``), signal wires without
the power grid; ``route_clean.png`` is the first clean route.
