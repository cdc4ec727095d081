Sorell-FRE interface
====================

Sorell-FRE takes one descriptor per ``core_clk`` cycle from the ingress pipeline,
counts its flow into an invertible flow table, and at each epoch pulse hands the
closed table to a peel engine that sends flow records east to the telemetry DMA.
Software configures it and reads its status over a 33-bit ring on ``ring_clk``.
This page gives everything that can be seen at the ports, with the exact outcome
wherever two requests meet on one address or resource. The internal structure is
in the plan.

All signals are active high unless their name ends in ``_n``. Every bus is
little-endian (bit 0 is the least significant). Every arithmetic field wraps
modulo two to the power of its width.

Ports
-----

===================  ===  ====  =====  ==========================================
Port                 Dir  Bits  Side   Timing and use
===================  ===  ====  =====  ==========================================
``core_clk``         in   1     south  core clock, 888.9 ps
``core_rst_n``       in   1     south  core domain reset, asynchronous
``ring_clk``         in   1     north  ring clock, 5.0 ns, asynchronous to the core
``ring_rst_n``       in   1     north  ring domain reset, asynchronous
``desc_valid``       in   1     west   descriptor present, on ``core_clk``
``desc_key``         in   104   west   flow key
``desc_len``         in   14    west   packet length in bytes
``desc_flags``       in   4     west   flags, see below
``rec_valid``        out  1     east   record present, on ``core_clk``
``rec_data``         out  192   east   record
``rec_ready``        in   1     east   DMA takes the record
``epoch_pulse``      in   1     south  one-cycle epoch pulse, on ``core_clk``
``ring_in``          in   33    north  ring words from the upstream node, on ``ring_clk``
``ring_out``         out  33    north  ring words to the downstream node, on ``ring_clk``
``scan_en``          in   1     south  scan shift enable, low in functional mode
``scan_in``          in   16    south  scan chain inputs
``scan_out``         out  16    south  scan chain outputs
===================  ===  ====  =====  ==========================================

Every input is sampled on the rising edge of its clock, and every output changes
only after a rising edge. Input delays are 400 ps on ``desc_*``, 440 ps on
``rec_ready``, 480 ps on ``epoch_pulse`` and 2.0 ns on ``ring_in``. Output delays
are 440 ps on ``rec_*`` and 2.0 ns on ``ring_out``.

The two clocks are asynchronous, but each phase of ``ring_clk`` must last at least
one ``core_clk`` period (the block runs 2.8). The handshake into the core domain
relies on it: with a ring clock as fast as the core clock, a ring reset in the
middle of a write can let the core apply the withdrawn write after the reset, and
the next transfer can then change its address under the core's access.

Descriptors
-----------

A descriptor is presented with ``desc_valid`` high for one ``core_clk`` cycle.
There is no ready signal, so the block accepts one descriptor on every edge.

=================  ======  =============================
Field              Bits    Content
=================  ======  =============================
``desc_key``       103:72  IPv4 source address
                   71:40   IPv4 destination address
                   39:24   source port
                   23:8    destination port
                   7:0     protocol
``desc_len``       13:0    packet length in bytes
``desc_flags``     0       mirrored copy (read from the A1 stepping on)
                   3:1     reserved
=================  ======  =============================

A0 reads none of the flags. A descriptor is *counted* when it is sampled while
the encoder is enabled (``CONTROL.enable`` has taken effect and ``STATUS.init_done``
is set). A descriptor sampled at any other time, or during a reset, has no effect
at all. In A1 a descriptor with ``desc_flags[0]`` set is also not counted.

A counted descriptor with key *k* and length *l* updates the filter and the three
sub-tables of the current encoding set:

1. The filter computes two 13-bit hashes, ``f0 = H0(k)`` and ``f1 = H1(k)``. Each
   selects row ``f[12:6]`` and bit ``f[5:0]`` of its own 128 x 64 bit array. The
   flow is *new* when either selected bit is clear. Both bits are then set.
