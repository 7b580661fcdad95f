brownbul_pse design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding below was
shown by a failing case, and the plan was corrected for each one. DR-19 to
DR-23 come from a second reading of the corrected plan, and each was accepted
with the fix shown. DR-24 and DR-25 were found while the design was built,
and DR-26 in full sign-off run 3. DR-27 comes from the clock tree and hold
reports of release 1.1, and DR-28 from the punt write bus of run 19. Each
change was read by a reviewer who had no part in it. The fix of DR-26 was read against the
interface in a fresh review, which worked write clashes, stalls, an empty
queue, back-to-back messages and a core reset through it and found no fault
at the ports. Two of its low findings are closed: the pace of one beat a cycle
for queued messages is now stated in *brownbul_pse interface*, section Cycle
timing, and checked by pace windows in the punts run (which fail on the slow
read side of ``make pace-fault``), and the mutant survivor table was redrawn
on the changed RTL. Two stay open: the punt macros are read up to twice as
often (every cycle of a stall), and the read pointer's adder and compare
still drive the macro pins. The fixes
are written into *brownbul_pse implementation plan*, and what they change at
the ports into *brownbul_pse interface*.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - A message is three beats and the queue takes one beat a cycle, so
       all-miss traffic at one frame per two cycles can punt only one frame
       in three. The backlog stops the credits and the ingress falls to one
       frame per three cycles. A write and a read can also want the same punt
       macro.
     - A punt is admitted at a fixed cycle only if there is room, else it is
       dropped and counted. A write wins a macro clash and a 256-bit output
       register holds the beat. The path carries one message per three cycles
       (375 M/s, above 298 Mpps). A two-beat message that drops header bytes
       was not taken, because the control CPU needs all 64 bytes. The
       admission rule was changed again by DR-19.
     - testbench run ``+test=workload`` (one frame per two cycles) and
       ``+test=punts`` (each punt delivered whole or counted, drop count
       as the model's)
   * - DR-2
     - high
     - After power-up the banks hold random words, so random slots look
       valid, inserts move garbage into the stash, and a four-state run shows
       unknown control outputs. A core reset alone clears the stash but not
       the banks, so only the stash sessions start to miss.
     - A core reset empties the table. The eight banks are cleared in
       parallel in 256 cycles before the first credit is returned.
     - testbench run ``+test=core_reset`` on RTL and on both netlists from random
       and all-ones memory, with lookups after a mid-traffic reset that must
       all miss, and the four-state reset simulation
   * - DR-3
     - high
     - A core reset alone loses the buffered and in-flight frames with their
       credits. Returning the full depth to a sender that kept its count
       overruns the buffer, and returning none can leave it without a
       credit.
     - The port parser's credit count is cleared by the same core reset, and
       the block returns exactly its 12 credits after the bank clear.
     - testbench runs ``+test=core_reset``, ``+test=tref_reset`` and
       ``+test=reset_sweep`` (core reset alone and both together at
       the minimum length, credit-checking sender, a frame in the first
       cycle that a credit allows)
   * - DR-4
     - high
     - A configuration frame that cannot finish holds the ingress for good.
       An insert can wait for a stash entry that only a later, held delete
       would free, and a response can wait for punt room while
       ``punt_ready`` is low.
     - A configuration frame checks for a response place before it takes
       the ingress. An insert that finds both its buckets and the stash full
       is answered with TABLE_FULL, and a frame that finds no room is
       dropped and counted.
     - testbench runs ``+test=config`` (full stash then insert),
       ``+test=stash_full`` (inserts with the stash full, placed where a
       bucket has a free slot) and ``+test=contention`` (``punt_ready`` low
       during configuration, traffic keeps flowing)
   * - DR-5
     - high
     - A punt macro stacked over a bank needs 84 + 2 + 46.8 = 132.8 um, more
       than the narrowed core height of about 131 um.
     - The punt macros stand in the west zone with no macro under them. Each
       stack and the bank row are summed with their channels against the
       narrowed outline.
     - floorplan checker on both outlines
   * - DR-6
     - high
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no edge through
       the ICGs, so the registers behind them get no shift hold repair and
       chain hops across gated branches fail hold at FF.
     - The flow's constraints leave ``scan_en`` free. Since DR-20 the shift
       sign-off mode does too.
     - sign-off timing, shift mode at FF, and the scan shift simulation
       through every chain
   * - DR-7
     - medium
     - The kit models of ``fakeram7_256x256`` and ``fakeram7_2048x39`` OR
       each write into the stored word, so a delete never clears a valid bit
       and tokens never fall.
     - The block's models of all three macros write plainly and leave the
       output unknown outside the cycle after a read.
     - testbench run ``+test=config`` on RTL and in the gate-level runs on
       both netlists
   * - DR-8
     - medium
     - Storing the frame's arrival as the refill time drops the fraction
       earned at each frame, so a 10 Mbit/s session under a flood of small
       frames passes nothing. A narrow stored time also wraps, and an idle
       session then looks as if almost no time had passed.
     - The stored time moves in whole ticks, so no fraction is lost. A
       refresh slot every 4,096 cycles visits each record within 7.46 ms,
       inside the 13.42 ms wrap.
     - testbench run ``+test=policer`` (slow session under a small-frame
       flood, session idle across more than one wrap)
   * - DR-9
     - medium
     - Each of the 2,864 macro inputs needs 50 ps of hold at every corner. On
       the tree builder's macro tree the repair needs thousands of buffers
       that the size, the floorplan and the SS timing do not allow for.
     - Macro clock pins are hung on the register tree, HB delay cells are
       allowed, each bank channel is at least 20 um wide, and
       ``STASH_DEPTH`` is set from the placed count.
     - first routed run (hold buffer count, setup at SS into the macros,
       hold at FF)
   * - DR-10
     - medium
     - Cycle 9 held both the elapsed-time subtract and the refill multiply,
       with no time to spare for them.
     - The subtract moves to cycle 8 straight after the macro output, with
       the partial products, and cycle 9 only sums and clamps.
     - placed timing at SS
   * - DR-11
     - low
     - A rule of reads on even edges contradicted the schedule, whose bank
       and state reads are three edges apart, and a lone frame could wait a
       cycle for its slot.
     - Items are issued two or at least four cycles apart, never three, and
       a lone frame has a latency of 12 cycles.
     - testbench run ``+test=timing`` (isolated frames, gaps of two, three
       and four cycles)
   * - DR-12
     - high
     - An entry freed at issue (cycle 2) is refilled by a later frame by
       cycle 5, but a miss is known only in cycle 6, so the punt copy from
       cycle 7 carries the later frame's header.
     - An entry and its credit are held until the punt decision in cycle 7
       or the copy of beat 1. The copy has its own read port, and the buffer
       has 12 entries, derived in the plan.
     - testbench run ``+test=punts`` (every credit in use, every frame a
       miss, each punt's header its own frame's, one frame per two cycles)
   * - DR-13
     - medium
     - The update cycle as first listed left out the refill add and the
       burst clamp. Select, add, clamp, compare, subtract and select in
       series came to 995 ps on LVT and 810 ps on SLVT at SS, against the
       888 ps period.
     - Cycle 9 forms two clamped candidates, from the stored record and from
       the registered result of the item two cycles ahead. Cycle 10 only
       selects, subtracts with conform select and adds the bytes.
     - placed timing at SS on the update loop and the state macro write, and
       testbench run ``+test=policer`` (back-to-back frames of one session at
       0 and 1 elapsed tick)
   * - DR-14
     - medium
     - A configuration frame recognized only by the parser (end of cycle 3)
       lets the next frame be issued in cycle 4, so a frame right behind a
       delete still finds its session. After a hold, an unqualified forward
       detect can hand a frame the last result from before a parameter write.
     - The ingress recognizes configuration frames at the buffer head, each
       gets an in-order verdict counted in the FIFO room, and the forward
       detect is qualified by the valid bit of the item two cycles ahead.
     - testbench run ``+test=config`` (delete then a frame of that session,
       which must miss, and a parameter write between two frames of one
       session)
   * - DR-15
     - medium
     - A discovery frame with two VLAN tags has little room left in 64 bytes,
       so a Relay-Session-Id or circuit-ID tag is cut and the control CPU
       cannot complete the exchange from the punt alone.
     - A discovery frame's verdict is HOST, which asks the traffic manager
       for the whole frame on the host path, and the verdict and the punt
       carry the same sequence number.
     - testbench run ``+test=punts`` (with and without two tags)
   * - DR-16
     - low
     - A frame holds a verdict place for 11 cycles, so fewer than 6
       places throttle the block even with ``verdict_ready`` high, and the
       plan gave no depth.
     - The verdict FIFO has 8 places, derived in the plan.
     - testbench run ``+test=workload`` (``bench_mpps``) and
       ``+test=timing`` (``verdict_ready`` toggling)
   * - DR-17
     - low
     - The compare of the entry in hand during a relocation is dead logic,
       because configuration runs with traffic held.
     - Removed from the plan.
     - mutant and coverage runs
   * - DR-18
     - low
     - The key has no port, so a frame on the other port of the pair with the
       same MAC, session ID and VLANs is counted and policed as that session.
     - No change. The requirements define the key as MAC, session ID and
       VLANs, and both ports of a slice share one session table. The port is
       carried in the verdict.
     - stated in *brownbul_pse interface*, section Frame formats
   * - DR-19
     - high
     - With an empty punt queue, two punted frames whose headers are issued
       two cycles apart (both 100GbE ports in step) find the single beat
       writer busy for the second one. Every second punt was dropped, and the
       path carried 149 M/s instead of 375 M/s.
     - Admitted punts wait in an admission list of 4 places with their
       header buffer entries held. Drops happen only when the list or the
       queue is full.
     - testbench run ``+test=punts`` (two punts two cycles apart on an
       empty queue, both queued)
   * - DR-20
     - high
     - The shift sign-off mode held ``scan_en`` at 1 by case analysis, so no
       clock passed the ICGs and the registers behind them had no shift
       setup and hold checks.
     - The shift sign-off constraints leave ``scan_en`` free, so every
       register has a clock in both modes.
     - sign-off timing, shift mode at FF, and a check that every register is
       clocked in both modes
   * - DR-21
     - medium
     - A refresh slot or a parameter write that ran ahead of a frame waiting
       in the header buffer stored a later time than the frame's arrival. The
       frame's elapsed time came out negative, wrapped to nearly a full
       period and filled the bucket.
     - Every frame, refresh slot and configuration operation samples the
       refill time when it is issued, from one counter.
     - testbench run ``+test=policer`` (a frame held in the buffer behind a
       refresh and behind a parameter write)
   * - DR-22
     - medium
     - A configuration frame checked for response room at the buffer head,
       but a miss issued before it could take the last place while the
       configuration frame waited for the drain. The response was then lost
       or the ingress locked.
     - The room is reserved at the check, so earlier punts cannot take it.
     - testbench run ``+test=contention`` (one message of room, ``punt_ready``
       low, a miss ahead of an INSERT)
   * - DR-23
     - medium
     - A punt message fills all 256 bits of beats 0 and 1 with header bytes,
       so a last-beat marker had no bit to travel on, and a core reset in the
       middle of a message could misframe the host path.
     - A ``punt_last`` output on the north edge, driven from the read-side
       beat count, and the host path discards a partial message after a
       core reset.
     - testbench run ``+test=punts`` (every punt beat checked with
       ``punt_last``)
   * - DR-24
     - low
     - Both bucket hash polynomials (0x233 and 0x3D9) are divisible by
       x + 1, so the two bucket numbers of a key always have equal parity.
       The table then works as two independent halves, and the hashes are
       less independent than two unrelated polynomials would be.
     - No change. At 2,048 sessions in 4,096 slots each half holds the same
       load, so no capacity is lost. The README lists it as a known
       weakness.
     - testbench run ``+test=config`` (relocation to its bound, stash use
       and table full under these hashes)
   * - DR-25
     - high
     - The 2048x39 state macros are 166.6 um long and the core is 149.0 um
       high (130.4 um narrowed), so they stand rotated. Their 24 nm M4 pins
       then lie on an edge parallel to M4, and the router finds no legal
       access point (DRT-0073 on ``rd_out[0]`` of S0 and S1). Release 1.0
       lengthened each pin by 96 nm in the database so that a via fitted;
       on its layouts (run 11) no state memory signal reaches the kit's pin:
       of the 368 signal pins of the four state macros in each outline, 0
       have M4 of their net on the kit's 24 nm pin square, and all 368 have
       their access via's M4 13 nm beside it, inside the macro outline,
       where the kit's abstract has its M4 obstruction
       (``scripts/state_pin_contact.py``; ``runs/state_pin_vias.rst``,
       section State before). Sign-off's LVS passed on release 1.0 with the
       black box's pins as the database held them.
     - The kit's abstract stays unchanged in the database. Each pin gets a
       block via of ``flow/state_pin_access.tcl`` (a 24 nm M4 bar from the
       pin out of the macro, its cut 24 nm outside the edge, its M5 back to
       the pin's centre), which pin access takes in place of the blocked
       ``VIA45`` (``runs/pin_access.rst``, section Best state). The bar breaks
       the deck's M4.W.5 (44 nm), which no access on the kit's abstract
       avoids; it stays open in ``signoff/pending``.
     - full sign-off run 11 on the run 12 layouts: ``macros`` (the
       database's macro against the kit's LEF) and ``lvs`` (the GDS's metal
       traced to the kit's LEF pins) pass in both levels; the own check
       ``state_pin_contact`` in ``make own-checks`` finds 368 of 368 pins
       reached in both outlines (``runs/state_pin_vias.rst``)
   * - DR-26
     - high
     - In full sign-off run 3, ``punt_ready`` reached the punt macros' address
       and enable pins and the enable of the output register's clock gate
       through the read side's logic. Hold at FF missed by 15.3 ps from
       ``punt_ready`` to ``addr_in[2]`` of the odd punt macro, which needs
       50 ps of hold, and setup at SS missed by 35.7 ps into the ``ENA`` pin
       of ``u_gate_output`` and by 17.4 ps into the macro address. The path
       could not be padded for hold without breaking setup.
     - ``punt_ready`` reaches flops only. Each cycle reads the output
       register's next beat from one punt macro and the beat after it from
       the other, so the macro reads and the output register's clock gate
       enable are decided from registers, and ``punt_ready`` steers only the
       register's load and the read-side counters. The port rules are
       unchanged.
     - testbench runs ``+test=punts`` (punt backpressure, ``punt_ready``
       toggling behind a busy writer, a host that raises ``punt_ready`` only
       while a beat is offered, and pace windows of one to four queued
       messages, which ``make pace-fault`` must fail), ``+test=contention`` and ``+test=core_reset``
       (``punt_ready`` low), and ``make ready-cone``, which traces the cone of
       ``punt_ready`` in the synthesized RTL and fails on the previous read
       side and on the faults of ``make ready-cone-fault``. In full sign-off
       run 5 every hold path from ``punt_ready`` is met (worst +36.9 ps at
       FF, into ``punt_valid``), and setup from ``punt_ready`` misses by
       10.9 ps at SS into ``read_ptr[7]``, through the read pointer's
       increment.
   * - DR-27
     - medium
     - In release 1.1 the parser's clock gate took its enable
       combinationally from the ingress issue logic (``issue_frame |
       issue_refresh``, across two units). At the clone of the gate the
       enable arrived 261 ps too late for the gate's early clock pin in the
       base outline, so the clock tree stage put four HB4 cells (269 ps) in
       front of the clone. Its 16 registers were then clocked at 693 to
       696 ps at SS against a mean of 467 ps, and hold repair padded the paths
       into them.
     - The ingress keeps a register ``issue_open``, set from the next values
       of the issue registers, so that in every cycle it equals ``gap_ok &
       ~hold & (head_valid | refresh_pending)``. It drives the gate's enable
       directly. The gate is now open in every cycle in which an item may
       issue, not only in those that issue. It is shut in the cycle after an
       issue and through a configuration operation, so the parse registers
       still hold each item through its lookup cycle, which is the last
       cycle in which any unit reads them. Latency and throughput are
       unchanged.
     - ``make issue-open-proof`` proves with abc pdr that the register equals
       its equation from any state after one clock, that it is open in every
       issue cycle, and that it is shut in the cycle after an issue and
       during a configuration operation. The proof fails on
       ``tests/faults/issue_open_after_issue.patch`` (``make
       issue-open-proof-fault``) and on each of four further mutants of the
       equation. All twelve testbench runs pass. An independent review
       traced every reader of the parse registers (lookup, session, verdict,
       punt and configuration) to the cycle after the issue or the lookup
       cycle, and compared every output port of the old and the new RTL cycle
       by cycle over the twelve runs and 20 random cases, with no
       difference. Its low findings: the gate now also opens while a frame
       waits behind a full verdict FIFO or a configuration frame waits for
       the drain (2.9 times as many openings in the configuration run, 3.5%
       more in the workload run), and the request key of a waiting
       configuration frame toggles the bank address pins with their enables
       low.
   * - DR-28
     - medium
     - Both punt macros take one 256-bit write bus, a select between the
       header copy from the twelve header buffer entries and the message
       metadata, so the bus carried long select paths and short ones side by
       side. In run 19's base outline the punt macros missed write setup by
       18 ps at SS while the same pins had 1 ps of hold at FF, and the
       layout held 1,377 hold cells into the punt macros' inputs and 2,839
       side-branch hold cells on that bus (release 1.1: 2,425 hold cells).
     - Each beat that the writer takes is registered (``store_data``,
       ``store_valid``, ``written_ptr``, 265 flops behind a new clock gate
       enabled by ``writing``) and written into its macro in the next cycle.
       The read side compares ``read_ptr`` with ``written_ptr``, so a beat is
       readable from the cycle after its queue write. A beat reaches
       ``punt_data`` one cycle later than before, and the pace rule of
       *brownbul_pse interface*, section Cycle timing, starts in the fourth
       cycle after the writer's last write. The header buffer entry is still
       released when beat 1 is copied, since the copy is in ``store_data`` by
       the end of that cycle. Latency (12 cycles) and throughput are
       unchanged.
     - All twelve testbench runs pass unchanged, the punts run with its 20
       pace windows, and ``make pace-fault`` still fails them. ``make
       cases`` checks the model's cases against a punt latency of 4 as well.
       An independent review worked write clashes, an empty queue, back to
       back messages, backpressure with a full queue, the pointer wrap, core
       resets in every cycle of a message write and configuration responses
       through a scoreboard of its own over the twelve runs and 40 random
       seeds, and found no fault at the ports. It found the pace sentence of
       the interface wrong for the new RTL (third cycle), which is corrected.
       Its low findings: with a full queue the phase of ``punt_ready``
       changes which frames are dropped (every drop is still counted), and
       the write pins still need hold unless the macros are clocked ahead of
       ``store_data``, which the clock tree stage now does.
