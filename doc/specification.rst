Baroque-MEE specification
=========================

Baroque-MEE forms the encryption tweaks and keeps the integrity tags for one
memory controller of two DDR5-6400 channels. A 12-channel server processor
carries six of them. The unit is built in ASAP7 as four identical hardened
slices ``mee_slice``, one per subchannel, under the top level ``mee_top``. What
is seen at the ports and registers is specified in the interface document
(``interface.rst``). This document gives the implementation: units, pipelines,
memories, floorplan and clocking.

Slice
-----

A slice accepts a request every two cycles. Its front end registers the
request, maps its tag slot and sends it to three units at once: the tweak unit,
which forms the masks, the tag engine, which finds or reserves the slot, and
the verify unit, which records what to do with the read's line. Every slice
port is registered inside the slice next to its pin, except clock, reset and
scan. Outputs come straight from flip-flops. An incoming ready may feed the load
enable of the output register that it acknowledges.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
   * - Front end and tag mapper
     - ``mee_slice``, ``mee_tag_mapper``
     - none
   * - Tweak unit
     - ``mee_tweak``, ``mee_gf_digit_multiplier``
     - key, one 256x128
   * - Tag engine: tag cache, miss tracker, pending-write table
     - ``mee_tag_engine``
     - four 256x128 data, one 128x64 tag
   * - Verify unit
     - ``mee_verify``
     - expected tag 64x64 1R1W, hold buffer two 64x256

Front end
~~~~~~~~~

The ``sreq_`` input register takes one request at most every two cycles
(``sreq_ready`` is a flip-flop that falls for a cycle after each transfer). The
tag mapper computes the tag line address ``{cfg_tag_base, addr[30:3]}``, the
slot ``addr[2:0]`` and the refusal (``!sreq_key_valid`` or ``addr[30:28] ==
cfg_tag_base``). A request is checked when it is not refused and its
``sreq_integrity`` is set.

The request is dispatched in one cycle to the tweak unit and the tag engine,
when both can take it, and recorded in the verify unit at the same time.

Internal interfaces (all on ``clk``, valid/ready unless marked):

.. list-table::
   :header-rows: 1

   * - Signal group
     - From, to
     - Content
   * - ``tw_valid``, ``tw_ready``, ``tw_id[5:0]``, ``tw_write``, ``tw_abort``, ``tw_keyid[7:0]``, ``tw_addr[30:0]``
     - front, tweak
     - every request
   * - ``te_valid``, ``te_ready``, ``te_id[5:0]``, ``te_write``, ``te_check``, ``te_tline[30:0]``, ``te_slot[2:0]``, ``te_keyid[7:0]``
     - front, tag engine
     - every write, and every checked read. ``te_check`` is 0 for a write whose
       MAC is dropped
   * - ``vf_valid``, ``vf_id[5:0]``, ``vf_mode[1:0]`` (no ready)
     - front, verify
     - every read. Mode 0 checked, 1 unchecked (integrity disabled), 2 refused
   * - ``et_valid``, ``et_id[5:0]``, ``et_mac[55:0]``, ``et_bad`` (no ready)
     - tag engine, verify
     - expected tag of a checked read, at most one a cycle. ``et_bad`` is set
       when the slot's KeyID differs from the read's or the tag line is marked
       uncorrectable
   * - ``hold_count[6:0]`` (level)
     - verify, tag engine
     - hold buffer lines in use

Tweak unit
~~~~~~~~~~

The key of the request's KeyID is read from the key memory (256x128, one word
per KeyID). By linearity, mask ``b`` is ``K*T0 xor K*b``, so only ``K*T0``
needs a multiplier. ``K*1`` is K and ``K*x`` is K shifted left by one bit with
reduction (0x87 folded into the low byte when bit 127 shifts out).

