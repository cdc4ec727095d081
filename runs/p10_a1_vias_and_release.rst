p10: A1's via feet moved into their pins, and the checks of release 1.1
=======================================================================

Run p10 keeps A0 as run p9 built it and makes A1 again on A0's final database with
a new last step of the ECO route, which moves every new V1 via whose M1 foot stands
out of its pin. It also adds A1's idle power and scan shift to ``make signoff``,
runs sign-off's DRC and mutants on more draws, and repeats both whole sign-off runs
with the testbench of this release.

A1's via feet
-------------

In run p9 the A1 route (``flow/a1_eco_route.tcl``) left 33 new V1 vias whose M1
foot stood out of the pin, so the layer comparison found 33 new M1 shapes. The
router reaches a pin only at the one access point that A0's database keeps for each
cell pattern, and moving those points stopped the router (run p9). Run p10 leaves
the router as it is and moves the vias after the route, on the routed database
(``flow/a1_via_slide.py``, a step of ``make a1-eco``):

- A via moves along its own M2 track to the pin's upright strip, where the whole
  foot lies inside the pin, or onto a place where A0 had its own via and foot. A
  piece of M2 on the same track joins it to where it was.
- Where the track is blocked near the strip, the via goes to the strip on a track
  nearby, and M2 on that track joins it to the net's M3 above the old via, through a
  new V2. Where that M3 does not reach the track, a short M3 piece and a V2 onto the
  old M2 are added on a free M3 track over the old M2.
- A move is made only where the new cuts and metal keep the kit's spacing (M2 and
  M3 18 nm at the side and 31 nm end to end, 20 nm corner to corner, cuts 18 nm
  facing and 30 nm corner to corner) to every shape within 0.4 um. On another
  track, a corner counts as too near when it is under 20 nm in both directions,
  as the router's rule has it.
- Where only a router's minimum-area patch of another net's via landing is in the
  way, the patch goes to the other end of that landing, if it keeps its own
  spacing there.

The route of run p10 is the same as that of run p9 (126 violations after the first
pass, 0 after the second, 33 feet out of their pins), and the new step moved all 33::

    a1 via slide: 33 new V1 vias with a foot out of their pin
    a1 via slide: net1533 VIA12 moved from 4509 76995 to 4545 76995 on wire1533/Y
    a1 via slide: a1_valid VIA12 moved from 47565 95625 to 47574 95625 on spare_c19_and2_0/Y
    a1 via slide: _00102_ VIA12 moved from 122625 137007 to 122607 137043 on _81717_/B, joined on M2
                  to a new V2 at 122625 137043 and M3 from the old track with a V2 onto its old M2
    a1 via slide: a1_status_access VIA12 moved from 121617 134271 to 121635 134307 on
                  spare_status_nor2_1/Y, joined on M2 to a new V2 at 121617 134307 and M3 from the old track
    a1 via slide: 33 vias moved into their pins, 0 stay out

Thirty-one vias moved along their own track, by 1 to 126 nm, and ``net1533``'s went
back onto the place of A0's own via. Two took another track: on ``_81717_/B`` and
``spare_status_nor2_1/Y`` the strip on the via's track lay 26 nm from another net's
line end, against 31 nm end to end.

The first whole sign-off of this A1 failed one routing rule, which the router's own
checker reports and the kit's deck does not::

    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 ...: _51300_ and a1_status_access at 121.657 134.289 um

The via of ``a1_status_access`` had gone to the next track, 17 nm by 18 nm from a
minimum-area patch of ``_51300_`` (``RECT [-23, -9, 0, 9]`` on its V1 and V2
landing). The step had not seen the patch, since odb's path iterator leaves out the
router's patches, and it judged corners by their straight-line distance (24.8 nm).
The step now reads patches from the wire's codes and judges corners on another
track as the router does, which left this via with no place, so the patch now goes
to the other end of ``_51300_``'s landing::

    a1 via slide: the M2 patch of _51300_ at (121689, 134271) goes to the other end of its landing
    a1 via slide: 33 vias moved into their pins, 0 stay out

