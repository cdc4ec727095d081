p12: B0's first build, with the SRAM clocks gated by port
=========================================================

Run p12 is the first build of the B0 stepping (``make b0-*``, 6 threads, into
``build/fre_b0``): A1's RTL with the 16 port clock gates of ``b0/rtl.patch``, on
A0's floorplan, grid and spare plan. It was built beside run p11, the clean build
of release 1.1, which held the other 8 threads.

Synthesis and placement
-----------------------

Synthesis gives 57,936 cells, as A0's plus the 16 gates. The placement meets
setup by 1.5 ps at ideal clocks. The gate enables have 215.8 ps there, which the
clock tree takes back, since the gate's clock pin is some 200 ps earlier than the
register leaves.

Clock tree, three tries
-----------------------

The stage moves each gate from the root to the SRAM branch, gives it a leaf buffer
and places the gate beside the leaf, on the channel side of its macro column. The
first try put one leaf buffer (``BUFx10``) at the middle pin of each group. The
outer macros of a column then saw their edge 27 ps after the middle one at SS, and
the advance at FF fell under the 50 ps floor::

    advance at SS: min 73.9, max 119.5 over 40 pins (planned 100)
    advance at FF: min 39.6, max 73.6 over 40 pins (planned 100)
    port gate enables: worst setup slack 20.1 ps over 16 gates

The second try gave each gated pin a leaf of its own, driven by the kit's smallest
gate over the 67 um of the column. The gate was too slow for that wire. The merge
units' pins came 110 ps after the filter's, the registers were held back six steps
to restore the mean advance, and the spread broke the 150 ps ceiling::

    advance at SS: min 92.1, max 200.6 over 40 pins (planned 100)
    port gate enables: worst setup slack 5.8 ps over 16 gates
    buffers added by setup repair: 4, by hold repair: 837

The third try keeps a leaf per gated pin and sizes each port gate up to
``ICGx4`` in the stage (``SRAM_GATE_CELL``). Sign-off's equivalence and RTL
checks were run on this clock tree's netlist with a scratch configuration
(``--only equiv,rtl``) and both pass with the larger cell. This is the tree that
went on::

    advance at SS: min 86.9, max 115.1 over 40 pins (planned 100)
    advance at FF: min 59.0, max 71.6 over 40 pins (planned 100)
    port gate enables: worst setup slack 19.8 ps over 16 gates
    buffers added by setup repair: 8, by hold repair: 655

A0 kept 88.0 to 115.5 ps at SS and 51.7 to 74.6 ps at FF, so B0 holds the advance
with more room at FF. The gate clock pins are at 194 to 208 ps at SS against a
register mean of 401.6 ps.

Timing by stage
---------------

Worst setup slack and the largest slew on that path, by path group, at SS (ps).
Placement has ideal clocks, the other stages propagated ones. The clock tree
figures are the SS timing session of the stage's database
(``timing_func_SS.groups.txt``), the global route ones those of the stage before
and after its repair.

==============  ===============  ===============  ===============  ===============
Group           placement        clock tree       global route,    global route,
                                                  before repair    after repair
==============  ===============  ===============  ===============  ===============
merge loop      84.6 (158.6)     73.2 (158.6)     53.0 (160.7)     53.0 (160.7)
SRAM read       54.6 (103.0)     95.9 (97.2)      68.6 (100.0)     68.6 (100.0)
hash            49.7 (151.3)     21.2 (151.7)     -96.1 (343.7)    7.7 (146.2)
gate enables    215.8 (186.6)    19.8 (144.0)     -14.3 (232.0)    9.8 (148.4)
port inputs     1.5 (142.3)      25.2 (143.6)     8.0 (198.9)      8.0 (198.9)
port outputs    180.8 (69.2)     167.8 (69.6)     163.2 (70.9)     163.2 (70.9)
worst           1.5              5.1              -107.7           5.0
==============  ===============  ===============  ===============  ===============

The global route read -107.7 ps before its repair (A0 in run p11: -203.2 ps) and
+5.0 ps after it, with no overflow (24.96% of the resources used). The repair
mended the gate enables with the rest. The decision to route rests on the figures
after the repair.

A0 unchanged by B0's scripts
----------------------------

The clock-tree and global-route scripts gained B0's steps and the summary by path
group. Run with them on run p11's placed and clock-tree databases of A0 (8 threads),
they write databases byte for byte equal to those of run p11, which used the
scripts of release 1.1, and the same clock-tree report. The later stages' scripts
were not changed. A0's global route by path group, for comparison (ps, largest slew
in brackets):

==============  ===============  ===============
Group           before repair    after repair
==============  ===============  ===============
merge loop      46.2 (152.2)     46.2 (152.2)
SRAM read       84.9 (164.5)     85.2 (163.5)
hash            -192.0 (311.7)   5.8 (227.9)
port inputs     10.5 (148.4)     10.5 (148.4)
port outputs    203.5 (71.0)     203.5 (71.0)
worst           -203.2           5.4
==============  ===============  ===============
