slice-cts-4 and slice-grt-4: a clock branch for the tag data SRAMs
===================================================================

A trial of the clock tree stage, in a scratch folder, from the legal
placement of ``slice-place-3``:

.. code-block:: text

   make -C flow/mee_slice WORK=<scratch> THREADS=6 SLICE_DATA_CLOCK_BRANCH=1 -o <scratch>/stages/place.odb grt

The trial ran with the branch always on; the committed script reaches the
same code with ``SLICE_DATA_CLOCK_BRANCH=1`` and keeps the earlier hookup by
default. Global routing ran the script of commit ``f3576f6``, which repairs
hold with ``scan_en`` held and then free. Timing is setup at SS and hold at
FF in ``func`` mode, on parasitics estimated from placement (clock tree) and
from the global routes.

Why
---

``signoff-slice-2`` misses setup by 58.4 ps on the tag data SRAMs' write
data, read from another tag data SRAM through the merge logic. Each SRAM's
clock pin hung, through a ``BUFx4``, on the input net of its nearest leaf
buffer. The four leaves lie up to 90 um apart, so launch and capture share
little more than the root, and the 5% derates on the rest open 56 ps
between late launch and early capture, of which clock reconvergence
pessimism removal gives back 20.8 ps. A leaf's input can also be the output
of a balancing ``BUFx2``: at the clock tree stage the four SRAMs' clocks
arrived at 411.7 to 414.7 ps at SS, against a flop median of 332.5 ps.

What changed
------------

The four SRAMs hang on one ``BUFx12`` below their row, fed from the nearest
buffer of the tree's upper levels (``clkbuf_3_2_0_clk``, 12.2 um away), and
each has its ``BUFx4`` beside the pin as before. The branch buffer is
``dont_touch``. A first try, fed from a leaf input and without
``dont_touch``, lost the branch buffer (``insert_buffer`` was handed no
loads, RSZ-3015) and was stopped after the clock tree.

Results
-------

.. code-block:: text

   slice-cts-4, before repair
   worst slack max -66.2
   worst slack min -47.1
   slice-cts-4, after repair
   [INFO RSZ-0032] Inserted 753 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   utilization 48.29 %
   worst setup slack 1.1 ps
   worst slack min -7.9
   == cts: 1347 s, exit 0

   slice-grt-4
   Total          5208171       1470170           28.23%             0 /  0 /  0
   worst slack max -381.9      (routed parasitics, before repair)
   worst slack min -6.8
   [INFO RSZ-0038] Inserted 481 buffers in 189 nets.
   [INFO RSZ-0032] Inserted 93 hold buffers.
   utilization 48.56 %
   cells RVT 53470, LVT 38415, SLVT 2451 (2.6 % SLVT)
   worst setup slack -62.4 ps
   total negative slack -19609.5 ps
   worst slack min 8.3
   == grt: 2496 s, exit 0

Against ``slice-grt-3`` (-52.4 ps, TNS -12,979 ps, hold +6.5 ps), by
endpoint class, from ``report_checks -group_path_count 5000`` on both
globally routed databases:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``slice-grt-3``
     - ``slice-grt-4``
   * - ``u_verify/line_data_q``, from the port ``cph_line_valid``
     - 466, -9,617 ps
     - 473, -15,886 ps
   * - ``u_verify/ret_data``
     - none
     - 285, -2,414 ps
   * - ``u_tag_engine/line_dirty``
     - 129, -1,413 ps
     - 12, -68 ps
   * - the four tag data SRAMs' inputs
     - 60, -784 ps
     - 44, -479 ps
   * - ``u_tag_engine/merge_value``
     - 23, -350 ps
     - 9, -101 ps
   * - all
     - 781, -12,963 ps
     - 872, -19,626 ps

The branch did what it was for: the tag data SRAMs left the worst paths and
the classes around them fell. The slice as a whole got worse on the verify
unit's port paths. The worst of them, ``cph_line_valid`` into the enable of
the 512 ``line_data_q`` flops, counts its input budget from the tree's mean
arrival, which rose from 336.6 to 358.7 ps, while its capture flop arrived
16 ps earlier (290.4 against 306.2 ps). The cause of that shift in the
tree was not found. The branch therefore stays off by default
(``SLICE_DATA_CLOCK_BRANCH = 0``).

The ``line_data_q`` class dominates the slice's TNS in both runs: 512 flops
enabled from one input port whose budget leaves about 430 ps, spread over
the verify unit. The path spends 103 to 120 ps in the first gate after the
port buffer and 106 to 131 ps in a ``BUFx12f`` whose wire crosses the unit.

Hold: the ``func`` repair at the clock tree again stopped at -7.9 ps on a
spare flop's output into a functional flop's ``SI`` pin
(``spare_227_10_flop_clk`` to ``u_tweak/pending_keyid[4]``), with
RSZ-0064. Global routing's repair in both ``scan_en`` states ended at
+8.3 ps.

The picture is the globally routed trial (``runs/images/slice-grt-4.png``,
cells only).
