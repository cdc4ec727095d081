Sorell-FRE plan
===============

Sorell-FRE is the flow-telemetry encoder of one ingress pipeline. Every core clock
cycle it can take one descriptor (a 104-bit IPv4 5-tuple key, a 14-bit length and
four flags), mark the flow in a two-array filter, and count it in three counting
sub-tables of 128 cells each. At an epoch pulse the block switches to a second,
empty set of cells, and a peel engine decodes the closed set into 192-bit records
for the telemetry DMA. Configuration and status travel on a 33-bit ring clocked at
200 MHz. The block is hardened flat in ASAP7 as level ``fre`` (top module
``fre_top``), and the switch places eight copies.

The ports, records, registers and every outcome visible from outside are in the
interface specification (``doc/interface.rst``). This page explains how the block
is built and derives its sizes, margins and cycle counts.

Units
-----

==================================  ==========================================================
Module                              Job
==================================  ==========================================================
``fre_top``                         ports, root clock gates, the four slices
``fre_ingress``                     port registers, epoch parity and number, the valid term
``fre_salt``                        the salt matrix of one slice, clock-gated by word
``fre_h3``                          one H3 hash of parameterised width
``fre_filter``                      the two-array flow filter and its two SRAMs
``fre_merge``                       the merge unit of one sub-table, its six SRAMs and port muxes
``fre_secded_enc``, ``_dec``        the (64,57) codec
``fre_peel``                        peel control: passes, waits, removals, records
``fre_peel_lane``                   the peel datapath of one sub-table and its hash
``fre_export``                      the export buffer and the east output register
``fre_regs``                        control, status, counters, salt write rules, SRAM clear
``fre_ring``, ``fre_cdc``           ring node on ``ring_clk``, handshake into the core domain
``fre_tpram``                       wrapper of the kit's ``fakeregfile_128x64``
``fre_icg``                         wrapper of ``ICGx1_ASAP7_75t_R``
``fre_sync``, ``fre_rst_sync``      two-flop synchroniser and reset synchroniser
==================================  ==========================================================

A descriptor is registered at the west edge, then copied into four slices: the
filter slice in the west and one table slice for each sub-table. Each slice holds
the salts of its own hashes, so a hash and its users stay together and no wide salt
bus crosses the die.

Memories
--------

The block uses twenty two-port 128 x 64 SRAMs (``fakeregfile_128x64``), all on
``core_clk``. Each sub-table has six: three words of a cell in set A and three in
set B. The filter has two, one for each array, with 64 filter bits in a row. The
SRAM has separate read and write clocks and a write mask. We tie the mask to all
ones because every write is a whole word. Read data of an address written on the
same edge is undefined, and the design never uses it.

The kit ships only a typical Liberty view of this SRAM (218 ps read access, 50 ps
setup and hold), so every figure that rests on it is an estimate. Timing adds a 10%
derate on the macro for that reason.

Pipeline
--------

A descriptor goes through the same stages in every slice. Stage *k* names the cycle
in which that stage's logic runs, and its result is captured at the end of the cycle.

=====  ========================================================================
Stage  Work
=====  ========================================================================
I0     port registers, valid term, epoch parity
I1     copy of key, length and parity in each slice
H      H3 hashes into index registers
R      SRAM read issued from the index register
D      read data: set mux and SEC-DED decode into registers
U      update with forwarding (the merge loop); the filter decision arrives
E      SEC-DED encode into registers
W      write issued from the E registers
=====  ========================================================================

**Merge forwarding depth.** Let descriptor B follow descriptor A by *d* cycles on
one cell. B reads at the end of its R cycle, which is A's cycle R + *d*. A writes
at the end of its W cycle, which is four cycles after its R. B therefore sees A's
write in the SRAM only if *d* is 5 or more, and for *d* = 4 the two fall on one
edge, where read data is undefined. Updates at distances 1 to 4 must be forwarded,
so each merge unit keeps the last four updates with their index, set bit and
poison bit. The youngest match wins. The compares are made in D, one stage ahead,
and registered as a one-hot select, so the loop in U is a flop, a four-way select,
the 35-bit add and a flop.

**Filter forwarding depth.** The filter writes its row at the end of D + 1, one
cycle after the read data arrives, so B misses A's write for *d* of 1 and 2. Each
array keeps two updates with their row index and the whole row they write. A row
that is not valid reads as zero, and its first write sets its valid flop, so the
clear after a swap takes one cycle for all 2 x 128 rows.

Epochs
------

The epoch parity toggles in I0 on an accepted pulse, and every descriptor carries
its parity (its set) down the pipeline. Table writes of the old epoch still in
flight go to the old set. The peel starts when no update of the old set is left in
any stage. A swap also sets a clear-pending flag in I0, and the next counted
descriptor carries it as its ``first`` flag. When that descriptor reaches the
filter's R stage, the row-valid flops clear, and older filter updates still in
flight neither set a valid flop nor forward into the new epoch. An epoch with no
descriptors leaves the flag pending, so the filter is still cleared before the
next descriptor of any later epoch.

Peel
----

The peel engine scans the closed set in passes, sub-table 0 first. A pure cell
(flow count 1, no uncorrectable word, and its own hash of the key equal to its
index) is sent as a record, then its flow is removed from the other two sub-tables
by read-modify-write through the peel ports of their merge units. Removals run one
at a time, so two removals on one cell never overlap and need no forwarding. The
scan reads ahead within a sub-table, which is safe because removals only go to the
other two. At every switch to the next sub-table and at every pass wrap, the scan
waits until no removal is in flight, so it never reads a cell whose removal is
still on its way. A last pass sends every non-zero or uncorrectable cell as a
leftover and writes zero codewords to every cell.

The pass limit (``PEEL_PASS_LIMIT``, 384 after reset) only stops a peel of
corrupted data. Each pass that makes progress clears at least one of the 384
cells, so a valid table needs at most 384 passes with progress and the limit is
never what ends its peel.