2. For each sub-table *t* (0, 1, 2) the cell at index ``Ht+2(k)`` (7 bits) is
   updated: key field XOR *k* if the flow is new, flow count plus 1 if new, packets
   plus 1, bytes plus *l*.

Each hash bit *j* of hash *h* is the XOR over key bits *i* of
``k[i] AND Q_h[i][j]``, where ``Q_h`` is the salt matrix of that hash. Because each
update depends only on the cell's previous content and the descriptor, the outcome
of back-to-back descriptors on one cell, one filter row or one filter bit is
exactly that of applying them one after the other in arrival order.

Cells and words
---------------

A cell holds 171 bits, ``C[170:0]``:

========  ======  ===================================
Bits      Width   Field
========  ======  ===================================
103:0     104     key, XOR of the keys of its new flows
111:104   8       flow count
135:112   24      packets
170:136   35      bytes
========  ======  ===================================

The cell is stored as three SEC-DED (64,57) codewords. Word *w* (0, 1, 2) protects
``C[57w+56:57w]``.

In a codeword ``c[63:0]``, ``c[0]`` is the overall parity and ``c[p]`` for p = 1 to
63 is Hamming position *p*. Positions 1, 2, 4, 8, 16 and 32 are check bits. The 57
data bits fill the remaining positions in increasing order, so data bit 0 is at
position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and bit 56 at 63. Check
bit ``c[2^m]`` is the XOR of every data position whose index has bit *m* set, and
``c[0]`` is the XOR of ``c[63:1]``. The codeword of zero data is all zeros.

On a read, the syndrome *s* (6 bits) is the XOR of the indices *p* of all set bits
``c[p]``, p = 1 to 63, and *P* is the XOR of all 64 bits.

=========  =====  ==============================================================
*s*        *P*    Outcome
=========  =====  ==============================================================
0          0      clean
any        1      single error at position *s* (``c[0]`` when *s* is 0), corrected
non-zero   0      uncorrectable: the data bits are taken as read, uncorrected
=========  =====  ==============================================================

A *poisoned* codeword is the codeword of its data with ``c[1]`` and ``c[2]``
inverted. It reads as uncorrectable with its data bits intact.

A *cell read* is corrected when at least one word is corrected and none is
uncorrectable, and uncorrectable when at least one word is. Each cell read whose
data is used counts once in ``CORRECTED_COUNT`` or ``UNCORRECTABLE_COUNT``. An
encoder read whose data is replaced by an update still in flight to the same cell
is not used and not counted.

When the encoder updates a cell whose read was uncorrectable, or which an update
still in flight had marked so, it applies the update to the data as read and writes
all three words poisoned. A cell once poisoned therefore stays uncorrectable until
the peel clears it. A corrected cell is written back clean.

Epochs and the peel
-------------------

The block holds two sets of cells, A and B. Epoch numbers are 8 bits and start at
0 after a core reset, with set A encoding. The encoding set is the low bit of the
epoch number (0 for A).

``epoch_pulse`` high for one cycle closes the current epoch, provided that
``STATUS.init_done`` is set and the peel is idle. A descriptor sampled in the
cycle of the pulse belongs to the closing epoch. From the next cycle on, the epoch
number is one higher, descriptors go to the other set, the filter is empty, and
the peel of the closed set is pending. This happens whether or not the encoder is
enabled and whether or not any descriptor follows.

The peel is *busy* from the cycle after an accepted pulse up to and including the
cycle in which its end-of-epoch record is taken at the east port. A pulse while
the peel is busy is counted in ``OVERRUN_COUNT`` and otherwise ignored, so the
epoch runs on to a later pulse. A pulse before ``init_done`` is ignored and not
counted.

The peel decodes the closed set in passes. Each pass scans sub-table 0, cells 0 to
127, then sub-table 1, then sub-table 2. A cell is *pure* when its read is not
uncorrectable, its flow count is 1, and the hash of its own sub-table applied to
its key field gives its index. For each pure cell, in scan order, the peel:

