Write-back region at global route
=================================

The placer puts the write-back south of the vector bank row, although its pins
lie on the north edge and the plan's region column puts it north-west, above
the banks that it writes. The worst misses of release 1.0's RC correlation lay
on ``u_writeback.buffer_hit``. One placement with the write-back bound to a
region above the bank row, under its pins (``WRITEBACK_REGION=1``), was
judged at global route against the free placement, both on commit b60494e
with the global-route repair of the time (5 ps). Wire lengths are from
``make unit-wires``.

=============================== ====================== ======================
At global route (SS)            free                   north region
=============================== ====================== ======================
write-back register centroid    (50.1, 66.7) um        (49.5, 125.1) um
write-back signal wire          181.0 mm               163.4 mm
  inside the unit               112.1 mm               104.5 mm
  leaving it                    69.0 mm                58.9 mm
write-back worst setup          80.0 ps                103.0 ps
                                (``queue_data[85]``)   (``queue_data[11]``)
worst setup, data               30.6 ps                29.8 ps
worst setup, clock gates        42.8 ps                33.8 ps
placement worst setup           83.5 ps                36.9 ps
congestion overflow, total      161 (6 H, 1 V)         420 (6 H, 4 V)
tightest area                   102%, 0.0% of the die  111%, 0.6% of the die
                                above 100%             above 100%
placed cells at global route    68,148                 67,257
=============================== ====================== ======================

The region shortens the write-back's wire by 10% and gains 23 ps on its worst
endpoint, but the rest of the block loses. The region's 10,700 cells push the
slot manager and the configuration south, placement's worst slack falls from
83.5 to 36.9 ps, the clock gates lose 9 ps, and the first route's overflow
more than doubles. The free placement is kept, and the region stays in the
flow as a setting that is off (``floorplan(writeback_region)``).

A trial of the same region on release 1.0's layout gave the same verdict:
the write-back's wire 6% shorter and its ``buffer_hit`` paths no longer worst,
but the worst setup at global route 34.2 against 99.4 ps and three times the
overflow.
