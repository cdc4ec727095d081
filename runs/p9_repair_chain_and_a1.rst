p9: post-route repair in the chain, and A1 gated after the port buffer
======================================================================

Run p9 started from run p7's timing ECO database (``build/fre/eco/fre_eco.odb``). It
ran the post-route repair stage again with the two changes that run p8 had found,
put it into the flow's chain ahead of the final stage, and built A1 again on the
new final database with a new mapping of the mirror gate, after trying a new choice of the
pins' access points.

Post-route repair
-----------------

Two changes went into ``flow/eco_repair.tcl``:

- The clock nets' non-default rules are taken off for the route and put back after
  it, as in A1's route of run p8. Their spacing, applied to wires that the first
  route had drawn at the LEF's spacing, had held the repair's route at 522
  violations.
- The pin access of the first route is kept (``-no_pin_access``). The new buffer
  takes the access of a placed cell of the same master and orientation at the same
  offset to the tracks of M1 to M5 (432 by 2,160 database units), and is moved
  along its row by up to eight sites where none sits at its own offset. Finding the
  access again for every cell had taken 38 minutes a pass.

The stage's own lines::

    before: 39 pins over a limit at SS
    before: 41 pins over a limit at FF
    before: 1 nets to repair: net6878
    before: 2 clock sinks over the target
    clock: clknet_2_1__leaf_u_salt1.g_word\[122\].u_gate.gated_clk routed again
    clock: u_salt1.g_word\[123\].word_q\[18\]$_DFF_P_/CLK moved from clknet_2_2__leaf_...
           to clknet_2_3__leaf_u_salt1.g_word\[123\].u_gate.gated_clk
    added load_slew9379 BUFx16f_ASAP7_75t_R
    pin access: load_slew9379 takes that of wire8252, moved by 0 sites
    route: non-default rules taken off 328 nets
    after: 0 routing violations

The router found the same count of unique instances as before (562), so the new
buffer fell into an existing pattern, and its passes went::

    [INFO DRT-0199]   Number of violations = 68.       first pass, 19.9 min, peak 28.9 GB
    [INFO DRT-0199]   Number of violations = 0.        second pass, 36.8 min in all

The stage took 40 minutes. Its summary (``make repair``), from the extracted
database before and after:

=======================================  ==============  ==============
Item                                     before (p7)     after (p9)
=======================================  ==============  ==============
data pins over 320 ps, SS                39              0
data pins over 320 ps, FF                41              0
clock sinks over 60 ps, TT               2               0
setup WNS, func SS                       +7.1 ps         +7.1 ps
hold WNS, func FF                        +8.1 ps         +8.1 ps
setup WNS, func FF                       +181.6 ps       +182.2 ps
hold WNS, func SS                        +24.5 ps        +24.6 ps
=======================================  ==============  ==============

``make final`` now reads the repair's database, and ``make signoff`` runs the
repair's summary among the own checks, which fails where a pin stays over a limit or
a slack gets worse.

A0 sign-off
-----------

The whole ``signoff run signoff/fre.toml`` on the new final database passed every
check except two, and those failed only because the pending list still named the
slew items that the repair had fixed::

    FAIL  electrical   13 of 19 items passed
            fail pending/slew/func/SS: nothing fails under the pending row fre:electrical:slew/func/SS: remove the row
    FAIL  clocks       16 of 18 items passed
            fail pending/slew/func/TT: nothing fails under the pending row fre:clocks:slew/func/TT: remove the row
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL fre (not signed off): 26 passed; failed: clocks, electrical

With A0's rows taken out of ``signoff/pending``, the run was repeated with
``--record``::

    PASS  electrical   13 of 13 items passed      (worst data slew 295.6 ps at SS)
    PASS  clocks       16 of 16 items passed      (worst clock slew 58.6 ps at TT)
    PASS  slack        36 of 36 items passed      (setup +7.1 ps at SS, hold +8.1 ps at FF)
    SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0's own checks (``make repair check spares-final scan-shift-final targets xcheck
idle-power formal``) all pass: 67,182 cells against the planned 67,500, SLVT 11.8%,
the SRAM clock advance 88.0 to 115.5 ps at SS and 51.7 to 74.6 ps at FF, 16 of 16
scan chains, idle power 10.29% of full load, 13 of 13 formal tasks. ``make handoff``
took every view again from the new final database and each check passed (the
timing model within 0.05 ps of the block at SS, TT and FF). ``signoff run
signoff/fre.toml --release`` ends::

    SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A1 mirror gate after the port buffer
------------------------------------

The valid's path in A0 runs from the pin through its port buffer (``wire1533``,
BUFx12f at the west edge), 65 um to a BUFx3 (``place7669``) and another 130 um to
the two gates that form the counted valid at x = 142 um. Run p8 gated the valid ahead
of the port buffer, which left the port without a buffer and put an INVx1 and an
AND2x2 in series with it (84 ps at SS). ``flow/a1_eco.tcl`` now gates the valid just
after its port buffer, beside the BUFx3, with a spare AND2 of cluster c19, and puts
the flag's inverter in the same cluster, so the flag port drives the 48 um wire
itself, as the valid's port buffer does, and the inverter drives one short wire.
Timed on placement parasitics on p7's final database (a scratch run of the flow's
mapping, ``func`` at SS):

