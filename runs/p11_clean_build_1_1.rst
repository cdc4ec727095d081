p11: a clean build of release 1.1
=================================

Run p11 is one ``make signoff`` of commit f8bb94f (release 1.1 and its records) from
a fresh clone, with an empty home folder and 8 threads, started at 10:07. Release
1.1's figures came from databases of earlier runs: A0's from run p9, and A1's via
step was run again by hand on its routed database in run p10. This run shows
whether the checkout alone gives the same databases and figures.

B0's first build (run p12) ran beside it at 6 threads, with B0's testbench, mutant
and proof runs, so the machine was shared and the run's times are longer than release 1.0's clean
build (3 hours in all, 56 minutes of detailed route).

Databases
---------

Every A0 stage up to the timing ECO wrote a database byte for byte equal to the one
that release 1.1 holds (the build of run p9):

==========================  ==========  ============================
Stage                       Time (s)    Against release 1.1
==========================  ==========  ============================
synthesis (57,951 cells)    150         netlist equal
scan                        12          equal
floorplan                   12          equal
power grid                  71          equal
placement                   461         equal (WNS +10.4 ps)
clock tree                  548         equal (WNS +7.0 ps)
global route                530         equal (-203.2 ps before
                                        repair, +5.4 ps after)
detailed route              8,213       equal
timing ECO                  236         equal (setup +7.1 ps, hold
                                        +8.1 ps, no cell swapped)
repair                      2,199       equal (1 cell and 5 nets
                                        changed, 0 route violations)
final                       60, GDS 16  database, netlist, DEF, the
                                        four corner reports and the
                                        picture equal; SPEF equal but
                                        for its date line; GDS equal
                                        but for the dates of its 193
                                        library and cell headers
==========================  ==========  ============================

The detailed route took 137 minutes against 56 in release 1.0's clean build, with
B0's synthesis, placement, clock tree and global route and B0's testbench, mutant
and proof runs on the other cores.

A0's sign-off
-------------

A whole ``signoff run signoff/fre.toml`` was started on the clean build's final
database as soon as it was written, into a folder of its own
(``build/signoff/p11_fre``), ahead of the one that ``make signoff`` runs later. It
took 26 minutes::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 9 locked files are missing or changed: signoff/fre_b0.limits.toml
    SIGNOFF FAIL fre (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes, the record check included. The lock fails because the
locked set gained B0's limits file after release 1.1, and the checkout of release
1.1 does not hold it. That is a difference of the lock, not of the design. Every
figure equals the one recorded for A0 in ``runs/signoff.csv`` (the log prints some
to fewer digits): setup +7.069 ps, hold +8.138 ps, 211.08 mW, 11,033 um2 of cells,
539,030 um of wire, 57,931 synthesised cells, 56,432 timed endpoints.

A1
--

A1's ECO on that database wrote the same databases as release 1.1's A1, byte for
byte: the spare mapping, the route of the changed nets (2,309 s, 126 violations
after the first pass and none after the second) and the step that moves the new V1
vias into their pins (33 of 33 moved, 90 s), whose result in release 1.1 came from
a run of the same command by hand on the routed database. A1's final database,
netlist, DEF and the four corner reports are equal too, the SPEF but for its date
line and the GDS but for the dates of its 193 headers.

Not run, or not finished
------------------------

A whole sign-off of A1 on the clean build's final database was started the same
way and stopped after 8 minutes, when the machine had 4 GB left beside B0's
detailed route (20 GB and growing).

When this record was written, ``make signoff`` had passed these own checks, with
the same figures as release 1.1: the repair stage's check (0 route violations),
the floorplan and chain check, the spare check on A0's final database, scan shift
on A0's final netlist (16 of 16 chains), the targets (all 6, SRAM advance 88.0 to
115.5 ps at SS and 51.7 to 74.6 ps at FF), the four-state run, idle power (10.29%),
``make formal`` (14 of 14 tasks), A1's edge bench and its bad copies, the layer
comparison (no layer below V1 changed) and the spare map, each with its failing
case rejected.

The run did not end. It was stopped with the session before A1's idle power and
scan shift, the two whole sign-off runs and the hand-off views, and its build
folder and log were not kept. Its total time and verdicts are therefore unknown.
The next clean build, run p13, is ``make signoff`` of the three revisions from one
checkout, and it stands in for the rest of this one.
