Baroque-MEE interface
=====================

Baroque-MEE sits between the request scheduler of one memory controller of
two DDR5-6400 channels, the memory side of its four subchannels, the cipher
partition and the fabric. For each request it forms four 16-byte block masks
for the cipher partition, checks the MAC of each read line against the line's
64-bit slot in a tag line, stores the MAC of each write in its slot, and
returns read lines to the fabric, poisoned when the check fails. This document
states what you see at the ports and registers of ``mee_top`` and of the
hardened ``mee_slice``. It is the reference for the testbench.

All links are valid/ready. A transfer happens on a rising edge of the link's
clock with both valid and ready high. Valid never waits for ready, and once
valid is high the payload is held until the transfer. Ready may be low for any
number of cycles. Every port other than the AHB-Lite slave is on ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.12 GHz (period 892 ps)
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - Fabric clock for the AHB-Lite slave, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - Fabric reset, active low. It can be asserted at any time and must be
       released on a rising edge of ``hclk``, within the AHB-Lite inputs'
       budget, as AHB-Lite's ``HRESETn``
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - Test mode, 0 in functional mode
   * - ``scan_in[18:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 are the slices' (chain ``4s+c`` is chain
       ``c`` of slice ``s``), 16 and 17 are the top's ``clk`` chains and 18 is
       the top's ``hclk`` chain
   * - ``scan_out[18:0]``
     - out
     - Scan chain outputs, in the same order. Chains 0 to 15 read 0 while
       ``test_mode`` is 0

Function does not depend on the ratio of ``clk`` to ``hclk``, and ``hclk`` may
stop while ``clk`` runs. Events that happen meanwhile show in ``STATUS`` once
``hclk`` runs again. The cycle counts given for the AHB data phase,
``CORE_READY`` and ``STATUS`` hold at the nominal frequencies.

Each reset pin enters a synchronizer in its own clock domain, so the clock must
run while the reset is asserted. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles. These lengths
cover the two-flop synchronizer, the three-stage core reset tree to the slices
and the four edges of a handshake between the clocks. The two resets can be
asserted in any order and either one alone.

Core reset alone
   Every outstanding request is dropped. The tag cache is invalidated without
   writeback (use the flush command first), the miss tracker, the pending-write
   table and the hold buffer are emptied, and the KeyID policy table is cleared
   by a walk of 256 cycles after reset ends. The reset reaches the top's port
   registers on the third rising edge of ``clk`` with ``rst_n`` low and the
   slices on the sixth. From then until the reset is released, ``req_ready``,
   ``tag_valid``, ``rd_ready``, the ``cph_`` ready and valid outputs and
   ``fab_valid`` are low. The slices' ready outputs may rise once the slices
   are out of reset, but no request is taken until the walk has ended, so no
   ``tag_``, ``cph_mask_`` or ``fab_`` transfer happens before then.
   ``req_ready`` rises once the walk has ended, after the 260th rising edge of
   ``clk`` that follows the release of ``rst_n``, so the first request can be
   taken on the 261st. Keys are not cleared. The unit number and tag base
   return to their reset values. A core command in progress when ``rst_n`` is
   asserted ends OKAY if the core side had carried it out, and otherwise with
   ERROR, in which case it may or may not have taken effect.

Fabric reset alone
   Count the edges of ``hclk`` from the first rising edge with ``hresetn``
   low. From that edge on, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low and
   no address phase is sampled. The AHB-Lite registers return to their reset
   values on the third edge, once the reset has passed the synchronizer, and
   the sticky status bits are cleared. After the release, counted from the
   first rising edge with ``hresetn`` high, an address phase is sampled from
   that edge on. The registers leave reset after the second edge, so an
   access sampled on the first edge takes one wait state and one sampled on
   the second takes none, and both are carried out. The address-phase
   register takes the pin directly, so an assertion that is not aligned to
   an ``hclk`` edge can leave the access then in progress taken or not. A
   core command that was in progress is carried out at most once and is not
   acknowledged.
   ``STATUS.CORE_READY`` is not reset by ``hresetn`` and shows the core side's
   real state. The core side keeps running and loses no request. A status
   snapshot in flight is discarded, so sticky events that it carried are lost.

