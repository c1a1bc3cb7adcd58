slice-synth-1: first synthesis of the slice
===========================================

The first ORFS synthesis of ``mee_slice`` at the WC corner, with
``TWEAK_DIGIT`` at 32, hierarchical so that cells can be counted per module.
It ran on the RTL of commit a264f25 with the tweak unit's body as it stood
just before commit b44991b. The synthesis of run ``slice-place-2``, on the
slice RTL as committed since b44991b, counted 77,124 cells.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - ``mee_gf_digit_multiplier``, each of two
     - 11,191
     - 1,414
   * - ``mee_tag_engine`` (own logic)
     - 17,379
     - 2,080
   * - ``mee_pending_writes``
     - 10,263
     - 1,361
   * - ``mee_miss_tracker`` with its two order queues
     - 8,953
     - 1,043
   * - ``mee_verify``
     - 9,438
     - 1,181
   * - ``mee_tweak`` (own logic)
     - 5,197
     - 645
   * - request queue, waiting queue, tag mapper, slice top
     - 3,020
     - 368
   * - total, nine macros included
     - 76,645
     - 19,995

Of the 76,636 standard cells, 8,977 are flip-flops and 7,430 are buffers, so
the logic without buffers is about 69,200 cells. The synthesis report lines:

.. code-block:: text

   76645    2E+04 mee_slice
   17379 2.08E+03 mee_tag_engine$mee_slice.u_tag_engine
   11191 1.41E+03   mee_gf_digit_multiplier$mee_slice.u_tweak.g_multiplier[0].u_multiplier
   10263 1.36E+03   mee_pending_writes$mee_slice.u_tag_engine.u_pending_writes

The slice is more than twice the plan's 33,000 cells. The two multipliers are
close to the plan's tally (22,400 cells against 16,800 AND and XOR cells,
the rest being flip-flops and buffers). The difference is in the tag engine and
the verify unit. Their 512-bit port registers, the 16 stored MACs and tag line
addresses of the pending-write table, the tag line compares of the tracker and
table against every lookup and both victim candidates, and 896 line-state
flip-flops were not in the plan's tally. The specification records the
measured size. Nothing was cut or padded.

With SLVT allowed in synthesis, 33% of the cells came out SLVT, over the
limit of 25%. Later runs synthesize with RVT and LVT and offer SLVT to setup
repair only.
