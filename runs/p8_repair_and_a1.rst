p8: post-route slew repair, and the A1 stepping on A0's routed database
=======================================================================

Run p8 started from run p7's routed database (``build/fre/eco/fre_eco.odb``, no
threshold swap was needed there). It tried the post-route repair of the last slew
misses, and then built the A1 stepping by a metal-only ECO on p7's final database.

Post-route slew repair
----------------------

The stage (``make repair``: ``flow/eco_repair_extract.tcl``,
``flow/eco_repair_clocks.tcl``, ``flow/eco_repair.tcl``, ``mk/eco_repair.mk``)
extracts the routed database, lists the nets over a slew or capacitance limit at SS
and FF and the clock sinks over 58 ps at TT (sign-off's clock slew limit is 60 ps at
TT), repairs only those nets with a 20% margin while every other net is held, moves
a far clock sink to the leaf of the same parent that already runs past it, marks a
leaf with no such neighbour for a new route, legalises only new cells, and routes
the changed nets again. Its own lines::

    before: 39 pins over a limit at SS
    before: 41 pins over a limit at FF
    before: 1 nets to repair: net6878
    before: 2 clock sinks over the target
    clock: clknet_2_1__leaf_u_salt1.g_word\[122\].u_gate.gated_clk routed again
    clock: u_salt1.g_word\[123\].word_q\[18\]$_DFF_P_/CLK moved from clknet_2_2__leaf_...
           to clknet_2_3__leaf_u_salt1.g_word\[123\].u_gate.gated_clk
    added load_slew9379 BUFx16f_ASAP7_75t_R
    changed: 1 cells, 5 nets

The cause of each clock miss, read from the database: the far sink of word 123 sits
at x = 101.0 um while its leaf buffer and the leaf's other five sinks are at x = 71
to 75 um, and its wire runs down to y = 20 um and back on M2 to M5. A sibling leaf of
the same gate (``clknet_2_3``) already serves seven sinks at x = 100.7 to 103.6 um.
The far sink of word 122 (x = 101.8 um) has no sibling leaf near it.

The router had to find pin access for every cell again, because this OpenROAD build
crashes when it writes back a mixed set (a development run of the same ECO without
that step stopped with signal 11 right after pin access). Its passes then went::

    [INFO DRT-0199]   Number of violations = 590.      0th pass, 38 min, 27.8 GB
    [INFO DRT-0199]   Number of violations = 522.      1st pass, 35 min, peak 30.5 GB
        Completing 70% with 522 violations.            2nd pass, stopped at 1 h 35 min

A fresh route of the same block (run p7) went from 17,885 to 1,621 and 890 and then
19 in its first four passes. Here the count stood still, and the route was stopped
so that the machine could route A1. The stage is committed but not in the flow's
chain: ``final`` still reads the timing ECO's database. Its violation report was not
written (the router writes it at the end), so the cause is not known; the next step
is one pass with the report, to see which nets and rules the 522 are.

A threshold swap, which keeps every footprint and wire, was tried on the same
extracted parasitics (a scratch session, not a flow stage): the repair buffer that
drives net6878 and both salt leaf buffers taken from LVT to SLVT.

======================================  ================  ================
Pin (TT unless named)                   before            after the swap
======================================  ================  ================
worst data slew, SS                     335.1 ps          325.2 ps
data pins over 320 ps at SS, TT, FF     39, 26, 41        23, 23, 41
``word_q[18]`` clock pin (word 123)     67.7 ps           66.6 ps
``word_q[0]`` clock pin (word 122)      64.3 ps           63.2 ps
setup and hold at SS and FF             +7.1, +8.1 ps     unchanged
======================================  ================  ================

Each pin's slew is set by its wire, not by its driver, so the swap was not taken.
The slew misses stay open in ``signoff/pending`` with these three attempts: repair
without margin before routing (p4, p5), 20% margins before routing (p7: 13 pins on
several nets down to one net), and the post-route repair and the swap here.

A1 stepping
-----------

