return-credit: held lines on a credit from the spine
====================================================

With the urgency arbiter of 7c127cd (``return-arbiter.rst``) a direct line
could still reach ``fab_valid`` seven cycles after its ``cph_line_``
transfer when held lines of both slices of a port were released while both
slices received lines at full rate, and nine in the return path stress test.
Both slices then offer the port a line a cycle, so it has no cycle to spare.
The arbiter let a held line through whenever the direct lines already in
the landing queues looked early enough. It did not see the direct lines on
``ret_`` or still in the slices, nor the cycles that the stream had already
lost, and two held lines in one landing queue kept that slice's direct line
on ``ret_`` and then forced a held grant to free the queue.

The change
----------

Commit 6c468db. A slice puts a held line on ``ret_`` only while it holds a
credit, which the top's landing queue gives with a one-cycle pulse on the
new slice input ``ret_held_credit``, one at a time, while its held entry is
empty. Each landing queue keeps direct lines in two entries and a held line
in an entry of its own, and the spine grants a held line only in a cycle in
which no direct line of the port has landed. A held line therefore never
takes a cycle that a direct line needs, and never keeps a direct line from
landing. Both sides leave reset holding the one credit, so they agree
whichever leaves reset first. The slice's held turn after four direct lines
counts only with a credit. The change touches the slice, so the slice is laid
out and signed off again (``slice-final-9``).

Tests
-----

``+test=held_burst`` in the top-level testbench parks one to six held reads
in each slice of a port, returns their tag lines on ``rd_`` on the same edge
or one or two edges apart, and streams direct reads into both slices at one
every two cycles, in phase or an edge apart, with ``fab_ready`` high. It
times every direct line against six cycles and checks that every held line
comes out with its data and poison. Its first two cases are the failing
trace that showed seven cycles. It shares a bench run with ``held_pair``
(``+test=held_pair,held_burst``), since sign-off allows twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``held_burst`` (434 cases, both ports)
   * - 12a316a (urgency arbiter)
     - BENCH FAIL, 93 cases over six, worst 7 cycles
   * - 6c468db (credit)
     - BENCH PASS, 28,644 direct lines, worst 6 (37 cases at 6, 397 at 5)

The return path stress test (``make stress``, two verify units and a spine)
fails when a line whose tag was on hand when it arrived takes more than six
cycles, or when a line is still in flight after the traffic stops and 4,000
cycles of drain. It paced reads one every three cycles per slice until it
was corrected to reach one every two in its full-rate episodes, which it now
checks. Six seeds of 500,000 cycles on 6c468db with the corrected pacing:

.. list-table::
   :header-rows: 1

   * - Seed
     - Direct lines, worst, over six
     - Lines whose tag came after them, worst
     - Held lines' worst wait from the tag
     - Left after the drain
   * - 1
     - 287,388, 6, 0
     - 1,281, 8
     - 1,776
     - 0 (319 cycles)
   * - 2
     - 285,539, 6, 0
     - 1,410, 8
     - 1,331
     - 0 (200)
   * - 3
     - 285,574, 5, 0
     - 1,410, 7
     - 1,560
     - 0 (106)
   * - 4
     - 287,043, 6, 0
     - 1,400, 8
     - 1,463
     - 0 (284)
   * - 5
     - 278,440, 6, 0
     - 1,353, 8
     - 1,162
     - 0 (320)
   * - 6
     - 285,309, 6, 0
     - 1,416, 8
     - 2,163
     - 0 (301)

Six more seeds, 7 to 12, with the same command
(``SEEDS="7 8 9 10 11 12"``): 285,311 to 290,506 direct lines a seed, worst 6
cycles (5 on seeds 8 and 12), 0 over six; lines whose tag came after them 7
at worst; held lines' worst wait 1,611 cycles; every seed drained in 138 to
320 cycles and reached one line every two cycles in its best episodes.

A line whose tag comes after it, but before it goes to the hold buffer,
leaves as a direct line. The interface bounds only lines whose tag was on
hand, so these lines are reported apart. At the old pacing the urgency
arbiter read 7 to 9 cycles in this test. The stress test was not run on the
old RTL at the corrected pacing, since its verify unit has no credit input.

The unit tests drive and check the credit at each level. The verify unit
and the slice smoke test check that no held line goes on ``ret_`` without a
new credit and that a waiting held line with a credit goes within 12 free
cycles. The top unit test checks one credit at a time per slice, none before
the held line has landed and left, no held grant while a direct line has
landed, a held grant in the first free cycle, turns between the slices, the
six cycles for every direct line with held lines released in every slice,
and the order and poison of two direct lines of one slice tied at urgency 3.
Each check was seen to fail on a copy of the RTL with one fault put in by
hand (the unit ignoring or dropping the credit, a credit given while the
held entry is full or a second one outstanding, no credit at all, held
lines granted first or a cycle late, no turns, a wrong held data select,
and the two sign-off survivors below).

A review of the change, with a bench of its own (random and bursty
``fab_ready``, resets with the top's three-cycle skew in both orders, 16
seeds in four modes, about 10.8 million direct lines), found no line lost,
duplicated or corrupted and no direct line over six. It found three
weaknesses:

- At full rate on both slices a held line waits until the traffic leaves a
  free cycle, which under sustained full rate means until the traffic stops.
  12a316a let such a line through in 8 cycles in the same pattern. The
  interface gives held lines no bound, and the design review now lists S4
  as open.
- The stress test never reached full rate. Corrected above.
- The specification gave the cost of a held turn in the slice as a cycle of
  the direct line behind it, where it can instead be a cycle of
  ``cph_line_ready``. Corrected.

Function groups
---------------

``signoff run --only lock,design,bench,mutants,coverage`` at both levels on
412845b (the RTL of 6c468db), ``-j 3`` (``signoff-top-11`` and
``signoff-slice-13``):

.. code-block:: text

   mee_top    bench 16 of 16, 101 s; coverage lines 100%, branches 99.82%, 170 s;
              mutants 30 of 30 (3 more proved equivalent), control 18 of 20, 823 s
   mee_slice  bench 15 of 15, 134 s; coverage lines 100%, branches 100%, 132 s;
              mutants 28 of 30 (1 proved equivalent, 1 set aside), control 19 of 20, 374 s
   figures: bench_return_latency_cycles=5 bench_held_burst_latency_cycles=6
            bench_request_interval_cycles=2 bench_verify_interval_cycles=2

The top's uncovered branch is the landing queue's urgency ceiling, which
the bench never reaches. The top's two control survivors are in the landing
queue's direct entries, the age flag never loaded (90) and a poison write
enable stuck at 1 (96). Neither is equivalent: the second gives a waiting
line a newer line's poison. The top unit test catches both
(``tb/survivors.md``). The slice's survivors are those of earlier draws.

Not run on this RTL: gate-level simulation and the other sign-off groups,
which need the layout; the Murphi models, which do not cover the return
path.
