Tag protocol models
===================

The tag protocol of the slice is checked by two Murphi models and backed by a
Python transaction model. The message model covers the messages between the
scheduler, the slice, the memory side and the cipher partition, with every
lookup taken as one step. The pipeline model steps the lookup and fill
pipeline one clock at a time, with all of its tables. Both issue fetches and
writebacks of different lines in any order, so a later change that lets fetches
pass writebacks is already covered.

You run both models with ``make model``, which calls ``murphi/run.sh``. The
script translates each model with ``rumur``, compiles the result with
``cc -O2 -mcx16`` and runs it on two threads in ``build/murphi``. Each run
prints a PASS line or the counterexample that it expected, and the script fails
when a run takes more than five minutes.

Sizes
-----

Both models use the smallest configuration in which requests collide: one set
of two ways, three tag lines (A, B and C) mapping to it, two slots that share
one data word, and a tracker and a pending-write table of two entries each.
Slot 1 is used on line A only. Each write carries its own MAC (the request
number plus one), so a lost or reordered merge shows as a wrong value.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - Requests in one run
     - 3
     - 2 with the progress check, 3 without
   * - Request ids
     - 3, lowest free id first
     - by request number
   * - Memory-side queue
     - 4 commands
     - 3 commands
   * - Start states
     - empty cache, or A dirty and B clean
     - the same
   * - Flush and core reset
     - one flush, one core reset (separate run)
     - not modeled
   * - Uncorrectable returns
     - fills of line C
     - not modeled

Message model
-------------

``murphi/tag_messages.m`` holds the requests, the tag cache (valid, dirty,
uncorrectable and LRU), the tracker, the pending-write table, the memory side
and the cipher partition. A lookup happens at the head of the in-order queue,
and waiters on a fetch are replayed in request order after the fill. The memory
side takes ``tag_`` commands in any order of issue, applies them in any order
that keeps commands of one address in order, and returns fetches in any order.
The cipher partition returns every write MAC and decrypted line in any order.
A decrypted line leaves at once when its expected tag is on hand, and with the
tag otherwise.

The core reset run sets ``CORE_RESET`` and lets one reset happen at any point
with requests outstanding. The memory side and the cipher partition then
discard every queued transfer, as the interface requires of integration, and
the reference slot values restart from memory.

Pipeline model
--------------

``murphi/tag_pipeline.m`` fires one rule per clock edge. The scheduler, memory
side and cipher partition are separate rules that present a transfer and hold
it until the slice takes it. The clock rule chooses ``tag_ready`` and the
tracker entry to issue next, and then updates the four lookup stages (tag read,
compare and allocate, data read, slot select), the fill (data write and tag
read, then tag write), the merge (word read, then word write), the ``tag_``
output register and the request port. A memory read returns the contents from
before the writes of the same edge.

Properties
----------

Both models check the following, except where a row names one model.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - The tracker never holds two entries of one tag line. A fetch never
       reuses a tag id that is in flight. No fill or return arrives without a
       matching fetch, and no write MAC without a waiting entry. The message
       model also rejects a decrypted line for a stale id.
   * - Data
     - The expected tag of a read equals the slot as written by every write
       requested before it and none after. A fill returns, and a writeback
       carries, every merged MAC of its line. In the message model, memory
       holds the last write of every slot after a flush.
   * - Order
     - Merges into one slot follow request order. A way never holds a line
       that another way holds (pipeline).
   * - Deadlock
     - No state without an enabled rule, and from every state a state with
       every request complete can be reached.

The core reset run keeps every check, but reset itself always leads to an idle
state, so the reachability check says little in that run.

Run time
--------

Times are on two threads. The whole script, with the six runs that expect a
counterexample, takes about eight minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``messages``
     - 4,076,038
     - 130 s
   * - ``messages_reset``
     - 4,306,074
     - 98 s
   * - ``pipeline``
     - 106,743
     - 5 s
   * - ``pipeline_three`` (three requests, no progress check)
     - 6,596,514
     - 126 s

The progress check of the pipeline model with three requests did not finish
in five minutes, so that run checks only for states without an enabled rule.

Decisions
---------

The specification leaves the following open, and both models make the same
choice where it applies.

* A read is held only by pending writes that are older than it. The table
  entries carry their request order for this compare.
* A dirty victim needs two free tracker entries, and the lookup waits until
  both are free.
