p28: scan shift timed through the clock gates, A0, A1 and C0 signed off again
=============================================================================

Until this run ``constraints/fre_shift.sdc`` held ``scan_en`` at 1 at the port. The
constant reaches the test enable of every clock gate (the two root gates, the salt
word gates and, in B0 and C0, the sixteen SRAM port gates), and OpenSTA passes no
clock edge through a gate whose test enable is held at 1. So in shift every flop
behind a gate had no timing at all. Sign-off did not notice, because its
constrained check takes an endpoint as timed when some mode times it, and ``func``
times these flops. The flow's own timing scripts and the hand-off SDC writer had
each moved the case analysis to the scan flops' ``SE`` pins by themselves.

The shift SDC now holds the case analysis on the ``SE`` pin of every ``SDFH`` flop,
and times ``scan_en`` as a core clock input of 3 ns, like the other scan inputs, so
that the gates' test enables have their checks. The three work-arounds are gone.

The check
---------

``flow/shift_clocks.tcl`` (``make shift-clocks``) reads a database with the shift
SDC and fails on an unclocked register, on an unconstrained endpoint that is not a
reset synchroniser's first stage, or on a data or clock pin of a gated flop without
timing. On A0's placed database of this build:

==========================================  ======================  ===========
Figure                                      port form (the case)    ``SE`` form
==========================================  ======================  ===========
unconstrained endpoints                     18,076                  3
of them a reset synchroniser's first stage  3                       3
flops behind the 157 clock gates            12,337                  12,337
their pins without shift timing             17,563                  0
hold path into a salt word's ``SI``         none                    found
hold path into the record register's        none                    found
``SI``
==========================================  ======================  ===========

The case is ``tests/cases/shift_scan_enable_at_port.patch``, which puts the old
form back on a copy. CI runs the check on A0's placement; ``make signoff`` and
``make c0-signoff`` run it on each final database. ``signoff --early`` on A0's
placement passes ``constrained``, ``exceptions`` and ``sdc`` with the new file.

The build
---------

The databases do not read the shift SDC, so the build started from a clean clone of
commit 74544a9 and took commit 9815f41 (the new constraints) before its first final
timing: ``make revisions-a`` for A0 and A1 at 8 threads, ``make c0-final`` at 10
threads, and B0 to its global route at 6 threads. The routes took turns on the
route lock. Every stage figure that was read equals the release's: A0's global
route +5.4 ps after its repair, B0's +5.0 ps and C0's +5.3 ps, A0's route with 0
violations, A0's final setup +7.1 ps at SS and C0's +6.7 ps, C0's hold +0.3 ps at
FF.

Sign-off
--------

Each level's whole sign-off run with ``--record`` (``signoff run -j 4``), from the
clone at commit 9815f41. Slack in ps, setup and hold, from each run's
``report.json``:

=====  ========  ========  ========  ========  ========  ========  ========  ========  ============
Level  func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF  Verdict
       setup     hold      setup     hold      setup     hold      setup     hold
=====  ========  ========  ========  ========  ========  ========  ========  ========  ============
A0     +7.1      +24.6     +182.2    +8.1      +181.9    +24.6     +519.9    +8.1      PASS, 28
A1     +7.1      +24.6     +181.8    +8.3      +146.2    +24.6     +515.9    +8.3      PASS, 29
C0     +6.7      +22.1     +154.3    +0.3      +189.6    +18.6     +534.0    +0.3      PASS, 28
=====  ========  ========  ========  ========  ========  ========  ========  ========  ============

No shift figure fails, so no repair was needed. Shift hold equals ``func`` hold at FF
on every level, because ``func`` already times the ``SI`` pin of every clocked flop:
the worst shift path at FF in C0 is ``u_merge1.d_key_q[76]`` to ``u_merge1.u_cell_q[76]``,
the same as in ``func``. The paths that only shift has are those from the scan
inputs, whose minimum input delay is 0. In C0 the worst of them is the new worst
shift hold at SS, from ``scan_in[5]`` into ``u_salt2.g_word[146].word_q[20]``, a flop
behind a salt word's gate that the port form left untimed::

    Startpoint: scan_in[5] (input port clocked by core_clk)
    Endpoint: u_salt2.g_word[146].word_q[20]$_DFF_P_
     1   11.0   64.1   29.0  367.5 v scan_in[5] (in)
     1   15.9   81.5   54.4  421.9 v input7877/Y (BUFx2_ASAP7_75t_L)
                94.7   16.2  438.1 v u_salt2.g_word[146].word_q[20]$_DFF_P_/SI
    18.6 slack (flow's timing at SS, extracted parasitics)

Against the recorded figures of releases 1.1 and 1.4 in ``runs/signoff.csv``, only
the count of timed endpoints moved: +157 in A0 and A1 (the test enables of the 157
clock gates, now timed from ``scan_en``) and +173 in C0 (the same and its sixteen
SRAM port gates). Every other recorded figure is unchanged, and A1's frozen check
passes. ``make shift-clocks-final``, ``make a1-shift-clocks`` and ``make
c0-shift-clocks-final`` pass on the three final databases (12,337 gated flops, none
of their pins untimed), each after rejecting the case (18,073 untimed endpoints on
A0's and A1's, 19,250 on C0's). Their floorplan stage ran again for the changed
interface specification and gave the same database, so nothing after it ran.

``make handoff`` and ``make handoff HANDOFF_DESIGN=fre_c0`` then wrote A0's and C0's
views on this build, with each check passing after rejecting its broken view. The
written shift SDC names every scan flop's ``SE`` pin (13,251 in A0, 13,213 in C0),
and read back with the netlist and SPEF at SS it gives the database's figures: A0
setup +181.87 ps and hold +24.57 ps, C0 +189.62 ps and +18.71 ps (the register of
the port budgets is chosen once for the three corners there, so C0's hold differs
from sign-off's +18.6 ps). A1's and B0's views were not written.

B0 was not taken past its global route in this session, so B0 has not been signed
off with the new constraints. Its flow reading with the scan enable at the ``SE``
pins, which the new SDC now gives, was +2.6 ps of shift hold at FF (runs p15 and
p17).
