p27: D0's first detailed route and timing ECO
=============================================

The detailed route was started on run p26's global route database (-41.3 ps after
its repair) by ``make d0-final`` in ``build/fre_d0`` at 8 threads (commit bcb78f6's
flow and settings), so that D0's routed figures and what the later stages recover
are known before the next placement attempt. It ended clean:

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

The worst path did not move after the first round, so the ECO's SLVT swaps cannot
close D0 alone. The routed repair stage (``mk/eco_repair.mk``) was started on the
ECO's database. It had not ended when this record was written, so its figures, the
hold touch-up, the final database, the own checks on it and the sign-off run are
not in this record.

What is known to fail and the next fixes, from runs p26 and p27:

- The lanes' hash paths: the peel syndrome and parity of the scanned unit reach the
  lane's flip decode and salt row select from another channel. A copy of each
  unit's syndrome and parity beside the lanes that read it moves the long wire ahead
  of a register, as for the other copies of ``doc/d0_stages.rst``, but the copy's D
  side is the SRAM read group's own path, which has 12 ps at the global route.
- ``rec_ready`` to the export buffer's full flags and count: ten gates from the pin
  with the capture clock already held back by 60 ps.
- Merge unit 1's key pipeline and peel data in channel 2, which cost the route
  reserve on M3 to M7 and some of the route time.
