Sorell-FRE integration notes
============================

Sorell-FRE is hardened flat as one macro, ``fre_top``, and the switch places eight
copies of it, one beside each ingress pipeline. This page gives what the chip top
needs to place, power, clock and time a copy, and says how each hand-off view was
made and checked. The ports and everything seen at them are in the interface
specification (``doc/interface.rst``), the floorplan and clocking in the plan
(``doc/plan.rst``).

The figures come from the final database of run p9 (A0), which ends ``SIGNOFF
PASS``, and the views that ``make handoff`` wrote from it. A1's views come from its
final database of run p10, which also ends ``SIGNOFF PASS``, and passed the same
checks.

Outline and pins
----------------

The macro is the block's die, 216.864 x 146.880 um, with its core from
(2.160, 2.160) to (214.704, 144.720) um. It is placed in R0 only, because the
specification fixes the side of every port. Signal pins sit at the die edge,
0.024 um wide and 0.084 um deep, in clusters near the middle of each side:

=====  =====  ====  ================================================  ===================
Side   Layer  Pins  Ports                                             Span (um)
=====  =====  ====  ================================================  ===================
west   M4     123   ``desc_valid``, ``desc_key``, ``desc_len``,       y 76.75 to 88.49
                    ``desc_flags``
east   M4     194   ``rec_valid``, ``rec_data``, ``rec_ready``        y 58.32 to 76.87
north  M5     68    ``ring_clk``, ``ring_rst_n``, ``ring_in``,        x 107.09 to 113.54
                    ``ring_out``
south  M5     36    ``core_clk``, ``core_rst_n``, ``epoch_pulse``,    x 107.09 to 110.47
                    ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ====  ================================================  ===================

The block routes its signals on M2 to M7, and the abstract closes M1 to M7 over the
whole outline, so the top must not route over a copy below M8. M8 and M9 are drawn
as they are in the block: M8 carries the block's horizontal power straps, and every
M9 shape is a supply pin.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9: twenty
straps of each, 1.6 um wide, at a pitch of 10.8 um, running from y = 2.151 to
144.729 um.
The first ``VSS`` strap starts at x = 5.36 um, and each ``VDD`` strap lies 2.0 um
east of its ``VSS`` strap. The top reaches the straps from the pad layer through
V9, or with M9 straps of its own laid exactly over them.

The specification gives the block a static drop of at most 3% on each rail, with
2.5 mW for each SRAM. Sign-off measures the block's own drop with every point of its
M9 straps held at the rail voltage, so the drop of the top grid from the bumps to
those straps comes on top of it. The two shares must add up to no more than the
chip's limit. If the chip allows 5% from a bump to any cell, for example, the top
may lose at most 2% on the way to the M9 straps of every copy while the block keeps
its 3%. The block draws about 211 mW in the workload's full-load window (sign-off of
run p9, an estimate on the SRAM's typical-only view), about 1.7 W for the eight
copies, and its own drop is 1.10% on ``VDD`` and 1.07% on ``VSS`` (sign-off of run
p9).

Clocks and resets
-----------------

=============  ========  ============  ============  ============  ================================
Pin            Period    Latency SS    Latency TT    Latency FF    Notes
=============  ========  ============  ============  ============  ================================
``core_clk``   888.9 ps  199 to 363    149 to 281    120 to 235    root clock gates, SRAMs early
``ring_clk``   5.0 ns    55 to 70      41 to 54      34 to 46      asynchronous to ``core_clk``
=============  ========  ============  ============  ============  ================================

The latencies (ps, rising edge) are those of the timing models
(``min_clock_tree_path`` and ``max_clock_tree_path``), from an ideal edge at the
pin. The port budgets count from the clock at the block's own registers, not at its
pin, so the top's tree must bring ``core_clk`` to a copy's pin about that latency
ahead of the top registers that talk to it.

Both resets are asynchronous at the pin and enter through two-flop synchronisers,
and both clocks must run while either is asserted:

=================  ==================================================  ================
Reset              Minimum length                                      At these periods
=================  ==================================================  ================
``core_rst_n``     32 ``core_clk`` cycles and 6 ``ring_clk`` cycles    30 ns
``ring_rst_n``     5 ``ring_clk`` cycles                               25 ns
=================  ==================================================  ================

