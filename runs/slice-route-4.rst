Slice routed with the stacked macros apart and repair limits (slice-grt-10 to slice-final-4)
==========================================================================================

The slice built from the floorplan with the macros of each stack 0.192 um
apart and repair capped at 32 loads and 160 um wires (``slice-place-6`` and
``slice-cts-8``, recorded in ``slice-route-3.rst``), carried on from the
clock tree through global routing, detailed routing, the final stage and the
views. Every figure is from the stage's log or report in the build folder
named.

Global routing with scan_en free and budgeted (slice-grt-10)
------------------------------------------------------------

Two changes to the global routing stage since ``slice-grt-9``: both
``repair_design`` passes free ``scan_en`` (``slice-grt-9`` had left 338
scan-enable pins over the slew limit, since the placement stage had split
that tree into groups of 32 and the global routing stage's repair skipped
the net held by case analysis), and the hold repair with ``scan_en`` free
gives it the shift mode's hold budget, 0 ps from the tree's mean arrival.
Freed but unconstrained, ``scan_en`` had no timed paths, so no stage
repaired its hold, and ``signoff-slice-4`` read -33.9 ps in shift mode on
spare flops' ``SE`` pins one buffer from the port:

.. code-block:: text

   signoff-slice-4, timing/shift/FF/hold.rpt:
     1    1.1740    0.0063    0.0018    0.1525 v scan_en (in)
     7   16.4352    0.0149    0.0172    0.1697 v input19447/Y (BUFx12_ASAP7_75t_R)
                    0.0303    0.0079    0.1776 v spare_223_11_flop_clk/SE (SDFHx1_ASAP7_75t_L)
                                       -0.0339   slack (VIOLATED)

The stage ran on ``slice-cts-8`` (make's ``-o`` on the placement database,
whose stamp had been rewritten after a comment-only change):

.. code-block:: text

   == grt: 2511 s, exit 0     (12 threads)
   Before repair
   worst slack max -60.2
   worst slack min -8.2
   [INFO RSZ-0038] Inserted 165 buffers in 129 nets.
   [INFO RSZ-0046] Found 951 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1079 hold buffers.
   [INFO RSZ-0033] No hold violations found.      (the pass with scan_en free and budgeted)
   [INFO RSZ-0038] Inserted 222 buffers in 112 nets.
   Total          5206545       1449012           27.83%             0 /  0 /  0
   worst setup slack -8.0 ps, total negative slack -8.7 ps, worst slack min 5.6, utilization 48.77 %
   grt_electrical.rpt: no pin over a slew, capacitance or fanout limit

Against ``slice-grt-9``: no slew pins (338), setup -8.0 ps against -2.8 on
one path (``compare_tline[0]`` to ``decide_commit``, whose select passes a
``BUFx6f`` on 32 loads and a ``BUFx12f`` with 111 ps of wire), TNS -8.7 ps
against -13.2. The hold pass with ``scan_en`` budgeted found nothing to
repair at global routing's estimate with a 10 ps margin; whether the
shift-mode misses are gone is read at sign-off.

The hold buffers of the clock tree stage
----------------------------------------

``slice-cts-8`` printed ``Inserted 4119 hold buffers`` where ``slice-cts-5``
printed 1,861. Counting the cells named ``hold*`` in the two clock tree
databases gives 4,126 (``slice-cts-8``) and 4,514 (``slice-cts-5``), and the
stages' area grew by 1.3% and 1.5%: the earlier stage's line counted fewer
cells than it placed, and the later build holds fewer hold cells, not more.

The build moved into the slice's build folder (make ``all``)
------------------------------------------------------------

The scratch folder became the slice's build folder, and ``make -C
flow/mee_slice THREADS=12 all`` carried it on from ``slice-grt-10``. Its
first try reran the floorplan stage (stopped within a minute): the stamps
hold the values of ``STAGES`` and ``REPORTS``, which name the folder, so a
moved build folder counts as changed. The stamps were rewritten in place
(only those two lines differed in each) and dated back, and the rewritten
``floorplan.odb`` dated back to the original (same size); no later stage
reran.

Detailed routing (slice-route-4)
--------------------------------

.. code-block:: text

   == route: 3722 s, exit 0     (12 threads, peak 35.7 GB)
   [INFO DRT-0199]   Number of violations = 21225.
   [INFO DRT-0199]   Number of violations = 3473.
   [INFO DRT-0199]   Number of violations = 2337.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 853960 um.

No marker is left (picture: ``images/slice-route-4.png``): the two M4 spacing markers that every earlier route of
the slice left (``slice-route-3``: 2) are gone with the 0.192 um between
stacked macros. The route took 3,722 s against 4,647 s for
``slice-route-3``.

Final stage (slice-final-4)
---------------------------

The final stage ran with the constraints read again after the extracted
parasitics (commit ab5ae72), as sign-off reads them.

.. code-block:: text

   == final: 221 s, exit 0
   u_tag_engine/decide_commit$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1116.1 1168.1  -52.0 (VIOLATED)
   Corner ff
   u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[124] (fakeram_256x128)  268.0  261.4   -6.5 (VIOLATED)
   worst slack max -52.0
   worst slack min -6.5
   tns max -848.6
   final_electrical.rpt: 6 pins over the slew limit, worst u_verify/place16089/A 365.17 ps against 320

Against ``slice-final-3`` (-89.5 ps, -4.84 ns): setup 37.5 ps better and
TNS down by a factor of 5.7. The worst path is now ``compare_tline[0]`` into
``decide_commit``, which global routing had at -8.0 ps: its select passes a
``BUFx3`` on 32 loads (109.6 ps of slew) into an ``OA211x2`` that takes
173.6 ps, and the capture flop is clocked 43.4 ps before the launch flop.
The merge select tree into the tag data SRAMs' write data, the worst class
of ``signoff-slice-4``, is not among the final stage's worst paths.

.. image:: images/slice-route-4.png
