p17: one clean make signoff of A0, A1 and B0
============================================

Run p17 is one ``make signoff`` of commit 06dbbe2 from a fresh clone with an empty
HOME: A0 at 8 threads beside B0 at 6, the detailed routes taking turns, then A1 by
its ECO on A0's final database, then the own checks of the three revisions beside
their three whole sign-off runs, then the three hand-off views. It is the first run
that builds B0 in one piece (run p15's B0 came from two commits) and the first whole
``make signoff`` of the three revisions that runs to its end. Commit 06dbbe2 differs
from release 1.2 (2e3fb07) in the README, the run records and the Makefile's
sign-off sequence only, which now runs the three sign-off runs side by side at 4
cores each and the three hand-off views side by side. The run started at 02:06 and
ended at 07:37 (5 hours 31 minutes).

Stages
------

Times are from the stage logs. A stage that waits for the route lock counts the
wait in its own time, so the routes and repairs are given from the times at which
they took and left the lock.

=====================  ==========  ==========  ==========================================
Stage                  A0 (s)      B0 (s)      Result
=====================  ==========  ==========  ==========================================
synthesis              90          91
placement              279         285
clock tree             286         329
global route           319         321         A0 -203.2 ps before its repair, +5.4
                                               after; B0 -107.7, +5.0
detailed route         4,259       5,132       B0 from 02:25 to 03:50, A0 from 03:50 to
                                               05:01
timing ECO             154         159         A0 0 swaps; B0 75 for setup, 2 for hold
repair                 1,392       1,796       B0 from 05:01 to 05:31, A0 from 05:31 to
                                               05:54
touch-up               \-          178         B0 only: 24 cells, hold +1.6 to +5.2 ps
=====================  ==========  ==========  ==========================================

A1's ECO route took 1,403 s after A0's final stage. B0 reached its final database at
05:37, A0 at 05:57 and A1 at 06:24, 4 hours 18 minutes after the start, of which the
routes and the repairs held the route lock for about 4 hours.

Every stage report compared with the earlier builds is the same: A0's placement,
clock tree, global route and timing ECO against run p16's, and B0's placement, clock
tree, global route, ECO (and its swap list), repair, touch-up and final timing
against runs p14 and p15, which built B0 in two parts. The final timing:

=========  =================  =================  =================
Revision   setup at SS (ps)   hold at FF (ps)    shift hold (ps)
=========  =================  =================  =================
A0         +7.1               +8.1               8.1
A1         +7.1               +8.3               8.3
B0         +8.3               +5.2               2.6
=========  =================  =================  =================

B0 by path group at SS, worst slack and the largest slew on that path (ps), at each
stage that judges an idea:

==============  ==============  ==============  ==============  ==============  ==============
Group           placement       clock tree      global route    after its       final
                                                                repair          (extracted)
==============  ==============  ==============  ==============  ==============  ==============
merge loop      84.6 (158.6)    73.2 (158.6)    53.0 (160.7)    53.0 (160.7)    69.7 (156.2)
SRAM read       54.6 (103.0)    95.9 (97.2)     68.6 (100.0)    68.6 (100.0)    83.9 (153.8)
hash            49.7 (151.3)    21.2 (151.7)    -96.1 (343.7)   7.7 (146.2)     13.6 (180.8)
gate enables    215.8 (186.6)   19.8 (144.0)    -14.3 (232.0)   9.8 (148.4)     40.5 (146.5)
port inputs     1.5 (142.3)     14.5 (143.6)    8.0 (198.9)     8.0 (198.9)     8.3 (202.8)
port outputs    180.8 (69.2)    178.6 (69.6)    163.2 (70.9)    163.2 (70.9)    196.6 (68.7)
==============  ==============  ==============  ==============  ==============  ==============

Sign-off and own checks
-----------------------

The three whole sign-off runs (``-j 4`` each, without ``--record``) ran side by side
from 06:26 to 07:04 and compare their figures with the recorded ones in
``signoff.csv``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fre_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fre_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So A0 and A1 give release 1.1's figures (A0 211.08 mW, setup +7.069 ps, hold +8.138
ps; A1 211.01 mW, hold +8.328 ps) and B0 gives run p15's (161.30 mW, setup +8.291
ps, hold +5.159 ps, 542,699 um of wire). The power figures rest on the SRAM view's
typical-only model and are estimates.