1. sends a pure record of the cell,
2. removes the flow from its cell in each of the other two sub-tables *u*, at index
   ``Hu+2(key)``: key field XOR key, flow count minus 1, packets minus the pure
   cell's packets, bytes minus the pure cell's bytes, each modulo its width. A
   target cell whose read is uncorrectable is left as it is,
3. clears the pure cell.

Each removal is complete before the scan reads the cell it changes, so the outcome
is exactly that of this sequential description. A pass that sends at least one
pure record makes progress. Passes repeat while the last one made progress and
fewer than ``PEEL_PASS_LIMIT`` passes have run (a limit of 0 counts as 1). The
limit is read at the end of each pass. Then a
leftover pass reads every cell in the same order, sends a leftover record of each
cell whose 171 bits are not all zero or whose read is uncorrectable, and writes
zero codewords to every cell. Finally an end-of-epoch record is sent. The closed
set is then all zero, and ``STATUS.leftovers`` holds the number of leftover
records of this peel.

The default limit of 384 passes is never reached by a valid table, because each
pass that makes progress clears at least one of the 384 cells. It only bounds a
peel of corrupted data.

The peel waits only for the updates of the closed set that are still in the
encoder pipeline, so descriptors of the new epoch never hold it back, even at full
rate. When cell 0 of sub-table 0 is pure and ``rec_ready`` is high, its record is
presented no later than the 13th ``core_clk`` edge after the edge that samples the
pulse. If no descriptor is sampled in the cycle of the pulse or in the 16 cycles before
it, that record is presented on the 8th edge.

Records
-------

``rec_valid`` and ``rec_data`` come from a register at the east edge. A record is
taken on a rising edge where both ``rec_valid`` and ``rec_ready`` are high, and the
next record can be presented in the following cycle. While ``rec_valid`` is low,
``rec_data`` holds the last record presented (zero after a core reset). While
``rec_valid`` is high and ``rec_ready`` low, ``rec_data`` does not change. Once
``rec_valid`` is high it stays high until the record is taken, unless a core reset
clears it. Records
come out in the order of the peel description above.

==========  =====  ===========================================================
Bits        Width  Field
==========  =====  ===========================================================
170:0       171    cell content ``C`` as read (before any change by the peel);
                   zero in an end-of-epoch record
172:171     2      type: 0 pure, 1 leftover, 2 end of epoch
180:173     8      epoch number of the closed set
182:181     2      sub-table (0 in an end-of-epoch record)
189:183     7      cell index (0 in an end-of-epoch record)
190         1      the peel's read of this cell was corrected (0 in an
                   end-of-epoch record)
191         1      the peel's read of this cell was uncorrectable (0 in an
                   end-of-epoch record)
==========  =====  ===========================================================

The flags describe the read that sent the record: the scan read for a pure record,
the leftover pass read for a leftover record. In a leftover record with bit 191
set, the cell content is the data bits as read. The export buffer holds
``EXPORT_DEPTH`` records besides the output register, and the peel stalls while it
is full, so ``rec_ready`` may stay low for any time without loss.

Ring
----

The ring carries 33-bit words. A word with bit 32 set is a header, and the idle
word is all zeros. A message is a header followed in the next cycle by one data
word (bit 32 clear, data in bits 31:0).

========  =======================================================
Bits      Header field
========  =======================================================
32        1, header
31:30     opcode: 0 read, 1 write, 2 and 3 reserved
29:28     status: 0 request, 1 ACK, 2 NACK, 3 reserved
27:24     reserved, zero
23:16     hop count
15:0      register address
========  =======================================================

The node passes every word on with exactly one ``ring_clk`` cycle of latency, so
``ring_out`` in cycle *n*+1 follows from ``ring_in`` in cycle *n*. Data words and
idle words that do not follow a header for this node pass unchanged. A header
whose status is not 0 passes unchanged. A request header with a hop count other
than zero passes with the hop count reduced by one. A request header with hop
count zero is for this node, which sets its status and passes it on:

