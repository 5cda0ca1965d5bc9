dfa_engine design review
========================

The specification was reviewed before any design work, from the
requirements and the specification alone. Concrete cases were worked
through it step by step, its budgets were recomputed, and only faults that a
failing case could show were kept. Each fault is fixed in the specification or the locked limits,
or kept with the reason below.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 29 21 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 1
     - Ten flows scan from a root node that loops to itself. All lookups have
       the same bit 0, so one bank serves them and the engine runs at 1.0
       byte a cycle. Random banks give 1.68 for ten flows and 1.80 for
       twelve.
     - serious
     - The bank rule of the node image format puts every target of a line in
       the other bank, and a node that loops to itself is stored at an even
       and an odd line. Ten flows then give 2.0 bytes a cycle.
     - ``test=workload`` (``hit_bytes_per_kcycle``, at least 2000). The image
       builder ``model/image.py`` rejects an image that breaks the rule, and
       ``make test-model`` sees it reject
       ``tests/cases/bad_image/image.hex``.
     - passes (``make bench`` and ``make test-model``, sign-off bench of the ninth pass at 42ae8e6)
   * - 2
     - Sixteen entries do not sustain 1.6 bytes a cycle. Each entry lives
       about 218 cycles (200 at the port plus allocation, two crossings, fill
       write and release wait), and a random miss stream leaves some entries
       idle. Queue models give 1.37 to 1.45 bytes a cycle.
     - serious
     - A flow that finds the table full leaves its slot and waits for a
       release instead of retrying. Fill latency is counted at the memory
       port, and the expected figure is stated with its cause.
       ``MISS_DEPTH`` is still set by cell count, and the figure is reported
       against 1.6 x ``MISS_DEPTH`` / 16.
     - ``test=miss`` (``miss_bytes_per_kcycle``) and ``test=table_full``
     - ``test=miss`` passes; 701 against 800 bytes per kcycle is listed open
   * - 3
     - Input (8 bytes a cycle) outruns the walk, so buffers fill. A word
       arrives for a parked context with four full words, ``s_axis_tready``
       stays low for about 265 cycles, and the flows behind it starve (0.94
       bytes a cycle with 32 contexts).
     - serious
     - New registered output ``s_axis_room[63:0]``. The parser sends only to
       contexts with room, and ``s_axis_tready`` low stays as a fallback.
     - ``test=backpressure``, with one parked, full context while the others
       keep receiving words, and a word sent to a full context
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 4
     - A byte resolved on line N+1 of a wide node is looked up at t and t+5,
       so the next byte issues at t+10 and breaks a five-cycle bound per
       byte.
     - moderate
     - None in the design, because each line read is a lookup. The
       specification states the bound per lookup.
     - The issue-spacing assertion on each lookup, on in every bench run, and
       ``test=wide_nodes``
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 5
     - A range on line N+2 adds its offset to N, which the flow no longer
       holds.
     - minor
     - The offset counts from the line that holds the range.
     - ``test=wide_nodes``, with a range taken on the third line
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 6
     - Ten flows in lockstep reach a word boundary within 5 cycles. The
       single-port byte buffer, shared with ``stream_in`` writes, cannot give
       ten reads in time, so a flow issues 6 or more cycles after its last
       byte.
     - serious
     - The next word is fetched about eight bytes ahead, the last bytes of
       the old word move into a tail register, and slot reads go ahead of
       writes.
     - ``test=workload`` (ten flows starting on word boundaries with input
       traffic) under the per-lookup assertion
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 7
     - Both banks retire flows near a fill write. The parked flow's
       write-back is queued past the release at W+5. It then either writes
       "parked" after the wake-up, so the flow stops for good and its input
       stream with it, or the flow is loaded from its old state and walks
       bytes twice, sending duplicate matches.
     - serious
     - The parked bit of each context is a flop, set at the join and cleared
       only by the release. A flow counts as in flight until the cycle after
       its write-back.
     - ``model/loop.m`` with the write-back queue, and ``test=collisions``
       (flows retiring from both banks around fill writes)
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6; ``make model`` at freeze)
   * - 8
     - ``rst_n`` zeroes the core write pointer of the request FIFO while the
       memory read pointer stays at 5, so 11 stale requests go out. A stale
       fill with a reused id then lands under a new node's tag.
     - serious
     - Either reset flushes both halves of both FIFOs, through a synchronized
       copy of the other side's reset. Ids outstanding at the flush form a
       drop set, and the memory side drops fills while the core is in reset.
     - ``test=reset_core`` (requests held behind ``mem_req_ready`` low and
       fills queued), and ``model/messages.m`` with resets
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6; ``make model`` at freeze)
   * - 9
     - After ``mem_rst_n`` the miss table sends id 3 again. If the fabric
       still returns the first fill, the second one later lands on a new
       entry with id 3.
     - moderate
     - The fabric is reset with the port and returns no fill for earlier
       requests. The interface and the integration notes state it, and the
       testbench's memory model obeys it.
     - ``test=reset_mem_cfg`` (a memory reset in mid-traffic and an access in
       the first cycle after it)
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 10
     - Fills A and B both read the tag word of set 5 before either writes.
       B writes back A's victim tag with its own way, so tag X points at A's
       line.
     - moderate
     - One fill at a time is open in a bank, from its tag read to its write.
     - ``test=collisions`` (two fills to one set back to back), and
       ``model/loop.m``
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6; ``make model`` at freeze)
   * - 11
     - ``cells = 100000`` in the locked limits allows 150,000 synthesized
       cells, because sign-off reads it as the planned size and allows 1.5
       times that.
     - moderate
     - None in the limits. The number is a ceiling, because synthesis
       settings alone move the count by half. The size is held by the sizing
       rule (``MISS_DEPTH`` set to come nearest 50,000 placed cells) and by
       the placed-cell count reported against 50,000.
     - The first synthesis's cell count and the placed count in the run
       table in ``runs/``
     - 69,411 placed cells against the corrected plan of 59,000, within our check's fifth (``make check-own-cells``, sixteenth pass at c465505; 69,331 on the ninth pass)
   * - 12
     - The locked limits did not hold the grade. An SDC with only 5% derates
       and the kit's SRAM view passed, judging the SRAM read at 240 ps
       instead of 259 ps.
     - serious
     - ``typical_view_derate_percent = 18.8`` now holds the aged SRAM access.
       ``derate_percent`` stays 5, because 9.2 would force early and net
       derates that the grade does not ask for. Our grade check holds the SDC
       to 1.092 on data cells, 1.113 on clock cells below gates and 45 ps on
       clocks. The header of the limits file records the grade.
     - ``make check-grade`` in CI, seen to fail on
       ``tests/cases/grade/bad_derate.sdc`` (1.05 on data cells)
     - passes (CI, sign-off bench of the ninth pass at 42ae8e6)
   * - 13
     - ``clock_slew_ps`` is judged at the typical corner. A tree at 45 ps at
       TT is 65 to 68 ps at SS.
     - moderate
     - The SDC's 45 ps clock transition is judged at all corners by the
       electrical check, and the grade check holds its presence. The limits
       keep 45 ps at TT as well.
     - Sign-off's electrical check at SS, and ``make check-grade``
     - passes: every register clock pin within 45 ps at SS, TT and FF (sign-off clocks and electrical, ninth pass at 42ae8e6; 18 pins at 60.8 ps at TT on the third pass)
   * - 14
     - With the grid fed over all M9 straps, the drop reads under 1%, so the
       3% limit is met for free.
     - moderate
     - Feed points on M9 at a 50 um bump pitch for each rail, stated as an
       assumption, join the locked limits with the outline at RTL freeze.
     - Sign-off's ir check with the bump-pitch sources, which join at RTL
       freeze
     - passes (sign-off ir, ninth pass at 42ae8e6; 2.22% on the worst rail on the eighth pass)
   * - 15
     - ``max_delay_ns`` was below the bound. 1176.5 ps in the SDC against
       1.176 ns in the limits fails by 0.5 ps.
     - minor
     - The limits now give 1.1765.
     - Sign-off's sdc check
     - passes (sign-off sdc, ninth pass at 42ae8e6)

