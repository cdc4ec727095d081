p7: supply grid, tree-order chains and hold classes, rebuilt to GDS
===================================================================

Run p7 rebuilt A0 from the RTL of commit 03ceb04 (registered key select copies in
each peel lane, and a write cell register that is zero unless a write follows) with
the flow of commit 138fc1b, and took it through GDS and a whole sign-off run. It
settled three things that every later run kept: the supply grid chosen in run p6,
scan chains stitched in the clock tree's leaf order, and the classes by which hold
buffers are counted. Run p8 and run p9 started from its routed database.

The figures below come from the run's stage logs, the hold class report of its
clock tree database (``build/fre/cts/hold_classes.txt``, which no later run has
rebuilt), its own checks and its sign-off log. The sign-off report (``report.json``)
of the run was overwritten by run p9, so the drop on VDD is taken from the run's
commit (008996f) and the sign-off figures from ``runs/signoff.csv`` as that commit
recorded them.

Supply grid
-----------

The grid is option C of run p6: core M5 and M6 straps at 5.4 um and M7 to M9 at
10.8 um, and over each SRAM M5 at 1.08 um and M6 and M7 at 4.32 um, up to M8. Each
SRAM's clock leaf buffer stands on the first core M5 strap past the halo. The
floorplan check found both rails on every layer they should use::

    VDD wires on M1 M2 M3 M5 M6 M7 M8 M9, 68208 instance pins
    VSS wires on M1 M2 M3 M5 M6 M7 M8 M9, 68208 instance pins

Sign-off passed both drop items. The IR check failed only on the two rows of
``signoff/pending`` that still held the drop of p4 and p5, and the rows were
removed::

    FAIL  ir           2 of 4 items passed, 1351 s
            fail pending/drop/VDD: nothing fails under the pending row fre:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row fre:ir:drop/VSS: remove the row

The worst drop on VDD was 1.10% at 211.08 mW (an estimate, since the SRAM view is
typical only), against 9.34% in p5 at 199.3 mW. The two powers come from different
windows of the workload, as run p6 explains. ``img/p7_drop_vdd.png`` maps the
sign-off drop, beside the flow's estimate for p5 in ``img/p5_drop_vdd.png``.

Scan chains in tree order
-------------------------

The 13,251 scan flops sit on 16 chains of 168 to 873 flops, 15 on ``core_clk`` and
one on ``ring_clk``, in the order in which the tree builder groups sinks into leaves.
Hold repair at the clock tree added 647 buffers (620 in p6, 6,270 in p4). The repair
after global route added 96 more, so the final database holds 743 hold buffers by
the target check's count of origins. The shift simulation on the final netlist passed
every chain::

    PASS chain 14 core_clk length 861 delay 861 inverted
    PASS chain 15 ring_clk length 168 delay 168 direct
    scan shift: 16 of 16 chains pass, 1073 core_clk and 368 ring_clk cycles, setup 16 s, build 126 s, simulation 0 s, total 142 s

Hold classes
------------

``flow/hold_classes.tcl`` sorts the clock tree's hold insertions by the path that
each one serves. It now keeps SRAM read data, SRAM inputs and the ring domain apart
from the paths between flops, so that a buffer on an SRAM or crossing path shows at
once. On p7's clock tree database (placement parasitics, paths and latencies at FF):

======================  ==========  =======  ========  ===============
Class                   Insertions  Buffers  Area um2  Check skew ps
======================  ==========  =======  ========  ===============
scan shift              238         275      20.0      20.9
SRAM read data          0           0        0         \-
SRAM inputs             0           0        0         \-
flop to flop            41          41       3.0       42.0
ring domain, crossings  0           0        0         \-
ports                   121         331      24.1      \-
total                   400         647      47.2
======================  ==========  =======  ========  ===============

By the clock that a pair of scan neighbours shares:

=======================  ======  ========  =======  ====================
Scan neighbours          Pairs   Buffered  Buffers  Skew p10 to p90 ps
=======================  ======  ========  =======  ====================
same leaf                10,281  0         0        -0.1 to 0.1
same branch, other leaf  2,798   168       183      -1.3 to 1.2
other branch             156     70        88       -7.8 to 7.8
=======================  ======  ========  =======  ====================