Two MSD-first digit-serial multipliers of ``TWEAK_DIGIT`` bits a cycle (32)
work in turns, after FPGA design of binary-field ECC point multiplication in
polynomial basis (Gui and Chen), section 2.1. Each keeps a 128-bit accumulator
``Z`` and, in each of ``ceil(128/D)`` cycles, forms ``Z*x^D + K*B_j`` reduced
modulo the field polynomial, where ``B_j`` is the next digit of T0 from the
most significant end. At D = 32 a product takes four cycles, so two multipliers
give one product every two cycles, which is the request rate.

A key write from the top waits in a one-entry buffer for a cycle in which the
key memory is not read. Masks leave in request order through the
``cph_mask_`` output register.

Tag engine
~~~~~~~~~~

The tag cache is 2-way set-associative with 128 sets and 256 tag lines of 512
bits. The set is ``tline[6:0]`` and the tag ``tline[30:7]``. Data memory
``m`` (m = 0 to 3, each 256x128, addressed by ``{way, set}``) holds bytes 16m
to 16m+15 of each line, which are slots 2m and 2m+1. The tag memory (128x64)
holds both ways' tags of a set, way 0 in bits 23:0 and way 1 in bits 55:32.
Valid, dirty, uncorrectable and LRU bits are flip-flops.

Requests from the front end enter an in-order queue. The head is issued to a
lookup pipeline: tag memory read, compare, data memory read of the slot's
word, and slot select. A checked read's slot gives its expected tag on
``et_``. A write's lookup records its way in its pending-write table entry.

The miss tracker has 16 entries, each a fetch or a writeback of one tag line.
Its index is the tag id on ``tag_`` and ``rd_``. A lookup compares its tag line
with every entry and allocates in the same cycle.

* A lookup whose tag line matches a fetch entry waits for that fetch, in
  request order, whether the fill has already landed or not. The entry is
  freed only once its last waiting request has been replayed, so that later
  requests of the line never pass earlier ones.
* A lookup whose tag line matches a writeback entry waits until the writeback
  has been accepted on ``tag_`` and then misses as usual, because the tracker
  never holds a fetch and a writeback of one line.
* A miss chooses a victim way in its set: an invalid way first, then the least
  recently used one. A way with a fetch in flight, or whose line has a slot
  reserved by a pending write that has already been looked up and recorded
  that way, is never chosen. If neither way can be chosen, the lookup waits. A
  write that has not been looked up yet does not protect its line, because it
  will fetch the line again. Otherwise a read at the head could wait for writes
  queued behind it, which deadlocks. A dirty victim gets a writeback entry (so
  a miss needs two free tracker entries), and the victim's tag is invalidated
  at once.
* A fetch entry is freed when the replay of its last waiting request issues.
  The way must stay protected until that replay has decided, and it does,
  because only one lookup issues per two-cycle frame and its compare is
  followed straight by its decision.
* A lookup waits while the tracker or the queue of waiting requests (eight
  entries) is full. Each fetch in flight keeps at least one waiting request,
  so at most eight fetches are in flight, and the other tracker entries serve
  writebacks.
* A way becomes the most recently used when a lookup hits it or a miss
  allocates it for a fill.

A fill lands only after the writeback of its way has read its data out, and
otherwise waits on ``rd_ready``. This cannot deadlock, because the memory side
accepts ``tag_`` commands independently of ``rd_``. The fill writes the four
data memories in one cycle, updates the tag memory by read-modify-write, and
marks the line valid and clean (uncorrectable if ``rd_uerr`` was set). The
requests waiting on it are then replayed in order.

The ``tag_`` output register is shared by fetches and writebacks. When both are
waiting, the base issues the oldest writeback first. A writeback reads its line
from the four data memories into the output register when it is issued.

