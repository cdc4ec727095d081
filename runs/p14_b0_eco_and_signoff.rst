p14: B0's timing ECO, repair and first sign-off
===============================================

Run p14 takes B0's detailed route of run p13 (commit ed5a3ce, 6 threads) and runs
the timing ECO, the repair stage and the final stage again with the corrected
scripts (commits 12ee1df and 21bcd96), then B0's whole sign-off, its own checks,
its hand-off views and three more DRC draws. The stages before the ECO are run
p13's, whose figures equal run p12's.

Timing ECO
----------

Run p13 showed that ``flow/eco.tcl`` undid every swap while one scan path elsewhere
missed hold, and took only failing paths, since its margin was converted twice.
The script now undoes a swap only if it makes the worst hold slack or the total of
the hold misses worse than before it, gives ``find_timing_paths`` its margin in ps,
and has a second loop for hold: a data cell on a path with less than
``ECO_HOLD_MARGIN`` (5 ps) of hold slack takes its slower twin where that improves
the path and setup stays above its margin. The margin is the one that flat timing
at the chip asks of a block. A0's ECO sees no path under either margin (setup
+7.1 ps, hold +8.1 ps in release 1.1), so its swaps stay as they were; A0 was not
built again in this run to show it::

    before: setup -19.9 ps, hold -0.2 ps
    round 1: 33 paths under 5 ps, 75 cells swapped, setup 8.4 ps
    round 2: 0 paths under 5 ps, 0 cells swapped, setup 8.4 ps
    hold round 1: 2 endpoints under 5 ps, 2 cells swapped, hold 5.2 ps
    after: setup 8.4 ps, hold 5.2 ps, 75 cells swapped for setup, 2 for hold

The setup swaps are the 32 record register selects of ``u_export`` (34 flops
``SDFHx1`` and 32 ``OAI22x1`` to SLVT), 4 ``XNOR2x2`` and 5 buffers. The hold swaps
take two scan flops from LVT to RVT: ``u_salt0.g_word[100].word_q[27]`` and the
spare flop ``spare_c00_sdfh_0``, each the source of a scan path into a salt word.

Repair stage
------------

The repair's detailed route then aborted as the router read its guides::

    [WARNING DRT-0215] Pin u_salt0.g_word\[100\].word_q\[27\]$_DFF_P_/QN not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net _03859_
    stl_vector.h:1149: ... std::unique_ptr<drt::frPinAccess> ...
    drt::io::GuideProcessor::coverPins(...)

B0 is the first database that reaches the repair with ECO swaps. A swapped cell
keeps the pin access index of its routed master, and the new master's list may be
shorter (``SDFHx1_ASAP7_75t_SL`` has one set, the swapped flop index 3). The ECO's
swap list now also names each cell's routed master, and the repair puts those
masters back for its route and the ECO's after it, since the flavours share their
pins. The second repair ran (1,523 s, 14 violations after the first pass, none
after the second), with 5 nets and no cell changed.

Timing at the final stage
-------------------------

Worst setup slack and the largest slew on that path at SS by path group, on the
extracted database of the final stage, against run p13's final database (the old
ECO, no swaps), in ps:

==============  ===============  ===============
Group           p13 final        p14 final
==============  ===============  ===============
merge loop      69.7 (156.2)     69.7 (156.2)
SRAM read       68.5 (162.8)     68.5 (162.8)
hash            4.3 (236.7)      13.5 (180.7)
gate enables    34.5 (146.5)     34.5 (146.5)
port inputs     -18.7 (197.6)    9.4 (203.3)
port outputs    194.7 (68.7)     195.2 (68.7)
worst           -18.7            8.4
hold, FF        -0.7             5.2 (shift 3.9)
==============  ===============  ===============

The worst setup path (+8.4 ps) runs from the merge unit's set register
``u_merge0.r_set_q`` (fanout 107) into ``d_cell_q[64]``. The gate enables keep 34.5
ps at SS and 416.5 ps at FF. Sign-off reads the same figures: setup +8.399 ps and
hold +5.159 ps.

Sign-off
--------

``signoff run signoff/fre_b0.toml --record`` (1,019 s, 8 cores)::

    PASS  power        4 of 4 items passed, 574 s
    FAIL  clocks       14 of 16 items passed, 591 s
            fail slew/func/TT: 74.371 ps (at most 60), u_salt1.g_word[124].word_q[10]$_DFF_P_/CLK; 6 of 13252 pins over
            fail slew/shift/TT: 74.371 ps (at most 60), u_salt1.g_word[124].word_q[10]$_DFF_P_/CLK; 6 of 13252 pins over
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fre_b0 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: bench (16 items), coverage (99.65% of lines, 98.71% of
branches), mutants (100%, control 95%), equivalence, gate-level simulation,
crossings, slack, electrical, routing, DRC, LVS, IR drop (1.44%) and the goal of
at most 190 mW. The six pins over the limit are the flops of salt word 124 of slice
1 on one leaf, ``clknet_2_1__leaf_u_salt1.g_word[124].u_gate.gated_clk`` (a
``BUFx12f`` at 78.3 um driving 8 sinks out to 104.2 um). The repair stage routed
that leaf again and took it from 76.6 to 74.4 ps only. A timing session on the
final database with a ``BUFx24`` in the driver's place gave 71.9 ps, so the slew
comes from the leaf's wire, not its driver. The project's own repair check reads
14 pins over 60 ps, the six above and the clock pins of eight gates that sign-off
does not count (four salt word gates of slice 1 and the four port gates of merge
unit 2, 72.8 to 84.9 ps). The fix is in the clock-tree stage, a leaf buffer by
the far sinks of such a leaf, and needs B0 to be built again from its clock tree,
so it is not in this run. Both misses stand in ``signoff/pending``. A run of the
``clocks`` check alone with those rows then ends ``open: clocks``. The release run
was not made, since an open item fails it.

