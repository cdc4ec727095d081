p19: C0's first build to sign-off
==================================

Run p19 builds C0 from try 5 of run p18 (commit d339199 for every stage script and
setting) through the detailed route, the timing ECO, the repair, the touch-up and
the final stage in C0's build folder at 10 threads, and runs the whole sign-off and
the own checks on it. Run p20 builds the same from a clean clone by ``make
c0-signoff``, and its detailed route equals this one's byte for byte.

Stages
------

=====================  ========  ===================================================
Stage                  Time (s)  Result
=====================  ========  ===================================================
placement              318       every group at least +30.8 ps (ideal clocks)
clock tree             256       +5.4 ps; SRAM advance 98.9 to 129.8 ps at SS, 67.5
                                 to 78.8 ps at FF
global route           550       31.7% of the resources, no overflow; -251.8 ps
                                 before its repair, -3.3 ps (one endpoint) after,
                                 hold +10.0 ps
detailed route         3,085     0 violations after 6 iterations, 556,388 um
timing ECO             176       -18.8 to +5.9 ps with 183 swaps, hold -4.6 to
                                 +5.0 ps with 86
repair                 4,247     21 cells and 36 nets changed, 0 violations with the
                                 clock rules kept on; 27 clock sinks over 60 ps at
                                 TT to none; about 2,700 s of the time was spent
                                 waiting for the route lock
touch-up               179       30 clock cells faster for the SRAM advance at FF, 2
                                 hold swaps, hold +1.1 to +5.5 ps
final                  38        setup +6.7 ps, hold +5.5 ps at SS, +6.1 ps at FF
=====================  ========  ===================================================

Run p20's detailed route held the route lock while this repair waited.

Timing by path group
--------------------

Worst setup slack at SS in ps (``timing_func_SS.groups.txt`` of each stage), against
B0's of run p17:

==================  ======  ======  ======  ======  ======  ======
Group               C0                      B0
------------------  ----------------------  ----------------------
\                   clock   global  final   clock   global  final
                    tree    route           tree    route
==================  ======  ======  ======  ======  ======  ======
merge loop          131.7   63.2    92.4    73.2    53.0    69.7
SRAM read           95.4    9.5     67.5    95.9    68.6    83.9
hash                5.4     -3.3    6.7     21.2    7.7     13.6
gate enables        24.8    9.1     43.1    19.8    9.8     40.5
port inputs         11.3    6.3     22.6    14.5    8.0     8.3
port outputs        167.9   166.1   178.3   178.6   163.2   196.6
==================  ======  ======  ======  ======  ======  ======

Three groups end with less margin than B0's. The hash group (+6.7 against +13.6) is
the one that the denser outline costs: the placer holds the channels at 55 to 57%
and fills the strips to 71 to 78% at the end, so part of each slice's hash tree
sits in the strips beside its channel, and the key wires to it are longer. The SRAM
read group (+67.5 against +83.9) starts at the macros of merge unit 2, whose port
gate clocks were split by the repair (below), so their clock arrives later at SS.
The port outputs keep some 180 ps, and the smaller block costs them 18 ps of wire to
the east edge.

The port inputs end at +22.6 ps with 154.0 ps of slew, against B0's +8.3 ps and
202.8 ps. B0's worst path, ``desc_flags[0]`` to ``i0_first_q``, keeps +81.4 ps, the
epoch pulse +53.0 ps and ``desc_valid`` +89.2 ps. The worst is now ``rec_ready`` at
the east edge to ``u_ingress.peel_busy_q``, which the register block has put at the
west edge, through the end-of-peel term: 440 ps of input delay, the width of the
block, and a capture clock 72 ps ahead of the budgets' mean register latency.

Clock tree after the route
--------------------------