**Peel length.** The scan reads one cell a cycle and drains until no removal is in
flight after each sub-table, which gives 132 cycles a sub-table and 396 a pass. A
pure cell costs up to 3 more cycles when it waits for the removal before it, because
the reads behind it are issued again. From the pulse to the end-of-epoch record being
taken, with ``rec_ready`` high, a peel of *P* passes (the last of them without
progress) takes about
6 + 396 (*P* + 1) cycles plus those stalls. Scratch simulations of the RTL of commit
c75a3a5 (export buffer of 8 records, which does not change these figures while
``rec_ready`` is high) gave:

======================================  ==========  =========
Closed set                              Passes      Cycles
======================================  ==========  =========
empty                                   1           798
1 flow                                  2           1,194
100 flows                               2           1,363
250 flows                               5           2,713
280 flows                               10          4,639
400 flows                               6           2,824
1,000 flows, almost nothing peels       2           1,198
======================================  ==========  =========

At the default limit of 384 passes the bound is about 157,100 cycles (140 us), which
only corrupted data can reach.

**Minimum epoch interval.** A pulse is accepted only when the previous peel has
ended, so with ``rec_ready`` high the shortest interval between accepted pulses is
the peel length above: 798 cycles (0.71 us) for an empty epoch, and 2,713 cycles
(2.4 us) for the 250-flow table that peeled in five passes. A pulse that comes sooner is an overrun.

Clocks and gating
-----------------

==============  ===========  ==============================================
Clock           Period       Registers
==============  ===========  ==============================================
``core_clk``    888.9 ps     everything except the ring node
``ring_clk``    5.0 ns       ``fre_ring`` and the ring side of ``fre_cdc``
==============  ===========  ==============================================

Three kinds of clock gate sit near the root of ``core_clk``. The encode gate feeds
the filter and merge pipelines and opens when I0 or any of their stages holds a
valid descriptor. The peel gate feeds the peel engine and the export buffer and
opens while a peel is busy or pending, the buffer holds a record, or ``rec_valid``
is high (so a record left in the output register is never taken twice). Each salt
word has its own gate, opened by its write. Every enable comes from flops, never
from a port. The synchronised core reset forces the encode and peel gates open,
because the registers behind them reset synchronously and need clock edges. The
salt gates are left out of that, because the salts have no reset and must keep
their values through a core reset. The gates' test enable is ``scan_en``.

An SRAM is read only by the R stage of a counted descriptor of its own set (the
filter SRAMs by every counted descriptor), or by the peel in the closed set while it
is busy. In an idle window, with no descriptor in the pipeline, no peel and no
record, no SRAM pin moves, because both root gates are closed.

Registers reset synchronously from ``fre_rst_sync``, because the kit's scan flops
have no asynchronous reset. The SRAM clock pins are taken from the tree ahead of
the register leaves (planned at 50 to 150 ps early), which meets the macros' 50 ps
hold without thousands of hold buffers and shortens the read path.

Clock tree
----------

The tree is built in branches below a small root buffer beside the ``core_clk``
pin. The two root gates stand in the first row next to that buffer, so they are the
first sinks the clock reaches and their enables see the earliest gate clock. Every
free register hangs below one trunk buffer, and each gate output gets a tree of its
own. The builder does not balance separate trees, so the flow evens the branches
out afterwards with delay buffers ahead of the earlier ones.

The SRAM clock pins are taken off before the tree is built and get a branch of
their own, a leaf buffer beside each macro's pins. That branch is then held about
100 ps ahead of the mean register latency at SS. Registers on port paths are held
near the mean latency, since the port budgets count from it. Hold is repaired at
SS and FF with the scan enable free, so shift paths are mended with the functional
ones.

Scan
----

Every flop is an ``SDFHx1`` (QN only, so each flop inverts the shifted bit). The
chains are stitched after global placement, 15 on ``core_clk`` of under 1,000 flops
each and one on ``ring_clk``, so no chain mixes clocks. They follow the clock tree
to come: the flops of each clock net in the order of the space-filling curve along
which the tree builder groups sinks into leaves, then the flops behind each clock
gate, gate by gate. Most neighbours on a chain then share a leaf. Stitched by
location instead, neighbours sat on different gated branches, where the on-chip
variation of some 170 ps of clock on each side ate the shift path's hold margin,
and hold repair added 5,959 buffers to shift paths (run p4). Now it adds 647 buffers in
all at the clock tree and 96 more after global route, 743 in the final database (run p7). Spare flops join the chains. A synchroniser's first
stage never drives a scan output. The clock gates open in shift because their test
enable is ``scan_en``. The shift mode runs both clocks at 100 MHz, and its
constraints give every port 3 ns.

Reset lengths
-------------

A core reset must last long enough for its synchroniser (2 cycles), a cycle for the
gates to open, the deepest pipeline to flush (8 stages), and the ring node to see
it through its own two-flop synchroniser and act (3 ``ring_clk`` cycles, 15 ns,
about 17 core cycles). We specify 32 core cycles and 6 ring cycles, whichever is
longer, which leaves margin for a ring clock edge that just misses. A ring reset
needs its synchroniser (2 cycles), the one cycle that completes a message whose
header was sent, and a cycle to idle the output, so we specify 5 ring cycles.

Timing budgets
--------------

The core clock is 888.9 ps at SS, 0.63 V and 100 C, with 27 ps of setup uncertainty
and 5% OCV. Cell figures are the kit's SS Liberty at mid slew and load (an LVT flop
is about 71 ps clock to output, XOR2 37 to 48 ps).

=========================================  ==================================================  ========
Path                                       Budget (ps)                                         Total
=========================================  ==================================================  ========
merge loop                                 75 flop + 45 select + 300 add + 40 setup + 27       560
                                           uncertainty + 35 OCV + 40 wire
SRAM read to corrected register            240 access (10% derate) - 50 advance + 30 wire +    690
                                           35 set mux + 340 decode + 40 + 27 + 25