The A1 RTL (``eco/a1_rtl.patch`` on a copy of ``rtl/``) was synthesised for
sign-off's equivalence check (``make a1-synth``, 134 s). ``flow/a1_eco.tcl`` then
mapped the change onto the spares of p7's final database: it finds the nets that
carry each needed function by simulating the database's cones, takes the nearest
free spare of each kind, and ties a spare flop that already sits on the leaf of the
other ``STATUS`` bits and on a scan chain. Its own lines::

    spares: 21 gates and 1 flop
    a1 eco: 21 spare gates and 1 spare flop, 49 nets to route

The gates: an inverter and an AND2 for the mirror gate, eight gates that decide the
leftover count is not zero, and eleven for the sticky bit's set, clear, hold, reset
and read data. The map is in ``build/fre_a1/eco/a1_eco.txt``.

Sign-off on that database, with the 49 changed nets globally routed but not yet
detail-routed (``signoff run signoff/fre_a1.toml --only equiv,frozen``)::

    PASS  equiv        6 of 6 items passed, 133 s
    PASS  frozen       7 of 7 items passed, 179 s

so the netlist is A1's RTL, and the ports, clock tree, placement, base layers, pins,
pin order and outline are A0's (cells added, removed, resized and moved: 0). The
other A1 checks of the function (``--only lock,design,bench,coverage,mutants`` with
``eco/design_a1.json``) passed; the one surviving mutant is the salt data load
condition that ``make formal`` proves equivalent on the A0 RTL, which A1 leaves as it
is.

The detailed route of the changed nets (``flow/a1_eco_route.tcl``) was run twice.
With pin access found again, as in the repair above, its first pass stood at 236
violations at 30% and was stopped. With the pin access of A0's route kept
(``-no_pin_access``), it ran without a crash, and its first pass ended::

    [INFO DRT-0199]   Number of violations = 659.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M6
    CutSpcTbl            0      0      0      1      0      3      0
    EOL                  0      6      1      0      1      0      0
    Metal Spacing      102    422      3      0      1      0      0
    Recheck              0     24     11      0      1      0      0
    Short                0     17      7      0     13      0      4
    eolKeepOut           0     24      9      0      9      0      0

The violations came in bands as the pass swept the die (none before 20%, then 236,
394, 522 and 623), far more than 49 short nets can make, and they are mostly metal
spacing on M1 and M2, where the route changes nothing but via feet. The repair
route, with fill placed again and pin access found again, showed the same bands
(207 at 30%), so the cause lies in how the router reads p7's routed database, not in
either ECO. The route of A1 was stopped in its second pass, so A1 has no final
database, GDS, layer comparison, timing, whole sign-off or hand-off views yet.

A1 timing
---------

Timed with the flow's own script on placement parasitics (``flow/corner_timing.tcl``
on the ECO database, ``func``), A1 missed setup at SS on the mirror flag path::

    gate beside the valid's loads (x = 143 um):
      setup  worst slack    -66.1 ps, total negative slack   -169.4 ps, failing endpoints 4
      desc_flags[0] (in)  42.4 fF  slew 327.9 ps  delay 214.8 ps
    gate beside the west pins, ahead of the valid's port buffer:
      setup  worst slack    -58.3 ps, total negative slack   -151.2 ps, failing endpoints 4
      desc_flags[0] (in)  14.1 fF  delay 50.9 ps, then INVx1 35.3 ps and AND2x2 49.1 ps

Hold was +8.0 ps at FF, and setup at FF passed, in both. The second mapping is kept,
since the flag's own wire no longer crosses the die. What remains is the valid path
itself: the four endpoints (``encode_enable_q``, ``u_ingress.clear_pending_q``,
``set_dirty_q`` and ``i0_first_q``) have about 25 ps of slack in A0, and any spare
gate on the valid costs about 50 ps at SS. A0 has to leave that room on the valid's
paths when it is built, for example by a tighter delay on ``desc_valid`` in the
flow's constraints (not sign-off's), since a metal-only change cannot resize a cell.

A1 route with the clock nets' non-default rules taken off
---------------------------------------------------------

