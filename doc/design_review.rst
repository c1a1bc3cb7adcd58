Design review
=============

The plan of Baroque-MEE was reviewed before design work began, from the
requirements and the plan alone, by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the design's own hazards. Each finding below has a
failing case, its severity, the fix and the test or run that covers it. Bench
runs are named by their plus-arguments (``test=NAME``), and own unit tests by
their script under ``tests/unit/``. Findings marked "layout" are covered by a
run of the physical flow.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Slices 0 and 1 each take a direct line on the same edge. With six
       pipeline stages and one ``fab_`` port per pair, the losing line leaves in
       cycle 7, and at the stated rate a pair fills its port.
     - high
     - Expected-tag read and compare in one stage, arbiter in front of the top
       output register, sibling direct lines take turns, direct lines before
       held ones. Five cycles for direct lines alone, six with a held line's
       turn in the slice (S11).
     - ``test=workload`` (both slices of each pair in phase at full rate, a
       tag miss during the stream); ``return_latency_cycles`` at most 6 in
       every run
   * - R2
     - A write to line A hits its tag line, and a read of A two cycles later
       takes the old slot as its expected tag long before the write's MAC
       returns, so good data is poisoned. An eviction between the write request
       and its MAC loses the MAC.
     - high
     - Pending-write table from request to merge. Reads that meet a reserved
       slot wait, merges to one slot follow request order, no victim with a
       reserved slot, writes stall while the table is full.
     - ``test=directed`` (write then read at gaps of 2, 10 and 40 cycles, two
       writes with reversed MACs, victim choice); Murphi pipeline model
   * - R3
     - A fetch issues before the writeback of its dirty victim. The fill
       overwrites the victim way, then the writeback reads it and writes the
       new line's tags over the old line in memory.
     - high
     - A fill waits on ``rd_ready`` until its way's writeback has read the data
       out. The memory side accepts ``tag_`` commands without waiting for
       ``rd_``.
     - ``test=directed`` (a fill waits for its victim's writeback);
       ``run_tag_engine.sh`` (``tag_ready`` held low after a fetch until its
       ``rd_`` returns); Murphi message model
   * - R4
     - A write to the tag region, or with an invalid KeyID, cannot be refused
       without stalling every subchannel, stalling the cipher or letting the
       ciphertext overwrite a tag line.
     - high
     - ``cph_mask_abort``. The cipher and memory side drop an aborted write and
       still return its write MAC transfer, and an aborted read returns
       poisoned.
     - ``test=errors`` (writes into the tag region and with an invalid KeyID,
       then reads of the lines that share that tag line)
   * - R5
     - The uncorrectable-flag change with one ``clk`` spare flop loses or
       invents events across the clock crossing.
     - high
     - A ``clk`` spare flop beside each slice's ``rd_`` pins, a pending flag
       held until an acknowledge from ``hclk``, the sticky bit in an ``hclk``
       spare flop. At least six ``clk`` and four ``hclk`` spare flops at the
       top.
     - Layout and respin: spare count per clock at the top; respin bench
   * - R6
     - After ``rst_n`` the policy walk runs 256 cycles, and a policy write in
       the first ``hclk`` cycle lands early in the walk, is overwritten and
       still ends OKAY.
     - high
     - No core command is taken until the walk ends. Such accesses end with
       ERROR until ``STATUS.CORE_READY`` is set.
     - ``test=core_reset`` (policy write to KeyID 255 as the first access after
       ``CORE_READY``, read back, then a request with that KeyID);
       ``test=reset_sweep``
   * - R7
     - The nets that the two respin changes reuse would be swept in the base:
       the hold-buffer count has no load, the reserved status bit reads a
       constant, the write strobe may be merged away.
     - medium
     - The hold count is a status field (``HOLD``), and the status read select
       and clear strobe are kept by the other ``STATUS`` bits. The respin
       scripts find them by query.
     - Layout: ``scripts/check_eco_nets.tcl`` on each level's routed database
       (passes on the routed slice and on the top placed with spares)
   * - R8
     - ``hresetn`` alone, asserted during a key load, clears the held key and
       KeyID while the core side captures them, so a mixed key is written.
     - medium
     - Only the handshake flags are reset, never the held command and data.
     - ``test=fabric_reset`` (``hresetn`` at each ``hclk`` edge of a key load,
       key checked through the masks)
   * - R9
     - A mirrored slice puts its M3 and M5 pins off the top's tracks, because
       the tracks sit a quarter pitch off the origin.
     - high
     - All four slices are placed R0.
     - Layout: top floorplan check that every slice pin lies on a top track
   * - R10
     - Raising ``TWEAK_DIGIT`` to reach the estimated size adds cells where the
       multiply time does not fall (33 to 42).
     - medium
     - ``TWEAK_DIGIT`` stays at 32, the smallest width that meets the rate.
     - First synthesis with per-module counts; ``request_interval_cycles`` of 2
   * - R11
     - The tally at a digit of 32 gives 32,000 to 36,000 cells, so a 216 by
       144 um outline would be over its utilization.
     - medium
     - The planned size is corrected to the measured count. The first outline
       is about 225 by 150 um and is fixed at RTL freeze.
     - First synthesis count and first placed utilization; own check
       ``slice_outline`` on the routed slice (50.04% at RTL freeze)
   * - R12
     - T0 without the slice and unit numbers gives equal masks for equal
       addresses in different subchannels and units.
     - medium
     - T0 includes the slice number and a unit number from a register.
     - ``python3 model/gf128.py``; ``test=directed`` (equal addresses across
       slices and units)
   * - R13
     - The top's own cells pass 12,000 once port buffers and the spine's flops
       are counted.
     - low
     - The estimate stands for synthesized logic. The south buffer strip is
       dropped if the slices' own port buffers serve.
     - Top synthesis count; the top's electrical check
   * - R14
     - One ``req_`` port limits the unit to one request a cycle, about 70% of
       four subchannels' peak.
     - medium
     - None. Every request reads the single policy table of the requirements.
       The interface document states the limit.
     - ``test=workload`` measures the rate

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Read id 3 of line X misses. Write id 7 of X follows and its MAC arrives
       before the fill. After the fill, id 3 waits for the register file's one
       write port, the write merges first, and id 3 takes the new MAC as its
       expected tag, so its good data is poisoned.
     - high
     - Requests of a line that has a fetch in the tracker wait on it in request
       order, and a write merges only after its own lookup, which follows
       every earlier read of the line.
     - ``test=directed``; ``run_tag_engine.sh``; Murphi pipeline model
   * - S2
     - A dirty tag line is written back and its tracker entry freed. A later
       miss fetches the line, and a memory scheduler that serves reads first
       returns the old line, so up to eight new MACs are lost.
     - high
     - The memory side must make ``tag_`` commands to one address take effect
       in the order accepted (interface document). Commands to other addresses
       may be reordered.
     - Bench memory model reorders all other commands; ``test=random``
   * - S3
     - A flush walks past line X while a write to X waits for its MAC and
       reports completion. The MAC then merges, the core is reset, and memory
       holds X's new data with its old MAC.
     - high
     - A flush stops requests, waits until the pending-write table and the
       tracker are empty, then walks the cache and reports completion after the
       last writeback is accepted.
     - ``test=flush`` (writes with MACs outstanding when the flush starts)
   * - S4
     - Two subchannels keep their ``fab_`` port saturated with direct lines. A
       held line never gets a turn, and its requester hangs.
     - high
     - After four direct lines in a row a waiting held line with a credit
       gets the next turn in the slice. In the spine a held line leaves in
       the first cycle in which no direct line of its port has landed, and
       the two slices' held lines take turns. This fixes the case only where
       the port has a free cycle. While both slices of the port receive
       lines at full rate, every cycle has a direct line landed, and a held
       line waits until the traffic leaves a cycle free (in a trial with one
       held line and both slices at full rate, until the traffic stopped).
       The six-cycle bound leaves direct lines two cycles of slack at most,
       and a held line taken from a saturated port delays every later
       direct line until a free cycle, so the held line's wait is left
       unbounded (interface, Fabric return). Open.
     - ``test=hold`` (a held line behind a generated stream that leaves
       free cycles); the top unit test's full-rate step (held lines leave
       once the traffic stops)
   * - S5
     - A fetch with tag id 0 is outstanding when ``rst_n`` alone is pulsed.
       After the walk a new fetch uses tag id 0, and the old return is taken as
       its answer.
     - high
     - Integration must make the memory side and the cipher partition discard
       this unit's outstanding transfers on ``rst_n`` (interface document).
     - ``test=core_reset`` (mid-traffic core reset with returns outstanding)
   * - S6
     - Reads and writes share a subchannel's 64 ids, and a write's id is free
       again once its MAC is accepted. A pending-write table indexed by id
       would let a new request on that id overwrite a merge that is still
       waiting.
     - medium
     - Entries are allocated in request order and hold the MAC. The MAC port
       finds its entry by id only among entries still waiting for a MAC.
     - ``test=random``; ``run_tag_engine.sh``
   * - S7
     - A tag line returned with ``rd_uerr`` has no defined effect on reads that
       hit it later, so the bench cannot predict poison.
     - medium
     - The line is installed marked uncorrectable, and every checked read that
       takes its tag from it while it is resident is poisoned.
     - ``test=errors``
   * - S8
     - A flush command arrives in the cycle in which a slice takes a request
       into its input register. The request waits there until the flush ends,
       so a write accepted before the flush is not covered by it.
     - high
     - The slice stops taking requests, dispatches the one it holds and only
       then starts the tag engine's flush. The top drains its own buffers
       into the slices before it pulses the flush.
     - ``test=flush``; ``run_slice_smoke.sh``
   * - S9
     - The hold buffer is exactly one line wide and the register file holds the
       expected tag, so a line that arrives before its tag has nowhere to keep
       its own MAC.
     - high
     - The held line's MAC is written into the register file at its id, and
       one poison bit per id keeps the compare's result once the tag arrives.
     - ``test=hold``; ``run_verify_unit.sh``
   * - S10
     - ``fab_ready`` steered the spine's arbiter and its 512-bit data select, a
       path that placement missed by 211 ps with the 490 ps input budget.
     - medium
     - The spine grants from a two-entry output queue's own state, so
       ``fab_ready`` only moves the read pointer.
     - Top placement run; ``test=workload`` (latency and rate unchanged)
   * - S11
     - Held lines of both slices of a port leave their slices together while
       both slices receive lines at full rate. Each landing queue offered only
       its head, so a direct line behind its slice's held line waited with
       that line's priority and then behind the sibling's held line, and
       reached ``fab_valid`` eight cycles after its transfer. With an arbiter
       over both entries that let a held line through when the waiting
       direct lines looked early enough, the port was still asked for more
       than one line a cycle, and two held lines could fill a landing queue
       ahead of a direct line (seven cycles in the bench, nine in the stress
       test).
     - medium
     - A slice puts a held line on ``ret_`` only with a credit from the
       spine, which gives one only while the slice's own held landing entry
       is empty. The spine grants a held line only in a cycle in which no
       direct line of the port has landed, so a held line never takes a
       cycle that a direct line needs and never blocks a direct line's
       landing.
     - ``test=held_pair`` and ``test=held_burst`` (held lines of both slices
       of a port released while both slices take direct lines at full rate,
       on each port); ``make stress``, which fails above six cycles or when a
       line is never returned
