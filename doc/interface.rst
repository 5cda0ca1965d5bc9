dfa_engine interface
====================

The engine walks up to 64 flows (contexts) through an automaton image held in
external memory, one byte per lookup. This document gives what is seen at the
ports and registers, so that the block can be verified from it alone. Clock,
reset and timing figures are the specification's, and the node image format is
given in the specification, section Node image format.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========== ===============================================
Port           Dir   Width      Description
============== ===== ========== ===============================================
``clk``        in    1          core clock, 850 MHz
``cfg_clk``    in    1          AXI4-Lite clock, 425 MHz, divided from ``clk``
                                upstream, rising edges on every other ``clk``
                                rising edge
``mem_clk``    in    1          memory-port clock, 800 MHz, asynchronous to
                                both others
``rst_n``      in    1          core reset, active low, may change at any time
``cfg_rst_n``  in    1          AXI4-Lite reset, active low
``mem_rst_n``  in    1          memory-port reset, active low
``scan_en``    in    1          scan shift enable, 0 in functional mode
``test_mode``  in    1          test mode (reset synchronizers bypassed), 0 in
                                functional mode
``scan_in``    in    8          scan chain inputs
``scan_out``   out   8          scan chain outputs
============== ===== ========== ===============================================

Byte stream in (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ==========================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================
``s_axis_tdata``     in    64    eight bytes, byte k on bits 8k+7:8k
``s_axis_tkeep``     in    8     valid bytes of the beat
``s_axis_tid``       in    6     context of the word
``s_axis_tlast``     in    1     last word of the context's stream
``s_axis_tvalid``    in    1
``s_axis_tready``    out   1     registered
``s_axis_room``      out   64    registered, one bit a context: the context
                                 can take another word
==================== ===== ===== ==========================================

Match stream out (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ==========================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================
``m_axis_tdata``     out   64    match record
``m_axis_tvalid``    out   1     registered
``m_axis_tready``    in    1
==================== ===== ===== ==========================================

Memory port (``mem_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ==========================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================
``mem_req_addr``     out   24    node line address
``mem_req_id``       out   5     request id (a miss table entry)
``mem_req_valid``    out   1     registered
``mem_req_ready``    in    1
``mem_fill_data``    in    128   node line
``mem_fill_id``      in    5     id of the request that the fill answers
``mem_fill_valid``   in    1
``mem_fill_ready``   out   1     registered
==================== ===== ===== ==========================================

Configuration (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with 12-bit addresses and 32-bit data. There are no protection
signals.

==================== ===== ===== ==========================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================
``s_axil_awaddr``    in    12
``s_axil_awvalid``   in    1
``s_axil_awready``   out   1
``s_axil_wdata``     in    32
``s_axil_wstrb``     in    4
``s_axil_wvalid``    in    1
``s_axil_wready``    out   1
``s_axil_bresp``     out   2
``s_axil_bvalid``    out   1
``s_axil_bready``    in    1
``s_axil_araddr``    in    12
``s_axil_arvalid``   in    1
``s_axil_arready``   out   1
``s_axil_rdata``     out   32
``s_axil_rresp``     out   2
``s_axil_rvalid``    out   1
``s_axil_rready``    in    1
==================== ===== ===== ==========================================

Every output of the block is driven from a register or a constant, so no
input reaches an output in the same cycle.

Byte stream in
--------------

Bytes arrive as 16-byte words, each made of two beats. The first beat carries
bytes 0 to 7 of the word and the second beat bytes 8 to 15, so byte k of a beat
is ``s_axis_tdata[8k+7:8k]``. ``s_axis_tid`` names the context and must hold
the same value on both beats of a word. Beats of one word need not be in
consecutive cycles, but no beat of another word comes between them.

Every word carries 16 bytes, except a word whose second beat has
``s_axis_tlast`` set. That word ends the context's stream and holds
``popcount(tkeep of beat 0) + popcount(tkeep of beat 1)`` bytes, which must be
contiguous from byte 0 of the word. It may hold no byte at all. On other words
``s_axis_tkeep`` must be all ones. ``s_axis_tlast`` is read on the second beat
only.

A context holds up to four words in the byte buffer, counting a word whose
first beat has been accepted. A context that holds an ending word takes no
further word until every byte of the ending word has been walked.

``s_axis_room[i]`` is 1 when context i holds fewer than four words and no
ending word, as of the previous cycle. The bit falls in the second cycle after
the first beat of the context's fourth word, and in the cycle after the second
beat of an ending word. A word stops counting once every byte in it has been
walked, so a context parked on a miss still counts the word
it stopped in. The upstream parser sends a word only
to a context whose room bit is 1 in the cycle of the word's first beat, and a
word sent so is accepted without ``s_axis_tready`` dropping for its context.
``s_axis_tready`` is a fallback. A word for a context without room is taken
into the input stage and held there, ``s_axis_tready`` falls within two cycles
and stays low until that context has room, so every context behind it waits.

Walking and matches
-------------------

Each context walks its stream from a start node, one byte a lookup. A context
starts at ``ROOT_NODE`` at its first byte after reset and at the first byte
after an ending word. ``ROOT_NODE`` is read when the context starts, so it must
only be changed while no stream is open. The byte offset of a stream counts
from 0 at its first byte, in 32 bits, and wraps.

A lookup reads one node line, as the specification's node image format
describes. The first range in order that holds the byte is taken. When no range
holds it and the line's continue flag is set, the same byte is looked up on the
next line (line address plus one). Otherwise the line's default transition is
taken. A transition whose match flag is set sends one match record.

=============== ======= =================================================
Bits            Field   Meaning
=============== ======= =================================================
63:62           0
61:56           context context of the stream
55:32           node    node reached by the matching transition
31:0            offset  offset of the byte that took the transition
=============== ======= =================================================

Records of one context leave in offset order. The order between contexts is
free. A record is never dropped: when the match FIFO cannot take a record, the
lookup that made it is cancelled and the byte is looked up again.

Every context with buffered bytes makes progress. Twelve contexts are in
flight at a time, and when another context waits for a slot, a context that
has made 64 lookups since it came into flight leaves within a few of its next
bytes and waits its turn again. Waiting contexts are taken in rotation. While every
lookup hits and ``m_axis_tready`` is high, a context with buffered bytes is
brought into flight within 4,096 cycles.

Issue spacing
~~~~~~~~~~~~~

Without bank contention, a context in flight issues its next lookup at most 5
cycles after its previous one. The bound holds for each lookup, so a byte
resolved on the second line of a wide node issues 10 cycles after the byte
before it. Contention comes from another context on the same bank, a fill
write on that bank, a byte that has not arrived, and a full match FIFO.

Memory port
-----------

A lookup that misses in the node cache allocates a miss table entry, unless an
entry for the same node is already open, in which case it joins that entry.
Each entry sends one request with its own id (0 to ``MISS_DEPTH`` - 1) and the
node line address. ``mem_req_valid`` stays high, with address and id stable,
until ``mem_req_ready`` is seen high on a rising edge of ``mem_clk``.

The fabric answers every request with exactly one fill carrying the same id,
in any order. ``mem_fill_data`` is the 128-bit node line at the requested
address. ``mem_fill_ready`` is registered and drops only when the fill FIFO
(eight fills) is full or the memory port is in reset. After the memory port's
release it stays 0 until the memory side sees the core's flush request, within
eight ``mem_clk`` cycles of that release. A core reset alone never lowers it.
A fill with an id that has no request outstanding is an error of
the fabric and its outcome is undefined.

A fill is written into its line's bank and set (address bit 0 and bits 8:1).
It takes way 0 when that way is invalid, else way 1 when that way is invalid,
and otherwise evicts the bank's victim way. Each bank has one victim bit for
all of its sets. The core reset sets it to way 0, and every fill that evicts a
line flips it, so the evictions in a bank alternate between the two ways in
whatever sets they fall. ``mem_rst_n`` leaves it as it is. For example, after a
core reset, lines 0x0002A0, 0x0004A0 and 0x0006A0 (bank 0, set 0x50) filled in
that order leave 0x0006A0 in way 0 and 0x0004A0 in way 1. A lookup of 0x0004A0
then hits, and one of 0x0002A0 misses and evicts 0x0004A0.

The way that a fill is written to is guarded until every context released
with the entry has made one lookup that was not cancelled. A fill takes the
other way when one way of its set is guarded, whatever the victim bit says,
and the bit still flips if that fill evicts a line. An entry can be taken
again while contexts of its previous use have yet to look up, and its fill
then hands the old guard to one of the miss table's spill guards.
``MISS_DEPTH`` x ``MISS_DEPTH`` / 48 spill guards are built (1 at 8 entries,
12 at 24). While ``ENABLE`` is 1, a fill is held in two cases:

* both ways of its set are guarded, until a guard ends;
* its entry still guards the line of its previous use and every spill guard
  is taken, until a spill guard ends or the old guard does.

The fills behind a held fill wait, so ``mem_fill_ready`` drops once the fill
FIFO is full. With ``ENABLE`` at 0 no fill is held. A fill whose ways are
both guarded then follows the victim bit, and with every spill guard taken
it drops the old guard of its own entry. So while ``ENABLE`` is 1 a released
context always hits on the line that it missed.

The ``node`` of a match record is the line address of the target, so a node
stored at an even and an odd line shows up under either address.

When the fill is written into the cache, every context parked on the entry
goes on, and the entry is released for reuse after the loop depth. At most one
request per id is outstanding at any time.

Registers
---------

Addresses are byte addresses. Bits 1:0 of an address must be 0. A read or write
of an unmapped or unaligned address gets SLVERR (``2'b10``), a read of one
returns 0, and a write to one changes nothing. Other accesses get OKAY. Writes
honour ``s_axil_wstrb`` byte by byte. A write to a read-only register changes
nothing and gets OKAY.

======= ============== ==== ========= =========================================
Offset  Name           Type Reset     Description
======= ============== ==== ========= =========================================
0x000   ``ID``         RO   see below [31:16] 0x4446, [15:8] version 1,
                                      [7:0] ``MISS_DEPTH``
0x004   ``CTRL``       RW   0         [0] ``ENABLE``: contexts are brought into
                                      flight. [1] ``CLEAR``: write 1 to clear
                                      every counter, reads 0.
0x008   ``ROOT_NODE``  RW   0         [23:0] start node of every stream
0x00C   ``STATUS``     RO   n/a       [0] ``SWEEP``: tag invalidation running.
                                      [1] ``MEM_UP``: memory port out of reset
                                      and linked to the core. After a core
                                      reset it is 0 until the flush handshake
                                      ends, which is before ``SWEEP`` falls.
                                      [2] ``IDLE``: no context in flight, no
                                      miss entry open, match FIFO empty.
                                      [12:8] miss entries open.
0x020   ``BYTES``      RO   0         bytes walked
0x024   ``LOOKUPS``    RO   0         lookups that read the cache
0x028   ``MISSES``     RO   0         lookups that missed
0x02C   ``MERGES``     RO   0         misses that joined an open entry
0x030   ``FULL``       RO   0         misses that found the miss table full
0x034   ``FILLS``      RO   0         fills written into the cache
0x038   ``MATCHES``    RO   0         match records sent into the match FIFO
0x03C   ``CANCELS``    RO   0         lookups cancelled by a full match FIFO
======= ============== ==== ========= =========================================

Unspecified bits read 0. Counters are 32 bits wide and wrap. A cancelled lookup
counts in ``LOOKUPS`` and again when it is repeated, and a byte counts in
``BYTES`` once, when its transition is taken. With ``ENABLE`` at 0, words are
still buffered but no context is brought into flight, apart from one that the
loader picked before the clear, which still takes a slot. Contexts already in
flight go on walking, bytes that arrive after the clear included, until they
run out of bytes, miss or end their stream. A flow that was asked to make room
for a waiting context may still leave at a byte it takes in the first cycle
after the clear.

The slave serves one transfer at a time. An address offered to an idle slave
(a write's address with its data) is taken with its ready rising a
``cfg_clk`` cycle after it is offered. A write takes its address and data
together, so ``s_axil_awready`` and ``s_axil_wready`` rise in the same cycle.
When a write and a read are both waiting, the write is served first, so a read
of the same register returns the new value.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, verification must accept either
order.

================================== ============================================
Case                               Outcome
================================== ============================================
Both banks miss in one cycle       Both are searched against the open entries
                                   and each other. Two misses on one node make
                                   one entry, with bank 0's flow first on its
                                   parked list. Two misses on different nodes
                                   take two entries when two are free. When one
                                   is free, bank 0's miss takes it and bank 1's
                                   flow waits for a release.
Miss on a node whose fill is being The flow joins that entry and is released
written                            with it, so it never misses again on a
                                   line that was written.
Miss when every entry is taken     The flow leaves its slot and waits for any
                                   release, then looks up again.
Fill and lookup on one set         The fill writes in its bank's cycle. A
                                   lookup that read the set before the write
                                   and missed joins the entry, one that reads
                                   after it hits.
Fill on a set whose lines released The fill never evicts a line that a
contexts have yet to look up       released context has yet to look up, and
                                   is held in the two cases of section
                                   Memory port.
Two fills on one set               Served one at a time in each bank, each
                                   checking the tag word before it picks a
                                   way, so a node is never in two ways.
Write-back against a release       A parked context stays parked until its
                                   entry is released, whatever the order of
                                   its write-back and the release.
Full match FIFO                    The lookup is cancelled and repeated, and
                                   ``m_axis_tvalid`` stays high until taken.
Byte buffer port                   Reads for flows in flight go before writes
                                   from the byte stream, but a write waits at
                                   most one cycle, so the room rule holds.
AXI4-Lite read and write together  The write is served first.
Fills in any order                 Each is written when it arrives. The order
                                   of records between contexts is free.
================================== ============================================

Resets
------

Each reset port passes two flip-flops in its own clock domain. For
``mem_rst_n`` and ``cfg_rst_n`` the domain is in reset from the third rising
edge of its clock after the port falls, when its registers take their reset
values, up to the second rising edge after the port rises. ``rst_n`` passes
three more flip-flops after its two, so the core is in reset from the sixth
rising edge of ``clk`` after the port falls up to the fifth after it rises.
The clock must run while the port is low, and the port must stay low for at
least three cycles of its clock. Until a domain's first reset has acted after
power-up, its outputs are undefined. In ``test_mode`` the port drives the
domain's reset directly. No port accepts a transfer while the logic behind it
is in reset. In what follows "assertion" is the first edge in reset (the
third rising edge after the port falls, or the sixth for ``rst_n``), and
"release" the last (the second rising edge after the port rises, or the
fifth for ``rst_n``).

``rst_n`` resets the core. Contexts go idle at their start nodes, buffered
words are lost, the miss table empties and the configuration registers and
counters return to their reset values. After release the engine writes invalid
tags into every set of both banks for 256 cycles, with ``STATUS.SWEEP`` at 1.
From assertion to the end of the sweep ``s_axis_tready``, ``s_axis_room`` and
``m_axis_tvalid`` are 0. In the first cycle after the sweep ``s_axis_tready``
and the room bits rise together, and a beat offered in that cycle is accepted.

The AXI4-Lite slave decides on an address at a ``cfg_clk`` edge and takes it
at the next one, two ``clk`` edges later. It decides from ``rst_n`` as seen
after its first two flip-flops, three ``clk`` edges ahead of the core's reset,
so it takes no address from the fifth ``clk`` edge after ``rst_n`` falls up
to the release. With ``rst_n`` falling between ``clk`` edges e0 and e1, the
last address before the reset is taken at e4 at the latest. A write taken
then acts on e5, and the assertion on e6 returns the register to its reset
value with all the others; a read taken then returns the values from before
the reset. So a write answered OKAY before a core reset takes effect and is
then reset, and one answered OKAY after it stands. After the release at edge
r the slave decides at the first ``cfg_clk`` edge after r, and takes the
address two ``clk`` edges later, at r + 3 at the earliest.

The memory side keeps an outstanding bit for each id. When the core reset is
seen there (through a synchronizer), every id still outstanding is put in a
drop set. A fill for an id in the drop set is accepted and dropped, and a new
request with that id is held back until its fill has been dropped. While the
core is in reset, the memory side takes every fill and drops it, and offers
no new request. A full fill FIFO holds ``mem_fill_ready`` at 0 only until the
memory side has seen the core reset, within four ``mem_clk`` cycles of the
assertion. A request already offered on ``mem_req_valid`` when the core
reset is seen stays offered until ``mem_req_ready`` takes it, as the port's
handshake requires, and its id joins the drop set. The fabric must therefore keep answering every request it holds while
``rst_n`` alone is asserted.

``mem_rst_n`` resets the memory side of the port. The fabric must be reset with
it and return no fill for a request issued before the reset. Both halves of
both FIFOs are flushed. The miss table keeps its entries and parked contexts,
and once ``STATUS.MEM_UP`` is 1 again it sends the request of every entry
whose fill has not arrived. Contexts that hit go on walking. While the port is
in reset ``mem_req_valid`` and ``mem_fill_ready`` are 0.

When ``rst_n`` and ``mem_rst_n`` are asserted together, both rules apply. The
memory side forgets its outstanding bits with its own reset, so no drop set is
formed, and the fabric returns nothing from before the reset.

``cfg_rst_n`` resets the AXI4-Lite protocol logic only. Any transfer under way
is dropped without a response. The registers keep their values, so traffic
goes on. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 in reset, and an address offered
in the first ``cfg_clk`` cycle after the release is accepted as any other, with
its ready rising a cycle after it is offered.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at
100 MHz. Eight chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0
to 5 on ``clk``, chain 6 on ``cfg_clk`` and chain 7 on ``mem_clk``. The
RTL holds ``scan_out`` at 0, and the chains are stitched in the layout. Each
chain ends on a register that its domain's reset clears, and reaches its
``scan_out`` through an AND with ``scan_en``, so while ``scan_en`` is 0 every
``scan_out`` bit is 0, as in the RTL, whatever the registers hold.
The order of the registers on each chain is written by the stitching step
for the test program.
