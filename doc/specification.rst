dfa_engine specification
========================

The dfa_engine walks up to 64 flows through compiled automata held in
external memory, one byte a lookup. Twelve flows are in flight at a time. Each
looks up its current node in a two-bank node cache, matches its next byte
against the node's byte ranges and moves to the next node. A miss parks the
flow in a miss table while the line is fetched over the memory port, and the
other flows go on. Matches leave on a stream port.

The block is hardened flat as module ``dfa_engine`` on ASAP7 and closed at
850 MHz in the SS corner (0.63 V, 100 C) under the long-life grade given in
section Grade. What is seen at the ports and registers, cycle by cycle, is
specified in the interface document (dfa_engine interface). This document
gives the design behind it.

Function
--------

A context (0 to 63) carries one stream of bytes at a time. Bytes arrive as
16-byte words on the byte stream port, each word made of two 64-bit beats and
tagged by ``s_axis_tid``. ``stream_in`` assembles the word and writes it to
the byte buffer, which holds four words for each context. The upstream
parser sends a word only to a context whose ``s_axis_room`` bit is set, so
words are not held up behind a full context.

A context that has bytes and is not parked is brought into one of twelve
flight slots by the context loader. The loader reads the context's node, byte
offset and status from the context table and its current word from the byte
buffer. In flight, the flow issues one lookup every five cycles. A flow that
runs out of buffered bytes is written back to the context table and its slot
is freed. A flow that misses is parked on a miss table entry and leaves its
slot as well. So that twelve busy flows cannot hold every slot while other
contexts wait, a flow that has made 64 lookups leaves its slot when another
context is waiting for one (section Slot rotation).

A transition whose match flag is set sends one match record (context,
node reached, byte offset) into the match FIFO, which drives the match stream
port. Records of one context leave in offset order, and none is dropped when
the match stream is held off.

The only size parameter is ``MISS_DEPTH``, the number of miss table entries.
It was planned at 16, and 8 to 24 are accepted. It is set after the first
synthesis to come nearest 50,000 placed cells. If the cell count is still off
at 8 or 24, the planned size is corrected, and nothing is padded or cut. The
first synthesis set it to 8 (section Sizing). No
port width depends on it. The id ports are 5 bits wide so that 24 entries
fit.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``stream_in``
     - Assembles two beats into one 16-byte word and writes it to the byte
       buffer for the context that TID names. A write pointer and a word
       count for each context are kept in flops. Drives ``s_axis_room`` and
       the fallback ``s_axis_tready``.
   * - ``byte_buffer``
     - Wrapper of one 256x128 macro, addressed by {context, word}. The macro
       has a single port, so slot reads and ``stream_in`` writes are
       arbitrated, and slot reads go first.
   * - ``context_table``
     - Wrapper of the 64x64 1R1W macro, which holds node, byte offset and
       status of each flow out of flight.
   * - ``flight_slots``
     - Twelve slots, each holding the flow's node, offset, current word and
       current byte in flops. The next word is fetched about eight bytes
       ahead, and the last bytes of the old word move into a small tail
       register when the new word arrives, so a fetch never delays an issue.
   * - ``context_loader``
     - Loads a flow that has bytes and is not parked into a free slot, taking
       waiting contexts in rotation, and writes leaving flows back, at most
       one a cycle. Holds the parked bit of each context and its claim on a
       released entry, and asks a slot to leave when a context waits and no
       slot is free.
   * - ``lookup_scheduler``
     - Grants at most one slot to each bank in a cycle, oldest first, and
       gives a fill its bank cycles.
   * - ``cache_bank`` (two)
     - One tag macro, two data macros, the read registers, the hit check and
       the fill write.
   * - ``range_match`` (two)
     - Range compare on both ways in parallel, then the way select of the
       small result.
   * - ``miss_table``
     - ``MISS_DEPTH`` entries with a 24-bit node address each, searched by
       both banks in a cycle. Handles merge, the parked lists, request issue,
       fill acceptance by id, release and the guards of filled lines.
   * - ``mem_port``
     - The request and fill FIFOs between ``clk`` and ``mem_clk``, and the
       outstanding bit of each request id.
   * - ``match_out``
     - The match FIFO and the AXI4-Stream master.
   * - ``cfg_regs``
     - The AXI4-Lite slave in ``cfg_clk``, and the configuration registers
       and counters in ``clk``.
   * - wrappers
     - ``sram_256x128``, ``sram_256x32``, ``regfile_64x64``, ``clock_gate``,
       ``reset_sync`` and ``sync_cell``. SRAMs, clock gates and
       synchronizers appear in the RTL only through these.

Node image format
-----------------

The automaton image is an array of 128-bit node lines in external memory,
addressed by a 24-bit line address. A node whose ranges do not fit on one
line takes consecutive lines. The address is split as follows.

=========== ======== =================================================
Bits        Field    Use
=========== ======== =================================================
0           bank     selects cache bank 0 or 1
8:1         set      one of 256 sets in the bank
23:9        tag      15 bits, held in the tag word
=========== ======== =================================================

A tag word (32 bits) holds both ways of one set as {valid, tag[14:0]}
twice.

A line contains a continue flag, a default transition, a format bit and
byte ranges. The upper 28 bits are the same in both formats.

=========== ================== ============================================
Bits        Field              Meaning
=========== ================== ============================================
127         ``continue``       the node goes on at the next line
126:125     ``count``          number of valid ranges
124         ``default_match``  match flag of the default transition
123:100     ``default_next``   next node of the default transition
                               (absolute)
99          ``format``         0 for near targets, 1 for far targets
=========== ================== ============================================

A format-0 line holds up to three ranges, each with a signed 16-bit offset
from the line to the next node. It is the compact choice when the targets are
within 32,768 lines of the line.

=========== ================== ============================================
Bits        Field              Meaning (format 0)
=========== ================== ============================================
98:66       range 0            {lo[7:0], hi[7:0], match, offset[15:0]}
65:33       range 1            same layout
32:0        range 2            same layout
=========== ================== ============================================

A format-1 line holds up to two ranges, each with an absolute 24-bit next
node, so its targets can lie anywhere in the image.

=========== ================== ============================================
Bits        Field              Meaning (format 1)
=========== ================== ============================================
98:58       range 0            {lo[7:0], hi[7:0], match, next[23:0]}
57:17       range 1            same layout
16:0        unused             written as 0, not read
=========== ================== ============================================

Within a range, ``lo`` is the most significant field. Ranges at or above
``count`` are ignored and are written as 0. In format 0 ``count`` is 0 to 3.
In format 1 it is 0 to 2, and a count of 3 is illegal. The image builder
rejects such a line, and the engine reads it as a count of 2.

A lookup of byte b on a line proceeds as follows:

#. Range i holds b when lo <= b <= hi. The first range in order (range 0
   first) that holds b is taken. In format 0 its next node is the address of
   the line that holds the range plus the sign-extended offset, modulo 2^24.
   In format 1 it is the range's ``next`` field.
#. When no range holds b and ``continue`` is 1, the same byte is looked up
   again at the line address plus one.
#. Otherwise the default transition of this line is taken.
#. A taken transition whose match flag is 1 sends one match record. The
   record's node field is the next node's line address.

Because offsets count from the line that holds the range, also on the third
line of a wide node, the current line address is the only node state a flow
needs.

The lines of one node may mix formats, and the continue flag works the same
way in both. The image builder writes a line in format 1 when one of its range
targets is out of reach of a 16-bit offset, and in format 0 otherwise. A node
can also be given a format for each of its lines. When a line of three ranges
needs format 1, the builder splits the node into lines of two ranges and lays
the image out again.

Bank rule
~~~~~~~~~

