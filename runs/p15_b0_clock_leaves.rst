p15: B0's long clock leaves, the touch-up after the repair, and B0's sign-off
=============================================================================

Run p15 starts from B0's timing ECO database of run p14 and runs the repair stage
with a new action for long clock leaves, a new touch-up stage after it, the final
stage and B0's whole sign-off (commits b5fc26e, d8e08b5, 1911ff1 and fd1f85f). The
stages up to the timing ECO are run p14's, built by commit ed5a3ce and unchanged.

Long clock leaves
-----------------

In run p14 six flops of one salt word leaf had 74.4 ps of clock slew at TT against
60, and the project's repair check counted 14 clock pins over 60 ps. The repair
stage had routed those leaves again, which did not shorten them. Read from
sign-off's TT parasitics, the salt word leaf carries 14.3 fF of wire and two
segments of about 750 ohm each, so its far sinks see the wire, not the driver. The
estimate at the clock tree (M5's resistance) had put the same leaf under 39 ps.

The repair stage now has a second action for such a leaf (``CLOCK_LONG_LEAF =
split``, which B0 sets). The sinks over the target that lie within 5 um of each
other get a new buffer of the leaf buffer's master at their centre, fed from the
leaf buffer's input. A first try stopped there::

    before: u_salt1.g_word\[129\].u_gate.u_cell/CLK 83.9 ps on clknet_2_0__leaf_core_clk_trunk_output: ...
    TT     clock sinks over 60 ps   14 to    0
    func_FF    hold  WNS      5.2 to     -6.5 ps
    shift_FF   hold  WNS      3.9 to     -6.5 ps

Fed from one level up, the salt word gate of word 129 lost its leaf wire's delay and
moved 40 ps early, which broke hold on the scan path out of its word. The split
now keeps each group's clock arrival at SS: every buffer between the leaf buffer's
input and the sinks counts as one ``CTS_DELAY_STEP`` (16 ps), and delay buffers make
up the rest::

    before: sinks of clknet_2_1__leaf_u_salt1.g_word\[124\].u_gate.gated_clk at 448.1 ps at SS, its leaf buffer's input at 402.4 ps, 2 delay buffers
    before: sinks of clknet_leaf_24_core_clk_trunk_output at 335.5 ps at SS, its leaf buffer's input at 265.8 ps, 3 delay buffers
    before: sinks of clknet_1_1_0_sram_clock at 202.1 ps at SS, its leaf buffer's input at 154.1 ps, 2 delay buffers
    changed: 24 cells, 33 nets
    after: 0 routing violations

Seven groups were split (the six flops of word 124, four salt word gates, and merge
unit 2's port gates in two groups, one per macro column) with 24 buffers. The
repair's route took 1,466 s. Every clock sink then stays under 60 ps at TT, but the
rounding to whole delay steps still took shift hold at FF from 3.9 to -1.7 ps, on
``scan_in[5]`` into salt word 131, against a reference register that the new
arrivals had changed.

Touch-up after the repair
-------------------------

A new stage (``build/*/hold/``) chooses threshold swaps on the repair's extraction,
in the functional mode with the shift mode's scan input check added, as the clock
tree stage's hold repair does, and applies them on the repaired database. A0 and A1
were released without it and keep that (``HOLD_TOUCH_UP = 0`` copies the repaired
database). Its first part serves the SRAM clock advance. On the extracted database
merge unit 2's SRAM clock pins lay as little as 39.9 ps ahead of the mean register
latency at FF before the repair (run p14's database, read in a scratch session) and
42.1 to 48.4 ps after it, under the plan's 50 ps. The clock tree's report, which
``make b0-targets`` reads, had given 59.0 to 71.6 ps. The clock cells that serve
only such pins take their faster twins::

    advance round 1: 12 pins under 55 ps at FF, 22 clock cells swapped, advance at FF now 51.1 to 71.8 ps
    advance round 2: 8 pins under 55 ps at FF, no swap kept
    advance at SS: 80.3 to 115.7 ps over 40 pins
    advance at FF: 51.1 to 71.8 ps over 40 pins
    round 1: input7981 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_salt2.g_word[131].word_q[22]$_DFF_P_/SI
    round 1: u_regs.salt_data_q\[29\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_salt_filter.g_word[24].word_q[29]$_DFF_P_/D
    after: setup 8.4 ps, hold 5.2 ps, 24 cells swapped

The 22 clock cells are merge unit 2's twelve SRAM leaf buffers (LVT to SLVT), its
four port gates (RVT to LVT) and the two split buffers with their four delay buffers
(LVT to SLVT). The second round kept no swap. A scratch session on
the final database read the advance again: 80.3 to 115.7 ps at SS and 51.1 to 71.8
ps at FF over the 40 pins. The repair check then reads:

==========  =====  ==============  =================
Case        Check  Before repair   After touch-up
==========  =====  ==============  =================
func SS     setup  +8.4            +8.3
func FF     hold   +5.2            +5.2
shift FF    hold   +3.9            +2.6
TT clocks   sinks  14 over 60 ps   0 over 60 ps
==========  =====  ==============  =================

Timing at the final stage
-------------------------

Worst setup slack and the largest slew on that path at SS by path group, on the
extracted database of the final stage, in ps:

==============  ===============  ===============
Group           p14 final        p15 final
==============  ===============  ===============
merge loop      69.7 (156.2)     69.7 (156.2)
SRAM read       68.5 (162.8)     83.9 (153.8)
hash            13.5 (180.7)     13.6 (180.8)
gate enables    34.5 (146.5)     40.5 (146.5)
port inputs     9.4 (203.3)      8.3 (202.8)
port outputs    195.2 (68.7)     196.6 (68.7)
worst           8.4              8.3
hold, FF        5.2 (shift 3.9)  5.2 (shift 2.6)
==============  ===============  ===============

The SRAM read paths gain 15 ps from merge unit 2's earlier clock.

Sign-off
--------

The first whole run on the new final database (before the touch-up's advance part,
``--record``) failed one item only: ``nothing fails under the pending row
fre_b0:clocks:slew/*: remove the row``. Both B0 rows were then taken out of
``signoff/pending``, which is empty again, and the advance part of the touch-up
was added. On its database, ``signoff run signoff/fre_b0.toml --record`` (-j 7,
1,022 s)::

    PASS  clocks       16 of 16 items passed, 502 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fre_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then ``--release``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fre_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +8.291 ps and hold +5.159 ps, the largest clock slew at a register at TT 41.2
ps (0 of 13,252 pins over 60), IR drop 1.44%, coverage 99.65% of lines and 98.71% of
branches, mutants 30 of 30 (control 19 of 20). Full-load power is 161.30 mW:
37.17 mW of cells, 74.13 mW of the SRAM view and the specification's 50 mW (run
p14: 37.00, 74.13 and 50). A run with ``--record`` and ``--release`` together ends
``SIGNOFF ERROR``, since a release compares its figures with the record.

Own checks and hand-off
-----------------------

On the final database: ``make b0-repair`` passes (the table above), ``make
b0-check`` passes, ``make b0-spares-final`` passes (2.94%, worst point 17.49 um from
a cluster, no spare used), ``make b0-scan-shift-final`` passes 16 of 16 chains,
``make b0-targets`` meets all 6 (67,142 cells, SLVT 12.7%; the SRAM advance there is
the clock tree's, 86.9 to 115.1 ps at SS and 59.0 to 71.6 at FF), ``make b0-xcheck``
passes, and ``make b0-idle-power`` gives 4.664 mW idle against 49.596 mW at full
load, 9.40% (limit 15%), with 2.58 mW of the SRAM view left out. ``b0-gates``,
``b0-gates-cases`` and ``b0-formal`` read only the sources, which did not change
since run p14, and were not run again. ``make handoff HANDOFF_DESIGN=fre_b0`` wrote
every view from the new final database, and each check passes and rejects its
broken view. The picture is ``img/p15_b0_floorplan.png``.

Sign-off's DRC check alone (``--only drc``, ``-j 4``) on the new GDS with seeds 21
to 23 passed its three items in each draw, with no marker in a rule that sign-off
judges. The database differs from run p14's by 24 clock buffers, their routes and
24 threshold swaps, and the markers moved by no more than six a draw, all in rules
that sign-off does not judge:

=====  ======================  ======================================================
Seed   Total (p14)             Rules that changed, p15 (p14)
=====  ======================  ======================================================
21     44,803 (44,797)         M4.S.5 637 (635), V5.M6.AUX.2 2,919 (2,915)
22     44,845 (44,843)         M4.S.5 743 (741), M5.S.5 50 (52), V5.M6.AUX.2 2,731
                               (2,729)
23     45,743 (45,741)         M4.S.5 805 (801), M5.S.5 82 (84)
=====  ======================  ======================================================

So the comparison with A0's windows in run p14's record stands.

Not run
-------

A clean ``make signoff`` of B0 was not run with these scripts: B0's stages up to the
timing ECO are run p14's, built by commit ed5a3ce. ``make b0-targets`` still reads
the SRAM advance from the clock tree's report, not from the final database.
