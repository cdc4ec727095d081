D0 register stages
==================

D0 is B0's RTL retimed to close at 800 ps. Run p21 timed C0's final database at that
period and found 2,277 failing endpoints, most of them at registers that one flop
drives across a channel or the die, or behind a term that arrives from the far side
of the block. We fix each at its cause by three means only. A register is copied
beside each group of its loads. A term that B0 computes from registers is computed
one edge early from their next state and held in a register beside its user. Logic
moves across a register where the inputs of that register allow it, as for the H3
partial sums. No stage is added, so no step takes a cycle more than in B0.

The rule
--------

Every port event and every SRAM access keeps B0's cycle. D0 presents the same
records in the same cycles, reads the same register values, and gives each SRAM
port an enabled access on exactly the edges where B0 gives one, with the same
address, write data and mask. Read data and the pins of a port that is not enabled
are outside the rule, because the SRAM model drives random data there and B0's own
pins then carry whatever the idle logic holds. The lockstep run and the unit proofs
below hold D0 to the rule.

The new registers are of a few kinds.

========  ==========================================================================
Kind      Content
========  ==========================================================================
copy      Same clock and same D as B0's register, so equal to it on every edge.
early     Loaded on edge *k* with the value that a term of B0's registers takes
          after edge *k*, on the clock of those registers, so equal to the term in
          every cycle.
late      Holds the value that B0's register had in the cycle before. A term beside
          it (the view) rebuilds B0's value from it and the pin register.
moved     A new register that takes logic from the stage after it, such as the H3
          partial sums.
new       A register with no counterpart in B0, such as the epoch pulse's pin
          register.
as B0     B0's register with its name and logic, placed anew or with a wider load
          condition.
========  ==========================================================================

A copy or an early term is exact by construction. Where its inputs sit behind
another clock gate, or where a term of B0 is left out, the equality rests on one of
these facts of B0. Each is proved on B0's RTL and taken as an assumption by the unit
proofs.

=====  ==============================================================================
Fact   Statement
=====  ==============================================================================
Z      An edge that the encode gate holds back finds every valid of the encode
       pipeline low, I0 included, and leaves them low, because the gate's enable is
       a valid anywhere in the cycle before.
W      While the peel waits for the encoder (``WAIT_ENCODE``), I0 never holds a
       descriptor of the closed set. The epoch changes on the pulse edge, at least
       one edge before the peel leaves ``IDLE``.
T      ``u_peel.table_q`` does not change between a scan read's issue and its load
       into the take stage. The table moves only in ``DRAIN`` and ``WAIT_ENCODE``,
       where no scan read is in flight.
S      No salt word changes on the edge that loads I1 with a counted descriptor. A
       salt write needs ``count_enable`` low in the cycle before its strobe, and a
       counted descriptor needs it high in that cycle.
E      A pulse is never accepted in the cycle after the epoch changed, so
       ``epoch_next_q`` equals the epoch plus one whenever a pulse is accepted.
R      Every removal starts in exactly two lanes, because ``table_q`` is 0, 1 or 2
       from the first reset edge on.
=====  ==============================================================================

Register copies and synthesis
-----------------------------

``flow/synth.tcl`` reads the RTL with ``read_slang``, runs the coarse synthesis, marks
the flops that drive ``*i1_*_q`` as kept, flattens and runs ``opt -full``. Its merge
pass folds flops with the same D into one, which is how the three merge units'
``peel_read_set_q`` became a single flop in C0. D0 marks the ``always_ff`` block of
each copy with ``(* keep *)``, as B0's lane select copies already are. On a small
two-instance module taken through ``read_slang``, the coarse synthesis, ``flatten``
and ``opt -full`` (a scratch test, not kept here), the kept flops survived, while an
unkept flop with the same D was folded into a kept one. So
every member of a family of copies carries the attribute, the original included, and
the flow needs no change. The I1 partial registers are named ``i1_partial_q`` and so
fall under the existing selection as well.

Stage table
-----------

"Edge" is the edge on which the register loads, against B0's register that it copies
or replaces. A descriptor's stages are the plan's (I0, I1, H, R, D, U, E, W). For
the peel, *a* is the cycle in which a scan read is issued, *a* + 1 the cycle in
which its data is decoded, and *a* + 2 the cycle in which the take stage loads it.