Power
-----

=========================================  ==========  ==========
Full-load window, sign-off (mW)            A0 (p6)     B0 (p14)
=========================================  ==========  ==========
standard cells                             37.15       37.00
SRAM view                                  123.93      74.13
the specification's 2.5 mW per SRAM        50.0        50.0
total (``power_mw``)                       211.08      161.13
=========================================  ==========  ==========

Of B0's cells, sign-off's split gives 12.63 mW to the clock network, 14.01 mW to
registers and 10.36 mW to logic. Cell leakage at TT is 0.16 mW (2.74 mW with the
SRAM view's), so threshold recovery has little to give, and B0's cells draw what
A0's do. No cell recovery was made. The plan's estimate was 163 mW.

The project's idle script on the final database (TT, RTL activity, typical-only
SRAM view, so estimates), with A0's final database of run p9:

==============  ==========  ==========  ==========  ==========
Window (mW)     A0 cells    A0 SRAMs    B0 cells    B0 SRAMs
==============  ==========  ==========  ==========  ==========
full load       49.54       123.64      49.43       73.84
idle            5.10        123.63      4.51        2.58
idle total      128.7                   7.09
==============  ==========  ==========  ==========  ==========

B0's cells' idle ratio is 9.12% (limit 15%); no clock gate pin toggles in the idle
window. With the specification's 50 mW the idle totals are 178.7 mW for A0 and
57.1 mW for B0.

Own checks and hand-off
-----------------------

On the final database: ``make b0-check`` passes (utilisation 50.7%), ``make
b0-spares-final`` passes (2,755 spare cells, 2.94% of 11,034 um2, worst point 17.49
um from a cluster), ``make b0-scan-shift-final`` passes 16 of 16 chains, ``make
b0-targets`` meets all 6 (67,118 cells, SLVT 12.7%, SRAM advance 86.9 to 115.1 ps
at SS and 59.0 to 71.6 at FF), ``make b0-xcheck`` and ``make b0-idle-power`` pass,
and ``make b0-gates``, ``b0-gates-cases`` and ``b0-formal`` (16 of 16 tasks) pass
on the sources. ``make b0-repair`` fails on the 14 clock pins above. ``make handoff
HANDOFF_DESIGN=fre_b0`` writes every view and each check passes and rejects its
broken view. The picture is ``img/p14_b0_floorplan.png``.

DRC on more draws
-----------------

Sign-off's DRC check alone on B0's final GDS with seeds 21 to 23 (``-j 4``, 642 to
675 s each) passed its three items in every draw, with no marker in a rule that
sign-off judges. The draws read the same windows as A0's of run p10, whose counts
stand after the slash (the default draw from the whole run):

================  ===============  ===============  ===============  ===============
Rule              default          seed 21          seed 22          seed 23
================  ===============  ===============  ===============  ===============
GATE.ACTIVE.S.4   1 / 0            2 / 1            1 / 0            0 / 0
GATE.S.1          0 / 11           0 / 0            0 / 0            0 / 0
LIG.LISD.S.7      198 / 196        192 / 218        162 / 168        144 / 152
LIG.S.4-5         3,828 / 3,729    3,274 / 3,320    3,354 / 3,350    3,730 / 3,602
M1.S.2            3,910 / 3,813    3,459 / 3,515    3,460 / 3,480    3,869 / 3,751
M1.S.4-5          0 / 0            0 / 1            0 / 1            0 / 0
M1.S.6            89 / 95          81 / 71          69 / 83          78 / 88
M4.S.3            17 / 16          14 / 9           28 / 14          26 / 19
M4.S.4            15 / 14          10 / 7           18 / 12          18 / 11
M4.S.5            803 / 835        635 / 607        741 / 633        801 / 761
M5.S.5            48 / 71          50 / 51          52 / 52          84 / 64
M8.S.8            13 / 13          13 / 13          13 / 13          13 / 13
M9.S.8            18 / 19          17 / 17          18 / 18          19 / 19
V0.S.1            120 / 99         103 / 99         84 / 86          87 / 75
V1.S.4            719 / 646        599 / 603        591 / 599        676 / 622
V2.M3.AUX.2       3,585 / 3,733    3,697 / 3,802    3,985 / 4,028    3,834 / 3,812
V4.M5.AUX.2       7,170 / 7,484    7,394 / 7,604    7,970 / 8,056    7,668 / 7,624
V5.M6.AUX.2       3,015 / 2,836    2,915 / 2,512    2,729 / 2,752    3,120 / 2,865
V6.M7.AUX.2       6,446 / 5,988    6,291 / 6,025    6,085 / 6,029    6,322 / 6,320
V7.M8.AUX.2       16,415 / 15,484  16,051 / 15,715  15,483 / 15,490  15,252 / 15,329
total             46,410 / 45,082  44,797 / 44,190  44,843 / 44,864  45,741 / 45,127
================  ===============  ===============  ===============  ===============

B0 is a new layout, so its markers differ from A0's window by window. The totals
stay within 3% of A0's in every draw, and no rule appears in B0 that A0 does not
have. Counts were not compared place by place.

Not run
-------

A0 and A1 were not built again with the new ECO and repair scripts. B0's release
run and a clean ``make signoff`` of the three revisions were not run.