Every target that a line names must lie in the other bank from that line.
This applies to range targets of both formats, the default next node and the
continuation line. The continuation line is the line address plus one, so it
always satisfies the rule. Range offsets in format 0 must therefore be odd,
and an absolute target (a format-1 range target or a default next node) has
the opposite bit 0 from its line.

A node that loops to itself cannot name itself, so it is stored twice, at an
even and an odd line, and each copy names the other. More generally, any
node that a flow can reach after both an odd and an even number of lookups
needs a copy in each bank, and so do its targets. An image built by this rule
can take up to twice the lines of the automaton. Note that a node stored
twice reports either of its two line addresses in match records, depending
on the copy that was reached.

The rule makes a flow alternate banks from one lookup to the next. Ten
flows then keep both banks busy even when they all start at one root node.
Without the rule, flows sitting on one root node all ask for one bank and the
engine runs at one byte a cycle. The rule serves throughput only, and an
image that breaks it is walked correctly, more slowly. The image builder
(``model/image.py``) lays images out by this rule and rejects an image that
breaks it.

Example
~~~~~~~

Line 0x000A42 is in bank 0, set 0x21, tag 0x005. It holds the even copy of a
node that stays on itself for any byte outside three ranges. Its odd copy
is at 0x000A43.

============== ===== ===== ===== ====== ===========================
Field          lo    hi    match offset target
============== ===== ===== ===== ====== ===========================
range 0        0x30  0x39  0     0x0005 0x000A47
range 1        0x41  0x5A  1     0xFFBF 0x000A01
range 2        0x61  0x7A  0     0x0103 0x000B45
default                    0            0x000A43 (odd copy)
============== ===== ===== ===== ====== ===========================

With ``continue`` at 0, ``count`` at 3 and ``format`` at 0 the line is::

   128'h6000a431_81c80015_056bff7e_c2f40103

Byte 0x4B ("K") misses range 0 and falls in range 1, so the flow moves to
0x000A42 - 0x41 = 0x000A01 and a match record with node 0x000A01 is sent.
Byte 0x20 falls in no range, so the default transition takes the flow to
0x000A43 without a record. All four targets are odd, as the bank rule
requires.

Line 0x0DBBA0 (900,000) is in bank 0, set 0xD0, tag 0x6DD. Its targets lie
near line 0 and near line 400,000, far out of reach of an offset, so it is
written in format 1.

============== ===== ===== ===== ===========================
Field          lo    hi    match next
============== ===== ===== ===== ===========================
range 0        0x61  0x61  0     0x00000B
range 1        0x62  0x62  1     0x001389
default                    0     0x061A81 (400,001)
============== ===== ===== ===== ===========================

With ``continue`` at 0, ``count`` at 2 and ``format`` at 1 the line is::

   128'h4061a81b_0b080000_2d898a00_27120000

Byte 0x62 ("b") falls in range 1, so the flow moves to 0x001389 and a match
record with node 0x001389 is sent. Byte 0x61 ("a") takes it to 0x00000B
without a record, and any other byte to 0x061A81. All three targets are odd,
as the bank rule requires. The case ``far_targets`` holds this line.

Lookup loop
-----------

The loop of one flow has five stages, one cycle each.

======== ================ =====================================================
Stage    Name             Work
======== ================ =====================================================
L1       grant            pick a slot for each bank, drive the set address and
                          enables to the tag and data macros
L2       read             macros read, outputs registered beside the macro pins
L3       hit and range    tag compare on both ways, range compare on both lines,
                          way select of {next node, match, continue}
L4       resolve          next node addition, miss table search on a miss (with
                          a bypass for an entry allocated a cycle earlier),
                          match record
L5       update           slot write (node, offset, byte), or the flow leaves,
                          parked on a miss or written back when out of bytes
======== ================ =====================================================

Without bank contention, a flow in flight issues its next lookup at most 5
cycles after its previous one. The bound holds for each lookup, not each
byte, because each line read is a lookup. A byte resolved on the second line
of a wide node is therefore looked up at t and t+5, and the next byte issues
at t+10. The testbench asserts this bound on every lookup, and
``test=wide_nodes`` walks nodes of two and three lines. Contention comes from
another flow on the same bank, a fill write on that bank, a byte that has not
arrived and a full match FIFO.

The following rules close the hazards in the loop.

* A lookup whose match record cannot be queued because the match FIFO is full
  is cancelled in L5, and the slot issues the same byte again.
* A lookup that misses on a node whose fill is being written joins that
  entry's parked list. An entry is released only after its fill write plus the
  loop depth, so a lookup that read the set before the write cannot miss
  afterwards without finding the entry.
* A fill reads the tag word of its set, checks it for the node, and only then
  picks a way, so a node is held in one way at most.
* A fill never evicts a line that a released flow has yet to look up. The
  way written by a fill is guarded until every flow released with its entry
  has made a lookup that was not cancelled (section Miss table). Without the
  guard, a set with more live lines than ways can evict each line before its
  flows are loaded again, and those flows then miss for ever.
* Only one fill is open in a bank from its tag read to its tag write. The tag
  macro has no write mask, and a second fill to the same set would write back
  a stale tag word.
* The parked bit of each context is a flop in the loader. It is set when the
  flow joins an entry and cleared only by that entry's release. A write-back
  never writes it, so a release that overtakes a write-back cannot be lost.
* At most one write-back happens in a cycle, and a second leaving slot waits.
  A flow handed over at L5 is written back in the next cycle, ahead of any
  leaving slot. A flow counts as in flight until the cycle after its
  write-back, so it cannot be loaded again before its table word is written.
* Slot reads of the byte buffer go ahead of ``stream_in`` writes, so ten flows
  that cross a word boundary together are not held up by input traffic. A
  write that has waited one cycle goes first, so a word sent under the room
  rule never drops ``s_axis_tready``. Because words are fetched about eight
  bytes ahead, a read delayed by one cycle delays no lookup.

The outcome wherever two requests meet on one resource is given in the
interface document, section Requests that meet.

Slot rotation
~~~~~~~~~~~~~

A flow leaves its slot on a miss or when it runs out of bytes. Twelve flows
whose input is kept supplied and whose lookups hit would never leave, and a
thirteenth context with bytes would wait for as long as they last. The loader
therefore counts the lookups each slot has made since it was loaded.

The loader picks the next runnable context (it has bytes, is not parked and
is not in flight) whether or not a slot is free, reads its table word and
its current word, and holds the word when no slot is open. Once that word
has been granted and no slot is empty or leaving, the loader asks the lowest
slot that has made at least 64 lookups to leave. One such request is open at
a time. The rotating flow then hands its slot over at the L5 of a byte it
takes, and the held flow is loaded in that cycle, so the slot issues again
five cycles after its previous lookup and rotation costs no lookup. The flow
that left is written back in the next cycle, keeping its node and offset, and
stays runnable. It is never between the lines of a wide node at that point.

A hand-over waits for a byte at which all of the following hold, and the
rotating flow walks on meanwhile:

* the held word is on the slots' word bus, which a fetch arrival for any slot
  takes first, and no other slot is empty or being written back;
* the flow has a word buffered beyond its current one, so the byte cannot end
  its stream;
* the flow has no word fetch asked for or in flight, because that word would
  land on the new flow;
* the byte's target is in the bank of the held flow's node, so the banks are
  asked for in the same pattern as without the rotation. After one byte has
  passed for this reason any bank is taken, so wide nodes cannot hold it off.

A miss, the end of a stream or running dry still take the rotating flow out
first. So does its next byte when the loader holds no flow or the flow has no
word beyond its current one. A slot that leaves this way, or any other
leaving slot, takes the held flow in its write-back cycle, and an empty slot
takes it at once. Clearing ``ENABLE`` withdraws the request, so that flows in
flight then walk all their buffered bytes, and a held flow is loaded when a
slot opens.