The first pass's report (``-drc_report_iter_step 1``) named the cause of the bands:
524 of the 534 violations left after the second pass were metal spacing, 420 on M2
and 102 on M1, almost all between ``VDD`` or ``VSS`` and a clock net of a gate's
tree (``clknet_0_u_salt_filter.g_word[8].u_gate.gated_clk`` and the like), so a
spacing that the router applied to the existing wires of nets with a non-default
rule. Sign-off holds every net to the LEF's spacing. The route script now takes the
rules off 328 nets for the route and puts them back after it.

With the rules off, the route converged in 38.5 minutes (three passes)::

    [INFO DRT-0199]   Number of violations = 155.     first pass
    [INFO DRT-0199]   Number of violations = 0.       third pass
    a1 route: 144 old vias onto the pin layer moved or removed, 52 feet out of their pins restored as patches
    a1 route: 32 new vias with a foot out of their pin

The same step is the next attempt at A0's post-route repair, whose route showed the
same bands.

A1's final database, GDS and checks
-----------------------------------

``make a1-final`` wrote A1's final database and GDS from the routed ECO. The layer
comparison against A0 (``make layer-compare``, 212 s) changed V1 to M6 and, below
V1, only M1::

    19/0    M1 drawing         1219621   1219692       32      0.0060  below V1
    42 layers compared in 212 s; changed from V1 up: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
    FAIL below_v1
      19/0 M1 drawing: 32 shapes differ, first at 8.325 71.865 to 8.334 71.876; ...

The 32 shapes, 0.006 um2 in all, are the M1 feet of the 32 new vias that stand out of
their pins, as the route counted them: the wells, implants, diffusion, gates, V0 and
every cell are unchanged, and so is every old via foot. The comparison is seen to
fail on an A1 GDS with one cell moved by a site (``1/0 well drawing: 1 shapes
differ``). The fix is a pin access for the spares' new connections that keeps each
via foot inside its pin.

The spare map (``make spare-map``) lists A1's 21 gates and one flop within the limit
of 30 gates. The edge bench (``make a1-edge``) passes and rejects both bad copies.

A1's whole sign-off (``signoff run signoff/fre_a1.toml``, before A1's rows were
listed in ``signoff/pending``)::

    FAIL  routing      4 of 7 items passed, 1441 s
            fail rules/Min_Area/M1: 28 ...: desc_valid at 3.753 76.995 um, spare_c03_high at 8.127 71.901 um, ...
            fail rules/Short/M1: 38 ...: _00020_ and spare_c64_high at 156.303 142.137 um, ...
            fail shorts: 26 shorts: a1_valid to desc_valid on M1 at 3.753 76.995 um, ...
    FAIL  slack        35 of 36 items passed, 324 s
            fail setup/func/SS: -0.012071 ns (at least 0), desc_flags[0] to encode_enable_q$_SDFF_PP0_/D; 2 of 27975 endpoints miss
    FAIL  electrical   6 of 13 items passed          (A0's slew net, and port_buffers: desc_valid)
    FAIL  clocks       14 of 16 items passed         (A0's two salt clock pins)
    ERROR record       runs/signoff.csv has no row for fre_a1
    PASS  equiv, frozen, drc, ir (1.10%), power (211.0 mW), lvs, gatesim, bench, ...
    SIGNOFF FAIL fre_a1 (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record

The shorts are the route script's own doing: it put back each old via foot that
stood out of its pin on the net that had owned the via in A0, and where the ECO
took a spare's input off its tie net, that foot now sits on a pin of another net.
The script now gives such a foot to the pin's current net (``pin_owner``), which
also keeps the M1 layer as A0 drew it; that change ran only in a session without
the router, not through a route. The port buffer item comes from gating the valid
ahead of its port buffer; gating just after it is the next mapping. The setup miss
needs room on the valid's paths in A0 (above).

A1's hand-off views (``make handoff HANDOFF_DESIGN=fre_a1``) were written and every
check passed, each after rejecting its broken copy: the Liberty models have 173
inputs with setup (A0: 172), ``desc_flags[0]`` among them, and agree with the block
within 0.05 ps at each corner; the hand-off SDC times ``func`` at SS to -11.78 ps of
setup, as the database does.