After ``core_rst_n`` rises, the block clears its table SRAMs in 128 ``core_clk``
cycles and then sets ``STATUS.init_done``. The encoder leaves reset disabled, so a
normal start is: both resets for at least their lengths, release, write the salts
over the ring, then write ``CONTROL.enable``. Descriptors sampled before the enable
takes effect are ignored. ``scan_en`` must be held low outside scan shift. The
interface specification (Resets) gives what each reset alone does in mid-traffic.

Constraints
-----------

=====================  ===========================================  ============================
Item                   Functional mode (``func``)                   Scan shift (``shift``)
=====================  ===========================================  ============================
clocks                 ``core_clk`` 888.9 ps, ``ring_clk`` 5 ns     both 10 ns
uncertainty            27 ps setup, 8 ps hold                       the same
on-chip variation      5% on cells and nets, 10% on the SRAM        the same
``scan_en``            held at 0                                    held at 1 at the scan flops,
                                                                    3 ns to the clock gates
west inputs            400 ps                                       3 ns
``rec_ready``          440 ps                                       3 ns
``rec_*`` outputs      440 ps                                       3 ns
``epoch_pulse``        480 ps                                       3 ns
``ring_in``, ring out  2.0 ns                                       3 ns
scan ports             at most 888.9 ps, no hold check              3 ns, chain 15 on ``ring_clk``
resets                 at most 888.9 ps to the first flop, no hold  the same
ring and core          each crossing at most 888.9 ps, no hold      the same
every port             driver ``BUFx2_ASAP7_75t_R``, load 10 fF     the same
=====================  ===========================================  ============================

Port delays count from the register nearest the mean clock arrival of their clock.
The project's SDC (``constraints/fre_func.sdc`` and ``fre_shift.sdc``) finds that
register with a helper of the sign-off tool, so the hand-off SDC is written out by
OpenSTA for the routed block, with the register named (``-reference_pin``), chosen
once for the three corners on the extracted parasitics. With it the block times at
SS to +7.07 ps of setup and +24.57 ps of hold in ``func`` (run p9), the same setup
as sign-off's +7.1 ps, which loads one corner at a time and so picks the register
per corner.

In shift the SDC holds the scan enable at 1 on the ``SE`` pin of every scan flop
rather than at the port. A constant at the port would reach the test enables of the
clock gates, and OpenSTA passes no clock edge through a gate whose test enable is
held at 1, so every flop behind a gate would go untimed. The port is instead timed
like the other scan inputs, which checks it at the gates' test enables. The hand-off
SDC keeps this form, with the ``SE`` pins named one by one. ``make shift-clocks``
checks on a database that every flop is clocked and timed in shift.

Hand-off views
--------------

``make handoff`` writes the views of a revision from its final database into
``build/<design>/handoff/`` (``build/fre/handoff/`` for A0, and
``HANDOFF_DESIGN=fre_a1`` for A1). None of them is committed.

======================  ==========================================================
File                    Content
======================  ==========================================================
``fre.gds``             the final GDS, a copy
``fre.lef``             abstract: signal pins, M1 to M7 closed, M8 and M9 as
                        drawn, supply pins on the M9 straps
``fre_SS.lib``          timing model of ``func`` at SS, written in a session of
                        its own with the extracted parasitics
``fre_TT.lib``          the same at TT
``fre_FF.lib``          the same at FF
``fre.v``               netlist without taps, fill and decap, for simulation and
                        timing
``fre_physical.v``      netlist with every cell and the supply connections
``fre_nominal.spef``    parasitics of the kit's extraction rules
``fre_func.sdc``        constraints of the functional mode for the routed block
``fre_shift.sdc``       constraints of scan shift for the routed block
======================  ==========================================================

The kit has a single set of extraction rules with no corner variants, so one SPEF,
named for what it is, serves SS, TT and FF alike. The models are written from the
hand-off ``func`` SDC without port delays, which the model replaces, and without a
driving cell on the clock pins, which ``write_timing_model`` would add into every
arc. The other inputs keep the budgets' driver, which at no external load gives the
pin a transition but no delay. The models carry no derating: the top applies its
own on-chip variation to their arcs.

The model's arcs are scalar, so they do not grow with the transition that the top
delivers at a pin. The models must be timed with propagated clocks, because with an
ideal clock OpenSTA takes the model's clock latency out of its arcs.

How the views were checked
--------------------------

Each check reads its view back with a tool of its own and is first given a copy with
one fault, which it must reject. The figures are those of the run on the p9
database (A0).