The moves are otherwise the same as before.

Before the flow ran it, the step was tried on run p9's routed database, and the kit's
DRC deck (``asap7.lydrc`` of the platform) was run on 3 x 3 um windows of A0's and
A1's GDS around each of the 33 moved vias. Within 1.4 um of each via, A1 had no
marker that A0 lacks, except one ``V5.M6.AUX.2`` above ``net1533`` that the route
had drawn (see below). The layer comparison of that GDS passed. This was a scratch
check for the choice of the step and is not part of the flow, since sign-off's DRC
judges the layout.

New vias from M5 to M6
----------------------

The kit's deck flags every V5 (``V5.M6.AUX.2`` looks for the M6 enclosure on the
wrong pair of edges), and A0's default draw holds 2,836 such markers. A1 adds a
V5 wherever its route takes a changed net onto M6. The route script now counts
them against A0's::

    a1 route: 12 new vias from M5 to M6

They lie on the three long nets that A1 routes again, ``desc_flags[0]`` (4),
``net1533`` (6) and ``net5598`` (2). One attempt to keep these nets on M2 to M5 was
run: their guides on M6 and M7 were moved down to M4 and M5 before the route. The
router then went onto M6 anyway, outside its guides, and drew 16 new vias from M5
to M6 instead of 12, so the attempt was taken out again. Sign-off does not judge
this rule class, but A1 holds markers of it that A0 does not, and this stays open
(see the README).

A1's own checks
---------------

``make signoff`` now runs A1's idle power and scan shift as well (``make
a1-idle-power a1-scan-shift``). The idle power check takes its activity from A1's RTL
and testbench (``eco/design_a1.json``, the workload run with ``+stepping=a1``) and
times A1's final database. A1's flop is a spare that A0 already placed on a chain,
so the shift runs through A0's chain map on A1's netlist. On A1's final database of
run p10, every own check passes::

    layer comparison passed      (19/0 M1 drawing: 0 shapes changed; V1 and up only)
    layer_compare.py rejects an A1 GDS with one cell moved by one site
    spare check passed           (21 gates and 1 flop used, 2.94%, 17.49 um to cluster c61)
    PASS idle power 10.29% of full load        (idle 5.096 mW, full load 49.536 mW)
    scan shift: 16 of 16 chains pass, 1073 core_clk and 368 ring_clk cycles
    CASE a1_sticky same_edge PASS              (and both bad copies rejected)

The flow's timing of A1 on its extracted parasitics is the same as run p9's: setup
+7.1 ps at SS and hold +8.3 ps at FF in ``func``.

Mutants on more draws
---------------------

Sign-off's mutant check passes on every draw, but draws 11 and 13 left ten survivors
and draws 14 and 15 seven more. Each now has a test, a proof in ``make formal`` or a
written argument (``formal/README.rst``). Seven were killed by new tests: the pass
limit read back after other writes, writes to unused salt words with the encoder on,
the first record's edge after a pulse under full-rate traffic and after an idle
pulse (two new rules in the interface specification, as the RTL behaves), and the
first read after a reset. Six are proved equivalent under the interface's
assumptions: the encoder-active term, the resets of the I0 and I1 valids (under the
minimum reset length) and three handshake mutants (under the clock ratio). Four rest
on arguments. Each draw's last result:

=========  =========  ================  ===================  =============================
Draw       Bench      All (bar 85%)     Control (bar 70%)    Survivors left
=========  =========  ================  ===================  =============================
default    312232f    30 of 30          19 of 20             salt data load (proved)
11         e47e2ca    29 of 30          19 of 20             encoder-active term, I0 valid
                                                             reset (both proved)
12         5563dc4    30 of 30          20 of 20             none
13         e47e2ca    29 of 30          19 of 20             filter hash constant, table
                                                             select (arguments)
14         312232f    29 of 30          18 of 20             CDC address load, two CDC
                                                             starts (proved), I1 valid
                                                             reset (proved)
15         312232f    29 of 30          18 of 20             counter bit 26, CDC arm,
                                                             CDC start (one proved, two
                                                             arguments)