key register to hash index                 75 + 60 fan-out + 25 + 300 for 7 XOR levels +       610
                                           60 wire + 40 + 27 + 25
``desc_*`` to I0                           400 input + 25 + 40 wire + 40 + 27                  530
``rec_ready`` to buffer pop                440 input + 25 + 150 select fan-out + 40 + 27       680
=========================================  ==================================================  ========

The SRAM read path is the tightest. If it misses at placement, the decode moves to a
stage of its own and the merge forwarding depth grows to five. The ring paths have
3 ns of their 5 ns.

Floorplan
---------

The requirements expect about 48,000 cells. Counted by unit before any RTL was
written, the plan expected about 55,000 before timing repair, and the core was sized
for 10,500 um\ :sup:`2` of standard cells and 5,620 um\ :sup:`2` of SRAM (20 x 8.36 x
33.6 um). The first synthesis (run p1) gave 67,699 placed cells with an export buffer
of 8 records. The buffer was then set to 4 records, the smallest that the
requirements allow and the nearest to 48,000, and the planned size is corrected to
what that gives (run p2):

==========================  ==============  ============================================
Unit                        Cells (mapped   Main content
                            by unit)
==========================  ==============  ============================================
``u_merge0`` to ``2``       11,089 each     6 decoders, 6 encoders, forwarding, the add
``u_filter``                8,631           two 13-bit hashes, 256 row-valid flops
``u_salt_filter``           5,628           2,704 salt flops
``u_export``                4,395           4 records and the output register
``u_lane0`` to ``2``        2,778 each      peel hash and datapath
``u_peel``                  2,744           pass control and record assembly
``u_regs``                  1,720           counters and registers
``u_salt0`` to ``2``        1,530 each      728 salt flops each
``u_ring``, ``u_cdc``       557, 358        ring node and handshake
``u_ingress``               308             port registers
total                       70,565
==========================  ==============  ============================================

At run p2 the flat netlist had 63,174 cells, and placement with repair gave 65,395
(of them 12,922 flops, 7,254 inverters and 4,201 repair buffers). The flops alone
(about 4,700 um\ :sup:`2`) and the inverters that the kit's QN-only scan flops need
explain most of the difference to the first estimate. The cells take about 10,100
um\ :sup:`2`, and at the starting utilisation of 52% ((cells + macros) / core) the
core is 212.1 x 142.6 um at 3:2 west to east, inside a die of 216.4 x 146.9 um. The
frozen RTL (run p4) gives a core of 212.544 x 142.560 um inside a die of 216.864 x
146.880 um, and the outline has stayed there since.

The planned size counts every cell that the final block places, taps, fill and
decap excepted. Run p7 is on the RTL with a registered key select for each peel
lane. Its synthesis, mapped by unit (``build/fre/synth/cells_by_unit.txt``), gives:

==========================  ==============  ==========================  ==============
Unit                        Cells           Unit                        Cells
==========================  ==============  ==========================  ==============
``u_merge0`` to ``2``       9,700 each      ``u_peel``                  2,356
``u_filter``                8,215           ``u_regs``                  1,342
``u_salt_filter``           5,616           ``u_salt0`` to ``2``        1,519 to 1,522
``u_export``                4,347           ``u_ring``, ``u_cdc``       502, 360
``u_lane0`` to ``2``        2,717 to 2,720  ``u_ingress``               325
resets, gates, top          31              total                       64,913
==========================  ==============  ==========================  ==============

The flat netlist has 57,951 cells, since flat mapping shares logic across the unit
boundaries. The placed block of run p7 holds 67,181 cells, by origin:

==========================  ==========  ==================================================
Origin                      Cells       What
==========================  ==========  ==================================================
synthesis                   56,321      cells of the flat netlist that the flow kept
spare cells                 2,755       scan flops, two-input gates, mux2, inverters
clock tree                  3,461       tree buffers, leaf loads, SRAM clock buffers
hold buffers                743         after the chains were stitched in tree order (p6)
port buffers                413         input and output buffers at the pins
repair buffers              3,488       slew, capacitance and setup repair up to routing
total                       67,181      run p7
==========================  ==========  ==================================================

The post-route repair of run p9 added one buffer, so the final database holds 67,182.

The corrected planned size of the block is therefore 67,500 placed cells: run p7's
count rounded up to the next 500, which leaves 319 cells for the repairs after
routing. The requirements' estimate of about 48,000 placed cells stands beside it
as the figure that this corrects; it is 41% lower, for the reasons above. The
project's own check (``flow/targets.py``) holds the final database to 67,500, and
the locked ceiling of 96,000 stays as it is.

The utilisation of 52% sized the outline at RTL freeze. A later netlist changes
only the utilisation in the fixed outline, and the own check reports it (50.71% in
run p7, whose netlist is smaller by the hold buffers that the chain order saved).

From west to east the core holds:

=============================  ========  ==============================================
Strip or column                Width um  Content
=============================  ========  ==============================================
ingress and filter strip       26        port registers, filter slice
filter SRAM column             8.36      two SRAMs, R0, pins facing west
per sub-table (three times)    53.3      set A column (MY, pins east), a 36.5 um channel
                                         with salts, hashes, merge unit, peel lane and
                                         port muxes, set B column (R0, pins west)
east strip                     18        peel control, export buffer, east port
=============================  ========  ==============================================

The strips keep their widths and the three channels share what is left of the core
width, 36.5 um each in the 212.1 um core of run p2. The three SRAMs of a column
abut and are centred, which leaves strips of about 21 um north (ring node,
synchronisers, registers) and south (epoch input, reset synchronisers, scan
ports). Placement gets a density limit of 70% per channel, and a slice may spill
into the strips. In run p2 the channels held 41 to 42% of their free area, so the
limit did not act. Rows beside a macro are either at least 14 um wide or blocked,
so that every row gets taps.

Signals route on M2 to M7 and cross the SRAM columns on M5 to M7. Pins are placed
by script on their sides, on M4 at the west and east edges and on M5 at the north
and south. The outline is fixed at the numbers above from RTL freeze on
(``CORE_WIDTH`` and ``CORE_HEIGHT`` in the flow settings), so a later netlist moves
only the utilisation.