Integration must make the memory side and the cipher partition discard every
transfer of this unit that is outstanding when ``rst_n`` is asserted, before
the first request after the walk is accepted. In practice you drive their queue
resets for this unit from the same ``rst_n``. Without this, a late fetch return
or a late decrypted line can be taken as the answer to a new request with the
same tag id or request id.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - Request valid
   * - ``req_ready``
     - out
     - Request accepted on this edge if valid is high
   * - ``req_sub[1:0]``
     - in
     - Subchannel, which selects slice ``req_sub``
   * - ``req_id[5:0]``
     - in
     - Request id within the subchannel
   * - ``req_write``
     - in
     - 1 for a write, 0 for a read
   * - ``req_keyid[7:0]``
     - in
     - KeyID
   * - ``req_addr[30:0]``
     - in
     - Line address (64-byte line) within the subchannel

The port takes at most one request a cycle, about 70% of the 1.6 G lines a
second that four DDR5-6400 subchannels can move at their peak, because every
request reads the single-ported KeyID policy table. Each slice takes at most one
request every two cycles. A request for a slice whose queue is full waits at the
head of the port and holds back requests for the other slices.

The scheduler owns the ids. An id of a subchannel is in use from the request
until the slice is done with it: for a read, until its line has been
transferred on ``fab_``; for a write, until its write MAC has been transferred
on ``cph_wmac_``. A request must not use an id that is in use. Reads and writes
share the 64 ids of a subchannel.

Every request is accepted and gets its masks. A request is refused when its
KeyID entry in the policy table is not valid, or when its line address lies in
the tag region. A refused request gets masks with ``cph_mask_abort`` set. A
refused read returns poisoned. A refused write stores no MAC.

Tag mapping
-----------

Each 64-byte line has a 64-bit slot in a 512-bit tag line of the same
subchannel. The tag region is the eighth of the subchannel whose line address
bits 30:28 equal the ``TAG_BASE`` register.

* tag line address = ``{TAG_BASE[2:0], addr[30:3]}``
* slot = ``addr[2:0]``, held in bits ``64*slot+63`` to ``64*slot`` of the tag line
* slot bits 55:0 hold the MAC of the line, bits 63:56 the KeyID that wrote it

A read whose policy has integrity enabled is checked. It passes when the
cipher partition's MAC equals slot bits 55:0 and the read's KeyID equals slot
bits 63:56. A write whose policy has integrity enabled stores
``{KeyID, MAC}`` in its slot. A request whose policy has integrity disabled is
neither checked nor stored. Its read line is returned unpoisoned.

Block masks
-----------

Masks are formed in GF(2^128) with the field polynomial
x^128 + x^7 + x^2 + x + 1 in polynomial basis. Bit ``i`` of a 128-bit value is
the coefficient of x^i. For a request with key ``K`` (the 128-bit key of its
KeyID), the tweak is

.. list-table::
   :header-rows: 1

   * - Tweak bits
     - Content
   * - 1:0
     - block index, 0 in T0
   * - 9:2
     - KeyID
   * - 40:10
     - line address within the subchannel
   * - 42:41
     - slice number
   * - 45:43
     - unit number (``UNIT`` register)
   * - 127:46
     - 0

and mask ``b`` (for b = 0 to 3) is ``K * (T0 xor b)``. It is placed in
``cph_mask_data[128*b+127:128*b]``. The mask data of a refused request is not
specified.

Tag-line port to the memory side
--------------------------------

Each slice ``s`` has its own channel, bit ``s`` or bit group ``s`` of each
port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tag_valid[3:0]``
     - out
     - Command valid
   * - ``tag_ready[3:0]``
     - in
     - Command accepted
   * - ``tag_write[3:0]``
     - out
     - 1 for a writeback, 0 for a fetch
   * - ``tag_tid[15:0]``
     - out
     - Tag id, 4 bits a slice (``tag_tid[4s+3:4s]``)
   * - ``tag_addr[123:0]``
     - out
     - Tag line address, 31 bits a slice
   * - ``tag_data[2047:0]``
     - out
     - Writeback data, 512 bits a slice, not specified for a fetch
   * - ``rd_valid[3:0]``
     - in
     - Fetch return valid
   * - ``rd_ready[3:0]``
     - out
     - Fetch return accepted
   * - ``rd_tid[15:0]``
     - in
     - Tag id of the fetch that this returns
   * - ``rd_uerr[3:0]``
     - in
     - The tag line was read with an uncorrectable error
   * - ``rd_data[2047:0]``
     - in
     - Tag line, 512 bits a slice

The memory side must:

