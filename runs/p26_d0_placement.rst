p26: D0's first placements, clock tree and global route
=======================================================

D0's netlist (``make d0-synth``, 800 ps) was placed into C0's outline by the flow of
commit 82c5671, which reads D0's constraints from ``build/fre_d0/constraints``
(``SDC_DIR``). Every stage ran at 8 threads in ``build/fre_d0`` or in a scratch copy of
it. The placement is judged against the floors of ``doc/d0_stages.rst`` (merge loop
+55 ps and hash +30 ps with ideal clocks, SRAM read +33 ps and gate enables +5 ps from
the clock tree on).

C0's placement settings
-----------------------

With C0's settings unchanged the placement ends at -1.0 ps (-58.0 ps before its
timing repair). The merge loop and the gate enables are far above their floors, the
hash group is 29 ps under its floor, and the worst port input is 0.8 ps.

==============  =================  ===================  ===================
Group (ps)      C0 p24 placement   D0 placement         D0 clock tree
==============  =================  ===================  ===================
merge loop      +143.1             +81.7                +69.1
SRAM read       +38.1              +7.0                 +59.5
hash            +30.8              +0.7                 +5.0
gate enables    +216.1             +342.5               +117.1
port inputs     +31.0              +0.8                 -23.3
port outputs    +179.1             +75.4                -5.3
worst           +30.8              -1.0                 -23.3
==============  =================  ===================  ===================

C0's period is 888.9 ps, D0's 800 ps. The clock tree column is the second clock tree
below, with D0's port skew.

The placer again spread the table slices. Of merge unit 1's registers, its whole key
pipeline (``i1_key_q``, ``h_key_q``, ``r_key_q`` and ``d_key_q``, 104 bits each) and
110 of its 171 ``peel_cell_q`` bits lie in channel 2 or south of it, and half of its
loop and forwarding registers too. Merge unit 2 has 1,084 registers in the east strip,
and ``u_salt0`` sits in the west strip. The worst hash path starts at merge unit 1's
peel syndrome (buffered at x = 143 um), runs through lane 0's fix-up in the west strip
(x = 24 to 35 um) and ends at ``u_lane0.hash_q`` in channel 1 (x = 98 um).

Slice regions
-------------

The plan asked for a placement region for each slice. The installed global placer
takes a region only from the group of a power domain, so each slice (merge unit,
lane and salts, and the filter with its salts) got a power domain, a group and a
region between its columns, with the logic that drives only that slice's registers
and SRAMs assigned to it by walking the netlist forward (synthesis names the gates by
number, so names alone place only the registers). The placer places every region on
its own grid, and the cells of no region see the regions as blocked.

- Regions over the core's full height: the slices converged at 68 to 69% and the rest
  of the block, left only the east strip and the pockets beside the columns, did not.
  Its overflow rose from 0.53 to 0.85 over 750 rounds in the timing-driven run, and a
  run without timing stopped with ``GPL-0305`` (diverged). The partial blockages of
  the channel limit also had to go, because the placer counts every one of them in
  every region (2,424 um2 of a 3,086 um2 region).
- Regions from the south edge to the top of the columns' halos, salts outside, so that
  the north strip stays free: the placement converged, slices at 67%, and ended at
  -173.9 ps (TNS -20,723.5 ps). Merge loop +4.1, SRAM read -77.2, hash -156.6,
  port inputs -36.0. The logic between slices (peel read data to the other lanes and
  to ``u_peel``) went to the north and east strips: lane 0's worst hash path now
  passes a buffer of merge unit 1's peel parity in the east strip (x = 183 um).

Both were dropped and the flow keeps no region code. D0 is placed with C0's settings.

Clock tree and port skew
------------------------

At the first clock tree (C0's 30 ps port skew) the port inputs ended at -39.2 ps, TNS
-4,609 ps. The failing families were all ``rec_ready`` captures in the export buffer
(``full_copy_q`` -36.2, ``full_q`` -36.1, ``rec_data_q`` -30.9 on 192 bits,
``count_q`` -30.5), ``encode_enable_q`` (-20.3) and 13 ``u_regs`` status registers
(-16.7), with 155 input registers already held back by the flow. The paths are 10
gates from the pin, so D0 lets an input register's clock lie up to 60 ps past the mean
(``PORT_SKEW``): 210 registers held back, port inputs -23.3 ps, TNS -420.2 ps, and the
record register's path to the east pins falls from +49.4 to -5.3 ps. The SRAM advance
is 89.4 to 121.1 ps at SS and 61.4 to 73.2 ps at FF, and the gate enables keep 117.1 ps.

Global route
------------

With C0's 25% reserve on M3 to M7, the global route ran out of M6 over the column
pairs east of channels 0 and 1 (x = 76 to 97 and 119 to 140 um). A scratch route of
three rounds on the clock tree database, written to find it:

::

    M2   336373  178233  52.99%   2 / 0 /  16
    M4   559906  243788  43.54%   1 / 0 /  72
    M6   443721  155826  35.12%   2 / 0 / 268
    Total                33.38%   6 / 3 / 362

The flow's own route took 50 rounds without clearing it, then turned off the non-default
rule of ``clknet_0_clk_encode`` to reduce congestion, and was stopped. The nets are
merge unit 1's write data and key pipeline, which sit in channel 2 while its set A
SRAMs are west of channel 1. M6 is the only horizontal layer over a column and no
cell pins lie there, so D0 keeps 15% of M3 to M7 in reserve (``ROUTE_ADJUSTMENT``)
where C0 keeps 25%. The same scratch route then gave 62 overflows, and the flow's
route none after 18 rounds (31.3% used, M6 29.2%).

The global route stage took 33 minutes (C0 11), most of it in the repair:

::

    after global route: setup -281.5 ps (TNS -45489.0), hold -62.6 ps
    after repair: setup -41.3 ps (TNS -4050.2), hold 10.0 ps

==============  ==============  ===================  ====================
Group (ps)      before repair   after repair         C0 p24 (888.9 ps)
==============  ==============  ===================  ====================
merge loop      +44.5           +44.5                +88.8
SRAM read       -71.8           +12.1                +59.5
hash            -171.2          -41.3                +5.8
gate enables    +75.2           +75.2                +64.0
port inputs     -40.3           -38.4                +9.8
port outputs    -0.6            +14.1                +165.9
==============  ==============  ===================  ====================

Timed on global-route parasitics in a scratch session, the failing endpoints after
the repair are few: lane 0's ``hash_q`` (-36.5 ps) and the lanes' ``hash_match_q``
(-27.1 to -9.9), merge unit 2's and 1's ``peel_parity_q`` (-27.0, -8.2), the
export buffer's full flags (-13.0) and ``count_q`` (-3.8). All of them are paths
between slices or from ``rec_ready``. The detailed route was started from this
database at -41.3 ps, more than the 5% of the period that the flow asks before a
route, so that D0's routed figures and the repair's recovery are known; the fixes
for the lanes' paths (a copy of each peel syndrome beside the lanes that use it, and
the slice placement) change the RTL and the floorplan and are the next attempt.

A0 to C0 unchanged
------------------

The shared scripts changed only in where they read the constraints and in the hash
group's names. With commit 82c5671, the placement, clock tree and global route
databases of A0 and B0 (run p17's build) and of C0 (run p24's build) came out equal
byte for byte to the released ones. Their repair, hold and final stages were not run
again.