Power and the supply grid
-------------------------

The grid is sized for the block at full load, as sign-off counts it: the sustained
workload's load window, with the SRAMs holding their read data between reads (the
bench's SRAM model drives random data there, so that the design can never use it,
but a register file holds its output). Every figure below is at the typical corner
and rests on the SRAM's typical-only view, so all are estimates.

=====================================  ========  =========  =========  =========
Power (mW)                             Cells     SRAM view  SRAM       Total
                                                            added
=====================================  ========  =========  =========  =========
sign-off, whole workload run (p5)      25.0      124.3      50.0       199.3
sign-off, load window, read data held  37.2      123.9      50.0       211.1
own idle-power script, load window     49.1      left out   left out
=====================================  ========  =========  =========  =========

Most of the power is the SRAMs'. Their view charges 1.345 pJ on every edge of each
of the two clock pins, which is 6.05 mW per macro at 1.125 GHz whether it is
accessed or not, and sign-off adds the specification's 2.5 mW per SRAM on top. So
each SRAM draws about 8.7 mW (12.4 mA at 0.7 V). The cells' figure depends on the
window: over the whole workload run the descriptor valid is high only 48% of the
time, which is why sign-off first read 25 mW. The own script propagates activity
from the registers through the logic, which overstates the XOR trees, so the grid
uses sign-off's 37 mW and keeps the script's 49 mW as its upper bound.

The current that the grid is designed for:

===================================  ==========  ============================
Load                                 Current     Fed by
===================================  ==========  ============================
one SRAM                             12.4 mA     its own M5, M6 and M7 straps
a back-to-back column pair (6)       75 mA       M7 straps over the pair, M8
the filter column (2)                25 mA       as above
cells, per 10.8 x 10.8 um tile       about 0.3   M5, M6, M7 straps
                                     mA
a rail between two M5 straps         about 5 uA  M1 and M2 rails
===================================  ==========  ============================

The first grid fed each SRAM column from its ends along three light M5 straps, and
no M7 or M9 strap crossed most columns. Run p5 read 9.3% of drop at the middle SRAM
of each column. The grid is now drawn from a drop budget of 2% (14 mV) for the
block, which leaves the rest of the specification's 3% to the level above:

==========================  ========================  ==========  ===========
Path                        Straps (width, pitch)     Budget mV   Estimate mV
==========================  ========================  ==========  ===========
M9 and M8                   1.6 um at 10.8 um         2           1
M7                          0.544 um at 10.8 um       2           1
M6                          0.288 um at 5.4 um        2           1
M5 and the vias below       0.12 um at 5.4 um         2           1
M1 and M2 rails             0.018 um, 0.54 um rows    1           0.5
SRAM: M7 over the macro     0.544 um at 4.32 um       2           1
SRAM: M6 over the macro     0.288 um at 4.32 um       1           0.5
SRAM: M5 on the M4 pins     0.216 um at 1.08 um       2           1
==========================  ========================  ==========  ===========

A cell's path takes the first five rows and an SRAM's the top two and its own three.
The M8 and M9 straps carry only power, so they can be dense. M7 carries almost no
signal wires, and its straps cost about 11% of its tracks. Over the SRAMs the M5
and M7 straps run along the column, where signals do not need those layers, and
the M6 straps leave about three quarters of M6 for the signals that cross.

Each SRAM's clock leaf buffer draws more current than any other cell near a column.
A row ends at the SRAM halo and is fed from one side only, so the buffer is placed
on the first core M5 strap past the halo.

The grid was first judged on run p5's routed block with sign-off's instance power
(cells doubled as a margin) and the flow's own ``analyze_power_grid``, fed over the
M9 pins: the worst SRAM went from 9.5% to 0.8% and the worst cell from 7.1% to 2.4%,
at a leaf buffer. ``make ir-estimate`` repeats the estimate on the clock tree's
database with the own script's full-load power, before routing.

Spare cells and the A1 stepping
-------------------------------

Spare clusters are placed after global placement at positions derived from the
floorplan: both edges and the middle of each channel, and the strips. Reach is
measured as Manhattan distance, because ECO wires run that way, and every point of
the core must lie within 20 um of a cluster. A square grid of 28 um would not do it
beside the SRAM columns. Clusters also sit by the ingress valid register and by the
status read path, where the A1 stepping needs gates.

The clusters stand in lanes along both edges and the middle of each channel and in
two lanes in each of the west and east strips, with neighbouring lanes offset by half
a pitch, and one more in the north and south strip beside each SRAM stack. They are
laid out for a reach of 18 um, which leaves 2 um for legalisation. A cluster holds
three units of one scan flop, NAND2, NOR2, AND2, OR2, XOR2, AO22 and two inverters,
with one tie-high and one tie-low cell. The flops hang on the free ``core_clk``
trunk, join the chains and have their data input tied low. The gates are marked
dont_touch, so no repair step takes them. ``flow/spare_map.py`` measures the area
and the reach on a database. On the final databases of A0 (run p9) and A1 (run p10):

==============================  ====================  ====================
Figure                          A0 (run p9)           A1 (run p10)
==============================  ====================  ====================
spare cells                     2,755 in 95 clusters  2,755 in 95 clusters
share of the cell area          2.94%                 2.94%
worst point to a cluster        17.49 um (``c61``)    17.49 um (``c61``)
spare gates and flops used      none                  21 gates, 1 flop
==============================  ====================  ====================

The share is 324.1 of 11,033.2 um2 in 67,182 cells, taps, fill and decap excepted,
and the worst point of the core lies at (137.87, 73.94) um. A1 adds and moves no
cell, so its figures count the spares that it uses.

A1 is a metal-only script on the routed A0 database. It gates the counted valid
with ``~desc_flags[0]`` ahead of the I0 valid register and adds a sticky status bit
that is set when a peel ends with leftovers and cleared by writing one.

