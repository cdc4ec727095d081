p27: D0's first detailed route and timing ECO
=============================================

The detailed route was started on run p26's global route database (-41.3 ps after
its repair) by ``make d0-final`` in ``build/fre_d0`` at 8 threads (commit bcb78f6's
flow and settings), so that D0's routed figures and what the later stages recover
are known before the next placement attempt. The chain ran to the final database:

::

    route: 6843 s
    Number of violations: 27274, 2966, 2187, 57, 11, 9, 8, 8, 0
    Total wire length = 608424 um.
    Total number of vias = 791995.

The route took 1 h 54 min where C0's took 66 min (run p24), with a third more
violations after the first round (C0: 21,944, 1,836, 1,008). The column pairs east of
channels 0 and 1, where run p26's global route ran short of M6, are the likely place,
but the markers of each round were not read by location.

The timing ECO, on the routed database's extracted parasitics at SS, found 200 paths
within 5 ps of failing and gave SLVT twins to 506 cells over five rounds, mostly
the lanes' hash paths, the peel syndromes and the record register:

::

    before: setup -40.6 ps, hold 5.4 ps
    round 1: 200 paths under 5 ps, 360 cells swapped, setup -32.0 ps
    round 5: 128 paths under 5 ps, 9 cells swapped, setup -32.0 ps
    after: setup -32.0 ps, hold 5.4 ps, 506 cells swapped for setup, 6 for hold

The worst path did not move after the first round. The routed repair found no pin
over a slew or capacitance limit and no clock sink over its target, swapped nothing
and kept the ECO's database, and the hold touch-up swapped nothing either. The final
database, timed one mode and corner a session on its extracted parasitics:

::

    func at SS   setup worst slack -31.2 ps, total negative slack -1882.2 ps, failing endpoints 116
                 hold  worst slack  16.9 ps
    func at FF   setup worst slack 101.9 ps, hold worst slack 5.4 ps
    shift at SS  setup worst slack 185.4 ps, hold worst slack 16.9 ps
    shift at FF  setup worst slack 459.4 ps, hold worst slack 5.4 ps

==============  ==============  ==================  ====================
Group (ps)      global route    final (SS)          C0 p24 final
==============  ==============  ==================  ====================
merge loop      +44.5           +57.6               +108.2
SRAM read       +12.1           +24.6               +64.7
hash            -41.3           +1.8                +6.7
gate enables    +75.2           +97.9               +83.5
port inputs     -38.4           -31.2               +21.6
port outputs    +14.1           +12.9               +177.9
==============  ==============  ==================  ====================

C0's figures are at 888.9 ps. Every failing endpoint of the final database is a bit
of the record register, ``rec_ready`` to ``u_export.rec_data_q`` (-31.2 to about
-29 ps): the lanes' hash paths closed with the ECO's SLVT twins, and the export
buffer's full flags pass. The stage times were 1 h 54 min for the route, 8 min for
the ECO, 1.5 min for the repair and 1 min for the final database. The own checks run on it
are ``make d0-sram-gates`` (pass: advance 98.8 to 127.6 ps at SS and 68.1 to 79.9 ps
at FF, gate clock slew at most 17.3 ps at TT), ``d0-clock-rules`` (pass, 0 of 347
ruled nets off their rule after either route), ``d0-spares-final`` (pass, 2.36%,
17.93 um), ``d0-targets`` (fails on 71,387 cells against the plan's 67,500; the rest
pass, SLVT 11.8%) and ``d0-edge-fill`` (fails, 15 gaps). The sign-off run, power,
drop, scan shift, idle power, the DRC draws and the hand-off views were not run.

The next fixes, from runs p26 and p27:

- ``rec_ready`` to the record register: its load select reaches 192 flops through
  the pin's buffer and a tree, with their clocks already held back by up to 60 ps.
  A register block fixed along the east pins and a select tree planned from the pin
  (design review D2) are the fix at the cause.
- The lanes' hash paths close only with SLVT twins (+1.8 ps). A copy of each unit's
  peel syndrome and parity beside the lanes that read it would give them margin.
- Merge unit 1's key pipeline and peel data in channel 2, which cost the route
  reserve on M3 to M7 and some of the route time.

Layout: ``img/p27_d0_final.png`` and ``img/p27_d0_density.png``.