So 78% of neighbours share a leaf and need no buffer, and the shift buffers that
remain sit where a chain changes leaf or branch. The largest class is now the
ports, whose minimum input delays take chains of three buffers. No hold buffer
serves an SRAM pin or the ring domain.

Timing
------

Setup and hold of ``func`` at each stage, the worst of SS and FF (the flow's
figures up to the final stage):

======================================  ===========  ===========
Stage                                   Setup ps     Hold ps
======================================  ===========  ===========
placement (worst group, port inputs)    +10.4        \-
clock tree, placement parasitics        +7.8         +7.8
global route, before its repair         -203.2       -26.0
global route, after its repair          +5.4         +10.0
final, extracted parasitics             +7.1         +8.1
sign-off                                +7.1         +8.1
======================================  ===========  ===========

The SRAM clock advance came to 88.0 to 115.5 ps at SS and 51.7 to 74.6 ps at FF,
inside 50 to 150 ps at both corners (p5: 46.7 to 64.4 ps at FF).
The timing ECO found nothing to swap::

    before: setup 7.1 ps, hold 8.1 ps
    round 1: 0 paths under 5 ps, 0 cells swapped, setup 7.1 ps

Detailed routing took 7,526 s, and sign-off's routing check passed 6 of 6 items.

Sign-off
--------

The whole ``signoff run signoff/fre.toml`` ended::

    FAIL  electrical   7 of 13 items passed, 348 s
            fail slew/func/SS: 39 pins over; worst _57334_/C 0.3351 ns (at most 0.32), _57220_/C 0.3351 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 1256 s
            fail slew/func/TT: 67.745 ps (at most 60), u_salt1.g_word[123].word_q[18]$_DFF_P_/CLK; 2 of 13251 pins over
    PASS  drc          3 of 3 items passed, 1368 s
            note: 45083 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL fre (not signed off): 25 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every data slew miss is on one net, ``net6878``, which the placement repair buffer
``place6879`` (BUFx10) drives into 100 loads of the filter's forwarding select. The
net grew in routing past the 20% margin that repair keeps before routing. The two
clock pins hang on a salt word gate's leaf. Both misses went into
``signoff/pending``, and the post-route repair of runs p8 and p9 mended them.

The own checks passed the floorplan and chains, the spares (2,755 cells in 95
clusters, 2.94% of the cell area, the worst point 17.49 um from a cluster), scan
shift, the four-state run, idle power (10.29% of full load) and the 13 formal tasks.
The target check missed two of seven: utilisation 50.71% against 52% and 67,181
cells against the 65,000 planned then. Commit 3a59d02 then corrected the planned
size to 67,500 and reports utilisation at the fixed outline.

==================================  ======================  ======================
Figure                              p5                      p7
==================================  ======================  ======================
setup WNS at SS, sign-off           +0.6 ps                 +7.1 ps
hold WNS at FF, sign-off            +3.8 ps                 +8.1 ps
hold buffers                        6,270                   743 (647 at the tree)
static drop on VDD (estimate)       9.34%                   1.10%
SRAM clock advance at FF            46.7 to 64.4 ps (miss)  51.7 to 74.6 ps
data pins over 320 ps at SS         13, worst 358 ps        39 on one net, 335 ps
placed cells                        74,110                  67,181
cell area                           11,843.4 um2            11,032.8 um2
sign-off checks passed              27, OPEN                25, FAIL
==================================  ======================  ======================

What failed or went unchecked
-----------------------------

Slew on ``net6878`` at every corner and clock slew on two salt leaf pins at TT stayed
open until run p9. The drop on VSS of this run is not in any record that was kept,
and the final grid's figures for both rails are those of run p9 (1.10% on VDD and
1.07% on VSS). The hold classes were taken at the clock tree on placement parasitics
only, so the 96 buffers of the repair after global route are not classed. Sign-off's
DRC read 66 of the die's 330 windows, with 45,083 markers in the 18 rules that stock
blocks break, and judged none of them.