The kit's V1 via has an M1 foot 22 nm tall, while the short M1 pieces of a cell
pin are 18 nm tall, so a via on such a piece adds M1 outside the pin. The router
reaches each pin of A1's changed nets at the one access point that A0's database
keeps for the cell pattern, which often lies on such a piece. After the route, each
new via of that kind is moved along its M2 track onto the pin's upright strip, or
onto a nearby track joined through the net's own M3, where the kit's spacing allows
(``flow/a1_via_slide.py``). A1 then changes nothing below V1.

The B0 stepping
---------------

B0 is the next full-layer stepping, level ``fre_b0`` (sign-off configuration
``signoff/fre_b0.toml``, build folder ``build/fre_b0``). It has the function of A1
and adds a clock gate on each SRAM port group. Its RTL is A1's with
``b0/rtl.patch`` applied, and A0 and A1 still build from the same checkout. The
interface specification gives the gates, their enables and the testbench's rules
(section B0 stepping).

Why gate the SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads 211.08 mW for the full-load window of A0 (run p6): 37.15 mW of
cells, 123.93 mW from the SRAM view and 50.0 mW that the specification adds. The
view charges 1.345 pJ on every edge, rising and falling, of each of a macro's two
clock pins, whether the port is enabled or not. A free clock pin has two edges a
cycle, so at 1.125 GHz it costs 2 x 1.345 pJ x 1.125 GHz = 3.03 mW, a macro 6.05 mW
and the twenty macros 121.1 mW. The other 2.9 mW of the view are the data and
address pins. Much of that clock power does no work. The closed set is accessed
only while the peel runs, and in an idle window every macro edge is wasted.

Gates and enables
~~~~~~~~~~~~~~~~~

Each merge unit gets four gates, one per set and port, and each clocks the three
word macros that share that port's address and enable. The filter gets one gate
per array and port. That makes 12 + 4 = 16 gates (``fre_icg``, test enable
``scan_en`` as for the root gates).

A gate takes the port's existing enable for the coming edge, the combinational term
that also drives the macro's ``ren_in`` or ``wen_in``. A registered copy would open
the gate one edge after the access and lose it. So a macro gets an edge in exactly
the cycles in which A1 makes an access, and the records do not change. Read data is
still used only in the cycle after its read, and same-edge accesses are still
forwarded, so nothing in the pipeline depends on the edges that B0 removes.

The filter's enables are its own H and W valid flops. The merge units' enables are
made from the merge unit's H and E valid and set flops, the peel lane's removal read
and write flops, the peel engine's scan issue, table, zero-write and closed-set
flops, and for the writes the SRAM clear flop in ``fre_regs`` and the synchronised
core reset.

Clock structure
~~~~~~~~~~~~~~~

The gates hang on the SRAM branch, which is fed from the ungated root as in A0.
Each gate stands near its macros, beside the middle macro's pins, and drives the
port's clock pins through leaf buffers. The gate cannot drive the pins itself,
because ``ICGx1`` is limited to 46 fF at SS, while three macro clock pins load 75 fF
before some 70 um of wire.

The clock-tree stage gives every gated pin a leaf buffer of its own (``BUFx10``,
40 in all), as A0 gives every macro one, and sizes the port gates up to ``ICGx4``
(``SRAM_GATE_CELL``), which drives the three leaf inputs over the column. Run p12
tried the other two ways first. One leaf buffer at the middle pin of a column
reached the outer macros 27 ps later than the middle one at SS, which left 39.6 ps
of advance at FF. Leaf buffers per pin behind the smallest gate put the merge
units' pins 110 ps after the filter's, so the advance spread to 200 ps at SS. With
the sized gate the advance is 86.9 to 115.1 ps at SS and 59.0 to 71.6 ps at FF at
the clock tree.

The macro pins must keep the advance of 50 to 150 ps on the mean register latency
at FF as well as at SS. A0's tree kept it at FF with little to spare at the clock
tree (51.7 ps in run p7), and the gate and leaf buffer add a delay that differs
between the corners. ``make targets`` judges the advance twice: at the clock tree,
on placement parasitics, and on the final database with its extracted parasitics,
one corner a session (``flow/sram_advance.tcl``). On the final database A0's pins
lie 37.0 to 71.1 ps ahead at FF, under the window, so A0's ``make targets`` fails
and the miss is listed in ``signoff/pending``.

The routed wire can be slower than the tree builder's estimate, which uses M5's
resistance. On B0's extracted database of run p14 one salt word leaf gave six flops
74.4 ps of clock slew at TT (limit 60), and merge unit 2's SRAM pins lay as little as
39.9 ps ahead of the mean register latency at FF. Two steps after the detailed route
mend this on B0. The repair stage splits a leaf whose far sinks are over 58 ps at
TT: those sinks get a buffer of the leaf buffer's master beside them, fed from the
leaf buffer's input behind delay buffers that keep their arrival at SS. A touch-up
after it then takes the clock cells that serve only SRAM pins under 55 ps of advance
at FF one threshold faster, and gives the data cells of paths left under 5 ps of
hold their slower twins. In run p15 that put every clock sink under 60 ps at TT and
the advance at 80.3 to 115.7 ps at SS and 51.1 to 71.8 ps at FF on the final
database. A0 and A1 keep the repair and the database they were released with.

The gate and its leaf buffer take about 110 ps at SS, so the gate's clock pin sees
the edge about 200 ps ahead of the mean register edge that launches its enable (194
to 208 ps against a mean of 401.6 ps in run p12). The plan's budget at SS, made
with 250 ps, is

=========================================  ========
Item                                       ps
=========================================  ========
clock period                               888.9
gate clock ahead of the launching edge     -250
uncertainty                                -27
source flop, clock to output               -75
gate's setup                               -65
OCV                                        -35
left for logic and wire                    about 440
=========================================  ========

In run p12 the enables kept 19.8 ps at the clock tree and 9.8 ps after the global
route's repair. The worst were the merge units' read enables, fed by the peel
control's table select, and their write enables, fed by the SRAM clear term.

