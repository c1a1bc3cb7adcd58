slice-place-4 to slice-final-3: the line register beside its pins
==================================================================

The slice rebuilt from synthesis with the flow of commit ``887a2d8``:

.. code-block:: sh

   make -C flow/mee_slice THREADS=6 grt
   make -C flow/mee_slice THREADS=12 all

Synthesis ran again because the tag engine's source had changed after the
last slice build (its invariant checks, which synthesis drops); floorplan,
power grid, spares and scan followed it.

Why
---

``signoff-slice-2`` missed setup by 58.4 ps on 573 endpoints (-8.52 ns),
325 of them (-5.31 ns) the verify unit's ``line_data_q`` flops, loaded from
the cipher pins on the south edge and enabled from the port
``cph_line_valid`` with a 420 ps input budget. In ``slice-grt-3`` the 574
flops of the line register (``line_id_q``, ``line_mac_q``, ``line_data_q``)
lay between y 4.9 and 167.1 um, since their outputs feed the hold SRAMs and
the return register in the north-east. The enable tree then crossed the unit:
103 to 120 ps in the gate after the port buffer and 106 to 131 ps in a
``BUFx12f`` on a wire across it. Placement estimates hid it (``slice-cts-3``
-0.5 ps), and the global routes showed it (-156.2 ps before repair at
``slice-grt-3``, -52.4 ps after).

What changed
------------

- Global placement sets the 574 flops on a grid of 28 columns by 21 rows in a
  band 24 um high above the cipher pins, each column the flops of about 21
  neighbouring data pins, and holds them (``FIRM``) through the
  timing-driven placement; the rest of the slice places around them
  (``flow/mee_slice/line_region.tcl``). Two tries failed first: an inclusive
  ``dbRegion`` was ignored by global placement (it reported only the
  top-level region), and flops squeezed into the band without a grid, so
  that some overlapped, made it diverge:

  .. code-block:: text

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

