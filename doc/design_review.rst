Sorell-FRE design review
========================

The plan was reviewed against the requirements by reading and arithmetic, before any
RTL was written, and later once more. The B0 stepping was reviewed in the same way
against its RTL, the SRAM model, the testbench and the clock-tree flow (R11, R12 and
B4), the C0 derivative against the released floorplan, flow settings and run records
(C1 to C5), and the D0 grade against the RTL, the locked bench and SRAM model and
C0's run records (D1 to D5). Each row below is a fault shown with a
concrete case, the fix now in the plan or the specification, and the testbench run
(``+test=NAME``) or flow run that covers it. Severity is high where the block gives
wrong records or hangs, and medium where it loses data only in a corner of its use.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flow F1 writes filter row 5 on the edge where F0's next descriptor reads it.
       The read data is undefined for the whole row, so bit-level forwarding loses
       F0's bit, F0 is new again and its key cancels in all three cells.
     - high
     - Whole-row read-modify-write, every update in flight held with its row and
       value, the youngest match replacing the SRAM data, whole row written.
     - ``filter``
   * - R2
     - Software polls ``init_done``. The first read fetches, the second is
       answered, and every later poll gets the same old value.
     - high
     - The holding register answers once and is then empty, a fetch never
       overwrites an unanswered value, and an uncollected value times out.
     - ``ring``
   * - R3
     - The end-of-epoch record sits in the output register with ``rec_ready`` low
       when the buffer empties and the peel ends, so the peel gate stops with
       ``rec_valid`` high and the record is taken on every edge later.
     - high
     - ``rec_valid`` is part of the peel gate's enable.
     - ``backpressure``
   * - R4
     - Cell 127 of sub-table 0 is pure. Its removal into sub-table 1 lands some
       cycles later, after the scan has read sub-table 1 cells 0 to 7, so a flow
       alone at index 3 is exported twice.
     - medium
     - At each sub-table switch and pass wrap the scan waits until every removal is
       written.
     - ``peel_order``
   * - R5
     - A pulse on an idle link started no peel until traffic returned, and a second
       pulse in that gap swapped back, so two epochs shared one set.
     - medium
     - The parity toggles in I0 on the pulse itself, and the peel starts once the
       old set's last write is issued, or at once.
     - ``filter``
   * - R6
     - Salts written after a peel while the encoding set already held data, so the
       next peel used the wrong hashes and exported flows twice.
     - high
     - A salt write is applied only while the encoder is disabled, the pipeline is
       empty, no peel is busy or pending and the encoding set is clean, and is
       otherwise dropped and flagged.
     - ``ring``
   * - R7
     - Epochs N and N+2 share a parity, and N+1 has no descriptors. A clear
       triggered by a parity change never fires, and N+2 sees N's filter bits.
     - high
     - Every swap sets a clear-pending flag that the next counted descriptor takes.
     - ``filter``
   * - R8
     - A double error turns a flow count of 3 into 1, so the cell is peeled as
       pure with a false key, and the merge path wrote the cell back as a clean
       codeword, losing the error.
     - high
     - A pure cell needs a clean or corrected read and its own hash equal to its
       index. A flagged cell is never peeled or removed into and goes out raw with
       its flag. The merge path writes back poisoned codewords, and the poison is
       carried through forwarding.
     - ``errors``
   * - R9
     - Gated registers reset synchronously, but at power-up their gate enables come
       from flops that are themselves in reset, so ``rec_valid`` can leave reset
       high.
     - high
     - The synchronised reset forces the encode and peel gate enables on.
     - ``reset_core``, gate-level simulation from random and all-ones starts
   * - R10
     - The core raises acknowledge with read data and resets a cycle later. The
       ring side has caught the acknowledge, loads cleared data and answers 0.
     - medium
     - While the core is in reset the ring node NACKs, empties its holding register
       and discards read data caught after the reset began.
     - ``reset_core``
   * - B1
     - The first column plan added to 173.5 um of a 205 um core, and one slice
       filled 88% of a 25 um channel before the clock tree and repair.
     - high
     - Channels of about 37 um in a core sized for the larger estimate, with a
       density limit per channel at placement.
     - first placement run
   * - B2
     - Counted by unit the design is 54,000 to 58,000 cells and 10,500
       um\ :sup:`2`, not 48,000 and 8,900.
     - medium
     - The core is sized for 10,500 um\ :sup:`2`. The first synthesis counts cells
       by unit and sets ``EXPORT_DEPTH`` within 4 to 10, and the plan is corrected
       if the count is still off.
     - first synthesis run
   * - B3
     - A 28 um spare grid misses the 20 um reach beside the SRAM column pairs
       (28 um in Manhattan distance).
     - medium
     - Cluster positions derived from the floorplan, reach in Manhattan distance,
       checked by script on the placed clusters.
     - spare-map script (not built yet)
   * - S1
     - A core reset forces every gate enable on, including the salt word gates, and
       a salt word has no hold path, so each reset edge loads the write bus into all
       153 words and every hash becomes constant.
     - high
     - The salt gates are left out of the reset override, and the salts keep their
       values through a core reset.
     - ``reset_core``
   * - S2
     - A ring reset one cycle after the node sent a header turns the data word into
       idle (all zero), which the downstream node takes as data 0 and ACKs.
     - high
     - A node in reset first completes a message whose header it sent, then idles.
       The cycle counts in the minimum ring reset length.
     - ``reset_ring``
   * - S3
     - Core reset clears the acknowledge while the ring request stays high, so after
       the reset the core applies the old write again, enabling the encoder before
       software asked.
     - high
     - The ring node withdraws its request while it sees the core reset, and the core
       accepts a request only after it has seen the request low.
     - ``reset_core``
   * - S4
     - A chain of flows that peel in passes 1 to 9 is cut after the default of 8
       passes, so a pure cell goes out as a leftover.
     - high
     - Passes repeat while one makes progress. The pass limit, 384 after reset,
       only stops a peel of corrupted data.
     - ``peel_order``
   * - R11
     - In B0 the ``errors`` run posts nine flips at a quiet point. The testbench
       holds one request at a time, and the SRAM model applies it at the macro's
       next write edge, which B0 stops between writes. Eight requests are
       overwritten before any write edge and the ninth lands late. The error counters and record flags then
       disagree with the testbench's model.
     - high
     - The SRAM model applies a requested flip when it is posted, and the A0 and
       A1 testbench logs stay as they are.
     - ``errors`` and ``mixed`` on B0 with the old SRAM model and with the new one,
       and the A0 and A1 testbench logs. With the old model ``errors`` failed
       (1,683 mismatches) and ``mixed`` passed, since none of its flips reaches a
       record. With the new model both pass, and the A0 and A1 logs are unchanged.
   * - R12
     - The first B0 plan put a flop for each gate enable beside its gate. The port
       enables are combinational terms of flops in ``fre_merge``, ``fre_peel``, the
       peel lanes and ``fre_regs``, so a registered copy gives the macro its edge a
       cycle after the access. A W-stage write is lost and the flow's record is one
       packet short.
     - high
     - Each gate takes its port's own enable, timed from the farthest source, with
       a duplicate source flop where the distance needs one.
     - B0's gate checks in the SRAM model (``+sram_clocks_gated``) and in
       ``make b0-gates`` (each gate's latched enable against its macros'
       ``ren_in`` or ``wen_in`` at every edge, no edge in the idle window), and the
       ``workload`` records. A copy with a registered enable is rejected by both.
   * - B4
     - ``fre_icg`` is the kit's smallest gate, limited to 46 fF at SS, while three
       macro clock pins load 75 fF before their wire. A gate at the pins fails
       sign-off's slew and capacitance checks.
     - high
     - Each gate drives one leaf buffer for its pins. The gate's clock pin is then
       about 250 ps early, which leaves the enable about 440 ps at SS, and the
       advance of 50 to 150 ps is held at FF too, where A0 kept 51.7 ps.
     - the clock-tree stage's advance at SS and FF and the setup at each gate's
       enable pin, then sign-off's slew and capacitance checks. Run p12 gave each
       gated pin a leaf buffer and sized the gates to ``ICGx4``: 86.9 to 115.1 ps
       at SS, 59.0 to 71.6 ps at FF, enables +19.8 ps at the clock tree. In run
       p14 the enables keep +34.5 ps at SS on the final database and sign-off's
       slew and capacitance checks pass. On the extracted database of run p14 merge
       unit 2's SRAM pins kept as little as 39.9 ps of advance at FF, and the clock
       pins of its four port gates read 72.8 to 79.7 ps of clock slew at TT. Run
       p15 split the long leaves after the route and took the clock cells of those
       pins one threshold faster: 80.3 to 115.7 ps at SS and 51.1 to 71.8 ps at FF
       on the final database, every clock pin under 60 ps, and sign-off passes.
   * - C1
     - The C0 outline (a die of 26,613 um\ :sup:`2`) starts at 61.0% by the
       project's count ((cells + SRAMs) / core), against the requirements' 52%.
       Keeping 52% holds the die near 31,100 um\ :sup:`2` and leaves no area to
       save.
     - high
     - None for the figure: the same netlist in a smaller outline can only start
       denser. C0's specification and README state it beside C0's figures, A0 and
       A1 keep 52%, and no other target is eased for C0.
     - C0's target check (``make c0-targets``) reports the starting utilisation
       against 52% and holds the outline to C0's own core and 3:2; sign-off's goal
       holds the die to 27,000 um\ :sup:`2`. The case
       ``tests/cases/targets_c0_outline_moved.json`` is rejected on ``outline``.
   * - C2
     - The first C0 plan sized every region at about 55% from the synthesis area
       (9,750 um\ :sup:`2`) and left out the halos. B0's final database holds 13%
       more, and a 28.5 um channel then filled about 71% at placement, over the 70%
       limit, which pushes slice logic into the 13 um strips that are the only M2
       and M4 path around the columns.
     - high
     - Regions sized from B0's final cell area by region between the halos
       (``flow/region_density.tcl``), a core of 60 rows, the placement density and
       channel limit set from those figures.
     - Run p18: each region's density against the plan at placement, and the
       global route's usage (31.7% of the resources, no overflow on any layer)
       before the detailed route. The first try's 15 um east strip lost its rows
       beside the last column and was widened to 17 um. In run p19 the placer held
       the channels at 51 to 54% at placement (57% at the end) and filled the
       strips to 68 to 71% (71 to 78%), the hash group ended at +6.7 ps against
       B0's +13.6 ps, and the detailed route ended with no violation.
   * - C3
     - With 59 rows of 2.16 um a centred column starts 13.32 um above the core
       edge, 277.5 M4 tracks, so the macros' M4 pins fall between tracks.
     - high
     - An even row count (60), so a centred column starts on M4 track 300.
     - The floorplan check requires every SRAM's lower edge on the 0.048 um M4
       track step, and rejects ``tests/cases/floorplan_half_track.json`` (one column
       moved up by 0.024 um).
   * - C4
     - A0, A1 and B0 took 5 h 31 min to build in run p17, about 4 h of it in the
       route lock. C0 would add some two hours of routes to the lock and leave no
       room for a second outline.
     - high
     - C0 has its own make target (``make c0-signoff``), the outline is settled at
       placement and global route before any detailed route, and the build of A0,
       A1 and B0 stays as it is.
     - One clean build of C0, timed by stage (run p20). Three shared scripts
       changed for C0 (``flow/floorplan.tcl``, ``flow/place.tcl`` and
       ``flow/eco_repair.tcl``), each with a setting that A0 and B0 leave empty.
       Rerun on run p17's build, A0's and B0's floorplan, placement and repair (with
       B0's touch-up) gave databases equal byte for byte to the released ones, so
       every later stage stamp stands, A1's included.
   * - C5
     - The released repair route takes the clock nets' non-default rule off every
       net, because the router stalled on rule spacing between kept clock wires
       and the rails. Kept everywhere as it was, the route stalls. Taken off
       everywhere, the clock nets that the repair draws again are drawn at the
       layer's own spacing while the database still gives them the rule.
     - medium
     - C0's repair route keeps every rule on, so that the nets that it draws again
       and every new wire beside a kept clock wire keep the rule's spacing, and
       relaxes the rules to the layer's own spacing below the clock layers, where
       the stalled pairs of run p8 were (``CLOCK_RULE_ROUTE=on``). Taking the rule
       off only the kept nets, as first planned, would still let new wires come
       close to them, as on B0.
     - ``make clock-rules`` (``flow/clock_rules.tcl``), after each route: on B0's
       released databases of run p17 it finds none on the first route and 9 of
       the 328 ruled nets on the repair route, the 2 that it drew again and 7 kept
       beside new wires. On C0 (run p19) it finds none of the 330 ruled nets on
       either route, and the repair route kept the rules and ended with no
       violation.
   * - D1
     - Moving the three-input valid term (valid, not mirrored, encoder enabled)
       behind I0 opens the encode gate one edge late, so I1 misses the descriptor.
       Using the raw pin valid instead opens the gate for uncounted descriptors and
       moves the filter's read address pins in an idle window.
     - high
     - The valid term stays ahead of ``i0_valid_q`` and ``encode_enable_q``, both
       beside the west pins with their names kept, and every other term moves behind
       I0 (``doc/d0_stages.rst``).
     - ``filter`` on D0's RTL passes at 800 ps, and the lockstep run passes all
       twelve bench runs against B0 (``make d0-lockstep``, commit b7a01e2).
   * - D2
     - ``rec_ready`` must load the 193-flop record register in its own cycle from
       440 ps of input delay, behind the peel gate about 71 ps early. B0 missed it by
       19.9 ps at 888.9 ps before swaps (run p13), so at 800 ps it lands near -66 ps,
       and no row of the first plan touched it.
     - high
     - ``rec_ready`` reaches only the east register block, through a three-level
       tree, with the block's leaves at the mean latency; its budget at 800 ps leaves
       69 ps (``doc/d0_stages.rst``). The RTL has the block; the tree and leaves are
       the floorplan's.
     - Run p21 gives the path at 800 ps on C0 (-66.3 ps to ``peel_busy_q``, -57.2 ps
       at the record flops). On D0 (run p26) it is +0.8 ps at placement, -30.9 ps at
       the record flops and -36.2 ps at the full flags after the clock tree with C0's
       30 ps port skew, and -23.3 ps with 60 ps; the paths are ten gates from the pin,
       more than the tree of the plan.
   * - D3
     - One placement floor for every group did not follow from C0: C0 lost 51 ps in
       the merge loop and 24 ps in the hash from placement to the end, so a loop
       placed at +30 ps ends near -21 ps.
     - medium
     - Each group's floor is its C0 loss from that stage to the end plus 5 ps (merge
       loop +56 ps and hash +29 ps at placement), and the SRAM read and gate enable
       groups are judged from the clock tree on (``doc/d0_stages.rst``).
     - Run p26 with C0's placement settings: merge loop +81.7 ps and hash +0.7 ps at
       placement (floors +56 and +29), SRAM read +59.5 ps and gate enables +117.1 ps
       at the clock tree (floors +33 and +5). The hash group is under its floor, and
       ended at -41.3 ps after the global route's repair.
   * - D4
     - A lockstep compare of every SRAM pin on every edge fails B0 against B0: the
       model drives random read data on edges without a read, and idle pins carry
       whatever the idle logic holds.
     - medium
     - Compare the ports, the SRAM clock edges and enables on every edge, addresses,
       write data and masks only where the port is enabled, read data never; run B0
       against B0 first; the proofs state the salt-stability assumption.
     - ``make d0-lockstep``: B0 against B0 and D0 against B0 pass all twelve runs,
       ``make d0-lockstep-cases`` rejects a copy with a set A write a cycle late and
       passes one that moves a write address only while its port is disabled.
   * - D5
     - The first hash fix missed the group's known causes: the lanes' ``hash_q``
       starts at ``peel_cell_q``, an SRAM read endpoint, so partials ahead of it help
       nothing, and C0's loss came from slice logic in the strips.
     - medium
     - The lanes hash the raw read word in the read cycle and correct it with the
       salt row of the corrected bit, and the slices take I1 partials. A region for
       each slice was tried and dropped (run p26), so the placement is C0's.
     - Run p21 by unit (21 of 29 failing hash endpoints in the lanes, lane 0's tree
       in the west strip). The lockstep's ``errors`` run exercises the lanes'
       correction. Run p26: with a fence region per slice the placement diverged (full
       height) or ended at -173.9 ps (hash -156.6 ps), because the logic between
       slices went to the strips. Without regions the channels hold 49 to 52% and
       lane 0's worst hash path crosses two channels.
