Clock values read into the global-route repair
==============================================

``make signoff THREADS=8`` in a fresh clone of commit 04fd3df, the first run
with clock values for the global-route estimate. The global route draws the
tree's leaf nets about 55% longer than the router does (30.8 mm against 19.9
mm on signoff_clean), where signal nets come out about 25% longer, so the
signal values gave the clock nets 22% too much capacitance (5.32 pF against
4.36 pF extracted) and the tree 20 to 37 ps too much latency. The stage
therefore estimated the clock nets once with their own values, kept them in a
SPEF file, estimated again with the signal values and read the file back, and
the repairs of the stage ran on that. The run was stopped once the sign-off's
timing checks had passed, because the stage had changed for the worse.

With the clock nets read from a file the repair took every wire as extracted.
It found no setup violation and ended without the sizing pass that it makes
before detailed routing, and hold repair padded with 1,251 buffers. The
repair's log lines of both runs are kept in ``tools/logs/grt_clock_spef.txt``.

=========================================== ============== ===============
Figure                                       signoff_clean  grt_clock_spef
=========================================== ============== ===============
setup after global-route repair (func, SS)   +100.2 ps      +48.7 ps
hold buffers added at global route           15             1,251
clock insertion at global route (SS)         340.8 ps       318.5 ps
setup after the final stage (func, SS)       +108.4 ps      +67.2 ps
sign-off setup, func SS                      +114.5 ps      +109.1 ps
sign-off hold, func FF                       +6.0 ps        +5.9 ps
=========================================== ============== ===============

The estimate itself did what it was for. Insertion at global route came to
318.5 ps against 308.1 ps extracted, the total capacitance to +1.05%, and
107 of 1,095 endpoints lay more than 25 ps from their extracted slack (525
on signoff_clean). The stage margins failed at synthesis: one deparser
register (``u_deparser.vector_b[562]``) lost 513.3 ps against the 485 ps
margin, because the final layout was weaker.

The repair now runs on the router's own estimate, as before, and the clock
values serve only the stage timing of the checks, that is the correlation and
the global-route margins (``signoff_clock_rc``).
The sign-off checks after timing (clocks, power, drop, gate-level
simulation, DRC, mutants) did not run on this layout.