==============  ==============================================  ==================================
View            Read back and compared                          Broken copy rejected
==============  ==============================================  ==================================
GDS             KLayout: top cell ``fre_top``, outline equal    ``rec_ready`` label removed
                to the die, 423 labels (all 421 ports and
                both supplies), 20 SRAM instances
abstract        fresh OpenROAD session: size equal to the       ``rec_ready`` pin removed
                die, every port on its side and layer as the
                interface specification and the plan give,
                20 + 20 supply straps on M9, M1 to M7 closed
netlists        linked on the kit's LEF: 421 ports and          the netlist with fill given as
                67,202 instances (20 SRAMs) without taps,       the logical one
                fill and decap; 423 ports, 171,049 instances
                and every standard cell's supplies connected
                with them
timing models   OpenSTA: all ports, clocks marked, 172 inputs   ``rec_ready`` pin removed (each
                with setup (154 with hold), 242 outputs with    corner)
                clock-to-output on the clock that the
                interface names, ``desc_flags`` and
                ``scan_en`` without arcs; a wrapper timed
                against the block (below)
SPEF            OpenSTA with ``fre.v``: every driver with a     one loaded net removed
                load annotated (3,639 unloaded drivers are
                not)
SDC             OpenSTA with ``fre.v`` and the SPEF at SS:      the input delays of
                the same ``check_setup`` report and the same    ``rec_ready`` removed
                worst slacks as the database, ``func`` +7.07
                and +24.57 ps, ``shift`` +181.87 and +24.57 ps
==============  ==============================================  ==================================

The timing model was compared with the block on the final database at the same
corner, with the same total load on the output (10 fF, of which the model's own pin
capacitance is taken off the external load, since the model adds it) and no
derating or uncertainty. The model's
figures come from a wrapper that holds the block alone, timed with a propagated
clock. Setup and hold are what ``desc_valid`` needs at the pin against the edge of
``core_clk`` at the pin, and clock-to-output is the arrival at ``rec_valid``
(rising edges shown, falling edges agree as closely):

======  ===========================  ===========================  ============================
Corner  ``desc_valid`` setup (ps)    ``desc_valid`` hold (ps)     ``rec_valid`` clock to
        model / block                model / block                output (ps), model / block
======  ===========================  ===========================  ============================
SS      -28.62 / -28.62              160.63 / 160.63              516.44 / 516.39
TT      -39.35 / -39.35              130.96 / 130.96              374.58 / 374.53
FF      -44.70 / -44.70              114.29 / 114.29              293.83 / 293.79
======  ===========================  ===========================  ============================

The check allows 1 ps. Until run p7 it compared the model at 10 fF of external load,
to which OpenSTA adds the model's output pin capacitance, against the block at 10 fF
in all; on p7's views that gave 1.20 ps at SS and failed, and with equal loads the
figures agree within 0.05 ps.

Estimates
---------

The kit's SRAM, ``fakeregfile_128x64``, comes with a typical Liberty view only, which
the flow uses at every corner with a 10% derate of its own. What rests on it is an
estimate: the SRAM paths inside the block, hold at the SRAM pins at FF, the clock
latency of the SS and FF models where the SRAM clock pins load the tree, the power of
211 mW and the IR drop. No port arc of the models passes through an SRAM. The SRAM is
also an abstract without layout, so its 20 cells are empty in the GDS and the
chip's GDS has no layout for them.

The B0 stepping
---------------

B0 keeps A0's outline, pins, ports, supplies and constraints, so a copy of B0 takes
A0's place on the chip with no change at the top. What changes inside:

- Each SRAM port group gets its clock through a gate that opens only for an
  access (16 gates, ``ICGx4``, with one ``BUFx10`` leaf for each of the 40 SRAM
  clock pins). ``scan_en`` opens every gate, so scan shift clocks the SRAMs as in
  A0. The top needs no new control, and ``scan_en`` must still be held low outside
  shift.