Hold at the gate's enable is easy for the same reason, because the enable cannot
change before the launching edge, which comes after the gate's own.

The farthest source is ``fre_peel`` in the east strip, about 170 um from the gates
of the first table slice. If its path does not fit in 440 ps with that wire, the
source flop gets a duplicate near the west slices, with the same D input and so the
same timing. The synchronised core reset reaches the write enables through
``clear_write`` and also drives the reset of every register, so the clear term gets
a copy of its own in the same way if that net's buffers do not fit.

Floorplan and spares
~~~~~~~~~~~~~~~~~~~~

The floorplan is A0's: the outline, the macro columns, the pins and the power grid
stay as they are. The gates and their leaf buffers are placed beside their macro
columns. B0 is a new placement, so the spare clusters are placed again on A0's
cluster plan, at least 2% of the cell area with every point within 20 um of a
cluster.

Power estimate
~~~~~~~~~~~~~~

At full load the encoding set's nine macros are read and written every cycle, so
each of their pins has both edges every cycle, four edges a macro. The filter's two
macros are read and written for every counted descriptor, which is every cycle at
full load. The closed set's macros are clocked only by the peel. A pass reads each
group on 128 of its 396 cycles, every removal adds a read and a write in its target
group, and the pure cell's clear and the leftover pass add writes. The workload's
window holds four epochs of 3,000 cycles with some 160 flows each, and three of
their peels fall inside it. By a rough count that is about half an edge per closed
macro per cycle, some 6 mW, and the estimate carries 7. One edge per cycle of one
pin costs 1.345 pJ x 1.125 GHz = 1.51 mW.

========================================  ======  ===============  ==========
Part                                      Macros  Edges per macro  mW
                                                  per cycle
========================================  ======  ===============  ==========
encoding set                              9       4                54.5
filter                                    2       4                12.1
closed set                                9       about 0.5        about 7
data and address pins                     20      as in A0         about 3
standard cells (run p6)                                            37
the specification's 2.5 mW per SRAM       20                       50
total                                                              about 164
========================================  ======  ===============  ==========

The figure is an estimate, because it rests on the SRAM's typical-only view. It
stands against the goal of at most 190 mW, 90% of A0's 211.08 mW. It errs on the
high side in two places. About one descriptor in 32 of the workload is a mirrored
copy, which B0 does not count, so the encoding set and filter draw about 2 mW less
than the table gives. The cells keep run p6's figure, although the leaf buffers now
switch only when their gate is open.

The C0 derivative
-----------------

C0 is B0 in a smaller outline, level ``fre_c0`` (sign-off configuration
``signoff/fre_c0.toml``, build folder ``build/fre_c0``, settings in ``c0/``). The
switch places eight copies of the block, so its area is paid eight times. The
function, RTL, synthesis, ports, modes, clocks, constraints, port budgets and
testbench are B0's, and C0's synthesis netlist is B0's, byte for byte. What changes
is the outline and what follows from it: the regions, the density limits, the power
grid's extent, the pin spacing and the spare cluster plan. It is built by
``make c0-signoff`` (``mk/c0.mk``), which runs B0's rules on C0's folder with the
settings of ``c0/flow.mk``.

Outline
~~~~~~~

The core is 194.400 x 129.600 um (450 sites of 0.432 um by 60 rows of 2.16 um,
exactly 3:2), inside a die of 198.720 x 133.920 um, 26,613 um\ :sup:`2`. That is
16.5% under A0's 31,853 um\ :sup:`2`, against the goal of at most 27,000
um\ :sup:`2`. The row count is even, so a centred column of three SRAMs (100.8 um)
starts 14.4 um above the core edge, on M4 track 300, and every SRAM pin stays on its
track. With an odd count (59 rows) a centred column would start half a track off.

The starting utilisation, (cells + SRAMs) / core at the floorplan, is 61.0%
(15,364 um\ :sup:`2` in 25,194 um\ :sup:`2`). The requirements ask for 52%, and A0,
A1 and B0 keep it. C0 does not meet it, and cannot: the same netlist in a smaller
outline can only start denser, and the denser start is what saves the area. Every
other target of the requirements holds for C0.

Regions
~~~~~~~

The order west to east is A0's, because it follows the data flow. The north and
south strips fall from 18.7 to 12.2 um between the halos, so the region widths are
derived again from where B0's cells ended up. ``flow/region_density.tcl`` sums the
cell area of each region between the halos, taps included and fill and decap left
out. On B0's databases of run p17 it gives 10,338 um\ :sup:`2` at placement and
11,030 um\ :sup:`2` at the end. Moved into C0's regions:

==============  ========  ==================  =====================  =====================
Region          Width um  Area um\ :sup:`2`    B0 placed (density)    B0 final (density)
==============  ========  ==================  =====================  =====================
west strip      23.81     3,086               1,796 (58%)            1,965 (64%)
channel 0       26.64     3,453               2,252 (65%)            2,398 (69%)
channel 1       26.64     3,453               2,204 (64%)            2,344 (68%)
channel 2       26.64     3,453               2,019 (58%)            2,133 (62%)
east strip      14.86     1,926               867 (45%)              911 (47%)
north strip     12.24     928                 496 (53%)              529 (57%)
south strip     12.24     928                 702 (76%)              748 (81%)
all regions               17,227              10,338 (60%)           11,030 (64%)
==============  ========  ==================  =====================  =====================

The widths are between the halos. The west strip is 26 um from the core edge to the
filter column, as in A0, and its 1,965 um\ :sup:`2` fill 64% of it at the lower
height. The east strip is 17 um, the least that keeps rows beside the last column:
the rows there must be at least 14 um wide after the 2.16 um halo, or they are
removed (run p18 tried 15 um and lost them). The channels get the rest, 30.96 um from
column to column. A 30 um west strip would have left channels of 25.3 um between the
halos, which B0's slices would fill to some 71% at placement, over the channel
limit, and push slice logic into the north and south strips. Those strips are the
only path for M2 and M4 around the columns, and the hash paths would pay first. The
south strip is the fullest region because it holds the reset synchronisers, the
root gates at the ``core_clk`` pin and the scan ports, and its cells are expected to
spread into the channel ends beside it.