The global route left ``clknet_1_1_0_sram_clock``, which feeds the port gates of
merge units 1 and 2 without a non-default rule, at 28.3 fF (B0 19.1 fF), and the
gate clock pins of merge unit 2 read 153.0 to 158.6 ps of slew at TT. The repair
gave each of those four gates a buffer of its own behind four delay buffers, which
keep the arrival that the slow wire had at SS, and split or moved 23 more sinks. The
touch-up then took the clock cells above the twelve SRAM pins under 55 ps of
advance at FF to faster twins in two rounds (47.4 and then 49.9 ps), and a third
round found no cell left to speed up. So the final database holds 49.9 ps at FF on
the read clocks of ``u_merge2.u_ram_a2`` and ``u_merge2.u_ram_b0`` (88.3 to 128.5 ps at
SS), 0.1 ps under the plan's 50 ps, and ``make c0-targets`` fails on
``sram_advance_routed_FF``. Sign-off's hold at the macro pins passes at FF. The
delay buffers of a split keep the old arrival at SS, which suits a register leaf
but not an SRAM port gate, whose window is set by the advance. One fewer delay
buffer on those two splits would give about 10 ps more at FF. That is a change to
the shared repair script, and it is not made here.

Clock rules
-----------

``make c0-clock-rules`` reads ``clock rules: 0 of 330 nets with a rule are narrower
or closer than it allows`` on both the route and the repair databases. The repair
route kept the rules on every net and relaxed them below M4 (``route: non-default
rules kept on 330 nets, 161 rules at the layer's own width and spacing below routing
level 4 for the route``), and it ended with no violation after four iterations (262,
3, 2, 0), against B0's 111, 5, 2, 0 with the rules off.

Regions at the end
------------------

==============  =========  ===========  ===========
Region          Plan       Placement    Final
==============  =========  ===========  ===========
west strip      64%        71%          78%
channel 0       69%        54%          57%
channel 1       68%        53%          57%
channel 2       62%        51%          55%
east strip      47%        68%          71%
north strip     57%        70%          76%
south strip     81%        70%          76%
==============  =========  ===========  ===========

Sign-off
--------

The whole ``signoff run signoff/fre_c0.toml`` on this database passes every check
but ``record``, which fails because ``runs/signoff.csv`` has no row for ``fre_c0``
yet (28 passed; frozen, rebuilt, antenna, levels and faults not applicable). Its
figures: die 26,613 um\ :sup:`2`, core 25,194 um\ :sup:`2`, cells 11,053
um\ :sup:`2`, wire 556,003 um, power 161.50 mW (37.41 mW of cells, 74.09 mW of the
SRAM view, the specification's 50 mW; an estimate on the SRAM's typical-only view),
setup +6.7 ps, hold +5.5 ps, static drop 1.36%, clock slew 30.4 ps, DRC on 56 of
280 windows with no judged marker. The run with ``--record`` then ended ``SIGNOFF
PASS fre_c0: 28 passed`` and wrote the figures to ``runs/signoff.csv``, and the run
with ``--release`` ended ``SIGNOFF PASS fre_c0: 29 passed``, its record check finding
22 of 22 figures equal.

DRC, three more draws
---------------------

Sign-off's DRC check alone (``--only drc``, ``-j 4``) with seeds 21 to 23 passed its
three items in each draw, with no marker in a rule that sign-off judges. C0's die
has 280 windows and each draw reads 56, where B0's had 330 and read 66, so the
totals compare per window: about 680 markers a window in both. Against B0's draws
of run p15 with the same seeds, the rules that moved most:

=====  ================  ========================================================
Seed   Total C0 (B0)     Rules, C0 (B0)
=====  ================  ========================================================
21     38,978 (44,803)   M4.S.5 843 (637), V5.M6.AUX.2 3,477 (2,919), GATE.S.1
                         22 (0)
22     38,355 (44,845)   M4.S.5 1,064 (743), V5.M6.AUX.2 3,440 (2,731), GATE.S.1
                         22 (0)
23     37,469 (45,743)   M4.S.5 918 (805), V5.M6.AUX.2 3,470 (3,120), GATE.S.1
                         33 (0)
=====  ================  ========================================================

M4 spacing and the M5 to M6 vias rise with the denser routing, and ``GATE.S.1``
(poly spacing between cells) appears in C0 and not in B0's draws. All three are
classes that stock blocks break too and sign-off does not judge. Where the
``GATE.S.1`` markers come from was not traced.