- ``core_clk`` still enters through one port buffer, so the pin's load stays as in
  A0 (1.99 fF in B0's SS model). The latencies inside move, and B0's timing models
  give them. On the final database of run p15 the register leaves sit at a mean of
  389.3 ps at SS and 227.6 ps at FF (extracted), with the SRAM pins 80.3 to 115.7 ps
  ahead of them at SS and 51.1 to 71.8 ps at FF.
- Power falls. Sign-off reads 161.28 mW for B0's full-load window (run p15) against
  A0's 211.08 mW: 37.14 mW of cells, 74.13 mW of the SRAM view and the
  specification's 50.0 mW. The project's idle script (TT) gives B0 4.66 mW of cells
  and 2.58 mW of the SRAM view in an idle window, against A0's 5.10 and 123.63 mW,
  so the idle block draws about 7.2 mW, or 57.2 mW with the specification's 2.5 mW
  per SRAM (A0: 178.7 mW). Every SRAM figure rests on the view's typical-only
  model and is an estimate.

B0's hand-off views are written by ``make handoff HANDOFF_DESIGN=fre_b0`` from its
final database, and each is read back and checked. B0 is signed off in release 1.2
(whole sign-off and ``--release``), and its whole sign-off with the present shift
constraints passes too (run p29, +5.2 ps of hold at FF in both modes).

The C0 derivative
-----------------

C0 is B0's design in a smaller outline, so it has B0's ports, modes, clocks,
constraints and function, and takes a copy's place with a smaller footprint. What
changes for the chip:

- The macro is 198.720 x 133.920 um (26,613 um\ :sup:`2`, B0 31,853), with its core
  from (2.160, 2.160) to (196.560, 131.760) um. Placed in R0 only, as A0.
- The pins keep their sides, layers and order (run p19), except ``epoch_pulse``, which moves
  from the south group by ``core_clk`` to the west end of the south edge:

  =====  =====  ====  ================================================  ===================
  Side   Layer  Pins  Ports                                             Span (um)
  =====  =====  ====  ================================================  ===================
  west   M4     123   ``desc_valid``, ``desc_key``, ``desc_len``,       y 63.79 to 75.50
                      ``desc_flags``
  east   M4     194   ``rec_valid``, ``rec_data``, ``rec_ready``        y 58.32 to 76.85
  north  M5     68    ``ring_clk``, ``ring_rst_n``, ``ring_in``,        x 95.47 to 101.90
                      ``ring_out``
  south  M5     1     ``epoch_pulse``                                   x 15.12
  south  M5     35    ``core_clk``, ``core_rst_n``, ``scan_en``,        x 100.08 to 103.34
                      ``scan_in``, ``scan_out``
  =====  =====  ====  ================================================  ===================

- The supply pins are the same M9 straps, 1.6 um wide at a pitch of 10.8 um, laid
  out again over the smaller outline. The block's own static drop is 1.38% (sign-off
  of run p24), so the share left to the top is as for A0.
- Power is B0's. Sign-off reads 161.14 mW for C0's full-load window (run p24):
  37.05 mW of cells, 74.09 mW of the SRAM view and the specification's 50.0 mW. The
  project's idle script gives 4.12 mW of cells and 2.58 mW of the SRAM view in an
  idle window (run p24), 56.7 mW with the specification's 2.5 mW per SRAM. Every SRAM figure
  rests on the view's typical-only model and is an estimate.
- On the final database the register leaves sit at a mean of 367.9 ps at SS and
  216.3 ps at FF (extracted), with the SRAM pins 96.7 to 123.5 ps ahead at SS and
  66.1 to 76.3 ps at FF, and C0's timing models give the port latencies. The mean
  latency is 32 ps shorter than release 1.3's, because the SRAM branch is faster
  and holds the register branches back by one delay step instead of three.

C0's hand-off views are written by ``make handoff HANDOFF_DESIGN=fre_c0`` from its
final database of run p24 (release 1.4), and each is read back and checked. C0
passes its whole sign-off (``--release`` included) but is not signed off, because 15
one-site gaps between logic cells are left in its rows with a bare edge (see the
README). Its hold at FF is +0.3 ps in sign-off, so the chip's flat timing should
expect little hold margin inside the block.

Open items
----------

- A1's timing models have arcs on ``desc_flags[0]`` (173 inputs with setup and 155
  with hold, against A0's 172 and 154), and the setup that ``desc_valid`` needs at SS
  rises from -28.6 ps to +2.0 ps, because the valid now passes the mirror gate.
- A1 adds 12 vias from M5 to M6 on three nets that it routes again. The kit's deck
  flags every such via (``V5.M6.AUX.2``, a class that sign-off does not judge), so
  a chip-level run of that deck finds a few more of these markers in A1 than in A0.
- DRC reads a sample of the die's windows, and ASAP7 has no LVS deck, so the metal
  is traced to the cell pins instead.
- The spare-cell map of each revision is written by ``make spare-map``
  (``build/fre/final/fre_spare_map.txt`` for A0), not by ``make handoff``.
