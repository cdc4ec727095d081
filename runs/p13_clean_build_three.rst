p13: a clean build of the three revisions, stopped after B0's final stage
=========================================================================

Run p13 is one ``make signoff`` of commit ed5a3ce from a fresh clone, with an empty
home folder, started at 15:48: A0 at 8 threads and B0 at 6 side by side, then A1 on
A0's final database, the own checks beside the three sign-off runs, and the hand-off
views. The build folder of the earlier runs was not kept, so every stage ran from
the checkout.

It was stopped at 18:36, after B0's final stage, while A0's detailed route was
still waiting for its turn. Its B0 databases had shown a fault of the timing ECO
(below), and the work still queued behind the route lock (A0's route, both
repairs, A1's route, then three sign-off runs of about 30 minutes) would not have
ended within the session. The machine was given to B0's new ECO (run p14). A clean
build of the three revisions to their sign-off verdicts is still to be run.

What it showed
--------------

============================  ==========  ==========  =====================================
Stage                         A0 (s)      B0 (s)      Figures
============================  ==========  ==========  =====================================
synthesis                     125         123         A0 57,951 cells, B0 as run p12
scan                          14          12
floorplan                     14          12
power grid                    88          80
placement                     434         415
clock tree                    404         466         B0: advance 86.9 to 115.1 ps at SS,
                                                      59.0 to 71.6 at FF, gate enables
                                                      +19.8 ps, as run p12
global route                  413         439         A0 -203.2 ps before repair, +5.4
                                                      after, as release 1.1; B0 -107.7
                                                      and +5.0, as run p12
detailed route                waiting     5,934       B0: 17,958 violations after the
                                                      first pass, 0 after the fifth,
                                                      542,900 um of wire
timing ECO                    \-          166         B0: setup -19.9 ps, hold -0.2 ps,
                                                      no cell swapped
repair                        \-          1,500       B0: 14 clock sinks routed again, 5
                                                      nets, 0 route violations
final                         \-          38          B0: setup -18.7 ps, hold -0.7 ps
============================  ==========  ==========  =====================================

A0's stage figures up to the global route equal release 1.1's, and B0's equal run
p12's, so both builds repeat at their thread counts. B0's route took the lock
first and ran alone on 6 threads for 99 minutes.

B0's timing ECO
---------------

B0's routed database missed setup at SS by 19.9 ps on 27 paths, all from
``rec_ready`` into the select of ``u_export.rec_data_q``::

    440.0  858.8 ^ input external delay
     38.8  897.6 ^ rec_ready (in)
     ...
     39.4 1100.4 ^ place5632/Y (BUFx10_ASAP7_75t_SL)      fanout 53, 68.8 fF
    106.5 1206.8 v _58327_/Y (OAI22x1_ASAP7_75t_R)
    347.9 1236.8   clock network delay (propagated)     record register
    -19.9   slack (VIOLATED)

The port's budget is taken from the mean register arrival (418.8 ps at SS), and the
record registers, behind the peel and export gate, are clocked 71 ps before it.
The ECO stage should have given those cells their SLVT twins, but it swapped none::

    before: setup -19.9 ps, hold -0.2 ps
    round 1: u_export.rec_data_q\[24\]$_SDFFCE_PP0P_ kept as SDFHx1_ASAP7_75t_L for hold
    ...
    after: setup -19.9 ps, hold -0.2 ps, 0 cells swapped

The script undid a swap whenever the worst hold slack was negative after it, and a
scan path elsewhere (``u_salt0.g_word[100].word_q[27]`` into the scan input of
``u_salt1.g_word[124].word_q[19]``, three hold buffers, at FF) already missed hold
by 0.2 ps, so every swap was undone. The same reading found that the script gave
``find_timing_paths`` its 5 ps margin converted to seconds, which the command
converts again, so only failing paths were taken. The repair stage then routed the
salt word's clock leaf again and the hold miss grew to 0.7 ps at the final stage.
Run p14 carries the fixes.
