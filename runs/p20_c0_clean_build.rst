p20: C0 from a clean clone by make c0-signoff
=============================================

Run p20 is one ``make c0-signoff`` of commit a87a3ae from a fresh clone with an
empty HOME, at C0's pinned 10 threads: synthesis to the final database, the own
checks, the floorplan picture, the whole ``signoff run signoff/fre_c0.toml`` and
the hand-off views. It started at 09:48 beside run p19, at a lower priority, and the
two builds took turns at the route lock. Before its sign-off step the clone was
moved to commit 31d44d8, which differs from a87a3ae only in documents, the run
records, ``signoff/pending`` and the figures that ``--record`` wrote for C0 into
``runs/signoff.csv`` from run p19.

Stages
------

Times are from the stage logs. The detailed route and the repair each include a wait
for the route lock, which run p19 held.

=====================  ========  ===================================================
Stage                  Time (s)  Note
=====================  ========  ===================================================
synthesis              91        netlist equal to B0's of run p17
placement              370
clock tree             264
global route           540       -3.3 ps after its repair, hold +10.0 ps
detailed route         3,944     about 1,000 s waiting for the lock
timing ECO             216
repair                 3,053     about 1,500 s waiting for the lock
touch-up               193
final                  44
=====================  ========  ===================================================

The final database was written at 12:18, 2 hours 30 minutes after the start. Without
the two waits the stages add up to about 1 hour 50 minutes at 10 threads.

Equal to run p19
----------------

Every stage printed the figures of run p19, and the databases of the detailed route,
the repair and the final stage, the final DEF and the final netlist are equal to run
p19's byte for byte. So the sign-off runs of run p19 (``--record`` and ``--release``)
judge this build's database as well.

Own checks and sign-off
-----------------------

The own checks of ``make c0-signoff`` all pass but ``c0-targets``, as in run p19:

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
``c0-repair``            slew and capacitance pins 19 to 0 (SS) and 16 to 0 (FF),
                         clock sinks over 60 ps at TT 27 to 0, no slack worse
``c0-clock-rules``       0 of 330 ruled nets on the route and on the repair
``c0-check``             floorplan, pins, layers and chains pass (61.0% planned),
                         and the three bad cases are rejected
``c0-spares-final``      2.53% of the cell area, 18.00 um worst reach
``c0-scan-shift-final``  16 of 16 chains pass on the final netlist
``c0-targets``           fails ``sram_advance_routed_FF`` (49.9 ps), the other 7
                         pass, and the bad cases are rejected
``c0-xcheck``            pass, and the run without a core reset is rejected
``c0-idle-power``        8.60% of full load, and the gates-open case is rejected
``c0-gates``             every run passes with 16 gates checked, and the four bad
                         copies are rejected (``c0-gates-cases``)
``c0-formal``            16 of 16 proofs, each bad case rejected
=======================  ==========================================================

Its ``signoff run signoff/fre_c0.toml`` ended ``SIGNOFF PASS fre_c0: 29 passed``,
with the record check finding 22 of 22 figures equal to run p19's. The hand-off
views (``make handoff HANDOFF_DESIGN=fre_c0``) were written and each passed its
check: GDS, LEF, netlist, Liberty at SS, TT and FF, and the timing of both modes
with the SPEF and SDC, each check first rejecting its broken view. ``make
c0-signoff`` ended at 13:16, 3 hours 28 minutes after the start, with ``failed:
c0-targets``, the one miss, which stands in ``signoff/pending``.

Not run here: the three more DRC draws and the ``--record`` and ``--release`` runs,
which ran on run p19's equal database.