- **Write.** The node ACKs when no write or fetch is in transfer to the core
  domain or waiting for it, and the core domain is out of reset, and NACKs
  otherwise. An ACKed write is applied in the core domain some cycles later. It
  also empties the holding register. A read is therefore answered only on a try
  with no ACKed write to this node since its fetch, so a master holds back its
  writes to the node until a read is answered. The data word passes unchanged.
- **Read.** If the holding register holds this address, the node ACKs and puts the
  held value in place of the data word, and the holding register becomes empty.
  Otherwise it NACKs and passes the data word unchanged. If it NACKs while the
  holding register is empty, no fetch is in progress or waiting and the core is out
  of reset, it starts a fetch of this address. A fetch waits until any write in
  transfer has been applied, so it returns the value after that write.
- **Reserved opcode.** The node NACKs.

A fetched value enters the holding register, and is dropped if no read collects it
within 1,024 ``ring_clk`` cycles. A fetch never starts while the holding register
is full, so no unanswered value is overwritten. The master retries a NACKed read on
a later lap until it is answered. Each read answered from the holding register is
fresh in the sense that it was fetched after the read that started the fetch.

Each transfer is over within 16 ``ring_clk`` cycles, a write from its ACK and a
fetch from its NACK or from the end of the write that it waited for.

Registers
---------

Addresses are 16-bit word addresses and every register is 32 bits. Unlisted
addresses read as zero, and writes to them and to read-only registers are ACKed
and have no effect. Reserved bits read as zero.

=======  ===================  ======  =========  =========================================
Address  Name                 Access  Reset      Content
=======  ===================  ======  =========  =========================================
0x0000   CONTROL              RW      0          [0] enable
0x0001   PEEL_PASS_LIMIT      RW      384        [8:0] largest number of peel passes
0x0002   STATUS               RO/W1C  0          see below
0x0010   DESC_COUNT           RO      0          counted descriptors
0x0011   NEW_FLOW_COUNT       RO      0          counted descriptors that were new
0x0012   RECORD_COUNT         RO      0          records taken at the east port
0x0013   OVERRUN_COUNT        RO      0          pulses ignored because the peel was busy
0x0014   CORRECTED_COUNT      RO      0          corrected cell reads
0x0015   UNCORRECTABLE_COUNT  RO      0          uncorrectable cell reads
0x0100   SALT_0 to SALT_152   WO      none       salt words, read as zero
=======  ===================  ======  =========  =========================================

Counters wrap at 2^32. A counter includes an event within 8 ``core_clk`` cycles of
the edge that samples the descriptor or pulse or takes the record.

========  ==================  ==============================================
Bits      STATUS field        Meaning
========  ==================  ==============================================
0         init_done           the SRAM clear after reset has finished
1         peel_busy           the peel is busy
2         active_set          the encoding set (0 A, 1 B)
3         salt_error          a salt write was dropped; write 1 to clear
4         leftover_seen       A0: reserved, zero. A1: a peel has ended with
                              leftover records since the bit was last
                              cleared; write 1 to clear
15:8      epoch               the encoding epoch number
24:16     leftovers           leftover records of the last finished peel
========  ==================  ==============================================

``CONTROL.enable`` written before ``init_done`` takes effect when ``init_done`` is
set. A change of enable takes effect in some core cycle after the write's ACK and
before a read of ``CONTROL`` started after that ACK returns the new value, so a
test keeps descriptors away from it.

The salts are the concatenation of the five matrices ``Q_0`` to ``Q_4`` (the two
13-bit filter hashes, then the 7-bit hashes of sub-tables 0, 1 and 2), each stored
row by row: bit *j* of row *i* of ``Q_h`` is bit ``base_h + 13i + j`` for the filter
hashes and ``base_h + 7i + j`` for the others, with bases 0, 1352, 2704, 3432 and
4160. The 4,888 bits fill words ``SALT_0`` to ``SALT_152`` from bit 0 of
``SALT_0`` upwards, and bits 31:24 of ``SALT_152`` are unused. The salts have no
reset and keep their values through a core reset.