Placement keeps the channel limit at 70%, five points above the fullest channel's
placed share in this table, and the global target density rises from A0's 0.62 to
0.68, above the 60% that the placed cells fill of the area between the halos. Both
are C0's own settings (``c0/flow.mk``), and A0 and B0 keep theirs.

The rows whose upper or lower edge faces no other row, the first and last rows of the
core and the rows cut by each SRAM halo, must not hold a one-site gap between two
logic cells. Inside the block each row's gate ends overlap those of the next row. At
a bare edge they do not, and the kit's cells do not all end their gates at the same
height: fillers, decaps and taps stop 0.5 nm short of about a quarter of the logic
cells. A one-site filler between two such cells then leaves the two outer gates
88 nm apart over that 0.5 nm, which the kit's gate spacing rule (``GATE.S.1``)
reports along the whole gate. Sign-off does not judge that rule, but run p19's three
DRC draws showed it 22 to 33 times a draw, from 7 such places in the whole database,
where C0's fuller strips put more logic beside the halos than B0's. At the end of the
global route stage, inside its incremental route, C0 moves one of the two cells a
site along the row to close each such gap, where that opens no new one-site gap
behind it (``CLOSE_EDGE_GAPS``). Keeping those rows for fill alone was tried first
and dropped, because it moved lane 0's hash tree and left the global route at
-63.1 ps (run p24). ``make edge-fill`` reports every one-site filler between two
logic cells in such a row on the final database and fails for C0 if there is one.

Pins, grid, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep their sides and order: 123 on the west edge and 194 on the east
edge, now over 129.6 um, so the east pitch falls from 0.73 to 0.67 um, still 14 M4
tracks. One pin moves: ``epoch_pulse`` leaves the south group by ``core_clk`` and
goes to the west end of the south edge, next to the ingress registers (see Port
paths below). The grid keeps A0's straps, widths and pitches and is laid out again on the
new outline. The static drop is judged by sign-off at 2.5 mW per SRAM, as for A0.

The clock is B0's tree: the two root gates, the sixteen SRAM port gates and their
leaf buffers, the SRAM advance of 50 to 150 ps at SS and FF on the final database,
and clock slew of at most 60 ps at TT. The clock nets are routed with their
non-default rule. B0's repair route takes the rules off every net, because the
router stalled on rule spacing between kept clock wires and the rails (run p8).
Taken off, the rules let the repair draw the nets that it routes again, and any new
wire beside a kept clock wire, at the layer's own spacing, while the database still
gives those nets the rule. On B0's repair database of run p17, 9 of the 328 nets
with a rule have wires closer than it allows, 2 of them drawn again and 7 kept
beside new wires. C0's repair route keeps every rule on (``CLOCK_RULE_ROUTE=on``),
so that both kinds are drawn with it. The stalled pairs of run p8 were pin access on
M1 and M2 beside the rails, below the clock layers (M4 to M7), so there alone each
rule takes the layer's own width and spacing for that route. A report after each
route (``make clock-rules``, ``flow/clock_rules.tcl``) lists the clock nets whose
wires on the clock layers are narrower or closer than their rule allows, and it must
be empty on C0.

The SRAM branch below the root buffer is built by the flow, not by the tree builder.
In C0's first build (run p19) the builder fed the port gates of two merge units from
one buffer over about 70 um. It puts its non-default rule on the upper half of a
tree's levels only, so the lower net of that two-level tree
(``clknet_1_1_0_sram_clock``) had none, was routed at 28.3 fF and gave merge unit 2's
gates 153 to 159 ps of clock slew at TT. The global route's estimate already showed
158.6 ps, and an advance at FF of 23.7 ps. C0 now gives each unit's four gates a
driver of their own (``SRAM_GATE_DRIVER``, a ``BUFx12f``) at their centre, and the
root buffer drives the four drivers from the middle of them. Every net from the root
down to the leaf buffers takes the register trunk's rule at the clock tree stage.
The leaf nets, a few microns from buffer to macro pin, carry no rule, like the
builder's own leaf nets.

Two reports hold the branch to this. ``make sram-gates`` gives each gate's clock
pin slew at TT and the advance of its macro pins at SS and FF after the clock tree,
after the global route and on the final database. ``make clock-rules`` counts the
clock nets without a rule and fails if a net of the branch is among them, and
``make clock-rules-case`` shows it failing on a copy of the repair database with one
rule taken off. Where the repair still splits a gate's clock, it picks the number of
delay buffers that puts the gate's macro pins furthest inside the 50 to 150 ps window
at SS and FF (``SRAM_SPLIT_WINDOW``), rather than keeping the slow wire's arrival,
which suits a register leaf only. A0 and B0 leave both settings empty.

The spare clusters are laid out by the same script on the smaller core, with at
least 2% of the cell area and every point within 20 um of a cluster.

Port paths
~~~~~~~~~~

The port budgets count from a register at the block's edge, and B0's port inputs
ended at +8.3 ps (run p15, sign-off) with 202.8 ps of slew on the path, where the
budgets left 200 to 350 ps. The path runs from ``desc_flags[0]`` at the west edge
through the valid term (``desc_valid``, not mirrored, counting enabled) to
``u_ingress.i0_first_q``, which also takes the clear-pending flag. The placer had
put the ingress unit's control registers by the registers that they feed and read,
in the north strip beside ``fre_regs`` (``clear_pending_q`` at x = 140 um) and its
I0 registers in the first channel (``i0_first_q`` at x = 50 um). So the valid term
crossed 110 um east to meet the flag, and an ``AND3x1`` drove the result 60 um back
west, a 17.3 fF load, which explains the slew. The epoch pulse has the same shape:
its pin sits by ``core_clk`` in the middle of the south edge, and in C0's first
placements its path to the epoch registers (``epoch_pulse`` to ``epoch_q``, 480 ps
of input delay, then the accept term) was the worst port input, with 211 ps of slew
on the port's own wire.