=============================================  ==============  ==============
Mapping                                        valid path      flag path
=============================================  ==============  ==============
A0, no gate                                    +6.8 ps         \-
inverter by the flag pin, AND2 by the BUFx3    -24.4 ps        -77.3 ps
inverter and AND2 by the BUFx3 (taken)         -23.4 ps        -38.2 ps
=============================================  ==============  ==============

Placement parasitics read the valid's paths 57 ps worse than extracted ones (A0's
``encode_enable_q`` path: +6.8 against +63.7 ps in a scratch OpenSTA session on p7's
SPEF), so the mappings were compared by these figures and the routed A1 decides.

Via feet on M1
--------------

The kit's V1 via (``VIA12``) has an M1 foot 18 by 22 nm, and the short M1 pieces of
a cell pin are 18 nm tall, so a via there always stands out of the pin by a few nm.
A0 drew such feet wherever its route reached a pin that way, and a new one in A1
adds M1. The router, reading A0's database with ``-no_pin_access``, reaches each pin
only at the preferred access point that odb keeps for it, and that point is shared
by every cell of the same pattern (168 OR2x2 A pins share one). Run p8's 32 new feet
stood at those points.

Moving the shared points was tried in three forms, each run through the route:

=======================================================  ==================================================
Points moved to                                          Route
=======================================================  ==================================================
covered places, taken in master coordinates              DRT-1231 after 12 min (``_80729_/B``): an access
                                                         point is given in the cell's placed frame, so the
                                                         point left the pins of mirrored cells
covered places in the placed frame, also off the M1      DRT-1231 after 11 min (``spare_c44_nor2_2/A``) on
tracks (middle of an upright piece of the pin)           a cell that shares the point
covered places on the preferred point's M1 track, else   DRT-1231 after 16 min (``_57499_/B``,
the place of A0's via on that pin                        ``_61053_/A``), on cells sharing a moved point
                                                         that still lies inside their pins
=======================================================  ==================================================

A check before the route confirmed that every cell sharing a moved point still held
it inside its pin, so the router rejects the moved points for a reason that the
database does not show. The route script keeps A0's points again, and the feet
stay a listed miss. The way out lies in A0: spare outputs and inputs with their V1
vias drawn in A0 (pre-dropped vias), so that A1 connects on M2 and above.


A1 route and sign-off
---------------------

With A0's access points kept and the new mapping, A1's route converged in 48
minutes on the p9 database::

    a1 eco: 21 spare gates and 1 spare flop, 49 nets to route
    [INFO DRT-0199]   Number of violations = 126.      first pass
    [INFO DRT-0199]   Number of violations = 0.        second pass
    a1 route: 128 old vias onto the pin layer moved or removed, 22 feet out of their pins restored as patches
    a1 route: 33 new vias with a foot out of their pin

The restored feet now go to the pin's owner after the ECO, so sign-off finds no
short on M1 (run p8: 26). Timed on the extracted A1 database in a scratch OpenSTA
session (no OCV), the mirror flag path keeps +26.7 ps and the valid's path +30.3 ps
to ``encode_enable_q`` (A0: +63.7 ps). The whole ``signoff run signoff/fre_a1.toml``
first failed only on the pending rows of p8 that nothing fails under any more
(slew, clock slew, port buffers, setup, the M1 shorts and rules). With those rows
removed and ``--record``::

    PASS  electrical   13 of 13 items passed      (port_buffers: 0 ports meet logic with no buffer)
    PASS  slack        36 of 36 items passed      (setup +7.1 ps at SS, hold +8.3 ps at FF)
    PASS  routing      6 of 6 items passed        (0 shorts)
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed        (1.13% on VDD, 1.07% on VSS)
    PASS  goals        6 of 6 items passed        (cells added, removed, resized, moved: 0)
    SIGNOFF PASS fre_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/fre_a1.toml --release`` then ended ``SIGNOFF PASS fre_a1: 30
passed; not applicable: antenna, rebuilt, levels, faults``.

A1's own checks: the spare map lists 21 gates and one flop (at most 30 gates), the
edge bench passes and rejects both bad copies, and the layer comparison fails::

    19/0    M1 drawing         1219626   1219670       33      0.0061  below V1
    FAIL below_v1
      19/0 M1 drawing: 33 shapes differ, first at 4.500 76.995 to 4.518 77.006; ...

Every other layer below V1 is unchanged. ``make handoff HANDOFF_DESIGN=fre_a1``
took A1's views, and each check passed: 173 inputs with setup and 155 with hold,
the SDC and SPEF at +7.07 ps, and the timing model within 0.05 ps of the block at
each corner (``desc_valid`` now needs +2.0 ps of setup at SS, against A0's -28.6).

=======================================  ==============  ==============
Item                                     A1, run p8      A1, run p9
=======================================  ==============  ==============
sign-off verdict                         FAIL, 25        PASS, 29
setup WNS at SS                          -12.1 ps        +7.1 ps
port buffers                             1 port          0
M1 shorts (sign-off)                     26              0
new via feet on M1                       32              33
=======================================  ==============  ==============

Not done in this run: the +10 ps setup aim (a rebuild of A0), and pre-dropped vias
on A0's spares.