- The placement stage's buffer beside each SRAM output found no loads for
  125 key SRAM outputs in every earlier build, since the names of
  generate-scope cells were escaped twice (``RSZ-3015 insertBufferBeforeLoads:
  no loads specified``, 125 times in ``slice-place-3``'s log). Names are now
  looked up one at a time, and a count mismatch stops the stage.
- Global routing repairs slew and capacitance once more, with 10% margins,
  after its setup and hold repair: setup repair had removed buffers and left
  110 pins over the slew limit in ``slice-grt-3`` (a ``return_data`` flop's
  output with a load 106 um away at 0.61 ns), the same pins that
  ``signoff-slice-2`` read on the routed slice.

Results up to global routing
----------------------------

.. code-block:: text

   == gplace: 329 s, exit 0
   Line register: 574 flops held in 28 columns of 21 rows, x 186.23 to 264.22, y 4.32 to 28.32 um
   == place: 292 s, exit 0
   Buffered 650 SRAM outputs at their pins
   worst setup slack -2.3 ps, total negative slack -7.8 ps, utilization 47.19 %
   == cts: 1104 s, exit 0
   before repair: worst slack max -68.9, worst slack min -70.2
   [INFO RSZ-0032] Inserted 1861 hold buffers.
   worst setup slack -0.7 ps, total negative slack -1.7 ps, worst slack min 5.3, utilization 48.27 %
   == grt: 2012 s, exit 0
   Before repair
   worst slack max -107.1
   worst slack min -16.1
   final | 30 | 907 | 8 | 2 | 48 | +0.0% | -3.718 | -3.7 | -13.1 | 8 | u_verify/ret_data\[490\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1055 hold buffers.
   [INFO RSZ-0034] Found 17 slew violations.     (the second pass, with margins)
   [INFO RSZ-0038] Inserted 23 buffers in 16 nets.
   Total          5208177       1421553           27.29%             0 /  0 /  0
   worst setup slack -3.0 ps, total negative slack -11.8 ps, worst slack min 4.8, utilization 48.46 %

Against ``slice-grt-3``: setup -3.0 ps and TNS -11.8 ps against -52.4 ps and
-12,979 ps, the routes' estimate before repair -107.1 against -156.2 ps, no
pin over a slew or capacitance limit against 110, and no overflow on any
layer in either. The worst paths are now the return register's enables
from the port ``ret_ready`` (``u_verify/ret_data``, -3.0 to -2.3 ps), the
same pattern of 512 flops enabled from one port. The line register's flops
now sit close to their data pins, whose minimum input delay is 0, so the
clock tree stage added 1,861 hold buffers (``line_data_q[466]`` its worst
endpoint).

Detailed route and final stage (slice-route-3, slice-final-3)
-------------------------------------------------------------

.. code-block:: text

   == route: 4647 s, exit 0        (12 threads, peak 35.3 GB)
   [INFO DRT-0199]   Number of violations = 21681.     (first pass; 23,824 in slice-route-2)
   [INFO DRT-0199]   Number of violations = 3192.
   [INFO DRT-0199]   Number of violations = 2.         (from the 7th pass to the 64th)
   Total wire length = 836456 um, 923,026 vias
   == final: 221 s, exit 0
   worst slack max -89.5
   worst slack min -0.3
   tns max -4840.8

The route's two markers are the same two as in every earlier route, M4
spacing between the wire to the lowest pin of an SRAM and the obstruction of
the SRAM abutted below it (the tag SRAM under tag data 0, the low hold SRAM
under the high one):

.. code-block:: text

   srcs: net:u_tag_engine/data_read_data\[384\] inst:u_tag_engine/u_tag_memory/u_macro
   bbox = (18.8560, 95.2800) - (18.8800, 95.3280) on Layer M4
   srcs: inst:u_verify/u_hold_low/u_macro net:u_verify/hold_high_data\[0\]
   bbox = (234.5900, 132.4800) - (234.6260, 132.5280) on Layer M4

A fakeram's lowest M4 pin (``rd_out[0]``, 0.048 to 0.072 um above its bottom
edge) leaves no room for the wide-metal spacing to an obstruction that ends
at the same edge. The floorplan now leaves 0.192 um between stacked macros
(``MACRO_STACK_GAP``), which ``slice-route-4`` takes up.

Extracted timing of ``slice-final-3`` at SS (OpenSTA on the final database
and its SPEF, ``find_timing_paths`` over all violating endpoints), by start
and end:

.. code-block:: text

   u_tag_engine/merge_memory[]      tag data SRAMs' write data   147 endpoints   -3,282.5 ps
   ret_ready                         u_verify/ret_data[]           91 endpoints   -1,201.2 ps
   u_waiters/read_pointer[]          compare_tline[]                9 endpoints     -197.6 ps
   tag data SRAMs' read data         tag data SRAMs' write data     9 endpoints     -106.2 ps
   others                                                            6 endpoints      -53.4 ps
   all                                                             262 endpoints   -4,840.8 ps

The line register's class is gone (325 endpoints and -5.31 ns in
``signoff-slice-2``), and TNS fell from -8.52 to -4.84 ns, but the worst
slack fell from -58.4 to -89.5 ps, on the write-data merge's select. The
two ``merge_memory`` flops pick one of the four SRAMs' 128-bit read words for
all four SRAMs' write data, so each bit fans out to about 256 mux inputs
spread over the 124 um of the data SRAMs. On the worst path the select
passes a ``BUFx3`` (11 loads, 35.7 fF, 159 ps slew), an ``INVx4`` (160 ps)
and a ``BUFx10`` with 93 loads on 60.7 fF, whose far load sees 205.7 ps:
552 ps from the clock to the mux output. Global routing had estimated the
whole slice at -3.0 ps, so its parasitics missed this tree by some 85 ps.
Hold is -0.3 ps on one scan input (``u_writeback_order/slots[12][2]/SI``),
and 17 pins are over the slew limit by at most 12.6 ps.

Two trials beside it
--------------------

``slice-cts-6`` and ``slice-grt-6``: the clock branch of ``slice-grt-4.rst``
(``SLICE_DATA_CLOCK_BRANCH=1``) on ``slice-place-4``, in a scratch folder.
Clock tree -0.2 ps (hold +4.1 ps), global routing -9.8 ps with TNS -50.0 ps
and hold +8.2 ps, against -3.0 ps, -11.8 ps and +4.8 ps without the branch;
the branch stays off.

``slice-place-5``, ``slice-cts-7`` and ``slice-grt-7``: the same band for the
return register (``ret_data``, 512 flops beside the return pins on the north
edge, enabled from ``ret_ready``), and the stacked macros 0.192 um apart,
from the floorplan on, in a scratch folder:

.. code-block:: text

   Register band return: 512 flops held in 29 columns of 18 rows, x 153.98 to 233.51, y 153.12 to 177.12 um
   place: worst setup slack -0.5 ps, total negative slack -0.6 ps, utilization 47.63 %
   cts:   worst setup slack -1.5 ps, total negative slack -2.5 ps, utilization 48.63 %
   grt:   worst setup slack -68.7 ps, total negative slack -11024.7 ps, utilization 48.85 %