West edge and epochs
~~~~~~~~~~~~~~~~~~~~

B0 acts on ``epoch_pulse`` in the cycle of the pulse. D0 registers the pin and
forms B0's accept one cycle later from the pin register, ``init_done`` of the cycle
before and the busy state of the cycle before. The epoch state of ``fre_ingress`` is
retimed across its next-state logic. Each of its B0 registers becomes a late register
with a view, and the views are what the other units read, under B0's signal names.

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - Register
     - Kind
     - Edge
     - Why no cycle moves
   * - ``pulse_q``
     - new
     - the edge that samples the pin, cleared by reset
     - B0's accept of cycle *n* is formed in *n* + 1 as ``pulse_q &
       init_done_last_q & !peel_busy_last_q``
   * - ``init_done_last_q``
     - late
     - one edge after ``u_regs.init_done_q``
     - exact delay
   * - ``epoch_last_q``
     - late
     - replaces ``epoch_q``
     - the view ``accept ? epoch_next_q : epoch_last_q`` equals B0's ``epoch_q``
       (fact E)
   * - ``epoch_next_q``
     - as B0
     - loaded with the view plus one
     - holds B0's value
   * - ``clear_pending_last_q``
     - late
     - replaces ``clear_pending_q``
     - view ``accept | (clear_pending_last_q & !i0_valid_q)``
   * - ``set_dirty_last_q``
     - late
     - replaces ``set_dirty_q``
     - view ``!accept & (set_dirty_last_q | i0_valid_q)``
   * - ``peel_busy_last_q``
     - late
     - replaces ``peel_busy_q``
     - view ``accept | (peel_busy_last_q & !peel_end_q)``, with ``peel_end_q``
       from the east edge
   * - ``i0_first_q``
     - removed
     - now ``i0_valid_q & clear_pending_last_q``
     - the late register holds the flag of the cycle in which the descriptor arrived
   * - ``overrun_q``
     - removed
     - now ``pulse_q & init_done_last_q & peel_busy_last_q``
     - that term has B0's ``overrun_q`` value in the same cycle and feeds ``u_regs``
   * - ``i0_valid_q``, ``encode_enable_q``
     - as B0
     - beside the west pins
     - the three-input valid term stays ahead of both, so the encode gate opens on
       the edge after the descriptor (design review, D1)
   * - ``pipeline_active_q`` (top, beside ``encode_enable_q``, and one in ``u_regs``)
     - early
     - one edge ahead of B0's ``filter_active | merge_active``
     - equals that term (fact Z), so ``encode_enable_q`` takes ``valid_term |
       i0_valid_q | pipeline_active_q`` and the salt write check reads it
   * - ``gate_reset_q`` (top, beside the root gates)
     - copy
     - of ``u_core_reset.stage2_q`` (D is ``stage1_q``)
     - the root gates take ``enable_q | gate_reset_q``

The rule that makes a pulse in the take's cycle an overrun is kept exactly. A pulse
in cycle *n*, when the end-of-epoch record is taken in *n*, meets
``peel_busy_last_q`` high in *n* + 1 and is counted. A pulse in *n* + 1 meets the
busy state of *n* + 1, which ``peel_end_q`` has cleared, and is accepted.

East edge
~~~~~~~~~

``rec_ready`` drives only the east register block: the record register, the FIFO's
read pointer and count, ``full_q`` and its copies, ``peel_end_q``, and the three
status registers that B0 loads on a take. Everything west of the block reads
``peel_end_q``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - Register
     - Kind
     - Edge
     - Why no cycle moves
   * - ``u_export.peel_end_q``
     - new
     - the edge after an end-of-epoch take
     - the west reads the take one cycle later through the busy view above
   * - ``u_export.full_q``
     - early
     - one edge ahead of ``count_q == EXPORT_DEPTH``
     - equals B0's ``full`` in every cycle
   * - ``u_export.full_copy_q[i]``, ``write_slot_q[i]``
     - copy, early
     - as ``full_q``, and the decoded ``write_pointer_q``
     - entry *i* loads when its slot flop is high and ``full`` low, whatever the
       peel does. A free entry may take a record that is never pushed, and is never
       read before a real push overwrites it.
   * - ``u_regs.leftovers_q``, ``leftover_seen_q``, ``record_q``
     - as B0
     - as B0, placed in the east block
     - same logic and names, so the same-edge rule of the sticky bit is untouched