C0 fixes the 141 registers of ``fre_ingress`` in a block beside the west pins before
global placement (``PORT_REGISTERS``), so that their input logic is placed between
the pins and them, and moves the ``epoch_pulse`` pin to the west end of the south
edge (``WEST_END_PORTS``). Their outputs then carry the distance, with a whole cycle
for it. The pin move alone did not help, because the registers stayed in the north
strip (run p18).

Expected figures
~~~~~~~~~~~~~~~~

C0 has B0's netlist and SRAM activity, so its power should be B0's within the
change in wire load, 161.3 mW in sign-off's full-load window (run p17), against
the goal of at most 190 mW, and an idle standard-cell ratio under 15%. The figures
rest on the SRAM's typical-only view and are estimates. Wires are shorter in the
smaller core, so the paths across the block (the key to the three slices, the
records to the east strip, the peel's gate enables) gain a little, and the
channels' local paths (the hash trees, the merge loop) may lose a little to the
density.

The D0 grade
------------

D0 is C0 closed with the core clock at 1.25 GHz, level ``fre_d0`` (sign-off
configuration ``signoff/fre_d0.toml``, build folder ``build/fre_d0``, sources in
``d0/``). It keeps C0's outline, floorplan order, pins, grid, spare plan, modes,
ring clock and scan shift clock, and B0's function at every port and SRAM pin to the
cycle. The core period is 800 ps at SS with the same uncertainty (27 ps setup, 8 ps
hold) and OCV, and the crossings' ``set_max_delay`` bounds follow the period to
800 ps in both modes. The port budgets stay in ps (400 west, 440 east, 480 south,
2.0 ns on the ring), because the neighbours' delays are set by the chip's wires. An
input then has 800 - 400 - 27 = 373 ps from the mean register edge before the
capture flop's setup and OCV, about 333 ps of logic and wire where C0 had 422.

The rule is that every port event and every SRAM access keeps B0's cycle: the same
records in the same cycles, the same first-record latency after a pulse, the same
SRAM accesses with the same addresses, write data and masks, and the same register
reads. So D0 changes where registers sit and how logic is built, never how many
cycles a step takes. The locked bench runs unchanged with B0's arguments plus
``+period_ns=0.800``. Two checks hold D0 to the rule. The lockstep run (``d0/``,
``make d0-lockstep``) puts B0's RTL and D0's side by side on the bench's stimulus
and compares the ports, the SRAM clock edges and enables on every edge, and the
addresses, write data and masks where a port is enabled. A sequential equivalence
proof against B0's unit covers each unit whose registers move, with the assumptions
that D0's copies and early terms rest on, and each proof has a case it must reject.

Run p21 timed C0's final database at 800 ps: 2,277 endpoints fail, and most of them
are in no path group (the set selects of the decodes, the peel's third stage into
the export buffer, the SRAM write data selects and the reset's clear term, the
lanes' key selects). ``doc/d0_stages.rst`` gives the change chosen for each family,
the stage table (every register that is copied, loaded one edge early, held late,
moved or added, and why no observable cycle moves), the budgets of each path at
800 ps with ``rec_ready`` to the east register block among them, the per-group
floors at placement and at the clock tree, the proofs, and the size. In short:

- The lanes hash the raw read word in the read cycle and correct it with the salt
  row of the corrected key bit in the next, since H3 is linear. The table and filter
  slices register partial XORs of key and salt in I1.
- The decodes, the SRAM write selects, the clear term and the port gate enables take
  one-hot copies beside their loads, kept apart in synthesis, or terms loaded one
  edge early from the next state of B0's registers.
- The epoch pulse is registered at its pin and the epoch state is held a cycle late
  with views that rebuild B0's values. ``rec_ready`` reaches only the east register
  block (the record register, the FIFO's read side, the full flags, the end-of-epoch
  flag and the three status registers that B0 loads on a take). The three-input valid
  term stays ahead of ``i0_valid_q`` and ``encode_enable_q``, both beside the west
  pins (design review D1).
- The byte add of the merge loop is a 14-bit add and a carry-selected 21-bit
  increment, equal modulo 2\ :sup:`35`.

The stage table adds about 713 flops (5.5%) and 1,800 other cells, about 4% of B0's
final cell area, by estimate. Synthesis gives 13,667 flops and 9,326.5 um\ :sup:`2`
(B0 12,967 and 8,801.0).

D0 is placed with C0's settings. The plan asked for a placement region for each
slice (design review D5), and run p26 tried two kinds. The installed global placer
takes a region as a hard fence and treats the regions as blocked for every other
cell. With regions over the core's full height the rest of the block diverged in the
pockets beside the columns, and with regions up to the top of the columns the logic
between slices (the peel's read data to the other lanes and to ``u_peel``) went to
the north and east strips, and the placement ended 174 ps short. Without regions the
placement ends at -1.0 ps with the channels at 49 to 52%, but merge unit 1's key
pipeline and peel data sit in channel 2, and their wires to its set A SRAMs cross the
column pair east of channel 1 on M6, the only horizontal layer over a column. D0
therefore keeps 15% of M3 to M7 in reserve in the global route where C0 keeps 25%,
since no cell pins lie over a column. The ``rec_ready`` captures in the export
buffer are ten gates from the pin, so an input register's clock may lie up to 60 ps
past the mean register latency in D0 (30 ps in C0).

Power is expected near 183 mW in sign-off's full-load window: cells about 45 mW,
the SRAM view about 82 mW (74.09 mW in C0 at 888.9 ps, scaled with the clock) and
the specification's 56 mW, against the locked goal of 211 mW. The static drop is
judged at 2.8 mW per SRAM. These figures rest on the SRAM's typical-only view and
are estimates.