A salt write is applied only while the encoder is disabled, no counted descriptor is
in the pipeline, the peel is neither busy nor pending, and no descriptor has been
counted since the last accepted pulse or the end of the last reset. Otherwise it is
dropped and sets ``STATUS.salt_error``. The write is ACKed on the ring in either case.

Resets
------

Each reset is asynchronous at the pin and acts on its own domain through a
two-flop synchroniser, with both clocks running.

========================  =====================================================
Reset                     Minimum length
========================  =====================================================
``core_rst_n``            32 ``core_clk`` cycles and 6 ``ring_clk`` cycles
``ring_rst_n``            5 ``ring_clk`` cycles
========================  =====================================================

**Core reset alone.** From the third ``core_clk`` edge after ``core_rst_n`` falls,
``rec_valid`` is low, descriptors and pulses are ignored, and the registers take
their reset values except the salts. Peels in progress and records in the export
buffer are lost. The ring node sees the core reset from the third ``ring_clk`` edge
after ``core_rst_n`` falls up to the second after it rises. While it sees it, it
NACKs every request for this node that it samples, empties its holding register,
withdraws any transfer in progress and discards read data caught after the reset
began. A write that was ACKed before the
reset is either applied before the reset or lost, never applied after it. After
``core_rst_n`` rises, the block clears all table cells in 128 cycles, then sets
``STATUS.init_done`` on the 130th ``core_clk`` edge after ``core_rst_n`` rises,
so a pulse is accepted from the 131st. The encoder starts disabled, with set A and epoch 0.

**Ring reset alone.** From the third ``ring_clk`` edge after ``ring_rst_n`` falls
the node is in reset. If the last word it sent was a header, it first sends that
message's data word as it would have without the reset, then ``ring_out`` is idle.
Words arriving on ``ring_in`` during the reset are dropped. A transfer to the core
in progress is withdrawn, and the core domain sees no write applied twice. The
core domain keeps encoding and peeling. The node handles ``ring_in`` again from
the third ``ring_clk`` edge after ``ring_rst_n`` rises.

**Both.** The outcomes combine, and the block behaves as after power-up apart from
the salts.

Outcomes at shared resources
----------------------------

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
Descriptors of one flow on consecutive edges       the first is new, the second not
Descriptors of different flows on one filter row   both bits are kept
Descriptors on one cell on consecutive edges       both updates apply, in arrival order
Descriptor in the cycle of an accepted pulse       counted in the closing epoch
Descriptor in the cycle after an accepted pulse    counted in the new epoch, on an empty filter
Two pulses with no descriptor between them         both close an epoch if the peel is idle, else
                                                   the second is an overrun
Pulse while the peel is busy                       overrun, counted, epoch continues
Pulse in the cycle the end-of-epoch record is      overrun
taken
Ring write and read of one register                applied in ring order: a read started after the
                                                   write's ACK returns the written value
Two writes                                         applied in the order of their ACKs
Salt write in each encoder state                   applied or dropped with ``salt_error`` as above
Ring request during a core reset                   NACK
=================================================  ===================================================

Verification hooks
------------------

The table SRAMs can be reached by the simulation model's error injection. The SRAM
holding word *w* of set *s* (``a`` or ``b``) of sub-table *t* is instance
``u_merge<t>.u_ram_<s><w>`` of ``fre_top``, so word 1 of set B of sub-table 2 is
``u_merge2.u_ram_b1``. Cell index *i* is SRAM address *i*.

A1 stepping
-----------

The A1 stepping is built from the A0 layout by a change of metal only and differs
from A0 in exactly two ways: it drops descriptors flagged as mirrored copies, and it
keeps a sticky record of peels that ended with leftovers in ``STATUS[4]``. Ports,
addresses, reset values, reset lengths and every other rule on this page are the
same in both steppings.