Peel control and lanes
~~~~~~~~~~~~~~~~~~~~~~

The lanes hash the raw read word in cycle *a* + 1, beside the decode, instead of the
decoded key in *a* + 2. H3 is linear and the decoder flips at most one data bit of
each word, so the hash of the corrected key is the hash of the raw key XOR the salt
row of a corrected key bit. Each merge unit registers the syndrome and parity of its
two key words with its decoded cell, and in *a* + 2 each lane selects the scanned
unit's syndromes and XORs in the rows that they name.

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - Register
     - Kind
     - Edge
     - Why no cycle moves
   * - ``u_lane<k>.raw_partial_q`` (13 x 7)
     - moved
     - *a* + 1, taking the first three XOR levels of *a* + 2
     - at the *a* + 2 load ``hash_q`` takes the XOR of the partials and the fix-up
       rows, which is B0's hash of the corrected key (fact T)
   * - ``u_lane<k>.g_raw_select[g].select_q``, ``syndrome_select_q``
     - copy
     - as B0's ``select_q``
     - one-hot of ``table_q``, used in *a* + 1 and *a* + 2 (fact T)
   * - ``u_lane<k>.hash_match_q``
     - early
     - with ``hash_q`` at accept
     - equals ``hash_q == s3_index_q``, since both load on the same edge
   * - ``u_peel.encode_pending_q[1:0]`` (ungated clock)
     - early
     - one edge ahead of B0's ``encode_pending``, from the merge units' stage valids
     - equals B0's term for the closed set in ``WAIT_ENCODE``, the only state that
       reads it (facts W and Z)
   * - ``u_peel.s3_count_one_q``, ``s3_not_zero_q``
     - early
     - with ``s3_cell_q`` at accept
     - functions of the cell they load with
   * - ``u_peel.removal_stage_q[2:0]``
     - copy
     - with the lanes' ``read_q``, ``wait_q`` and ``update_q``
     - their OR equals B0's ``|removal_busy`` (fact R)
   * - ``u_peel.table_select_q`` (six groups of three)
     - copy
     - one-hot of ``table_next``
     - selects the scanned cell for ``s3_cell_q``
   * - ``u_peel.removal_key_q``, ``removal_packets_q``, ``removal_bytes_q``
     - as B0
     - load whenever no removal runs, not only on ``removal_start``
     - they load the same cell on the start edge and hold while the removal runs,
       the only cycles in which a lane reads them