=========  =========  ================  ===================  =============================

Sign-off still counts a survivor that ``make formal`` proves, since its own proof
gives up after about a minute. ``make formal`` passes 14 of 14 tasks, and each new
proof rejects its bad case (a one-edge reset, the merge term dropped, the data copy
loaded at any ring edge). The testbench's runs take 25.8 s together in sign-off's
bench.

Sign-off DRC on more draws
--------------------------

On ASAP7, sign-off's DRC runs the flow's KLayout deck on a sample of the die's
10 um windows, 66 of 330, and the run's seed draws the sample. The whole run of p9
read the default draw. We ran the DRC check alone on A0's final GDS with three more
seeds, one run at a time::

    signoff run signoff/fre.toml --only drc --seed 21 -j 4 --out build/signoff_drc_a0_s21
    signoff run signoff/fre.toml --only drc --seed 22 -j 4 --out build/signoff_drc_a0_s22
    signoff run signoff/fre.toml --only drc --seed 23 -j 4 --out build/signoff_drc_a0_s23

Each run read the same GDS and database as the whole run of p9 (the hashes in each
``report.json`` agree) and took about 20 minutes. Seed 21 ended as follows, and the
other two alike::

    PASS  drc          3 of 3 items passed, 1220 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 44190 markers lie in 19 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL fre (not signed off): 1 passed; not run: lock, design, ...

In every draw the check judged the same three
items, all passing: ``gds/wires`` (no wire, via or pin of the database missing from
the GDS), ``gds/cells`` (no cell that differs between the GDS and the database) and
``deck`` (the deck ran its 258 rules). No ``rule/`` item was reported, and
``drc_violations`` was 0 in each draw, so no rule that sign-off judges had a marker.
Every marker lies in a rule that stock blocks break too, and sign-off only counts
these (``drc_stock_markers``, equal in each draw to the lines of
``drc/violations.txt``). The markers of each draw by rule:

===============  =======  =======  =======  =======
Rule             default  seed 21  seed 22  seed 23
===============  =======  =======  =======  =======
GATE.ACTIVE.S.4  0        1        0        0
GATE.S.1         11       0        0        0
LIG.LISD.S.7     196      218      168      152
LIG.S.4-5        3,729    3,320    3,350    3,602
M1.S.2           3,813    3,515    3,480    3,751
M1.S.4-5         0        1        1        0
M1.S.6           95       71       83       88
M4.S.3           16       9        14       19
M4.S.4           14       7        12       11
M4.S.5           835      607      633      761
M5.S.5           71       51       52       64
M8.S.8           13       13       13       13
M9.S.8           19       17       18       19
V0.S.1           99       99       86       75
V1.S.4           646      603      599      622
V2.M3.AUX.2      3,733    3,802    4,028    3,812
V4.M5.AUX.2      7,484    7,604    8,056    7,624
V5.M6.AUX.2      2,836    2,512    2,752    2,865
V6.M7.AUX.2      5,988    6,025    6,029    6,320
V7.M8.AUX.2      15,484   15,715   15,490   15,329
total            45,082   44,190   44,864   45,127
rules            18       19       18       17
===============  =======  =======  =======  =======

Every draw chose other windows. We compared the windows' layouts as cut by
sign-off (``drc/window*.gds``):

=======  ======================  ================================
Draw     Windows shared with     Markers at the same place as in
         the default draw        the default draw
=======  ======================  ================================
seed 21  17 of 66                11,916
seed 22  18 of 66                12,195
seed 23  22 of 66                15,461
=======  ======================  ================================

The three seeds share 13 to 23 windows with one another, and the four draws together
cover 176 of the 330 windows. The counts by rule move with the windows drawn, by up
to 27% in a rule of some hundreds (``M4.S.5``). Three rules show up in some draws
only, each with a few markers (``GATE.S.1`` in the default, ``GATE.ACTIVE.S.4`` in
seed 21, ``M1.S.4-5`` in seeds 21 and 22), and all three are stock.

The same three draws ran on A1's final GDS of run p10::

    signoff run signoff/fre_a1.toml --only drc --seed 21 -j 3 --out build/signoff_drc_a1_s21