======================  ==============================  ==================================
Item                    A0                              A1
======================  ==============================  ==================================
``desc_flags[0]``       ignored                         set: the descriptor is not counted
``desc_flags[3:1]``     ignored                         ignored
``STATUS[4]``           reads 0, writes have no effect  ``leftover_seen``, sticky, W1C
======================  ==============================  ==================================

Mirrored descriptors
~~~~~~~~~~~~~~~~~~~~

The traffic manager marks a mirrored copy of a packet with ``desc_flags[0]``, and
A1 must not count the same packet twice. In A1 a descriptor is counted when it is
sampled with ``desc_valid`` high and ``desc_flags[0]`` low while the encoder is
enabled. ``desc_flags[0]`` is sampled on the same edge as ``desc_valid`` and is
ignored while ``desc_valid`` is low. The port still takes one descriptor on every
edge, so over a window of full-rate traffic ``DESC_COUNT`` grows by the number of
unflagged descriptors, which is less than one per cycle when some are mirrored.

A mirrored descriptor leaves no trace. It does not touch the filter or any cell,
and it is not counted in ``DESC_COUNT`` or ``NEW_FLOW_COUNT``. It does not take the
filter clear that an accepted pulse leaves pending, so the next counted descriptor
still finds an empty filter. It does not mark the encoding set as having a counted
descriptor, so it never causes a salt write to be dropped, and it does not delay the
start of the peel. Records, ``RECORD_COUNT`` and ``STATUS`` are therefore exactly as
if the mirrored descriptor had not been presented. For example, descriptors of one
flow *k* on three consecutive edges, with the middle one mirrored, give a new flow
and then not new, ``DESC_COUNT`` grows by 2, and the flow's cells count 2 packets.

The flag gates the valid ahead of the I0 valid register, and the encode clock gate
takes its enable from that gated valid. A stream of mirrored descriptors alone
therefore keeps the encode clock gate closed, as in an idle cycle.

==================================================  =============================================
Case (A1)                                           Outcome
==================================================  =============================================
Mirrored descriptor, encoder enabled                not counted, no effect
Mirrored descriptor, encoder disabled               no effect, as for any descriptor then
Mirrored descriptor in the cycle of an accepted     the epoch closes as without it, and the
pulse                                               descriptor is counted in neither epoch
Mirrored descriptor in the cycle after an           not counted, and the first counted descriptor
accepted pulse                                      after it finds an empty filter
Mirrored descriptor in the cycle of a pulse         the pulse is an overrun as without it, and the
while the peel is busy                              descriptor is not counted
Only mirrored descriptors since the last            a salt write with the encoder disabled and
accepted pulse                                      the peel idle is applied
Counted and mirrored descriptors of one flow on     the counted ones update the table in arrival
consecutive edges                                   order as if the mirrored ones were absent
Mirrored descriptor during a core reset             no effect
==================================================  =============================================

Sticky leftover bit
~~~~~~~~~~~~~~~~~~~

``STATUS.leftovers`` shows only the last finished peel, so software polling less
often than once an epoch can miss a peel that left cells behind.
``STATUS.leftover_seen`` (bit 4) catches it. The bit is set on the ``core_clk``
edge on which the end-of-epoch record of a peel is taken at the east port, if that
peel sent at least one leftover record. That is the edge on which
``STATUS.leftovers`` is loaded with a non-zero value, and both fields change on it
together, so no read returns one change without the other.

The bit is cleared by a ring write to ``STATUS`` with data bit 4 set, on the edge on
which the core domain applies the write. A write with bit 4 clear leaves it as it
is. Bits 3 and 4 of one write act independently, so writing 0x18 clears both
``salt_error`` and ``leftover_seen``. The other bits of a ``STATUS`` write have no
effect.

If the write that clears the bit is applied on the same edge as a set, the bit is
set afterwards. The set wins because the peel that ended on that edge came after the
read on which software decided to clear, and its event must not be lost. Software
that reads ``STATUS.leftovers`` non-zero after such a clear sees the bit still set.