* A replayed read that finds its slot reserved by an older write waits in the
  replay until that write has merged. Other replays and the queue head go on.
* A write records its way at the compare stage and leaves the pipeline there.
* The flush lets requests already in the queue finish their lookups while it
  drains and walks the lines.
* A lookup that stalls in the compare stage reads the tag word again in every
  cycle of the stall.

Findings
--------

Six counterexamples were found. Each is turned off by a constant at the top of
its model, and ``run.sh`` runs every one of them again and expects the same
failure. Each is written up as a bench case in
``tests/cases/model_counterexamples.rst``.

.. list-table::
   :header-rows: 1

   * - Case
     - Model, constant
     - Failure
     - Fix in the model
   * - MC1
     - messages, ``VICTIM_GUARD_LOOKED_ONLY``
     - Deadlock. A read at the queue head finds both ways reserved by writes
       queued behind it, which cannot merge before their own lookup.
     - Only entries that have recorded a way protect that way from eviction.
   * - MC2
     - messages, ``PRED_CLEARED_ON_MERGE``
     - Deadlock. A write waits on the entry that it recorded, which a later
       write of the same slot has reused, and that write waits on it.
     - A merge clears the link in every entry that recorded it.
   * - MC3
     - pipeline, ``FILL_TAG_BYPASS``
     - Two fills into one set on consecutive cycles. The second tag
       read-modify-write restores the old tag of the first way, so two ways
       hold one line.
     - The fill takes the tag word from a fill still writing it.
   * - MC4
     - pipeline, ``MERGE_WORD_INTERLOCK``
     - Two merges into slots 0 and 1, one cycle apart. The second reads the
       word before the first writes it, so the first MAC is lost.
     - A merge starts only when no merge is writing.
   * - MC5
     - pipeline, ``RETRY_AFTER_FILL``
     - A tag read in the cycle in which a fill writes the tag word sees the old
       tag with the new valid bit. The lookup hits the way of another line, so
       a write merges into that line or a read takes its slot.
     - The lookup repeats its compare with a fresh tag read.
   * - MC6
     - pipeline, ``FREE_AFTER_REPLAY_COMPARE`` (three requests)
     - A fetch entry freed when its last replay is issued leaves the way
       unprotected, another miss evicts it, and the replay misses.
     - The entry is freed when its last replay has passed the compare.

MC1 and MC2 are faults of the specification as written. The victim rule
("whose line has a slot reserved in the pending-write table") and the merge
rule ("the earlier entry that it recorded is gone") both deadlock. MC3 to MC6
are gaps, because the specification does not say how these hazards are
avoided. MC5 is the retry that the design plans for a lookup meeting a fill,
which the specification does not state.

Limitations
-----------

The models leave out the following, and the bench must cover them.

* Refused and unchecked requests, KeyID mismatch and the policy table. The
  models use one KeyID with integrity enabled.
* The depth of the in-order queue and of the queue of waiting requests, and
  the hold buffer count. Only the request count bounds them.
* The ``fab_`` arbiter and the six-cycle bound on direct lines.
* Port conflicts between fills, merges, writebacks and lookups on the
  single-ported data and tag memories. Each access has its own port in the
  pipeline model.
* The fill's writes of four data memories in one cycle, as one write.
* More than one set, and more than three requests in a run.
* Flush, core reset and uncorrectable returns in the pipeline model.

Reference model
---------------

``model/tag_model.py`` is a transaction model of the four slices. Requests are
applied in acceptance order, which gives the expected tag and poison of every
read and the tag lines in memory after a flush. Eviction follows LRU at
request time, so the memory image without a flush and the reads poisoned by an
uncorrectable tag line match the design only when no fetch is in flight. Run
``python3 model/tag_model.py`` for its self-test, which ends with a PASS line.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``set_policy(keyid, valid, integrity)``
     - Writes a policy word
   * - ``write(sub, keyid, addr, mac)``
     - Stores ``{KeyID, MAC}`` in the slot unless refused or unchecked
   * - ``read(sub, keyid, addr, mac)``
     - ``Outcome`` with ``poison``, ``reason`` and the expected slot
   * - ``mark_uncorrectable(sub, tline)``
     - Returns that tag line with ``rd_uerr`` from then on
   * - ``flush()``, ``core_reset()``
     - As the registers ``FLUSH`` and ``rst_n``
   * - ``memory_slot(sub, addr)``
     - The slot as memory holds it