Lookups are counted rather than bytes so that a round takes the same time
when flows walk nodes of several lines. With 64 contexts and a three-line
root node, a count of 64 bytes let a context wait 4,505 cycles in a
throwaway run, and 64 lookups bring a round to about 64 x 64 / 2 = 2,048
cycles of lookups whatever the node width.

The loader takes runnable contexts in rotation, starting after the context
it loaded last, so a released or rotated context does not wait behind lower
numbers. While every lookup hits and the match stream is not held off, a
runnable context is loaded within 4,096 cycles. Rotation changes only the
order of records between contexts, which the interface leaves free.

Miss table
----------

Each entry holds a 24-bit node address, its parked list and its state. A miss
in L4 searches all entries from both banks in the same cycle. A miss on an
open node joins that entry, and otherwise a free entry is allocated and sends
one request with the entry's index as its id. When the fill arrives it is
written into the bank, and the parked flows are released with the entry after
the loop depth. A flow that misses when every entry is taken leaves its slot
and waits for any release, then looks up again. This keeps a full table from
holding slots that could walk hits meanwhile.

A released flow holds a claim on its entry in the loader until its next
lookup that is not cancelled, which is the lookup that missed. Each entry
guards the bank, set and way of its fill from the fill write, first until
its release and then while any context still claims it. A fill never takes
a guarded way. When one way of its set is guarded the fill takes the other.
When both are, the fill waits after its check, and it reads the tag word
again once a guard clears. Fills queue behind it in the fill FIFO meanwhile.
An entry is free for a new miss at its release as before. When the fill
of its new miss is written while flows of the previous use still claim the
entry, the guard of the previous line moves to a free spill guard, which
keeps it while any context still claims that entry. A fill whose entry
still guards its previous line waits, as for two guarded ways, only while
every spill guard is taken. The table has ``MISS_DEPTH`` x ``MISS_DEPTH`` /
48 spill guards (1 at 8 entries, 5 at 16 and 12 at 24). A deeper table
spills more entries at once, and it releases more flows at once, which then
wait longer for their next lookup and so hold their claims longer. We
built the 24-entry table with the count forced and ran the miss run on it
(``test=miss``, testbench of commit 3ab97b6).

============ =========================== ======================================
Spill guards Bytes a kcycle (window)     Outcome
============ =========================== ======================================
1            1,257                       fails, 39 fills off the fixed latency
3            1,406                       fails, 32 fills off the fixed latency
6            1,458                       fails, 8 fills off the fixed latency
9            1,440                       fails, 5 fills off the fixed latency
12           1,458                       passes, every line requested once
24           1,458                       passes, every line requested once
============ =========================== ======================================

A fill off the fixed latency means that the fill FIFO was full while fills
were held.

The guards cannot deadlock. A guarded line is never evicted, so a claiming
flow hits on it. Claiming flows are neither parked nor waiting, so the
loader takes them in rotation, and slots keep draining because a waiting
fill blocks no bank cycle. Every claim therefore ends within a bounded time,
unless ``m_axis_tready`` stays low. Clearing ``ENABLE`` stops the loading
of claiming flows, so while ``ENABLE`` is 0 no fill waits. A fill then
follows the victim rule in a set whose ways are both guarded, and with the
every spill guard taken it overwrites the guard of its own entry.

Sizing
~~~~~~

The entries needed follow from the miss rate, the lookup rate and the time an
entry stays open::

   entries = miss rate x lookup rate x occupancy
           = 0.05 x 1.6 lookups a cycle x 200 cycles = 16

The engine adds about 18 cycles to each entry's life for allocation, the two
clock crossings, the fill write and the release wait. An entry is
then open about 218 cycles, which alone asks for 17.4 entries. A random miss
stream also leaves some entries idle. Queue models therefore give 1.4
to 1.45 bytes a cycle at 16 entries with 200 cycles at the port, and 1.6
bytes a cycle needs 20 to 22 entries. These figures are estimates.

The first synthesis set the depth. At 16 entries the design placed to 62,219
cells, because repair adds about 7,500 buffers to hold the 70 ps transition
limit, and each eight entries move the count by about 2,700 cells. No depth
from 8 to 24 comes near 50,000, so ``MISS_DEPTH`` is 8 and the planned size
is corrected to about 60,000 placed cells (the run record Sizing of
MISS_DEPTH). The miss run at 8 entries is given under Throughput.

Throughput
----------

Two banks serve one lookup each a cycle, so the peak is two bytes a cycle. A
flow issues every five cycles, so ten flows that alternate banks keep both
banks busy. The two further slots cover flows that leave on a miss or run
dry, and rotation hands a slot straight to the next flow, so with more
contexts than slots all twelve stay busy.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Case
     - Flows
     - Expected
     - Bench run and figure
   * - all lookups hit, image built by the bank rule, all flows from one
       root node
     - 10
     - 2.0 bytes a cycle
     - ``test=workload``, ``hit_bytes_per_kcycle``, at least 2000
   * - all lookups hit, bank chosen at random
     - 12
     - about 1.8 (1.68 with ten flows), estimate
     - ``test=random_bank``, ``random_bytes_per_kcycle``
   * - 5% of bytes need a fill, each fill 200 core cycles after its request
     - 64 active
     - 0.8 bytes a cycle at 8 entries (1.6 x ``MISS_DEPTH`` / 16), not met
     - ``test=miss``, ``miss_bytes_per_kcycle``, 701, and the run fails below
       698, the figure before the guards of filled lines
   * - the same case on the 24-entry build
     - 64 active
     - 1.6 x 24 / 16 = 2.4 bytes a cycle, not met
     - ``test=miss``, ``miss_bytes_per_kcycle_depth24``, 1,458, every fill
       on its latency
   * - 5% of bytes need a fill, each on a leaf of its own below a cached
       dispatch tree, each fill 200 core cycles after its request, 24 entries
     - 64 active
     - 1.6 bytes a cycle, not met
     - ``test=leaf_miss``, ``leaf_miss_bytes_per_kcycle``, 1,481, and the
       run fails below 1,600

The workload figure is counted over a steady window and is the block's
throughput goal (``bench_hit_bytes_per_kcycle`` in the sign-off limits). The
same run gives the activity for the power and IR checks.

Miss run
~~~~~~~~

The case ``miss`` sends 256 bytes on each of 64 contexts. A byte at 0xF6 or
above takes the flow into a six-level tree, and the next six bytes walk it
down to a leaf and back to the root. Each line of the tree is filled once and
never evicted, because no set of a bank holds more than two of the lines that
are walked. The fills are therefore the distinct lines walked, whatever the
order of lookups, and the model and the engine agree on them exactly. Walks
take the leaves in order, so the first touches of inner nodes, and with them
the fills, are spread evenly over the run.

The memory model returns every fill 188 ``mem_clk`` cycles after it takes the
request. That is 199.75 core cycles, the ``mem_clk`` edge nearest to 200, and
the fills come back in request order. Out-of-order returns are covered by the
runs that draw the latency from a range, such as ``test=table_full``. The run
fails if a fill is off this latency or a line is requested twice.

The target of 1.6 x ``MISS_DEPTH`` / 16 bytes a cycle assumes that every
entry is open all the time, for exactly the 200 cycles at the port, and that
5% of bytes need a fill::

   8 entries / (200 cycles x 0.05 fills a byte) = 0.8 bytes a cycle

The run gives the following figures. The window is the one of every
throughput figure, from 20% to 80% of the bytes.