Otherwise the bit holds its value. It stays set through later epoch pulses,
overruns, peels that end without leftovers (``STATUS.leftovers`` then returns to 0
while the bit stays 1), changes of ``CONTROL.enable`` and salt writes.

==================================================  =============================================
Case (A1)                                           Outcome
==================================================  =============================================
Peel ends with ``leftovers`` > 0                    bit set from the edge the end-of-epoch record
                                                    is taken
Peel ends with ``leftovers`` = 0                    bit unchanged
W1C write with bit 4 set, no peel end on its edge   bit clear from that edge
W1C write on the edge of a peel end with leftovers  bit set
W1C write on the edge of a peel end without         bit clear
leftovers
``STATUS`` write with bit 4 clear                   bit unchanged
Peel cut short by a core reset                      no end-of-epoch record, bit cleared by the
                                                    reset
==================================================  =============================================

Resets in A1
~~~~~~~~~~~~

``leftover_seen`` is a core domain register. A core reset clears it from the third
``core_clk`` edge after ``core_rst_n`` falls, like the other core registers, so a
peel that ends on one of the first two edges may set it only for the reset to clear
it. It then stays 0 at least until the first peel after the reset ends. A ring reset
alone does not change it. A clearing write in transfer when either reset begins
follows the rules for any write under Resets: it is applied once or lost, never
applied twice or after a core reset.

The mirrored flag has no state, so neither reset has anything of it to clear.

The first ``STATUS`` read after each reset returns:

==================  ============================================================
Reset               First ``STATUS`` read after it ends
==================  ============================================================
Core alone          0x00000000 while the clear runs, then 0x00000001
                    (``init_done``) until the first pulse is accepted;
                    ``leftover_seen`` and ``leftovers`` stay 0 until the first
                    peel after the reset ends
Ring alone          ``leftover_seen``, ``leftovers`` and the other fields as the
                    core domain holds them, unchanged by the reset; a peel that
                    ended during the reset may have set the bit
Both                as for the core reset alone
==================  ============================================================

As in A0, the node NACKs a read while it sees the core reset, and a read that finds
the holding register empty is NACKed and fetches. The first read after a reset is
therefore answered on a later lap, with the value at the time of its fetch.

The edge on which a ring write is applied in the core domain cannot be seen at
the ports, so the same-edge rule is best checked formally. For that, the sticky
register is ``u_regs.leftover_seen_q`` of ``fre_top``, and a ring write is applied
in the cycle in which ``u_regs.access_write`` is high.

B0 stepping
-----------

B0 is a full-layer stepping with the function of A1. Its ports, addresses,
register fields, reset values, reset lengths and records, and every outcome on this
page, are those of A1, including the mirrored descriptors and the sticky leftover
bit. The difference is inside the block. Each SRAM port gets its clock through a
clock gate that passes a ``core_clk`` edge only when the port makes an access on it,
because the macros draw power on every clock edge, accessed or not.

Port clock gates
~~~~~~~~~~~~~~~~

B0 has 16 gates, each an ``fre_icg`` with ``scan_en`` as its test enable. In each
merge unit (*t* = 0, 1, 2) a gate clocks one port of the three word macros of one
set, which share that port's address and enable. In the filter a gate clocks one
port of each array's macro (*a* = 0, 1). A gate's enable is the port's own enable
for the coming edge, the same term that drives the macros' ``ren_in`` or ``wen_in``
pin, and it is not registered again. Instance names are in ``fre_top``, and a macro
or flop without a unit prefix is in the gate's own unit.

==========================================  ===================  ==================  ==================================
Gate                                        Macros (pin)         Enable              Source flops
==========================================  ===================  ==================  ==================================
``u_merge<t>.u_gate_read_a``                ``u_ram_a0`` to      ``read_enable_a``   ``h_valid_q``, ``h_set_q``,
                                            ``a2`` (``rclk``)                        ``u_lane<t>.read_q``,
                                                                                     ``u_peel.issue_q``,
                                                                                     ``u_peel.table_q``,
                                                                                     ``u_peel.closed_epoch_q[0]``