Every write that stores its MAC has an entry in the pending-write table (16
entries) from its arrival at the tag engine until its MAC has been merged. The
entry is allocated in request order and records the youngest earlier entry
with the same slot, if any. The ``cph_wmac_`` port looks up the entry by id
among entries still waiting for their MAC. A write whose MAC is dropped is
marked by id, and its MAC transfer is accepted and discarded. An entry merges
once it has been looked up with its line present, its MAC has arrived and the
earlier entry that it recorded has merged. When an entry merges, the link to it
is cleared in every entry that recorded it. Testing only the busy bit of the
recorded entry deadlocks once a third write to the slot reuses that entry. The merge is a read-modify-write of one
128-bit word of one data memory, and it marks the line dirty. Writes stall at
the front end while the table is full.

The memories are shared in a two-cycle frame. The even cycle carries a
lookup's tag read or data read, and the odd cycle carries fills, writeback
reads and merge reads. This closes the single-port hazards:

* A fill cannot start while the previous fill is still reading or writing the
  tag word, and ``rd_ready`` falls after each return, so two fills into one
  set start at least four cycles apart and keep both tags.
* Merges start only in odd cycles, and a merge write that has to give way to a
  lookup read blocks the next merge start, because slots 2m and 2m+1 share one
  128-bit word.
* Fills write the tag word and set the valid bit in the same odd cycle, so a
  lookup sees either the old tag with the old valid bit or the new tag with
  the new one.

A checked read that finds its slot reserved by an earlier write waits at the
head of the queue until that write has merged. Requests behind it wait too,
while the replay of requests that wait on fills goes on.

A flush stops the front end, waits until the pending-write table and the
tracker are empty, and then walks all 256 lines. Each dirty line is written back
and marked clean. The flush is done when the last writeback has been accepted.

Verify unit
~~~~~~~~~~~