=========================== ======================================================
Figure                      Value
=========================== ======================================================
fills over the run          815 in 16,384 bytes, 4.97% (``fill_rate_pct``)
fills over the window       501 in 9,840 bytes, 5.09% (``window_fill_rate_pct``)
throughput over the window  9,840 bytes in 14,020 cycles, 701 per kcycle
miss entries open           7.85 of 8 on average over the window, from ``STATUS``
entry life                  219.6 cycles (7.85 x 14,020 / 501)
=========================== ======================================================

The gap of 99 to 800 splits into three factors, applied in turn.

============================================== ======== ==============
Cause                                          Factor   Bytes a kcycle
============================================== ======== ==============
entry life of 219.6 cycles instead of 200      0.911    729
7.85 of 8 entries open                         0.981    715
5.09% of bytes in the window need a fill       0.982    702
============================================== ======== ==============

The entry life is the 199.75 cycles at the port plus about 20 cycles for
allocation, the two clock crossings, the fill write and the release wait,
close to the 18 estimated under Sizing. A fill whose entry still guards the
line of its previous use hands that guard to a spill guard (section Miss
table) and waits only while every spill guard is taken. Lookups per byte do
not enter the bound. The case takes one line per byte, and the engine's
22,062 lookups for 16,384 bytes include each missing lookup made again.
``MISSES`` counts every missing lookup: 815 that opened an entry, 690 that
joined one and 4,173 that found the table full. Its 25.74% of lookups
(``miss_rate_pct``) is therefore not the case's miss rate.

The figures come from bench run ``test=miss`` with the testbench and case of
commit abcf8b4.

On the 24-entry build the same run reads 1,458 bytes per kcycle
(``miss_bytes_per_kcycle_depth24``) with every fill on its latency and
every line requested once. The floor of 698 holds at 8 entries only. With
the single spill guard of the RTL before commit f270074, 39 fills came off
the latency and the run failed (1,257 bytes per kcycle).

Leaf miss run
~~~~~~~~~~~~~

The case ``leaf_miss`` gives the 24-entry table misses that share nothing.
A root byte at 0xF6 or above enters a six-level dispatch tree of 369
nodes. Each of its 274 bottom nodes sends three ranges to leaves of its own
and its default to one shared leaf. A warm-up phase walks every dispatch
node once through those defaults, so it touches no leaf that is measured.
Then 64 contexts get 256 bytes each, all queued at once and sent under the
room rule, and 820 walks spread evenly over the streams each take a leaf of
their own. So 5.00% of the bytes miss, each once, and no miss can merge.

Every walk starts on an even byte, so one copy of each dispatch node is
walked. The dispatch nodes hold sets of their own, with at most two walked
lines of a bank in a set, so leaf fills cannot evict them. The generator
checks this on its cache model: after the warm-up, the 820 fills are all
new lines (5.14% of lookups over the window).

The memory model returns each fill 188 ``mem_clk`` cycles after taking the
request, in request order. The run fails if a line is requested twice or a
line filled by the warm-up is requested again, and below 1,600 bytes per
kcycle. A fill that the port does not take when it is offered is counted
(``leaf_miss_late_fills``).

The run fails on the RTL of this commit. We also built the 24-entry table
from other RTL and walked the same case (testbench of commit e4e5e75, case
of commit 4e712dd). For version 1.6 the testbench's check of the ready's
rise after a reset was turned off, because that RTL's reset sequence is
the earlier one.

=============================================== ============== ===========
RTL                                             Bytes a kcycle Late fills
=============================================== ============== ===========
one spill guard (commit 3ab97b6)                1,432          107 of 820
12 spill guards (commit 070b965)                1,481          78 of 820
24 spill guards, a trial build                  1,475          75 of 820
no wait for a spill guard, a trial build        1,490          a line
                                                               requested
                                                               twice
version 1.6, before any guard (commit 139c24d)  1,506          a line
                                                               requested
                                                               twice
=============================================== ============== ===========

With 12 spill guards the table had 19.94 of 24 entries open on average and
an entry life of 270.8 cycles, about 50 cycles over the miss run's. More
spill guards gain nothing, and even the RTL before the guards, which lets a
fill evict a line that a released flow still needs, stays under 1,600 on
this case. So the shortfall is not a wait for guard storage. We also
walked the case with its leaves spread over 217 sets instead of 70 and read
1,480, so sets with both ways guarded are not the cause either. What does
limit the rate here has not been found.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 44

   * - Role
     - Macro
     - Count
     - Ports
   * - byte buffer
     - ``fakeram_256x128``
     - 1
     - 1RW
   * - context table
     - ``fakeregfile_64x64``
     - 1
     - 1R1W with separate read and write clocks. The kit's behavioural model
       has one RW port, so we write our own model to the Liberty's pins.
   * - tags, one per bank
     - ``fakeram7_256x32``
     - 2
     - 1RW, no write mask
   * - node lines, one per way and bank
     - ``fakeram_256x128``
     - 4
     - 1RW

All eight views are typical-only and abstract, so every figure that rests on
them is an estimate. The kit gives each macro 218 ps of read access and 50 ps
of setup and hold on its inputs. Sign-off derates a typical-only view by 10%,
and the grade raises access time by 8% on top. The SDC carries both as one
instance derate of 1.188 (0.812 early), so the aged read takes
218 ps x 1.188 = 259 ps.

Clocks
------

=========== ======= ========= ============ ================================
Clock       Rate    Period    Setup        Logic
                              uncertainty
=========== ======= ========= ============ ================================
``clk``     850 MHz 1.1765 ns 35.3 ps      everything not named below
``cfg_clk`` 425 MHz 2.353 ns  70.6 ps      the AXI4-Lite slave
``mem_clk`` 800 MHz 1.25 ns   37.5 ps      the memory side of the two FIFOs
=========== ======= ========= ============ ================================

Hold uncertainty is 8 ps on all three clocks, at SS and FF.

``cfg_clk`` is divided from ``clk`` upstream, and its rising edges line up
with every other ``clk`` rising edge. The two are timed as one synchronous
pair, without synchronizers, and the chip must balance them at the block's
pins. Inside the block the clock tree balances the sinks of both ports as one
group.

``mem_clk`` is asynchronous to both. It meets the core only through the
request FIFO (core to memory) and the fill FIFO (memory to core). Their
pointers cross in Gray code through ``sync_cell`` wrappers, and the
synchronized reset and status bits cross the same way. The SDC bounds each
crossing by ``set_max_delay`` of one core period (1.1765 ns) with
``set_false_path -hold``, each with its reason written beside it. The bound
keeps a Gray pointer's bits from arriving more than one cycle apart.

The port budgets below are counted from the mean clock arrival at the port
registers. What is left inside the block is the period less the external
delay and the setup uncertainty. All outputs are driven from registers.

=============== ============ ================== ==========================
Ports           Clock        External delay     Left inside the block
=============== ============ ================== ==========================
``s_axis_*``    ``clk``      420 ps             721 ps
``m_axis_*``    ``clk``      470 ps             671 ps
``mem_*``       ``mem_clk``  600 ps each way    612 ps
``s_axil_*``    ``cfg_clk``  1,200 ps           1,082 ps
=============== ============ ================== ==========================

Resets
------