The take stage then forms ``consume`` from flops of ``u_peel`` and the lanes'
one-bit match flags, so its remote loads (the lanes' hash enables, the merge units'
peel enable terms, the lanes' ``read_q``) get most of the cycle.

Merge units and filter
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM port gate of a merge unit takes its enable from flops beside it, one for
each clock that drives B0's enable term. Their OR is B0's ``ren`` or ``wen`` for the
coming edge and drives both the gate and the macro pins, so the gate and the macros
see exactly B0's edges. The filter's gates already take their own valid flops.

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - Register
     - Kind
     - Edge
     - Why no cycle moves
   * - ``u_merge<t>.i1_partial_q`` (8 x 7)
     - moved
     - I1, from the I0 key and the slice's salts
     - H XORs eight partials into B0's ``h_index_q`` for every counted descriptor
       (fact S)
   * - ``u_filter.i1_partial_q`` (4 x 26)
     - moved
     - I1, in place of ``i1_key_q``
     - the same for the two 13-bit hashes
   * - ``read_select_<s>_q[w]``
     - copy
     - with ``r_set_q``
     - one-hot set select of the merge decode, a pair for each word
   * - ``peel_select_<s>_q[w]``
     - copy
     - with ``peel_read_set_q``, which it replaces
     - the same for the peel decode, kept in each unit
   * - ``raw_select_<s>_q[w]``
     - copy
     - with ``peel_read_set_q``
     - set select of the lanes' raw branch, words 0 and 1
   * - ``g_hit[g].hit_q``, ``miss_q``
     - copy
     - with ``d_hit_q`` and ``d_miss_q``
     - the loop's select, in four bit groups
   * - ``peel_syndrome_q[w]``, ``peel_parity_q[w]``
     - new
     - with ``peel_cell_q``, words 0 and 1
     - the decode's own terms, read by the lanes in *a* + 2
   * - ``merge_read_<s>_q``
     - early
     - encode clock, with ``h_valid_q``
     - equals ``h_valid_q & h_set_q == s``
   * - ``peel_read_<s>_q``
     - early
     - peel clock, from the next state of ``issue_q``, ``table_q``,
       ``closed_epoch_q`` and the lane's ``read_q``
     - equals ``peel_read & peel_set == s``
   * - ``merge_write_<s>_q[w]``
     - early
     - encode clock, with ``e_valid_q``
     - equals ``e_valid_q & e_set_q == s``, one for each word's write data
   * - ``peel_write_<s>_q``
     - early
     - peel clock, from the next state of ``zero_q``, ``zero_table_q`` and the
       lane's ``write_q``
     - equals ``peel_write & peel_set == s``
   * - ``clear_<s>_q[w]``
     - early
     - ungated clock, from ``clearing_q``, the clear index and
       ``u_core_reset.stage1_q``
     - equals ``clear_write``, one for each set and word

The 35-bit byte add of U becomes a 14-bit add of the length and a 21-bit increment
of the upper bytes, selected by the low add's carry. The sum is the same modulo
2\ :sup:`35`, and no register moves. The corrected and uncorrectable counters of
``fre_regs`` take the same form, a 3-bit add of the event sum and a 29-bit increment.
Each salt instance keeps its own copy of ``salt_strobe_q`` and ``salt_word_q`` (same
D, ungated clock), so that its word gates decode their enables locally.

Budgets at 800 ps
-----------------

SS, 0.63 V, 100 C, 27 ps of setup uncertainty and 5% OCV. Cell figures are the kit's
SS Liberty at mid slew and load, as in the plan's budgets. *A* is the SRAM read
clock's advance on the mean register edge, within the plan's window of 50 to
150 ps. The port budgets count from the mean register edge, which lay at 430.3 ps at
SS in C0's final database.

===========================================  ==================================================  ======  ======
Path                                         Items (ps)                                          Total   Left
===========================================  ==================================================  ======  ======
merge loop (hit copy, select, split add)     75 flop + 45 select + 170 add + 35 carry select     452     348
                                             + 40 wire + 40 setup + 27 + 20 OCV
filter decision into U                       75 + 30 AND + 150 wire + 60 fan-out + 45 XOR        447     353
                                             + 40 + 27 + 20
SRAM read to decode register                 240 access (10% derate) - *A* + 30 wire + 35 set    637     163
                                             mux + 340 decode + 40 + 27 + 25, *A* = 100
SRAM read to a lane's raw partial            240 - *A* + 30 + 35 set mux + 100 wire to another   652     148
                                             channel + 70 unit select + 30 AND + 150 three XOR
                                             levels + 40 + 27 + 30, *A* = 100
lane fix-up into ``hash_q``                  75 syndrome flop + 100 wire + 70 select + 190 row   654     146
                                             select + 110 two XOR + 37 enable + 25 + 27 + 20
lane purity match into ``hash_match_q``      75 + 20 local wire + 70 + 190 + 55 + 55 XNOR + 70   649     151
                                             AND7 + 37 + 25 + 27 + 25
I0 key to a table slice's ``i1_partial_q``   75 + 150 wire + 60 fan-out + 30 AND + 200 four      612     188
                                             XOR levels + 40 + 27 + 30
partials to ``h_index_q``                    75 + 150 three XOR levels + 40 wire + 40 + 27 + 30  362     438
SRAM port gate enable                        257 gate clock early + 27 + 81 ICGx4 setup + 75     505     295
                                             flop + 35 OR3 + 20 wire + 10 OCV
peel next state into an enable flop          75 + 150 ``consume`` and next state + 150 wire      467     333
                                             + 40 + 27 + 25
root gate enable from ``encode_enable_q``    286 gate clock early + 27 + 71 ICGx1 setup + 75     654     146
                                             + 30 OR + 150 wire + 15 OCV
take stage to a remote enable                75 + 150 ``consume`` + 40 + 130 wire + 37 enable    524     276
                                             + 40 + 27 + 25
export entry enable                          75 + 30 AND + 105 tree to 192 flops + 37 + 40 + 27  329     471
                                             + 15
event counter (carry select)                 75 + 60 wire + 120 event sum + 60 low add + 35      432     368
                                             select + 40 + 27 + 15
``desc_valid``, ``desc_flags[0]`` to I0      400 input + 40 port + 30 input buffer + 40 wire     637     163
                                             + 40 valid term + 25 OR + 30 setup + 27 + 5
``desc_key``, ``desc_len`` to I0             400 + 40 + 30 + 40 + 30 + 27 + 5                    572     228
``epoch_pulse`` to ``pulse_q``               480 + 40 + 30 + 20 + 30 + 27                        627     173
``rec_ready`` to the east block              see below                                           731     69
``rec_*`` outputs                            75 flop + 40 pin driver + 25 wire + 45 output       662     138
                                             buffer + 440 output + 27 + 10
===========================================  ==================================================  ======  ======

With *A* at 50 ps the two SRAM rows keep 113 and 98 ps. The ring keeps its 2.0 ns of
5 ns, and the crossings' 800 ps bounds kept at least 94.2 ps in run p21, on a worst
path to which D0 adds nothing. The early gate clocks (257 ps at the merge units' gates,
286 ps at the encode root gate) are C0's at SS.

The ``rec_ready`` pin fans out to about 215 register inputs: 192 record flops,
``rec_valid_q``, the read pointer and count, ``full_q`` and its copies,
``peel_end_q`` and the three status registers. They stand in one block along the
east pins, and ``rec_ready`` is the late select of the last gate before each flop,
whose other inputs come from flops. The block's clock leaves are built at the mean
register latency (within 15 ps), not 71 to 76 ps early behind the peel gate as in
C0, where the record flops' leaves ran from 354 to 445 ps. The path then budgets as
follows.

=========================================  ======
Item                                       ps
=========================================  ======
input delay from the mean edge             440
port transition (driving cell)             40
input buffer                               35
tree, three levels (1, 6, 36, 216)         105
select gate at the flop                    40
setup                                      33
uncertainty                                27
OCV                                        11
total                                      731
left                                       69
=========================================  ======

A capture leaf 15 ps early leaves 54 ps.

Floors by stage
---------------

A group's floor at a stage is what C0 lost in that group from that stage to its
final database (runs p18 and p19), plus 5 ps. Where C0 gained after a stage, the
floor is +5 ps. The SRAM read and gate enable groups are judged from the clock tree
on, because ideal clocks hide the read advance and the gates' early clock.
``rec_ready``'s paths are judged there too, because their margin rests on the east
block's leaves.

==============  =========  =====  =====  =============  ==============
Group           C0 at      C0 at  C0     Floor at       Floor at
                placement  clock  final  placement      clock tree
                           tree
==============  =========  =====  =====  =============  ==============
merge loop      143.1      131.7  92.4   +56            +44
SRAM read       38.1       95.4   67.5   not judged     +33
hash            30.8       5.4    6.7    +29            +5
gate enables    216.1      24.8   43.1   not judged     +5
port inputs     31.0       11.3   22.6   +13            +5
port outputs    179.1      167.9  178.3  +6             +5
==============  =========  =====  =====  =============  ==============

Figures are worst setup slack in ps at SS, at 888.9 ps.

The hash group should take the new partial registers of the merge units, the filter
and the lanes as endpoints. The SRAM read group already takes the lanes' raw
partials, by their start at the macros.

Proofs
------

Each changed unit gets a sequential equivalence proof against B0's unit in
SymbiYosys, as the project's other miters do, with both units on the same inputs
from the end of the first core reset, whose length is at least two edges. The wide
datapaths run on ``smtbmc`` with k-induction, and the miter asserts every register
correspondence of the stage table so that induction closes within a few steps. The
small units run on ``abc pdr``. Where D0 takes a term one edge earlier than B0, the
miter feeds B0 the term and D0 the same value one edge earlier through a monitor
register, and the proof of the unit that makes the term shows that it does so. A
proof that does not close is a fail.

.. list-table::
   :header-rows: 1
   :widths: 18 36 22 24

   * - Unit
     - Compared on every edge
     - Assumptions
     - Must reject
   * - ``fre_ingress``
     - I0 outputs, ``valid_term``, epoch, busy, dirty, ``i0_first``, the overrun
       event
     - ``peel_end`` to B0 and the same value one edge later to D0, fact E
     - the busy view without ``peel_end_q``, so that a pulse in the cycle after
       the take is an overrun
   * - ``fre_export``
     - ``rec_*``, ``full``, ``active``, ``taken``, ``end_taken`` (D0's one edge
       later), the entries inside the window from the read pointer
     - a push only when not full
     - the slot enable without the full guard
   * - ``fre_merge``, macros cut, read data shared
     - each port's enable, and its address and write data where enabled,
       ``peel_read_*``, ``active``, ``pending_set``, the events
     - facts S and Z, peel and clear terms one edge early
     - one enable flop loaded from the term of its own cycle
   * - ``fre_filter``
     - the port pins as above, ``new_flow``, ``new_valid``, ``active``
     - facts S and Z
     - partials made from the key of the cycle before
   * - the three units' peel decode with the lanes
     - ``hash_q`` after every accept, ``hash_match_q``, ``target_index_q``, the
       peel ports, for every read word, so every single and double error
     - fact T
     - a fix-up with the other word's syndrome
   * - ``fre_peel``
     - records, scan and zero outputs, the next-state terms against its flops one
       edge later, the removal operands where a lane reads them
     - facts W, Z and R
     - removal stages one short
   * - ``fre_regs``
     - read data, the clear term one edge early, the salt strobe, the counters
     - the access rules of the existing register proof
     - a carry select on the wrong carry
   * - ``fre_salt``
     - the salt words
     - none
     - a copy on the gated word clock
   * - ``fre_top``
     - facts Z, W, T, S, E and R on B0, and the root gate enables
     - units boxed as in the encoder proof
     - ``gate_reset_q`` loaded from ``stage2_q``

The lockstep run of B0 and D0 on the bench's stimulus joins the units and checks the
rule at the ports and SRAM pins. C0's own proof harnesses that instantiate a unit
whose ports change (the gate proof, the encoder proof and the register miter) get
D0 copies, and sign-off's RTL-to-netlist equivalence matches the kept copies by name.

Failing families
----------------

Run p21's families at 800 ps, with the change chosen for each. The counts add up to
the run's 2,277 endpoints.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Family
     - Endpoints, WNS (ps)
     - Change
   * - ``u_merge*.peel_read_set_q`` to ``peel_cell_q`` and its flags
     - 454, -65.5
     - one-hot set select copies for each unit and word, kept, so that synthesis
       cannot fold them into one flop
   * - ``u_peel.s3_cell_q`` to ``u_export.entry_q``
     - 455, -65.4
     - entries load on their slot and full flops, no longer on ``push``
   * - ``u_merge*.r_set_q`` to ``d_cell_q`` and its flags
     - 404, -67.5
     - one-hot set select copies for each word
   * - SRAM read, ``u_merge2``'s macros to ``d_cell_q``
     - 46, -21.4
     - the same copies, and placement and read clock below
   * - ``u_merge*.e_valid_q`` to SRAM ``wdata_in`` and ``waddr_in``
     - 280, -80.2
     - write select copies for each set and word, one edge early on the encode
       clock
   * - ``u_core_reset.stage2_q`` to SRAM ``wdata_in`` and ``waddr_in``
     - 239, -78.0
     - clear copies for each set and word, one edge early on the ungated clock
   * - ``u_merge*.i1_valid_q`` to the lanes' ``select_q``, ``passes_q``,
       ``leftover_pass_q``, ``progress_q``
     - 47, -79.4
     - ``encode_pending_q`` in ``u_peel``, one edge early
   * - ``u_peel.s3_cell_q`` to itself, ``table_q`` to ``s3_cell_q``, to
       ``removal_key_q`` and to ``u_regs.uncorrectable_q``
     - 76, -47.2
     - ``consume`` from local flops, table select copies, removal operands loaded
       while no removal runs
   * - the lanes' ``hash_q`` from ``peel_cell_q``
     - 21, -82.2
     - raw partials in the read cycle, fix-up rows, match flags
   * - ``u_merge1`` and ``u_merge2`` ``i1_key_q`` to ``h_index_q``
     - 8, -61.9
     - I1 partials, and the slice in its own channel
   * - ``u_peel.closed_epoch_q`` and ``stage2_q`` to the merge port gates
     - 5, -45.8
     - enable flops beside each gate
   * - ``u_gate_peel`` from ``stage2_q``
     - 1, -37.6
     - ``gate_reset_q`` beside the root gates
   * - salt word gates from ``u_regs.salt_word_q``
     - 2, -17.3
     - strobe and word copies in each salt instance
   * - ``rec_ready`` to ``rec_data_q``, ``count_q``, ``peel_busy_q``,
       ``leftovers_q``, ``leftover_seen_q``
     - 204, -66.3
     - the east register block with a planned tree at the mean latency, and the
       busy state from ``peel_end_q`` a cycle later
   * - ``epoch_pulse`` to ``epoch_q``, ``set_dirty_q``, ``clear_pending_q``
     - 10, -35.9
     - ``pulse_q`` at the pin, and the late epoch state with its views
   * - ``u_regs.corrected_q`` to ``corrected_count_q``
     - 9, -48.1
     - carry-selected counter, and the counters placed as one block
   * - ``u_merge*.e_valid_q`` to ``salt_error_q`` and ``salt_strobe_q``
     - 2, -65.7
     - ``pipeline_active_q`` in ``u_regs``
   * - ``peel_cell_q`` to the lanes' ``write_cell_q``, and ``write_cell_q`` to
       ``wdata_in``
     - 14, -45.5
     - placement below, and the write select copies
   * - merge loop (filter decision +3.5, ``d_hit_q`` fan-out +14.4)
     - 0
     - hit copies, split byte add, and the loop in its channel

Placement, not logic
~~~~~~~~~~~~~~~~~~~~

Several families fail where their logic sits more than in what it computes. The RTL
above shortens their logic, but each also needs the floorplan to hold its slice
together.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Found in C0 at 800 ps
     - What the floorplan must do
   * - ``u_merge1`` and ``u_merge2`` have ``i1_key_q`` one channel west of their
       slice, and their salts sit there too
     - a region for each table slice (its merge unit without the macros, its lane
       and its salts) on its channel, and one for the filter slice on the west
       strip. The installed global placer keeps instances inside their region, which
       a first placement confirms.
   * - lane 0's tree lies in the west strip beside ``u_salt0`` (524 of its 752 flops
       there), and every lane's ``hash_q`` sits in channel 2
     - the same regions
   * - ``u_merge2``'s loop and decode registers lie in the east strip (``u_cell_q``
       121 and ``d_cell_q`` 116 of 171), and ``u_peel.s3_cell_q`` in channel 2
     - ``u_merge2`` in channel 2, and the east strip for ``u_peel`` and
       ``u_export`` only
   * - lane 0's subtracts lie in channels 1 and 2, beside ``u_peel``'s removal
       registers
     - the lane's update logic in its own channel, fed from the removal registers in
       the east strip
   * - the filter decision runs 590 um of wire to ``u_merge2.u_cell_q``
     - the same regions, and a buffer tree planned from the filter's decision flops
   * - the ``u_regs`` counters spread from channel 0 to the east strip
     - the counters and their event registers as one block in the north strip
   * - ``u_core_reset`` sits at the north end of channel 1, on a 237.8 um reset net
     - the core reset synchroniser in the south strip beside the root gates
   * - ``encode_enable_q`` sits at x = 61 um
     - the west register block takes it and ``pipeline_active_q`` with
       ``u_ingress``
   * - the record flops' leaves are 76 ps early
     - the east register block fixed along the east pins in pin order, its leaves at
       the mean latency
   * - ``u_merge2``'s read gates sit behind four delay buffers, with 25 ps of advance
       on the capturing flop
     - read gate clocks aimed at the upper part of the advance window at SS, and each
       gate's enable flops placed beside it