On the global routes the worst path runs from ``ret_ready`` into
``ret_data[34]``: the port's budget counts from the tree's mean arrival
(349.9 ps), while the band's flops were clocked at 292.6 ps, 57 ps earlier,
and the 446 ps input delay then left less than the path's 408 ps. The
return register's band is therefore left out of the flow (its code stays in
``line_region.tcl``), its detailed route was stopped after a few minutes,
and the stacked macros' gap goes on in the next build.

The next build, to global routing (slice-place-6 to slice-grt-9)
----------------------------------------------------------------

The flow after this record's build, in a scratch folder from the floorplan:
the stacked macros 0.192 um apart and repair limits of 32 loads and 160 um
wires in placement and global routing, aimed at the merge select's tree.
Not routed in this pass.

.. code-block:: text

   u_tag_engine/u_tag_memory/u_macro   fakeram7_128x64   MY (2.160, 73.488)
   u_verify/u_hold_low/u_macro         fakeram7_64x256   R0 (234.590, 85.488)
   u_verify/u_expected_tag/u_macro     fakeregfile_64x64 R0 (259.480, 57.264)

   first try, 20 loads and 80 um (placement only):
   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0035] Found 961 fanout violations.
   [INFO RSZ-0037] Found 2179 long wires.
   [INFO RSZ-0038] Inserted 4665 buffers in 3138 nets.
   worst setup slack -26.7 ps, total negative slack -523.1 ps, utilization 48.51 %

   slice-place-6, 32 loads and 160 um:
   [INFO RSZ-0035] Found 338 fanout violations.
   [INFO RSZ-0037] Found 108 long wires.
   [INFO RSZ-0038] Inserted 1058 buffers in 489 nets.
   worst setup slack -7.2 ps, total negative slack -65.0 ps, utilization 47.34 %
   slice-cts-8:
   [INFO RSZ-0032] Inserted 4119 hold buffers.
   worst setup slack -3.6 ps, total negative slack -20.2 ps, worst slack min 7.4, utilization 48.35 %
   slice-grt-8:
   Before repair
   worst slack max -60.2            (slice-grt-5: -107.1)
   final | 12 | 1300 | 43 | 8 | 17 | +0.0% | -2.298 | -5.7 | -9.1 | 10 | u_tag_engine/fill_held_tline\[20\]$_DFFE_PP_/D
   Total          5206545       1449012           27.83%             0 /  0 /  0
   worst setup slack -106.3 ps, total negative slack -7968.5 ps, worst slack min 7.1, utilization 48.61 %

The routes' estimate before repair came out 47 ps better than in
``slice-grt-5``, but the stage ended 104 ps worse than its own setup repair:
the repair_design pass after hold repair still had the fanout and wire
limits, and put a ``BUFx2`` on 32 loads of a repaired path that no later
setup repair saw:

.. code-block:: text

     4    7.4   12.2   23.0  979.5 ^ u_verify/fanout27569/Y (BUFx16f_ASAP7_75t_SL)
    32   40.1  255.3  118.9 1098.4 ^ u_verify/fanout28582/Y (BUFx2_ASAP7_75t_L)
                            -106.3   slack (VIOLATED)   (u_verify/line_id_q[1] to u_verify/ret_data[418])

That pass now repairs slew and capacitance only. ``slice-grt-9`` is the
global routing stage run again on ``slice-cts-8`` with that fix (make's
``-o`` on the placement and clock tree databases, since the placement
script had changed only in a comment since ``slice-place-6``):

.. code-block:: text

   == grt: 1821 s, exit 0     (12 threads)
   [INFO RSZ-0032] Inserted 833 hold buffers.
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 38 buffers in 19 nets.
   Total          5206545       1449012           27.83%             0 /  0 /  0
   worst setup slack -2.8 ps, total negative slack -13.2 ps, worst slack min 8.3, utilization 48.59 %

Setup and hold on the global routes come out as in ``slice-grt-5`` (-3.0 ps,
-11.8 ps, +4.8 ps), from a start 47 ps better, but 338 pins are over the
slew limit, all of them scan-enable (``SE``) pins, worst 362 ps: the
placement stage split the ``scan_en`` tree into groups of 32 loads, and the
global routing stage's repair skips ``scan_en``, which it holds at 0 by
case analysis. Its two repair passes now free ``scan_en`` as the placement
stage does; that change has not been run.

The 4,119 hold buffers of ``slice-cts-8`` (1,861 in ``slice-cts-5``) are not
yet explained.
