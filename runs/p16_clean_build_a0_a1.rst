p16: clean build of A0 and A1 with the new ECO and repair scripts
=================================================================

Run p16 builds A0 and A1 from a fresh clone of commit b5fc26e with an empty HOME,
A0 at 8 threads, the way ``make signoff`` does (``make revisions-a``, then A0's and
A1's own checks beside their whole sign-off runs, then their hand-off views). Since
release 1.1 the timing ECO (hold guard, margin in ps, hold loop), the repair stage
(routed masters for swapped cells, the split action that only B0 takes) and the
Makefile's sign-off sequence have changed, and no run had shown that A0 and A1 still
come out as released. B0 was left out of this build, since its sign-off of run p15
ran beside it on the main build folder, and the routes of both builds shared one
lock. The run started at 22:28 and ended at 01:35, 3 hours 7 minutes.

Stages
------

=====================  ============  ===========================================
Stage                  Time (s)      Result
=====================  ============  ===========================================
A0 synthesis           99
A0 placement           264
A0 clock tree          240
A0 global route        237           -203.2 ps before its repair, +5.4 after, as
                                     in release 1.1
A0 detailed route      3,303         0 violations
A0 timing ECO          131           no path under either margin, 0 swaps
A0 repair              1,065         1 net repaired, 2 clock sinks (one moved to
                                     a sibling leaf, one leaf routed again)
A0 final               38            setup +7.1 ps at SS, hold +8.1 ps at FF
A1 ECO and its route   1,143         21 spare gates and 1 flop
A1 final               37            setup +7.1 ps at SS, hold +8.3 ps at FF
=====================  ============  ===========================================

A0's ECO log reads::

    before: setup 7.1 ps, hold 8.1 ps
    round 1: 0 paths under 5 ps, 0 cells swapped, setup 7.1 ps
    after: setup 7.1 ps, hold 8.1 ps, 0 cells swapped for setup, 0 for hold

so the new ECO leaves A0 as the old one did, as run p14 expected.

Sign-off and own checks
-----------------------

Both whole sign-off runs (``-j 6``, without ``--record``) compare their figures with
the recorded ones of release 1.1 in ``runs/signoff.csv``::

    fre:    PASS  record       22 of 22 items passed, 0 s
            SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    fre_a1: PASS  record       22 of 22 items passed, 0 s
            SIGNOFF PASS fre_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

So every recorded figure of both revisions is the release's (A0: 211.08 mW, setup
+7.069 ps, hold +8.138 ps, 67,182 cells). Every own check of both passes: repair,
check, spares-final, scan-shift-final, targets (SLVT 11.8%, 67,182 cells, SRAM
advance at the clock tree 88.0 to 115.5 ps at SS and 51.7 to 74.6 ps at FF), xcheck,
idle-power (10.29%), formal (14 of 14 tasks), a1-edge, a1-edge-cases,
layer-compare (no layer below V1 differs), spare-map, a1-idle-power (10.29%) and
a1-scan-shift, and both floorplan pictures, which ``make signoff`` now draws
(``img/p16_floorplan.png``, ``img/p16_a1_floorplan.png``). ``make handoff`` and
``make handoff HANDOFF_DESIGN=fre_a1`` wrote every view, and each check passes and
rejects its broken view. The views were not compared byte for byte with the
release's, whose files are not kept.

SRAM clock advance on the final database
----------------------------------------

A scratch session (the project's latency procedures on the final database and its
SPEF, both corners loaded) read A0's SRAM clock pins 72.3 to 110.7 ps ahead of the
mean register latency at SS and 37.0 to 71.1 ps at FF. The clock tree's report, which
``make targets`` judges, gives 51.7 ps at FF for the same tree, so on the routed and
extracted database some SRAM pins of A0, and of A1, which keeps A0's tree, lie under
the plan's 50 ps at FF. Sign-off's hold at the macro pins passes in both revisions.
The released databases are not changed for it, and B0's touch-up (run p15) is the
remedy that a later stepping takes.