``u_merge<t>.u_gate_read_b``                ``u_ram_b0`` to      ``read_enable_b``   as for ``u_gate_read_a``
                                            ``b2`` (``rclk``)
``u_merge<t>.u_gate_write_a``               ``u_ram_a0`` to      ``write_enable_a``  ``e_valid_q``, ``e_set_q``,
                                            ``a2`` (``wclk``)                        ``u_lane<t>.write_q``,
                                                                                     ``u_peel.zero_q``,
                                                                                     ``u_peel.zero_table_q``,
                                                                                     ``u_peel.closed_epoch_q[0]``,
                                                                                     ``u_regs.clearing_q``,
                                                                                     ``u_core_reset.stage2_q``
``u_merge<t>.u_gate_write_b``               ``u_ram_b0`` to      ``write_enable_b``  as for ``u_gate_write_a``
                                            ``b2`` (``wclk``)
``u_filter.g_port_clock[a].u_gate_read``    ``u_ram_<a>``        ``h_valid_q``       ``h_valid_q``
                                            (``rclk``)
``u_filter.g_port_clock[a].u_gate_write``   ``u_ram_<a>``        ``w_valid_q``       ``w_valid_q``
                                            (``wclk``)
==========================================  ===================  ==================  ==================================

In a merge unit the set A enables are

- ``read_enable_a = (h_valid_q & ~h_set_q) | (peel_read & ~peel_set)``, the R-stage
  read of a descriptor of set A or a peel read of set A,
- ``write_enable_a = clear_write | (e_valid_q & ~e_set_q) | (peel_write & ~peel_set)``,
  the SRAM clear after a core reset, the W-stage write of set A or a peel write of
  set A,

and the set B enables take the set bits uninverted. ``peel_read`` is the scan read
of this sub-table or a removal read by the lane, ``peel_write`` is the zero write of
this sub-table or a removal write by the lane, ``peel_set`` is the closed set
(``u_peel.closed_epoch_q[0]``), and ``clear_write`` is ``u_regs.clearing_q`` while
the synchronised core reset is low.

Clock edges
~~~~~~~~~~~

While ``scan_en`` is low, a macro's ``rclk`` rises on a ``core_clk`` edge exactly
when its ``ren_in`` is high in the cycle that ends at that edge, and its ``wclk``
exactly when its ``wen_in`` is high. These are the edges on which the same design
with free macro clocks makes an enabled access, so no access is added or lost and
the records do not change. On every other edge the pin stays low. A macro
therefore gets no edge in an idle window (no descriptor in the pipeline, no peel
busy or pending, no record in the export buffer or the output register), and none
while a core reset holds the enable flops cleared. The clear after a core reset
opens the write gates of both sets in every merge unit for its 128 cycles. The
filter is cleared through its row-valid flops, so its macros get no edge then.

While ``scan_en`` is high every gate is open, and the macros are clocked on every
edge as in A0 and A1.

Verification of B0
~~~~~~~~~~~~~~~~~~

B0 runs the released testbench with the A1 cases unchanged, so every outcome above
is checked as on A1. B0 adds its own checks in a separate file, which hold at
every ``core_clk`` edge while ``scan_en`` is low:

- the enable that each gate has latched for the edge equals ``ren_in`` (read gates)
  or ``wen_in`` (write gates) of each of its macros,
- each macro clock pin rises on the edges on which its port is enabled and on no
  other,
- no macro clock pin moves in the idle window of the ``workload`` run.

Error injection must not wait for a write edge, because B0 stops a macro's write
clock between writes. For B0 the SRAM model must apply a requested flip when the
testbench posts it, since the testbench expects the flip from the next ``core_clk``
edge on, and the A0 and A1 testbench logs must not change with that model.