Per read id, the unit keeps the mode from the front end and whether the
expected tag is on hand. The expected-tag register file (64x64 1R1W) holds
``{7'b0, bad, mac[55:0]}`` at the read's id.

A decrypted line is registered at the ``cph_line_`` port. In the next cycle the
register file is read at its id. If the expected tag is on hand, the compare
goes into the ``ret_`` output register in the cycle after (a direct line).
Otherwise the line is written to the hold buffer at its id (two 64x256, bits
255:0 and 511:256), and it leaves once its expected tag arrives (a held line).
The hold buffer is exactly one line wide, so a held line's own MAC is written
into the register file at its id in place of the expected tag that has not
come. When the tag arrives on ``et_``, that MAC is read back and compared, and
one poison bit per id keeps the result until the line leaves. A line goes into
the hold buffer only in a cycle in which ``et_`` does not write the register
file, because ``et_`` has no ready, and a tag that arrives while the register
file's read port is busy waits in a one-entry queue.
Unchecked reads pass unpoisoned and refused reads poisoned, both as direct
lines. A write of the register file and a read of the same id in one cycle are
bypassed in logic, because the memory model does not define that case.

``cph_line_ready`` is a flip-flop. It is raised a cycle early only when the
line in the input register is certain to reach the ``ret_`` register on time,
which keeps one line every two cycles without a second input entry.

Direct lines go ahead of held lines. A held line goes to the ``ret_``
register only while the unit holds a credit from the return spine, which
``ret_held_credit`` gives one at a time. The unit leaves reset holding one.
After four direct lines in a row, a waiting held line with a credit gets the
next turn. The turn costs a cycle either to the direct line behind it, which
then leaves the slice three cycles after its transfer instead of two, or to
the input, whose ready then drops for a cycle. ``hold_count`` is the number of lines in the
hold buffer.

A direct line reaches ``fab_valid`` four cycles after its ``cph_line_``
transfer when nothing competes: two cycles in the slice, one in the spine's
landing queue and one in its output queue. A sibling's direct line adds a
cycle, and a held line's turn in the slice another, which makes six, the
bound. A held line adds nothing at the port, because it leaves only in a
cycle that no direct line needs (below). The return path stress test
(``make stress``) and the bench measure six at worst, including held lines
of both slices of a port released while both slices receive lines at full
rate. No bound is proven.

Top
---

The AHB-Lite registers run on ``hclk``. Commands for the core side cross to
``clk`` by a four-phase request and acknowledge handshake through two-flop
synchronizers, with the command and its data held stable until the
acknowledge returns. Only the request and acknowledge flags are reset, and
after a reset each side waits to see the other side's flag low before it takes
part again. Status crosses back the same way, as a snapshot taken on the core
side.

After ``rst_n`` the top clears the policy table (256x32) in 256 cycles, with
``req_ready`` low and no core command taken. Request steering reads the table
once per request and places the request and its policy word in a two-entry
buffer for the slice that ``req_sub`` names, with credits so that a request is
read from the table only when its buffer has room. A policy write takes one
table cycle from the request stream.

The return spine merges slices 2p and 2p+1 into ``fab_`` port p. Each slice's
lines land beside its ``ret_`` pins in two entries for direct lines and one
for a held line. The landing ready is a flip-flop, so that no path runs from
a slice's outputs through the arbiter back into the slice within a cycle. It
is low only when both direct entries will be full. A held line always has
room, because the landing queue gives the slice a credit only while its held
entry is empty and no credit is out. The arbiter sees every landing entry of
the port and writes a two-entry output queue. It grants from that queue's
own state, so ``fab_ready`` moves only its read pointer. The output queue is
stored in sixteen lanes of 32 bits, each with its own copy of the read
pointer, so that ``fab_ready`` drives a few flip-flops and every
``fab_data`` pin is one select from its flip-flops.

Each direct entry carries an urgency, the cycles that its line has lost
against the four-cycle path, up to three. A line lands with the cycles it
waited on ``ret_`` for ready. A direct line that lands within two cycles of a
held line of its slice also counts one more cycle and that held line's wait,
because it may have waited behind the held line's turn in the slice. The
urgency then rises by one each cycle. The arbiter grants the direct line of
highest urgency, the older one within a slice and by turns between the
slices. A held line is granted only in a cycle in which no direct line is in
the port's landing queues, and the two slices' held lines take turns. A
direct line still on ``ret_`` in that cycle lands at the next edge and is
granted in the next cycle, as it would have been without the held line.
Held lines therefore never delay a direct line at the port, and a slice can
never fill its landing queue with held lines.

The core reset enters a two-flop synchronizer and then a three-stage pipeline,
whose last stage is one flip-flop per slice placed by the slice's north edge.

Sizes
-----

``TWEAK_DIGIT`` is 32, the smallest width that meets the request rate. Widths
above 32 shorten the multiply only at 43 and 64, and every larger width adds
cells. Since the slice is far above its estimate at 32, no larger width is
considered.

The planned sizes were 25,000 cells for a slice (33,000 in the plan's own
tally) and 12,000 for the top's own logic. The first synthesis (run
``slice-synth-1``) measured the slice at 76,645 cells, of which 8,977 are
flip-flops and 7,430 buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Two digit-serial multipliers
     - 22,382
   * - Tag engine, own logic
     - 17,379
   * - Pending-write table
     - 10,263
   * - Miss tracker
     - 8,953
   * - Verify unit
     - 9,438
   * - Tweak unit, own logic
     - 5,197
   * - Queues, tag mapper, slice top
     - 3,020

The multipliers are close to the plan's tally. The rest of the difference is
in logic that the tally left out: the 512-bit port registers of the tag engine
and verify unit, the 16 stored MACs and tag line addresses of the pending-write
table, the tag line compares of the tracker and the table against every lookup
and both victim candidates, and 896 line-state flip-flops. The planned slice
size is therefore corrected to the measured 77,000 cells. The top's own logic
synthesizes to 35,936 cells (run ``top-place-7``), of which 7,433 are
flip-flops and 2,919 buffers. The spines' landing and output queues, which
timing needs (see "Top"), take 6,144 of the flip-flops, so the top's planned
size is corrected to 36,000 cells.