Each of ``rst_n`` (core), ``mem_rst_n`` (memory port) and ``cfg_rst_n``
(AXI4-Lite) is sampled by a ``reset_sync`` in its own domain, two plain
flip-flops, and the rest of the logic resets synchronously from that
synchronizer's output. The synchronizer's output follows the port two rising
edges of the domain's clock later, so the domain's registers take their reset
values from the third rising edge after the port falls, and registered
outputs such as ``s_axis_tready`` are 0 from that edge on. The first edge at
which they work normally is the third after the port rises. The core's
``reset_sync`` adds three flip-flops after its two, so the core takes its
reset values from the sixth rising edge of ``clk`` after ``rst_n`` falls and
works normally from the sixth after it rises. The AXI4-Lite slave decides on
an address a ``cfg_clk`` cycle, two ``clk`` edges, before it takes it, and a
write acts one ``clk`` edge after that. It decides from the AND of the
synchronizer's second stage and the three after it, which falls three edges
ahead of the core's reset and rises with it, so a transfer it takes, and the
action of a write, ends before the assertion or starts after the release.
The slave reads only finished stages, since the crossings rule lets the
first stage feed the second alone. We do it this way
because ASAP7 has no scan flip-flop with an asynchronous reset, and each
functional flip-flop must become a scan flip-flop. In ``test_mode`` each
synchronizer is bypassed by its port.

The assertion is synchronized as well as the release. An earlier plan
cleared the synchronizer asynchronously, and its falling output then reached
the synchronous resets' data inputs at any time relative to the clock. Some
bits of a transfer could clear a cycle before others, for example the
``cfg_clk`` write strobe, address and data that the ``clk`` domain reads, so a
configuration write could land in the wrong register. Static timing does not
check such an edge. The clock must therefore run while a reset port is low,
and the port must stay low for at least three cycles of its clock.

No port accepts a transfer while the logic behind it is in reset. The cycle
rules for each reset are given in the interface document, section Resets.
The design behind them is as follows.

* ``rst_n`` alone resets the core. Flows go idle, the miss table empties, and
  a sweep of 256 cycles writes invalid tags into all sets of both tag
  macros. The memory side, which is not in reset, keeps an outstanding bit for
  each request id. When it sees the core reset it takes the ids still
  outstanding as a drop set. A fill for an id in that set is dropped when it
  comes back, and a new request with that id waits until then. While the
  core is in reset the memory side takes fills only to drop them.
* ``mem_rst_n`` alone resets the memory side of the port. The memory fabric
  is reset with the port and returns no fill for a request issued before the
  reset. The miss table keeps its entries and parked flows, and sends each
  outstanding request again once the port has left reset.
* Either of ``rst_n`` and ``mem_rst_n`` flushes both halves of both FIFOs.
  Each side acts on a synchronized copy of the other side's reset, so no
  stale word is issued from a half that was not reset.
* ``cfg_rst_n`` alone resets the AXI4-Lite protocol logic. The configuration
  registers and counters live in the ``clk`` domain, so traffic goes on.

``test=reset_core`` asserts ``rst_n`` in mid-traffic with requests held
behind ``mem_req_ready`` low and fills queued. ``test=reset_mem_cfg`` does
the same for ``mem_rst_n`` and ``cfg_rst_n``, each alone. Both runs make an
access in the first cycle after the reset ends.

Scan and clock gating
---------------------

In shift mode ``scan_en`` and ``test_mode`` are 1 and all three clocks run
at 100 MHz. There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``.
Each chain stays within one clock domain, so no lockup latch is needed.

=========== ======= =============================================
Domain      Chains  Contents
=========== ======= =============================================
``clk``     6       core logic, balanced across the six chains
``cfg_clk`` 1       the AXI4-Lite slave
``mem_clk`` 1       the memory side of the FIFOs
=========== ======= =============================================

The chains are stitched by our placement-aware script. ASAP7's ``SDFH``
flip-flops have only a QN output, so a chain inverts at each stage, and the
scan shift simulation must expect the inversions. Each chain ends on a
flip-flop whose synchronous clear comes from its domain's reset synchronizer
(one or two cells before its D pin), never on a synchronizer or a flip-flop
that feeds one, and the last QN reaches the ``scan_out`` buffer through an
AND2 with ``scan_en``. A reset alone does not keep ``scan_out`` known in
functional mode: on the third pass the chain ends were cleared by reset, but
after the release they loaded data that the gate netlist does not know, and
the four-state simulation found ``scan_out`` X four cycles after it. With the
AND, ``scan_out`` is 0 in functional mode, as the RTL holds it.

Clock gates are written in the RTL through the ``clock_gate`` wrapper, which
maps to ``ICGx*`` with its test enable on ``scan_en``, so gated
flip-flops shift.

Grade
-----

The line cards that carry this block are rated for ten years of continuous
service at high junction temperature. Aging under NBTI depends strongly on
the share of time a PMOS gate sits at 0 (Abella, Vera and González, "Penelope:
The NBTI-Aware Processor", MICRO 2007, sections 2.1 and 2.2). A clock branch
below a clock gate is parked at one level for long stretches. Half of its
transistors are then stressed without the recovery that a toggling clock
gives them, so those cells get a larger derate than data cells. A script
applies the grade to the installed kit at build time, and it only tightens.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Item
     - Value
     - Held by
   * - late derate, data cells (5% OCV with 4% aging)
     - 1.092
     - grade check
   * - late derate, clock cells below clock gates (5% OCV with 6% aging)
     - 1.113
     - grade check
   * - late derate, clock cells above the gates, which toggle every cycle
       and age at least as a data cell
     - 1.092
     - grade check
   * - early derate, cells and nets, and late derate, nets
     - 0.95 and 1.05
     - sdc check
   * - SRAM macros (10% typical view with 8% aged access)
     - 1.188 late, 0.812 early
     - locked ``typical_view_derate_percent`` of 18.8
   * - maximum transition, data nets
     - 70 ps
     - electrical check
   * - maximum transition, every pin on a clock path (tree buffers, clock
       gates, register and macro clock pins), at all corners in both modes
     - 45 ps
     - grade check; our clock-slew script on the final database
       (``make check-own-clock-slews``), since the sign-off command's
       electrical check does not read the SDC's clock-path limit at the
       tree's pins
   * - clock trunk wire length on M5 to M7
     - at least 95%
     - our trunk layer script on the routed database
   * - SLVT cells
     - at most 28% of cells
     - our VT share script
   * - static IR drop
     - at most 3% on each rail
     - ir check
   * - starting utilization
     - 56%
     - our floorplan check

A clock trunk is everything from a clock port to the last buffer level before
the flip-flops. The locked ``derate_percent`` can only hold 5% for all
paths, so our grade check (``make check-grade``) holds the SDC to 1.092, 1.113
and the 45 ps clock transition. It is seen to fail on
``tests/cases/grade/bad_derate.sdc``, which carries 1.05 on data cells.
Flip-flops and the clock tree use LVT cells, other logic may use SLVT within
the limit above, and RVT is allowed.

Area and floorplan
------------------

About 7,300 flip-flops are expected (estimate).

=================================== ==========
Group                               Flip-flops
=================================== ==========
flight slots                        2,300
bank pipelines                      800
miss table (16 entries)             650
flow state                          500
stream assembly                     650
fill FIFO                           1,060
match FIFO                          520
configuration and counters          800
total                               7,280
=================================== ==========

At about six cells a flip-flop this is near 44,000 cells before scan and the
clock tree, and about 50,000 placed, or 8,500 um2 of cells (estimate). The
eight macros take 7,960 um2 from their LEF outlines.

===================== ============== ===== ==========
Macro                 Size (um)      Count Area (um2)
===================== ============== ===== ==========
``fakeram_256x128``   16.72 x 84.00  5     7,022
``fakeram7_256x32``   8.36 x 42.00   2     702
``fakeregfile_64x64`` 8.36 x 28.00   1     234
===================== ============== ===== ==========

At 56% utilization the core needs (8,500 + 7,960) / 0.56 = 29,400 um2 by
this estimate. The outline itself was fixed at RTL freeze from the frozen
netlist after scan insertion: 7,517 um2 of cells and 7,959 um2 of macros,
15,476 um2 in all, so the core needs 15,476 / 0.56 = 27,636 um2. Core corners
lie on a 2.16 um grid, a common multiple of the 0.27 um row and the 0.048 um
M4 and M5 pitch, so that rows start on the core edge and macros placed flush
with it have their pins on track. At 1.4:1 the width is
sqrt(27,636 x 1.4) = 196.7 um, and the nearest grid step is 91 x 2.16 =
196.56 um. The height 196.56 / 1.4 = 140.40 um is exactly 65 steps. The core
is therefore 196.56 x 140.40 um (27,597 um2, 56.1% utilization), and with a
2.16 um margin on each side the die is 200.88 x 144.72 um (29,071 um2). The
netlist laid out on the twentieth pass has 8,008.4 um2 of cells and 7,958.7
of macros, so the core needs 28,512 um2: 92 x 2.16 = 198.72 um wide and 66 x
2.16 = 142.56 um high (56.4%), and the die is 203.04 x 146.88 um (29,823 um2,
under the 29,900 um2 goal). Only about 20 um2 of cells separate that
outline from one grid step wider, 205.20 um, whose die of 30,140 um2 would
exceed the goal. A grid step on the shorter side moves utilization by
0.86 points, which is the floorplan check's tolerance. The block is wider
than tall so that data flows west to east along the long side.

::

                    north: s_axil_*, cfg_clk, clk (centre), mem_clk
      +------------------------------------------------------------------+
      | stream_in   context_loader, flight_slots,          miss_table    |
      | match_out   lookup_scheduler (north band)          mem_port FIFOs|
      |                                                                  |
    W |               +--+                +--+                           | E
      |               |T0|                |T1|                           |
      | +----+--+ +----+     +----+ +----+     +----+                    |
      | |    |  | |    | ch0 |    | |    | ch1 |    |                    |
      | | BB |CT| |D00 |     |D01 | |D10 |     |D11 |                    |
      | |    |  | |    |     |    | |    |     |    |                    |
      | +----+--+ +----+-----+----+ +----+-----+----+                    |
      +------------------------------------------------------------------+
        west: s_axis_*, m_axis_*                            east: mem_*

The macros stand in one row along the south edge, which has no ports. Their
pins are on one vertical edge. The two ways of a bank (D00 and D01, D10 and
D11) face each other across a channel of about 24 um, one of them mirrored.
The channel holds that bank's read registers, hit check and range match, so
the 256 read bits stay inside it. Each tag macro (T0, T1) stands above one of
its bank's data macros with its pins at the channel's mouth. The byte buffer
(BB) and context table (CT) face the loader at the west end. The slots and
scheduler sit in the north band between the two channel mouths, and the miss
table and FIFOs toward the east pins.

The row is about 140 um wide without halos (five 16.72 um macros, one 8.36 um
macro and two 24 um channels). A data macro with its tag macro above stands
126 um tall, which leaves about 14 um above the tag macros in the 140.40 um
core.
Macros get a 2 um halo and soft blockages at the channel mouths.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails under the rows, sparse M5 straps (0.12 um every 5.4 um) that reach the
macros' M4 pins and the rails, M5 straps every 1.08 um over the two narrow
macros, M6 straps (0.288 um every 5.4 um), M7 straps (0.544 um every
10.8 um), and M8 and M9 straps of 1.6 um every 6.25 um. M9 carries the
block's power pins. The M8 and M9 pitch was halved from 12.5 um because the
macro row's current ran up to 30 um along single straps to a bump (3.12% of
VSS drop at the context table on the second pass). Power
takes less than a tenth of the M5 to M7 tracks, because the clock trunks need
M5 to M7 and the macro buses cross the row there.