Densities are set again from D0's synthesis by region. By the estimate below each
channel gains about 150 um\ :sup:`2`, which takes the fullest channel from C0's plan
of 69% to about 74% at the end, and to the 70% limit at placement. If a channel is
over its limit, its salt words are the cells to move into the strips beside it,
since they are static and each drives one gate, while the hash trees stay in the
channel.

Size
----

=============================================  ======  ===================================
Unit                                           Flops   Notes
=============================================  ======  ===================================
``fre_ingress``                                0       two added, two removed
``fre_top`` and ``u_regs``                     3       ``pipeline_active_q`` twice,
                                                       ``gate_reset_q``
``fre_export``                                 10      with ``EXPORT_DEPTH`` at 4
``fre_peel``                                   25
lanes (three)                                  285     91 partials, 3 select flops and a
                                                       match flag each
merge units (three)                            354     56 partials, 15 set selects, 15
                                                       hit copies, 14 syndrome bits and
                                                       18 enable flops each
``fre_filter``                                 0       104 partials for 104 key flops
salt instances (four)                          36
total                                          713     5.5% of B0's 12,967
=============================================  ======  ===================================

The lanes' fix-up adds about 500 cells each and the raw set muxes 104 cells in each
unit, some 1,800 cells in all, while the partial trees are B0's XORs regrouped. With
the flops that is about 470 um\ :sup:`2`, 4% of B0's final cell area. Some 60 of the
new flops run on the ungated clock (the clear copies, the salt copies and the early
terms of ``u_peel`` and the top), which the idle power script judges. The 15
core-clock chains stay under 1,000 flops each, at about 910 before spares.