Every own check of the three revisions passes, each after rejecting its bad case:
repair, check, spares-final (2.94%, 17.49 um), scan-shift-final (16 of 16 chains),
targets (at the clock tree, as the commit had it), xcheck, idle-power (10.29%) and
formal (14 of 14 tasks) on A0; a1-edge, a1-edge-cases, layer-compare (no layer below
V1 differs), spare-map (21 gates and 1 flop), a1-idle-power (10.29%) and
a1-scan-shift on A1; and b0-repair, b0-check, b0-spares-final, b0-scan-shift-final,
b0-targets (86.9 to 115.1 ps at SS and 59.0 to 71.6 ps at FF at the clock tree, SLVT
12.7%, 67,142 cells), b0-xcheck, b0-idle-power (9.40%), b0-gates (the 12 bench runs
and the scan case, 16 gates each), b0-gates-cases and b0-formal (16 of 16 tasks) on
B0. The three floorplan pictures were drawn (B0's is ``img/p17_b0_floorplan.png``;
A0's and A1's equal run p16's).

The hand-off views of A0 and B0 were written and each check passed and rejected its
broken view. A1's failed before it started: the three hand-offs ran as parallel
makes, and two of them recomputed A0's synthesis stamp at once, so one ``mv`` found
no file and make deleted the stamp::

    mv: cannot stat 'build/fre/synth/inputs.sha.new': No such file or directory
    make[2]: *** [Makefile:52: build/fre/synth/inputs.sha] Error 1

The other make synthesised A0 again (the same netlist, byte for byte) and went on
from the content stamps without touching a database. ``make signoff`` therefore
ended with ``failed: handoff-fre_a1`` after 5 hours 31 minutes (02:06 to 07:37).
Commit 0efafed writes the hand-off views in series again, as before run p17, and
A1's views were then written on the same build (``make handoff HANDOFF_DESIGN=fre_a1``
at commit 0efafed, 07:38 to 07:50), and every check passed and rejected its broken
view.

SRAM clock advance on the final database
----------------------------------------

Commit d18b85f adds the advance on the final database to ``make targets``: a session
of its own for each corner (``flow/sram_advance.tcl``) reads the SPEF, times the
clock tree and writes the report in the clock tree stage's layout, and
``flow/targets.py`` judges it beside the clock tree's figure. It rejects A0's FF
report of run p16 and a run without the FF report. Run on this build's databases
after ``make signoff`` (commit 0efafed)::

    A0: pass sram_advance_routed_SS 72.3 to 110.7 ps over 40 SRAM clock pins ...
        FAIL sram_advance_routed_FF 37.0 to 71.1 ps over 40 SRAM clock pins ...
          u_merge2.u_ram_b2.u_macro rclk at 179.3 ps, 37.5 ps ahead
    B0: pass sram_advance_routed_SS 80.3 to 115.7 ps over 40 SRAM clock pins ...
        pass sram_advance_routed_FF 51.1 to 71.8 ps over 40 SRAM clock pins ...

One session per corner gives the same figures as the two-corner scratch session of
run p16. A0's miss (seven read clock pins of merge units 1 and 2 under 50 ps) is
listed in ``signoff/pending``. A1 keeps A0's tree and reads 37.0 ps too (by hand,
since A1 has no ``targets`` run). Both are frozen, and sign-off's hold at the macro
pins passes. B0's whole ``--release`` run on run p15's database, made in a scratch
folder with that row in ``signoff/pending``, still passes (29 checks).

What was not done
-----------------

The GDS of each revision equals the earlier build's record for record, but for the
dates in the library and structure headers (A0 and A1 against run p16's, B0 against
run p15's), and B0's final netlist and SPEF (but for its date line) are the same
files, so the DRC draws of runs p10 and p15 were not read again. No ``--record`` or
``--release`` run was made on this build, since each run's record check found its
recorded figures. The hand-off views were written again and checked, and were not
compared byte for byte with the earlier ones.
