p18: C0's outline judged at placement and global route
======================================================

Run p18 places C0, B0's netlist in the compact outline of 194.400 x 129.600 um
(die 198.720 x 133.920 um, 26,613 um\ :sup:`2`), five times, and takes two of the
placements through the clock tree and one through the global route. Each attempt
changed one thing that the one before had shown. No detailed route was started.
C0's synthesis netlist equals B0's of run p17 byte for byte. Timing is at SS from the
stages' own summaries (``timing_summary.txt``), with ideal clocks at placement and
propagated clocks from the clock tree on.

Attempts
--------

=====  ===========================================  ===============================================
Try    Settings                                     What stopped it, or what it showed
=====  ===========================================  ===============================================
1      west strip 26 um, east strip 15 um           The east strip was 12.84 um between the last
                                                    halo and the core edge, under the 14 um that a
                                                    row beside an SRAM needs, so the rows beside
                                                    the last column were removed and the strip
                                                    held 233 um\ :sup:`2` of cells (14%). The
                                                    export buffer moved into channel 2 and the
                                                    north and south strips, and the west strip
                                                    reached 79%.
2      east strip 17 um                             Placed and routed globally with no overflow,
                                                    but the port inputs stayed at +23.5 ps at
                                                    placement and +6.5 ps after the global route,
                                                    with the epoch pulse's path the worst.
3      2, and ``epoch_pulse`` at the west end of    Port inputs +7.4 ps at placement. The
       the south edge                               ingress registers stayed in the north strip
                                                    by ``fre_regs`` (``clear_pending_q`` at x =
                                                    134 um), so the pulse's path now ran from the
                                                    south-west corner to the middle of the block.
4      2, and the 141 registers of ``fre_ingress``  Port inputs +10.3 ps at placement, now the
       fixed beside the west pins                   epoch pulse from its pin in the middle of the
                                                    south edge to the epoch registers at the west
                                                    edge.
5      2, 3 and 4 together                          Taken on as C0's build (run p19).
=====  ===========================================  ===============================================

Try 1's density map (10.8 um bins, tenths) shows the empty east strip in its two
right-hand columns:

::

    8 7 7 7 8 7 7 7 7 7 6 6 7 6 7 7 7 6
    7 7 7 1 5 6 4 2 4 5 5 3 2 5 6 4 1 1
    8 7 5 0 4 5 4 . 3 5 4 2 . 4 5 4 0 0
    7 8 4 . 4 5 3 . 3 4 5 2 . 4 5 4 0 0

Timing by path group
--------------------

Worst setup slack in ps. B0's figures are those of run p17 at the same stage.

=====================  =======  =======  =======  =======  =======  =======  ========
Stage and try          merge    SRAM     hash     gate     port     port     worst
                       loop     read              enables  inputs   outputs
=====================  =======  =======  =======  =======  =======  =======  ========
placement, B0          84.6     54.6     49.7     215.8    1.5      180.8    +1.5
placement, try 1       162.9    49.8     32.3     245.6    9.0      119.0    +4.3
placement, try 2       61.3     45.0     23.8     226.3    23.5     195.8    +23.5
placement, try 3       136.8    39.3     8.4      211.5    7.4      194.9    +7.4
placement, try 4       142.9    16.4     12.6     133.5    10.3     187.8    +10.3
placement, try 5       143.1    38.1     30.8     216.1    31.0     179.1    +30.8
clock tree, B0         73.2     95.9     21.2     19.8     14.5     178.6    +5.1
clock tree, try 2      15.1     103.3    5.6      11.5     5.2      180.9    +5.2
clock tree, try 4      125.5    81.1     21.9     5.7      8.7      179.6    +5.7
=====================  =======  =======  =======  =======  =======  =======  ========

Try 2's global route used 31.1% of the routing resources (B0 25.0%) with no
overflow on any layer: M2 54.4%, M3 44.1%, M4 39.2%, M5 16.0%, M6 29.9%, M7 2.0%.
Before its repair the hash group read -196.0 ps (B0 -96.1) with 361.6 ps of slew,
and after it setup was +5.6 ps (B0 +5.0). Hold ended at -22.7 ps on one spare flop's
scan input (``spare_c40_sdfh_2/SI``, 40 hold buffers added, the repair stopping at
its buffer limit), where B0 ended at +10.0 ps. The same path reads +50.0 ps at FF
on placement parasitics, and it was not followed further, since try 5 replaced the
placement.

Regions
-------

Cell area between the halos (``flow/region_density.tcl``, taps counted, fill and
decap not), against the plan's figures from B0's final database:

==============  =========  ===========  ===========  ===========
Region          Plan, end  Try 1        Try 2        Try 5
==============  =========  ===========  ===========  ===========
west strip      64%        79%          72%          71%
channel 0       69%        59%          53%          54%
channel 1       68%        57%          53%          53%
channel 2       62%        58%          51%          51%
east strip      47%        14%          68%          68%
north strip     57%        72%          68%          70%
south strip     81%        78%          71%          70%
==============  =========  ===========  ===========  ===========

The placer holds the channels well under their 70% limit and fills the strips to
about the global target of 0.68, so the slices spread into the strips more than in
B0. The hash group pays for that at the global route, as the review expected, and
its repair brings it back.

Not checked here: the detailed route, extracted timing and every later stage, which
run p19 covers for try 5. Tries 3 and 4 were placed in a scratch folder at 4 threads.
Try 5 placed there at 4 threads and in C0's build folder at 10 gave the same
figures.