A1's default draw comes from its whole sign-off run. Every run passed its three
items with no marker in a rule that sign-off judges. Each draw reads the same
windows on both revisions, and we compared the markers rule by rule and place by
place:

=======  ===============  ===============  ===============================================
Draw     A0 markers       A1 markers       Markers that only A1 has
=======  ===============  ===============  ===============================================
default  45,082           45,086           ``V5.M6.AUX.2``: 5 (A0 alone has 1)
seed 21  44,190           44,192           ``M5.S.5``: 2, ``V5.M6.AUX.2``: 1 (A0 alone 1),
                                           ``M4.S.5``: 2 (A0 alone 2, one track away)
seed 22  44,864           44,867           ``V5.M6.AUX.2``: 3, ``M4.S.5``: 2 (A0 alone 2,
                                           one track away)
seed 23  45,127           45,130           ``V5.M6.AUX.2``: 3
=======  ===============  ===============  ===============================================

No draw shows an M1 marker that A0 lacks; run p9's A1 had ``M1.S.2``, ``M1.S.4-5``
and ``M1.S.6`` beside the foot of ``net1533`` at (4.518, 76.995) in the default
draw. What remains lies on the nets that A1 routes again: every new via from M5 to
M6 is a ``V5.M6.AUX.2`` marker, the two ``M5.S.5`` markers stand beside the new V5 of
``net5598`` at (198.9, 85.6), and the two ``M4.S.5`` markers at x = 158.032 um moved
by one M4 track (48 nm), where A1 routed a wire again. All three rule classes are stock, and A0's draws
hold 51 to 835 markers of each.

Not checked here: the other 154 windows, the rules that sign-off does not judge
(whose markers are counted, not passed), and the SRAMs, which are black boxes.

Whole sign-off runs
-------------------

Both whole runs were repeated with this release's testbench, with ``--record``, and
then with ``--release``. A0's database is run p9's; its figures did not move::

    SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)

A1's first whole run failed on the M2 corner described above. After the fix::

    PASS  routing      6 of 6 items passed        (0 violations, 0 shorts, 0 of 65027 nets open)
    PASS  slack        36 of 36 items passed      (setup +7.1 ps at SS, hold +8.3 ps at FF)
    PASS  electrical   13 of 13 items passed      (worst slew 295.6 ps; port_buffers 0)
    PASS  ir           2 of 2 items passed        (1.13% on VDD, 1.07% on VSS, estimates)
    PASS  goals        6 of 6 items passed        (cells added, removed, resized, moved: 0)
    SIGNOFF PASS fre_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fre_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

=======================================  ==============  ==============
Item                                     A1, run p9      A1, run p10
=======================================  ==============  ==============
new V1 vias with a foot out of the pin   33              0
M1 shapes changed against A0             33, 0.0061 um2  0
new vias from M5 to M6                   not counted     12
setup WNS, func SS (sign-off)            +7.1 ps         +7.1 ps
hold WNS, func FF (sign-off)             +8.3 ps         +8.3 ps
IR drop on VDD (estimate)                1.13%           1.13%
idle power against full load             not run         10.29%
scan shift                               not run         16 of 16 chains
=======================================  ==============  ==============

``make handoff HANDOFF_DESIGN=fre_a1`` took A1's views again from this database, and
every view check passed (``desc_valid`` needs +2.06 ps of setup at SS in the model
against +2.07 ps on the block; the SDC and SPEF give +7.07 ps of setup and +24.57 ps
of hold in ``func`` at SS, as the database does). CI passed on a clean clone of
commit 5afaa3d with an empty home folder in 18 minutes.

A0's own checks other than ``make formal`` (14 of 14 tasks) were not run again in
p10; they are run p9's, on the same database.

Not run in p10: a ``make signoff`` from a clean checkout (A0's stages were not
rebuilt, since none of their inputs changed), and A0's hand-off views, which are
those of run p9. A1's route was run by make; the via step was run again by hand on
its routed database after the fix, with the same command and inputs as the make
rule.

