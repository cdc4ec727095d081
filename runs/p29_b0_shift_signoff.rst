p29: B0 signed off with scan shift timed through the clock gates
=================================================================

Run p28 changed the shift constraints so that the scan enable is held at the scan
flops' ``SE`` pins instead of at the port, and signed off A0, A1 and C0 with them.
B0 was taken only to its global route there. This run finishes B0 on the same
build and signs it off.

The build
---------

The clone of run p28 (commit 9815f41's constraints, build folder kept) was brought
to commit 1697124, which changes only run records, the README and
``runs/signoff.csv``. ``make b0-final`` then ran the floorplan stage again (same
database, so placement, clock tree and global route were kept) and went on from the
global route at 6 threads. Every stage figure that was read equals that of runs
p14 and p15 (timing ECO) and p15 and p17 (the rest):

==========================  ====================================  ====================
Stage                       Figure                                Time
==========================  ====================================  ====================
detailed route              0 violations, 0 antenna nets          5,007 s
timing ECO                  75 cells swapped, setup +8.4 ps       121 s
repair                      7 clock sinks over the target split,  1,363 s
                            0 routing violations after
touch-up                    24 cells swapped, setup +8.4 ps,      131 s
                            hold +5.2 ps
final, func                 setup +8.3 ps at SS, hold +5.2 ps     about 50 s a corner
                            at FF
final, shift                setup +233.7 ps at SS, hold +5.2 ps
                            at FF
==========================  ====================================  ====================

Sign-off
--------

``signoff run -j 4 signoff/fre_b0.toml --record`` on the final database ends::

    figures: ... power_mw=161.3 period_ns=0.8889 setup_slack_ns=0.008291
      hold_slack_ns=0.005159 timed_endpoints=56641 exceptions=18 ...
    SIGNOFF PASS fre_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in ps by mode and corner, from the run's ``report.json``:

=====  ========  ========  ========  ========  ========  ========
Mode   SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=====  ========  ========  ========  ========  ========  ========
func   +8.3      +18.4     +102.8    +9.6      +146.4    +5.2
shift  +233.7    +18.4     +436.0    +9.6      +548.8    +5.2
=====  ========  ========  ========  ========  ========  ========

The worst hold endpoint is ``u_export.rec_data_q[22]/SI`` at SS and
``u_export.rec_data_q[53]/SI`` at TT and FF, in both modes.

The worst shift hold at every corner is a chain link inside the record register,
which sits behind the peel gate and had no shift timing with the port form. It is
the same link as in ``func``, because ``func`` already times every clocked flop's
``SI`` pin. Against the figures of release 1.2 in ``runs/signoff.csv`` only
``timed_endpoints`` moved, from 56,468 to 56,641: the test enables of B0's 157 root
and salt gates and its 16 SRAM port gates, now timed from ``scan_en``. Every other
recorded figure is unchanged.

Nothing failed, so no ECO was needed.

The shift hold figure of the earlier flow
-----------------------------------------

Runs p15 and p17 gave B0 +2.6 ps of shift hold at FF, read by the flow with the port
form and the case analysis then moved to the ``SE`` pins. The same path, from
``scan_in[5]`` into ``u_salt2.g_word[131].word_q[22]``, now reads +5.7 ps on the same
database. The difference is the reference register of the port budgets. The shift
SDC measures every scan input from the register whose clock arrives nearest the
mean of its clock, and that choice is made when the SDC is read. With the port
form the gated flops had no clock at that moment, so the mean was taken over the
ungated flops only. A probe on this run's final database at FF, with extracted
parasitics, shows both choices:

====================================  ======================================  ==========  ============
SDC as read                           reference register                      its clock   slack of the
                                                                              (ps)        path (ps)
====================================  ======================================  ==========  ============
port form, case then moved to ``SE``  ``u_regs.new_flow_count_q[7]``          207.8       +2.6
``SE`` form (committed)               ``u_peel.closed_epoch_q[0]``            210.9       +5.7
====================================  ======================================  ==========  ============

So the +2.6 ps was measured against a budget reference that the port form had
biased early. With every flop clocked, the mean is taken over every register of the
clock, as in ``func``.

Checks on the final database
----------------------------

``make b0-shift-clocks-final`` rejects the port form (19,250 untimed endpoints and
18,730 pins behind clock gates without shift timing), then passes with the committed
SDC: 3 unconstrained endpoints, all of them reset synchronisers' first stages, and
12,337 gated flops with every pin timed.

``make handoff HANDOFF_DESIGN=fre_b0`` wrote B0's views, and every check passed after
rejecting its broken view. The shift SDC names 13,252 ``SE`` pins, and read back with
the netlist and SPEF it gives +233.74 ps of setup and +18.45 ps of hold at SS, and
+5.16 ps of hold at FF, as sign-off does. ``make handoff HANDOFF_DESIGN=fre_a1``
wrote A1's views from run p28's A1 database in the same way (13,251 ``SE`` pins,
shift +146.19 ps of setup and +24.57 ps of hold at SS, +8.33 ps of hold at FF, every
check passing), so A0, A1, B0 and C0 each have hand-off views with the new shift SDC.

B0's own checks that read the layout were run on this build, and each passes:
``make b0-repair`` (its before-and-after table, with 14 clock sinks over 60 ps at TT
before the repair and none after), ``b0-check``, ``b0-spares-final`` (2.94%),
``b0-scan-shift-final`` (16 chains), ``b0-targets`` (all 8, SRAM advance 80.3 to
115.7 ps at SS and 51.1 to 71.8 ps at FF on the routed database, as in run p17),
``b0-xcheck`` and ``b0-idle-power`` (9.40%). The floorplan, scan shift, target,
four-state and idle checks each rejected their cases first; the spare and repair
checks have no case in these targets. The checks on RTL alone (``b0-gates``,
``b0-gates-cases``, ``b0-formal``) and ``--release`` were not run, since no source
that they read changed.

The routed view of the final database is ``img/p29_b0_final.png``.