* return exactly one ``rd_`` transfer for each fetch, with its tag id, in any
  order;
* accept ``tag_`` commands without waiting for any ``rd_`` transfer to be
  accepted, because a fill can wait on ``rd_ready`` until a writeback has been
  issued;
* make ``tag_`` commands to one tag line address take effect in the order in
  which they were accepted, so that a fetch returns the data of every
  writeback of that line accepted before it. Commands to different addresses
  may be reordered freely.

A slice never has a fetch and a writeback of the same tag line outstanding in
its own tracker, and it never has two commands with the same tag id in flight
(a fetch's tag id is free again once its ``rd_`` transfer is accepted, a
writeback's once it is accepted on ``tag_``). In this revision a slice issues
a waiting writeback before a waiting fetch. The order of its fetches and
writebacks of different lines is otherwise not specified.

Cipher partition ports
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cph_mask_valid[3:0]``
     - out
     - Masks valid
   * - ``cph_mask_ready[3:0]``
     - in
     - Masks accepted
   * - ``cph_mask_id[23:0]``
     - out
     - Request id, 6 bits a slice
   * - ``cph_mask_write[3:0]``
     - out
     - The request is a write
   * - ``cph_mask_abort[3:0]``
     - out
     - The request is refused
   * - ``cph_mask_data[2047:0]``
     - out
     - Four block masks, 512 bits a slice
   * - ``cph_line_valid[3:0]``
     - in
     - Decrypted read line valid
   * - ``cph_line_ready[3:0]``
     - out
     - Decrypted line accepted
   * - ``cph_line_id[23:0]``
     - in
     - Request id of the read
   * - ``cph_line_mac[223:0]``
     - in
     - MAC computed over the decrypted line, 56 bits a slice
   * - ``cph_line_data[2047:0]``
     - in
     - Decrypted line, 512 bits a slice
   * - ``cph_wmac_valid[3:0]``
     - in
     - Write MAC valid
   * - ``cph_wmac_ready[3:0]``
     - out
     - Write MAC accepted
   * - ``cph_wmac_id[23:0]``
     - in
     - Request id of the write
   * - ``cph_wmac_mac[223:0]``
     - in
     - MAC computed over the write's plaintext, 56 bits a slice

Masks leave a slice in request order. The cipher partition must return exactly
one ``cph_line_`` transfer for each read and exactly one ``cph_wmac_`` transfer
for each write whose masks it accepted, aborted ones included, in any order.
It drops the data of an aborted write. Its line for an aborted read can carry
any data and MAC.

Fabric return
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fab_valid[1:0]``
     - out
     - Line valid on port p
   * - ``fab_ready[1:0]``
     - in
     - Line accepted on port p
   * - ``fab_id[15:0]``
     - out
     - ``{subchannel[1:0], id[5:0]}``, 8 bits a port
   * - ``fab_poison[1:0]``
     - out
     - The line failed its check, was refused or its tag line was uncorrectable
   * - ``fab_data[1023:0]``
     - out
     - Decrypted line, 512 bits a port

Port p carries the lines of slices 2p and 2p+1. A read is poisoned when it was
refused, when its check fails, or when its expected tag comes from a tag line
that the memory side returned with ``rd_uerr`` set. Such a tag line stays
marked in the cache until it is evicted, so every checked read of its eight
lines is poisoned while it is resident. A checked read takes the mark that its
lookup finds, which is that of the last fill of its tag line before the read
was accepted or of a later fill.

A line whose expected tag is on hand when it arrives (a direct line) is
returned ahead of lines that waited in the hold buffer for their tag (held
lines), in the slice and in the port's arbiter. Each slice's lines land in
the top in a landing queue of two entries for direct lines and one for a
held line. A slice puts a held line on ``ret_`` only with a credit from the
top. The top gives credits one at a time, and only while the held entry is
empty, and a slice leaves reset holding one. In the arbiter, of two
waiting direct lines, the one that has lost more cycles since its transfer
leaves first, and the two slices take turns when they have lost the same.
A held line leaves only in a cycle in which no direct line of its port
waits in the landing queues, and the two slices' held lines take turns. In
the slice, a held line that is waiting, with a credit, gets the next turn
after four direct lines in a row.

A direct line leaves on ``fab_`` at most six ``clk`` cycles after its
``cph_line_`` transfer, counted to the cycle in which ``fab_valid`` rises,
while ``fab_ready`` has stayed high since the port's ``fab_valid`` was last
low and each slice receives at most one line every two cycles. It takes four
cycles when no other line competes. A held line never takes a cycle that a
direct line needs, so this holds while held lines of both slices of a port
are released. A held line has no fixed bound: it waits for as long as both
slices of its port keep a direct line in the port's landing queues in every
cycle, as they do when both receive lines at full rate.

Lines of different ids can leave in any order. The data returned is the
``cph_line_data`` of the read, unchanged.

Ordering on one slot
--------------------

The expected tag of a checked read is the slot as written by every checked
write to that slot accepted on ``req_`` before the read, and by none accepted
after it. This holds whatever the order of the write MACs and of fills and
writebacks. Note that it assumes what every memory controller provides: the
data that a read returns is the data of the writes to that line scheduled
before it.

* A read that meets a slot reserved by an earlier write waits for that write's
  MAC to be merged. It then reads the merged slot.
* A write that meets a slot reserved by an earlier write is accepted at once.
  The two merges follow request order, whatever the order of their MACs.
* A write that follows a read of its slot merges only after that read has its
  expected tag.
* Requests to different slots of one tag line, and to different tag lines,
  complete in an order that is not specified.

Requests wait on an earlier write to their slot, and so on the cipher
partition's write MAC. The slice takes further requests while one waits, up to
its queue depth, after which ``req_ready`` holds the port.

KeyID policy and keys
---------------------

The policy table holds one 32-bit word per KeyID.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``VALID``
     - The KeyID may be used. Requests with an invalid KeyID are refused
   * - 1
     - ``INTEGRITY``
     - Reads are checked and writes store their MAC
   * - 31:2
     -
     - Reserved, stored and read back as written

After ``rst_n`` the table is cleared (every KeyID invalid). A policy write
takes one table cycle from the request stream. Requests accepted on ``req_``
before a policy write's AHB response use the old word or the new one, and once
one of them uses the new word, every request accepted after it does too.
Requests accepted after the response use the new word.

Keys are written by ``KEY_LOAD`` into all four slices, whose key memories are
not reset. Requests accepted on ``req_`` after ``KEY_LOAD``'s response use the
new key. At a slice, requests transferred on ``sreq_`` after the key's ``key_``
transfer use it. A request that is already queued in a slice when the key of
its KeyID is written can use the old key or the new one. To change a key safely,
clear the KeyID's ``VALID`` bit, wait until its requests are done, load the
key and set ``VALID`` again.

Flush
-----

A write of 1 to ``FLUSH`` starts a flush. A write to ``FLUSH`` during a flush
ends OKAY and has no effect. The core side stops taking requests
(``req_ready`` is low), lets the requests already queued at the top reach
their slices, waits until every accepted write has merged its MAC and
every outstanding fetch has filled, then writes back every dirty tag line of
every slice and sets ``STATUS.FLUSH_DONE`` once the last writeback has been
accepted on ``tag_``. The lines stay valid and clean. Requests are taken again
once the flush is done. Use a flush before a core reset to keep the tags of
writes already accepted.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address
   * - ``ahb_htrans[1:0]``
     - in
     - Transfer type, NONSEQ or SEQ start an access
   * - ``ahb_hwrite``
     - in
     - Write
   * - ``ahb_hsize[2:0]``
     - in
     - Size, must be word (2)
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - The bus is ready, which qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - Ends the data phase
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data
   * - ``ahb_hresp``
     - out
     - ERROR response when 1

An access starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high on a rising edge of ``hclk``. A size other than word, an address with
bits 1:0 not zero, or an address that no register decodes ends with the
two-cycle ERROR response and has no effect. Accesses to hclk registers end
without wait states. Accesses to core registers hold ``ahb_hreadyout`` low
while the command crosses to ``clk`` and back, which takes 6 to 8 ``hclk``
cycles in the data phase (5 to 7 wait states) at the nominal clocks. A core
access while ``STATUS.CORE_READY`` is 0 ends with ERROR and has no effect. Writes to read-only registers and fields are ignored, and reads of
write-only registers return 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x4D454501
     - Identification
   * - 0x004
     - ``STATUS``
     - hclk
     - RO, W1C
     - 0
     - Status, below
   * - 0x008
     - ``HOLD``
     - hclk
     - RO
     - 0
     - Hold buffer lines in use, 7 bits a slice at bits ``8s+6`` to ``8s``
   * - 0x010
     - ``UNIT``
     - core
     - RW
     - 0
     - Unit number, bits 2:0
   * - 0x014
     - ``TAG_BASE``
     - core
     - RW
     - 7
     - Tag region, line address bits 30:28, bits 2:0
   * - 0x018
     - ``FLUSH``
     - core
     - WO
     -
     - Write 1 to bit 0 to start a flush
   * - 0x020 to 0x02C
     - ``KEY_DATA0`` to ``KEY_DATA3``
     - hclk
     - WO
     - not reset
     - Key bits ``32n+31`` to ``32n``
   * - 0x030
     - ``KEY_LOAD``
     - core
     - WO
     -
     - Write a KeyID in bits 7:0 to load ``KEY_DATA`` as its key
   * - 0x040
     - ``POLICY_INDEX``
     - hclk
     - RW
     - 0
     - KeyID for ``POLICY_DATA``, bits 7:0
   * - 0x044
     - ``POLICY_DATA``
     - core
     - RW
     -
     - Policy word of KeyID ``POLICY_INDEX``

Change ``UNIT`` and ``TAG_BASE`` only when every id is free and a flush has
completed since the last request was accepted.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``CORE_READY``
     - RO
     - The core side is out of reset and has cleared the policy table
   * - 1
     - ``FLUSH_BUSY``
     - RO
     - A flush is in progress
   * - 2
     - ``FLUSH_DONE``
     - W1C
     - A flush has completed
   * - 3
     - ``CHECK_FAIL``
     - W1C
     - A checked read was poisoned
   * - 4
     - ``REFUSED``
     - W1C
     - A request was refused
   * - 5
     -
     - RO
     - Reserved, reads 0
   * - 31:6
     -
     - RO
     - Reserved, read 0

``STATUS``, ``HOLD`` and the sticky bits are updated from the core side about
every 25 ``clk`` cycles, so an event is seen in ``STATUS``, and a change in
``HOLD``, within 100 ns at the nominal clocks. ``CORE_READY`` falls within four ``hclk``
cycles of ``rst_n`` being asserted.

Hardened slice
--------------

``mee_slice`` is hardened once and placed four times. Its ``tag_``, ``rd_`` and
``cph_`` ports are one slice's share of the top ports of the same names and
are joined to them by wire. Its other ports face the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the slice's reset from the top's reset tree, synchronous
       to ``clk``
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - Scan, four chains
   * - ``cfg_slice[1:0]``
     - in
     - Slice number, tied at the top
   * - ``cfg_unit[2:0]``, ``cfg_tag_base[2:0]``
     - in
     - ``UNIT`` and ``TAG_BASE``. Change them only when every id is free and a
       flush has completed since the last request was accepted
   * - ``cfg_flush``
     - in
     - One-cycle pulse that starts a flush. ``sreq_ready`` is low from the
       second ``clk`` edge after ``cfg_flush`` and rises with
       ``sts_flush_done``
   * - ``sreq_valid``, ``sreq_ready``
     - in, out
     - Request from the top's steering
   * - ``sreq_id[5:0]``, ``sreq_write``, ``sreq_keyid[7:0]``, ``sreq_addr[30:0]``
     - in
     - As on ``req_``
   * - ``sreq_key_valid``, ``sreq_integrity``
     - in
     - The KeyID's ``VALID`` and ``INTEGRITY`` bits
   * - ``key_valid``, ``key_ready``
     - in, out
     - Key write
   * - ``key_keyid[7:0]``, ``key_data[127:0]``
     - in
     - KeyID and key
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - Line to the return spine
   * - ``ret_id[5:0]``, ``ret_poison``, ``ret_data[511:0]``
     - out
     - As on ``fab_``
   * - ``ret_held``
     - out
     - The line waited in the hold buffer
   * - ``ret_held_credit``
     - in
     - One-cycle pulse from the return spine: leave to put one more held line
       on ``ret_``. The slice leaves reset holding one credit and keeps at
       most one
   * - ``sts_flush_done``
     - out
     - One-cycle pulse when a flush has completed
   * - ``sts_check_fail``, ``sts_refused``
     - out
     - One-cycle pulses, one per poisoned checked read and per refused request
   * - ``sts_hold_count[6:0]``
     - out
     - Hold buffer lines in use
   * - ``spare_out[3:0]``
     - out
     - Spare outputs, driven low
