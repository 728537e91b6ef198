SRAM clock pins on the register tree
====================================

The clock tree is built with the 14 SRAM clock pins (``rclk`` and ``wclk`` of
the six vector banks, ``clk`` of the two head banks) taken off the clock net,
so that the builder does not give the macros a tree of their own. The first
run then connected each pin straight to the nearest ungated leaf net of the
register tree.

Each SRAM clock pin loads its net with 25 fF, about fifty register clock
pins, and the leaf buffers are sized for clusters of about 24 registers. The
six leaves that took the vector banks became the slowest nets of the tree:

.. code-block:: text

   cts: clk  func_SS insertion  349.7 ps (registers  209.5 to  341.7, macros  270.5 to  349.7), mean  250.3 ps, port registers 1924 within  56.5 ps of it
   cts: clk  clock pin slew at TT up to 149.4 ps (u_vector_store.read_enable_q[5]$_SDFF_PP0_/CLK)

Insertion delay reached the 350 ps limit, the clock-pin slew was 149 ps
against 60 ps, and port registers on those leaves lay 56 ps from the mean
arrival against 47 ps.

Each macro now gets a clock buffer of its own (``BUFx12f``, LVT) beside its
pins, whose input is the input net of the nearest ungated leaf buffer. The
macro is then clocked at the depth of that leaf's registers, and the leaf
keeps its own load.

========================================= ============ ============
Figure at SS after the tree (TT for slew)  on the leaf  own buffer
========================================= ============ ============
insertion delay, every sink                349.7 ps     284.7 ps
SRAM clock pins                            270 to 350   223 to 273
port registers from the mean arrival       56.5 ps      15.0 ps
clock-pin slew at TT                       149.4 ps     49.5 ps
setup after repair (func, SS)              +65.5 ps     +31.2 ps
hold after repair (both modes, FF)         +9.2 ps      +10.0 ps
========================================= ============ ============

Both runs were judged at the clock-tree stage only, on the placement that was
current then.