Changes not taken
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Why not
   * - a decode stage of its own, the plan's fallback for the SRAM read
     - adds a cycle to the merge pipeline and a forwarding entry
   * - a staging register in the export path, or a pipelined event sum for the
       counters
     - each adds a cycle that a record or a register read shows
   * - one ungated enable flop for each port gate
     - needs fact Z and a peel counterpart for every term, while one flop for each
       clock domain is exact by construction
   * - views for ``leftovers_q`` and ``leftover_seen_q`` behind ``peel_end_q``
     - would change what the sticky register holds on the edge named for its
       same-edge rule. The three registers stay as B0 has them and move into the
       east block instead.
   * - copies of the filter decision in each merge unit
     - each copy would carry the filter's SRAM read path across the die in the read
       cycle, and the loop needs only its own placement
   * - the lanes' hashes made at the source unit, with the salts taken to every
       channel
     - brings 4,368 salt wires over the SRAM columns, where only M6 runs west to
       east
   * - the I0 term of ``encode_pending`` kept in the peel's test
     - puts a west-to-east path into the peel's next state. It is left out under
       fact W, which the top proof covers.

The riskiest change kept is the lanes' raw branch. Its read-cycle path lies some
15 ps from the decode's, so it rises and falls with the SRAM read group, and its
fix-up is the largest block of new logic. If it misses the SRAM read floor at the
clock tree, the closed set's read gates are the ones to move to the top of the
advance window, which the window allows.

Open points
-----------

- The three ``u_regs`` status registers keep ``rec_ready`` in the east block, where
  a strict reading would have only the record register and one flag on it.
- Regions for each slice were tried in run p26 and dropped. The installed global
  placer keeps a region's cells inside it, but treats every region as blocked for
  the other cells, which then diverged or left the strips with the logic between
  slices. The slices are placed as in C0, and lane 0's hash path still crosses two
  channels (-41.3 ps after the global route's repair). A copy of each peel syndrome
  beside the lanes that read it is the next change.
- The fullest channel comes to about 74% at the end by estimate, over C0's plan.
- The hash group takes the new partial registers as endpoints. The east register
  block is not fixed by the flow; its capture clocks are held back by up to 60 ps
  instead (run p26), and ``encode_enable_q`` is placed with the rest.