A second reading of the specification, against the requirements, gave the
cases below. Each was worked through on the design as it stood and given a
bench run. Where the design already held, it was left alone.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 29 21 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 16
     - Twelve flows whose input is kept supplied and whose lookups hit never
       leave their slots, so a thirteenth context with bytes waits for as
       long as they last. A parked context whose fill has returned is shut
       out the same way.
     - serious
     - Slot rotation: while a context waits and no slot is free, a flow that
       has made 64 lookups leaves at its next byte, one at a time, and
       waiting contexts are loaded in rotation (specification, section Slot
       rotation).
     - ``test=table_full``, phases with 13 and with 64 contexts kept
       supplied, checking the 4,096-cycle bound and that every context sends
       a record in every window of 8,192 cycles
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 17
     - A partial last word (a 21-byte packet as beats of 8, 8 and 5 bytes)
       has no stored length, so the walk runs over invalid bytes.
     - serious
     - None needed. The interface already ends a stream only on a second
       beat with ``s_axis_tlast``, so the packet takes a fourth, empty beat.
       The length of the ending word is kept, a context takes no word after
       an ending word until it has been walked, and the next stream starts
       at ``ROOT_NODE``.
     - ``test=partial``, with the 8, 8, 5 and 0 byte case and an empty
       ending word
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 18
     - A range reaches only 32,768 lines either way, so a node far from two
       of its targets cannot be encoded, and large rule sets do not fit.
     - serious
     - Line format 1 (bit 99): two ranges with absolute 24-bit next nodes.
       The image builder picks it for far targets.
     - ``make test-model``, and ``test=wide_nodes``, whose last phase walks
       the case ``far_targets`` with nodes near lines 0, 400,000 and 900,000
     - passes (``make bench`` and ``make test-model``, sign-off bench of the ninth pass at 42ae8e6)
   * - 19
     - Under ``rst_n`` alone, a request offered with ``mem_req_ready`` low
       could be withdrawn, or kept without joining the drop set, so that its
       late fill is taken for a new request with the same id.
     - serious
     - None needed. The request stays offered until taken, and its id joins
       the drop set (interface, section Resets).
     - ``test=reset_core``, with ``mem_req_ready`` low through the reset and
       the old fill returned after the new request
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)
   * - 20
     - The synchronizer output fell asynchronously into synchronous resets,
       so the bits of one ``cfg_clk`` write could clear a cycle apart and the
       ``clk`` domain could write the wrong register. Static timing does not
       see it.
     - serious
     - Both edges of each reset now pass two flip-flops in their own domain,
       so assertion is a clocked event that static timing covers. The
       ``test_mode`` bypass stays.
     - ``test=reset_mem_cfg`` with ``cfg_rst_n`` at a random phase during a
       pending write, and the four-state reset simulation
     - ``test=reset_mem_cfg`` passes; the four-state simulation passes on the RTL and on the final netlist (ninth pass at 42ae8e6; it failed on ``scan_out`` on the third pass)
   * - 21
     - A room bit that falls only after the fourth word's second beat lets
       the parser start a fifth word, which drops ``s_axis_tready`` and
       holds every context for a fill.
     - serious
     - None needed. A word counts from its first beat until every byte in
       it has been walked, and room is registered, so it is 0 in the cycle
       after the last beat of the word that fills the context.
     - ``test=backpressure``, whose last phase parks a context inside a word
       and sends it words back to back, starting each one cycle after the
       last beat, until room reads 0 after exactly three words
     - passes (``make bench``, sign-off bench of the ninth pass at 42ae8e6)

One case was not pressed and is measured at the first clock tree. At FF the
early macro clock leaves about 30 to 35 ps of lead against the macros' 50 ps
input hold, so a few hold buffers may still be needed on macro inputs.
Sign-off's slack check at FF covers it.

Later work that changes the architecture gets the same review, and its
findings are added to this table.