Static IR drop is analysed at the workload's cell power plus the grade's
macro powers, which are 6 mW for each 256x128 macro and 3 mW for each other
macro (39 mW for the eight). Each rail is fed at points on its M9 straps on an
assumed 50 um bump pitch. On a core near 200 x 143 um that is about twelve
points for each rail, in four columns and three rows. Fed over all M9 straps
instead, the drop would read under 1% and show nothing. The feed points join
the locked limits with the outline at RTL freeze. The block's 3% is its
share, and the chip's drop down to the M9 pins comes on top.

Clock tree
----------

``clk`` enters at the north centre and drives 7,987 flip-flops, 29 clock
gates and nine macro clock pins. We build its trunk ourselves rather than
leave it to the tree builder, whose own trunk sent the latest flip-flops
twelve buffers down a path that crossed the die three times. The trunk's
sinks (flip-flops and clock gates) are cut in halves by count, twice across
x and then twice across y, which gives 16 taps of about 200 sinks each. The
first two cuts are the spine, which runs east and west on M6, and the next
two are the drops on M5 and M7. Each tap stands at the centre of its sinks,
and each trunk buffer halfway between its two children, so the two branches
of every buffer are equally long. A clock gate hangs on its tap's input
beside the tap, because the tree below the gate takes the place of the tap's
leaf tree. A gate whose registers span more than 50 um (width plus height)
is cloned first, one gate beside each part of its registers, because the
builder's single tree for the 496 match records spread them over 90 ps.