Floorplan
---------

The slice core is a 3:2 rectangle at 48% utilization, counting cells, taps,
spares and macros over the core. Its nine macros cover 10,730 um2. The placed
cells, with scan, taps, spares, port buffers and setup repair, take about
11,500 um2, and the clock tree, hold buffers and repair after routing add
about 630 um2. The outline, fixed at RTL freeze, is 265.68 by 177.12 um with
a 2.16 um margin, whose height (a multiple of 2.16 um) keeps the north
macros' pins on the M4 tracks. Run ``slice-place-3`` placed it at 47.17%
and ``slice-grt-3`` reached 48.61% after global routing and its repair.

The macros sit along the north edge, as the data flow puts them: the four tag
data memories as two facing pairs in the north-west with the tag memory below
the first, the key memory next to them with its pins facing east toward the
tweak unit, and the two hold buffer memories stacked in the north-east with
their pins facing west, over the expected-tag register file. The tag engine and
tracker fill the west and south-west near the ``tag_`` and ``rd_`` pins, the
tweak unit the centre, and the verify unit the east above the cipher line
pins. The south edge carries the memory-side and cipher pins, west to east
``tag_``, ``rd_``, ``cph_mask_``, ``cph_line_`` and ``cph_wmac_``, on M3 and
M5. The north edge carries the status and spare outputs, configuration,
``sreq_``, ``key_`` and ``ret_``. The slice routes on M1 to M6 and leaves
every third M6 track free for the top. Its power grid is M1 rails with M5 and
M6 straps, and its supply pins are the M6 straps, 0.032 um wide so that they
fit between the reserved tracks. Spares take 3% of the routed cell area in
232 groups on a regular grid, and four scan chains of about 2,473 flip-flops each
are stitched by location, spare flip-flops included.

The top places the four slices R0 in one row along its south edge, 6.48 um
apart, under a strip of rows for its own logic. A mirrored slice would put its
M3 and M5 pins off the top's tracks. The top routes on M1 to M7 and joins the
slices' M6 straps from M7 straps.

Clocking and port budgets
-------------------------

``clk`` is 892 ps with 27 ps of setup and 8 ps of hold uncertainty, and
``hclk`` 2.5 ns with 75 ps and 8 ps. They are asynchronous. In ``shift`` both
run at 10 ns. Every port budget counts from the mean clock arrival at the
registers. Every crossing between the clocks is bounded by a maximum delay of
its own clock's period with the clock latency ignored, and has no hold check.

The slice's ``tag_``, ``rd_`` and ``cph_`` ports are joined to the top ports of
the same names by wire, without a buffer, so each slice budget is the top's
budget plus 20 ps (5 ps of wire and 15 ps between the two levels' mean clock
arrivals). The north ports face top registers, and each side gets half the
cycle. The slice's reset comes from the top's last reset stage by its north
edge, which leaves the slice about 600 ps for its own reset fanout. In
``shift`` the top takes ``scan_en`` 1,000 ps after its clock and must bring it
to every slice's pin by 2,000 ps, the slice's budget, which leaves 1,000 ps
for the top's own scan-enable tree. ``hresetn`` is released on an ``hclk``
edge and has the AHB-Lite inputs' budget of 1,250 ps.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Top budget (ps)
     - Slice budget (ps)
   * - ``tag_``, ``rd_``
     - 360
     - 380
   * - ``cph_``
     - 400
     - 420
   * - ``sreq_``, ``key_``, ``ret_``, ``cfg_``, ``sts_``, ``spare_out``, scan
     - 
     - 446
   * - ``rst_n``
     - 
     - 250
   * - ``scan_en`` in ``shift``
     - 1,000
     - 2,000

Sign-off holds the SRAMs' typical-only views to a 10% derate against the
cells' 5%. An SRAM read takes about 240 ps with that derate and feeds at most
a compare and a multiplexer before a register.