The tree builder then makes only the leaf trees below the taps and the
gates, and the ``cfg_clk`` and ``mem_clk`` trees. The builder stands a leaf
buffer at its branch point, which can be at one end of its registers, so
each leaf buffer that stands more than 5 um from the middle of its registers
moves there (130 of them on the third pass's placement). Taps and gates
that come early get buffer stages ahead of them. ``cfg_clk`` is timed with
``clk`` as a synchronous pair, so a chain of buffers at its port brings its
mean arrival to that of ``clk``. Every balance stage stands 12 um from the
next, alternately at its cell and a step towards the core's middle, so that
the chains are routed on M5 to M7 like the rest of the trunk; side by side
they were joined on M2 to M4 alone. A spaced stage adds about 32 ps, and the
first round takes only whole stages, so that it falls short rather than
over.

One tap is the limit on ``clk`` skew at the clock stage. The tap over bank 0 draws its
share from a band 10 um tall above the macros and a few flip-flops at the
foot of the channel between them, and because the builder balances the
branches of its tree, those few make every register of the tap about 100 ps
later than the other taps', which the tap balance then adds to all of them.
Giving far flip-flops a tap of their own cures that tap, but then the
slowest gated branches, whose gates hang behind the repeaters on the taps'
input nets, come up to 100 ps after the taps; so that step is written but
off until the gated branches are faster (clock-stage trials in
``runs/backend-4.rst``).

The tap and gate balances move a branch by whole stages, judged on its
mean, and the split below puts a level under some of a tap's leaf buffers
and not under others, so the clock stage ends with the routed stages' trim
(below) on placement estimates, with the same window and rounds. On the
twenty-second pass it took ``clk`` from 88.4 to 61.3 ps of skew at SS on
the estimates, with 24 stages and 45 flip-flops moved to other leaf nets,
and the clock stage ended at 62.5 ps at SS and 35.5 ps at FF (88.4 and
52.5 ps on the twenty-first pass, without the trim).

Every pin on a clock path is held to the SDC's 45 ps. After the builder,
each clock net whose loads read more than 38.25 ps at SS on placement
estimates (the limit less the repair's 15% margin) is split, and global
routing does it again on its own estimates: the loads over the limit get a
buffer at their centre, and where every load of a net is over, the loads
are cut into groups by place, each behind a buffer, so that every branch
below the net gains the same stage. Our own trunk buffers are never split
off; one whose input is slow gets a repeater, which the tap balance evens
out. On the routed parasitics the ECO stage and each hold round walk every
clock's network from its port through buffers, inverters and clock gates
and read each pin against 40.5 ps (the limit less half the ECO's 20%
slew margin): a net whose missing loads are registers alone gets a buffer
halfway to them, and any other first has its driver sized up (buffers up to
BUFx24, clock gates up to ICGx5) and then its loads grouped as above. A
single load, a macro clock pin say, takes a stage only over 45 ps itself.

The clock stage balances on placement estimates, and the route moves the
arrivals: the global route stage's repeaters on long clock nets add a stage
to some branches, and routed wire differs from the estimate. On the fifth
pass the flip-flops arrived from 351.5 to 470.1 ps at SS after the route,
against 73.5 ps of skew at the clock stage. So the ECO stage trims the tree
on the routed SPEF before its repairs (``flow/clock_trim.tcl``): late
flip-flops on small leaf nets move to a large leaf net nearby, branches that
come more than 45 ps before the latest get balance stages at their inputs,
a flip-flop still more than 55 ps early moves to a leaf net inside that
window, and a macro whose lead is over 68 ps gets stages in front of its
buffer. A stage adds about 30 ps, so a branch short of the window by less
than half a stage keeps its place; the 15 ps between the window and the
budget is for that and for the route after the ECO. The ECO's repairs then
mend the paths whose clocks moved. They judge them on the routed SPEF, in
which a net that stages split keeps its wire with each stage's input in the
place of the load beside it, however many of its loads took a stage (a net
whose lost and gained pins cannot be paired within 5 um is estimated from
placement): with the old record as it was, branches behind stages read
early and a hold path into one missed by 14 ps after the route
(``runs/backend-6.rst``). That model still reads some branches late: the ECO
route lays each split net along new guides, and on the sixth pass the first
route's wire of one split trunk net was twice its span, so the branches
below it came 12 to 20 ps earlier after the route than on the ECO's timing.
Estimating the split nets instead made the trim chase its own edits (83.3 ps
of skew on its own timing, against 54.9), since each split sped up every
branch on the estimated driver net (``runs/backend-7.rst``). So a last hold
ECO on the ECO route's extracted parasitics (``flow/hold_eco.tcl``) repairs
every endpoint under 11 ps of hold slack at SS and FF, and the block is
routed again along the same guides. The 11 ps are meant to leave the 6 ps
that a block should keep for flat timing at its top after its own route,
which took 4.6 ps on the eighth pass and 7.5 ps on the ninth. A larger
margin reaches into the scan hops that the earlier repairs leave at their
10 ps margin (1,919 endpoints at 14 ps on the tenth pass). That route keeps the ECO route's wires closely (the
arrivals moved by -3.4 to +2.4 ps on the seventh pass), so the hold ECO
first runs the same trim once more on the ECO route's SPEF, each round to
the nearest whole stage, and only the few nets that this second trim
changes are modelled. On the ninth pass it took one stage out of a late
branch and put one before an early one: 51.6 ps on its model and 59.5 ps
at SS (36.6 ps at FF) after its route, which made the latest flip-flop
7.4 ps later than the model (``runs/backend-9.rst``). That route left hold
at +3.5 ps at FF, so a last hold round runs the hold ECO's script once
more on the hold route's own SPEF, with the trim off and the same 11 ps
margin, and routes the block again along the same guides: on the sixteenth
pass it repaired 82 endpoints with 80 cells, and hold came out at +7.9 ps
at worst after its route (``runs/backend-16.rst``).

Each macro clock pin gets
a buffer of its own, fed from a branch that arrives about 60 ps before the
flip-flops' mean. After its trim, the hold ECO feeds a buffer whose macro
leads by less than 50 ps from the net one tree level up, where the lead
then stays at most 68 ps and the branch it leaves is not the latest. A macro
still outside 50 to 70 ps then gets a half stage, a single buffer of less
delay than a balance stage: in front of its clock buffer when it is early,
and between the net one level up and its clock buffer when it is late. The
buffer size whose lead on the model lies nearest 60 ps is kept. A buffer
that such a move leaves with no load (a trim stage that fed only the moved
buffer) is removed with the trim's other emptied buffers before placement;
on the tenth pass one was left driving a net with no load and no wire
(``runs/backend-12.rst``). That early
edge gives the read path 60 ps and meets the macros' 50 ps input hold
without delay chains.

The budgets below follow from the period and the hold margins. Skew costs
setup on every path between branches and needs hold delay on every short
path, so ``clk`` skew is held to about 5% of the period at SS, where the 8 ps
hold uncertainty and the shortest scan hops (about 20 ps at FF) set the FF
figure. The macros' lead gives the read path its margin at SS and must not
fall under the SRAM's input hold at FF.

=========================== ===================== ==========================
Item                        Budget                Reason
=========================== ===================== ==========================
``clk`` flip-flop skew      60 ps at SS, 40 at FF 5% of 1,176.5 ps; hold
                                                  cells at FF
macro clock lead            50 to 70 ps at SS,    read path margin, SRAM
                            at least 30 at FF     input hold
``cfg_clk`` mean arrival    within 25 ps of       synchronous pair with
                            ``clk``'s             ``clk``
``mem_clk`` skew            60 ps at SS           5% of 1,250 ps
clock-path pin slew         45 ps at every corner grade (SDC)
trunk wire on M5 to M7      at least 95%          grade, our trunk script
=========================== ===================== ==========================

Insertion delay itself is not budgeted, because port budgets count from the
mean register arrival. Each picosecond of it below the point where two
branches part still costs about a tenth of a picosecond of on-chip variation
on the paths between them. The measured figures are in the
README and the run records.

Timing budget
-------------

Each stage's path, with its end point's setup and any clock lead counted, is
aimed at 85% of the period at placement. Long paths are fixed in the RTL
while that is cheap. The figures below are at SS with the grade's derates,
and those resting on the macros are estimates.

=============================================== ============
Item                                            Value
=============================================== ============
period                                          1176.5 ps
setup uncertainty (3%)                          35.3 ps
stage aim at placement (85%)                    1000 ps
left for the clock tree and routing             141 ps
aged SRAM read, 218 ps x 1.188                  259 ps
macro clock lead                                about 60 ps
L1 logic to the macro pins (1000 - 60 - 50)     890 ps
L2 read after the flip-flops' edge (259 - 60)   about 200 ps
=============================================== ============

L3 (hit check and range match on a 128-bit line) is the longest stage and
sits inside the loop while aging lengthens the SRAM read. That is why L2 only
registers the macro outputs beside the pins. L1 (arbiter and 12:1 address mux
into the macro pins, with the 60 ps lead taken off) and L4 (two 24-bit
searches of ``MISS_DEPTH`` entries with the allocation bypass) are next.

Protocol models
---------------

The miss protocol is model-checked in Murphi before the miss table RTL is
written. Both models run at the smallest size at which requests collide, and
``make model`` runs them outside CI.

============================ ===================================================
Model                        Contents
============================ ===================================================
``model/messages.m``         Requests, merges, out-of-order fills and resets of
                             either domain, at message level. A message that a
                             state does not expect is an error.
``model/loop.m``             The loop cycle by cycle, with the miss table, the
                             fill write, the write-back queue and the release,
                             and only the stalls and bypasses stated above.
============================ ===================================================

Both check ownership (one open entry per node, one request per id, one way
per node), data (a fill is written under the node it was requested for),
order (a parked flow goes on at the byte that missed) and deadlock (parked
flows are released). Each counterexample becomes a case replayed by
``test=model_traces``.

``messages.m`` has three nodes, three entries, four contexts and FIFOs two
deep, and checks its invariants and liveness in 22,583 states. ``loop.m`` has
one bank with one set of two ways, four nodes, two slots, three contexts and
two entries, and checks its invariants and the absence of deadlock in 369,566
states. Its liveness proof had not finished after ten minutes, so it is not
part of ``make model``. Before the real models, ``make model`` runs each on a
broken copy (release one cycle after the fill write, and no drop set) and
requires an error. The figures are from the run of ``make model`` at the
commit that added the models.

The models settle these rules, which the RTL follows:

- The memory side sets an id's outstanding bit on the request handshake and
  clears it on the fill handshake. Ids outstanding when it sees ``rst_n``
  form the drop set, and an id leaves the set when its fill is dropped. A
  request whose id is in the set waits at the head of the request FIFO.
- ``mem_rst_n`` clears the outstanding bits and the drop set, because the
  reset fabric returns none of those fills. Otherwise a resent id waits
  forever behind a fill that never comes.
- The set of entries to resend is taken when the core sees ``mem_rst_n``, so
  a request pushed in between is resent too. An entry whose fill the table
  has already taken is not resent, and a fill flushed from the core half of
  the fill FIFO has its entry resent.
- After ``rst_n`` the table sends no request until the memory side has seen
  the release. The 256-cycle tag sweep covers this by far. Without the wait,
  a second reset pulse lets a stale fill reach the emptied table.
- A fill reads the tag word in cycle R and writes tag and line in R+2. Only
  one fill is open in a bank from R to R+2.
- The miss table search in L4 compares against every entry that is not free,
  including written entries waiting for release, and against the entry
  allocated in the previous cycle. The entry is released five cycles after
  its write. With the release taking priority over a join in the same cycle,
  the models need the release two cycles after the write at least. The RTL
  records the join one cycle after L4, which raises the minimum to four
  cycles, so five leaves one cycle of margin.
- A write-back never writes the parked bit, so its order against a release
  does not matter. A flow becomes loadable in the cycle after its
  write-back.

The message model leaves out the cache and the loop (a miss can come on any
node at any time), the table-full wait, ``cfg_rst_n``, the FIFO pointers (a
flush is one step) and the length of the sweep. The cycle model leaves out
the second bank (it appears only as a competitor for the write-back port),
the memory port and its resets, and more than one set. Its timing constants
are those stated above, not taken from the RTL.

Verification
------------

The reference model ``model/reference.py`` walks the same images and streams
as the block and gives the expected match records of each context. Images are
built by ``model/image.py``, and the cases in ``tests/cases/`` are generated
by ``model/make_cases.py``. The testbench compares records context by
context, because the order between contexts is free. It asserts the issue
bound on each lookup in all runs.

``make bench`` builds the testbench twice, on the RTL as it is and on a
copy of the top whose ``MISS_DEPTH`` default is 24. The runs whose plusargs
start with ``+depth=24`` take the second build, and the testbench fails
them when the ID register shows another depth. Sign-off builds the bench
once on the design's own parameters, so those two runs are not in its list.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Case
   * - ``test=workload``
     - Ten flows from one root node on a rule-built image, all lookups hit,
       streams starting on word boundaries with input traffic. Prints
       ``hit_bytes_per_kcycle`` and gives the activity for power.
   * - ``test=random_bank``
     - Twelve flows, all lookups hit, banks at random. Prints
       ``random_bytes_per_kcycle``. Then, with every workload line cached,
       36,000 random bytes over 10, 16 and 64 contexts from the root, all
       queued at once, each at least 2,000 bytes per kcycle over the window
       from 20% to 80% of the bytes
       (``hit_bytes_per_kcycle_N_contexts``).
   * - ``test=miss``
     - 64 active contexts, 5% of bytes need a fill, each fill 188
       ``mem_clk`` cycles (199.75 core cycles) after its request, every line
       filled once. Prints ``miss_bytes_per_kcycle``. Also run on the
       24-entry build, where it prints ``miss_bytes_per_kcycle_depth24``
       and has no floor.
   * - ``test=leaf_miss``
     - On the 24-entry build only. A warm-up caches every dispatch line,
       then 820 walks over 64 contexts each miss once on a leaf of their
       own, fills 188 ``mem_clk`` cycles after their requests in request
       order. Every line requested once, none of the warm-up's again, and
       at least 1,600 bytes per kcycle (``leaf_miss_bytes_per_kcycle``).
   * - ``test=table_full``
     - More open misses than entries, so flows wait for a release. Then slot
       rotation: twelve contexts kept supplied while a thirteenth gets 64
       bytes (its first record within 4,096 cycles), and all 64 contexts
       kept supplied (each sends a record in every 8,192 cycles). Then a flow
       running dry beside five busy flows (``STATUS.IDLE`` within 500
       cycles), and a flow missing alone beside four busy flows (one request
       per line, no merge).
   * - ``test=wide_nodes``
     - Nodes of two and three lines, with a range taken on the third line.
       Then the case ``far_targets``, with format-1 lines near lines 0,
       400,000 and 900,000, and lines whose ranges overlap in both ways of
       both banks, where the first range must win.
   * - ``test=backpressure``
     - A parked context with four full words while the others keep receiving
       words, a word sent to a full context (``s_axis_tready`` low), and
       ``m_axis_tready`` held low until lookups are cancelled. Then a parser
       that obeys the room bits from cycle to cycle and starts words back to
       back, with a context parked inside a word (room 0 after exactly three
       more words, ``s_axis_tready`` never low), and two records a cycle
       into a filling match FIFO under bursts of ``m_axis_tready`` low.
   * - ``test=reset_core``
     - ``rst_n`` alone, as in section Resets, with a request held behind
       ``mem_req_ready`` low through the reset and its old fill returned
       after a new request with the same id. Then the victim way, on three
       lines of one set in each bank, after two core resets. Then a core
       reset while the loader holds a picked flow's word with every slot
       taken.
   * - ``test=reset_mem_cfg``
     - ``mem_rst_n`` and ``cfg_rst_n``, each alone, as in section Resets.
       Then ``cfg_rst_n`` at a random phase during pending register writes,
       each register keeping its old value or taking the written one.
   * - ``test=collisions``
     - Both banks missing in one cycle, a miss during a fill write, two fills
       to one set back to back, and flows retiring from both banks around
       fill writes. Then four and twelve live lines in one set with 16 and
       24 contexts and fills 1 to 80 ``mem_clk`` cycles after the request,
       every stream ending. Then, in each bank, a fill that must take the
       other way because its set's free way is guarded, and a miss in each
       bank in one cycle with six entries held, which must take two entries.
       Then an entry used again, with fills one ``mem_clk`` cycle after the
       request, while 32 contexts released from it still claim its line,
       which must be requested once.
   * - ``test=axil``
     - Writes and reads offered as ``rst_n`` falls, for each offset of the
       fall against the offer and both ``cfg_clk`` phases: the edge at which
       each address is taken, none from the fifth ``clk`` edge after the
       fall up to two edges after the release, a write taken before and
       then reset, a read returning the values before the reset, and an
       access after the release that stands. Then a ``CTRL`` write queued
       behind a ``ROOT_NODE`` write around a core reset, each with the
       outcome for the edge at which it was taken. Then
       register access, SLVERR on unmapped and unaligned addresses, and a
       write and a read to one register together.
   * - ``test=partial``
     - Ending words with partial and empty ``s_axis_tkeep`` (a 21-byte stream
       as beats of 8, 8, 5 and 0 bytes), with bytes past the count that
       would match if walked, and a next stream that must start at
       ``ROOT_NODE``.
   * - ``test=model_traces``
     - The counterexamples of the protocol models that the ports can reach:
       a lookup swept across a fill write, two misses on one node a cycle
       apart, fills back to back on a full set, a write-back racing a
       release, resets with fills queued and held, two core resets a few
       cycles apart, and a memory reset while traffic waits on the drop
       set. Then eight bursts of seven fills back to back, with
       ``mem_fill_ready`` high throughout. A flow running dry while the
       write-back port is busy is reached only by volume in
       ``test=partial``.
