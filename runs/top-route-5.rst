Top rebuilt on slice-final-4's views (top-place-12 to top-final-2)
================================================================

The top built again from its floorplan on the views of ``slice-final-4``
(``runs/slice-route-4.rst``), the slice that is signed off with it, with two
changes to the top's flow made beforehand and measured on ``top-cts-4``'s
database.

Port budgets read from a reference chosen without parasitics
------------------------------------------------------------

Every port budget counts from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks when the SDC is read. The top's stages read
the SDC as they load their database, before any parasitics exist, so the
register was picked on cell delays alone. Read on ``top-grt-3``'s database
with placement parasitics:

.. code-block:: text

   chosen at load: clk,spare_115_11_flop_clk/CLK
   mean ss 651.6 ps, mean ff 416.3 ps
   clk,spare_115_11_flop_clk/CLK: ss 712.2 ps, ff 459.4 ps   (midway between early and late arrival)
   cph_line_valid[2] into u_slice2: -271.5 ps in 7_grt_paths.rpt (global routing parasitics)
                                    -143.8 ps with the SDC read again after the parasitics

Sign-off reads the SDC after the parasitics. The clock tree stage already
read the SDC again before its repair, so the top's repair was not misled,
but the global routing and final stages' reports were. Both now read the
SDC again once parasitics exist (commit ab5ae72). On the slice the same
choice lay 1.8 ps from the mean (``slice-grt-10``), and the slice's global
routing and final stages read it again too.

Port registers late against the mean
------------------------------------

``signoff-top-2`` failed port skew: 334 of 2,227 port registers more than
44.6 ps (5% of the period) from the mean at SS, the worst 93.9 ps. Measured
on ``top-cts-4`` with placement parasitics (registers reached from a data
input or reaching a data output, the clock, reset, scan and test ports left
out):

.. code-block:: text

   port registers on clk: 2223
   over +44.6: 43, under -44.6: 0
   late: 65.6 ps  g_spine[1].u_spine.g_lane[11].u_lane/entry0[31]   (ss 65.6, ff 35.4)
   late: 106.5 ps g_spine[1].u_spine.g_lane[12].u_lane/entry0[0]    (ss 106.5, ff 91.6)

Their clock paths end in a buffer that the clock tree stage adds for a group
of sinks far from their leaf (``clk_leaf_split_*``), fed from the leaf's own
net, and the leaf balance then put delay buffers in front of the leaf (and
so of the group) as well as in front of the group's own buffer:

.. code-block:: text

     8   12.5   19.8   40.9 1392.7 ^ clkbuf_5_29_0_clk/Y (BUFx16f_ASAP7_75t_L)
     1    0.5   11.2   30.2 1422.9 ^ clk_leaf_delay_358/Y (BUFx4_ASAP7_75t_L)
     1    0.5   11.1   23.0 1445.9 ^ clk_leaf_delay_359/Y (BUFx4_ASAP7_75t_L)
     1    1.7   13.9   24.7 1470.6 ^ clk_leaf_delay_714/Y (BUFx4_ASAP7_75t_L)
     5   30.1   22.3   24.6 1495.2 ^ clkbuf_leaf_81_clk/Y (BUFx16f_ASAP7_75t_L)
     1    0.5   11.3   31.2 1526.5 ^ clk_leaf_delay_360/Y (BUFx4_ASAP7_75t_L)
    14    7.0   29.1   32.8 1559.3 ^ clk_leaf_split_71/Y (BUFx4_ASAP7_75t_L)
                29.1    0.2 1559.5 ^ g_spine[1].u_spine.g_lane[11].u_lane/entry0[31]$_DFFE_PP_/CLK

Two fixes were tried on the same placed and scanned database:

- Feeding each split group's buffer from the net that feeds its leaf, so
  that it is a leaf of its own (whole clock tree stage, scratch, stopped
  after the tree was balanced): the spread widened, and the change was
  left out.

  .. code-block:: text

     top-cts-4          clk ss: flops from 573.0 to 778.0 ps (1% to 99%: 637.0 to 708.9), mean 651.6 ps
     split as siblings  clk ss: flops from 573.5 to 835.8 ps (1% to 99%: 628.9 to 706.5), mean 651.6 ps
     top-cts-4          clk ff: flops from 362.4 to 525.7 ps (1% to 99%: 400.8 to 453.7), mean 416.3 ps
     split as siblings  clk ff: flops from 363.1 to 577.8 ps (1% to 99%: 400.0 to 483.1), mean 417.9 ps

- Moving each port register 30 ps or more from the mean at either corner
  onto the nearest leaf within 40 um whose flops lie within 12 ps of the
  mean at both corners, six at most to a leaf (on ``top-cts-4``'s database,
  after the tree):

  .. code-block:: text

     cts: port registers before the move: 43 over 44.6 ps from the mean, worst 106.6 ps
     cts: 64 port registers moved to leaves near the mean
     cts: port registers after the move: 0 over 44.6 ps from the mean, worst 29.9 ps

  This step is in the clock tree stage from commit 3a48ecc, after the
  slices are balanced and before timing repair.

Clock tree (top-cts-5) and global routing (top-grt-4)
-----------------------------------------------------

.. code-block:: text

   cts: port registers before the move: 20 over 44.6 ps from the mean, worst 61.9 ps
   cts: 48 port registers moved to leaves near the mean
   cts: port registers after the move: 0 over 44.6 ps from the mean, worst 27.3 ps
   clk ss: flops from 574.8 to 725.6 ps (1% to 99%: 632.8 to 677.7), mean 648.4 ps, spread 150.8 ps
   clk ff: flops from 365.6 to 474.7 ps (1% to 99%: 399.1 to 450.9), mean 415.5 ps, spread 109.1 ps
   after the tree ss: setup WNS -203.6 ps, TNS -97877.1 ps, hold WNS -32.8 ps
   after repair ss: setup WNS -109.0 ps, TNS -46931.5 ps, hold WNS 0.0 ps
   after repair ff: worst setup slack 106.2 ps, worst hold slack 9.7 ps
   == 7_grt: 575 s, peak 3.9 GB, exit 0
   global route ss: setup WNS -240.5 ps, TNS -310251.7 ps, hold WNS -23.1 ps
   global route ff: worst setup slack 41.0 ps, worst hold slack -87.3 ps

The middle 98% of the flops now lie within 45 ps at SS (72 ps in
``top-cts-4``), and setup after the tree's repair reads -109.0 ps against
-157.6. On the global routes the register tree runs late against the slices
that the clock tree stage balanced it to, which its M5 wire estimate for
clock nets does not show:

.. code-block:: text

   placement estimate   clk ss mean 648.4 ps; slices ss offsets 9.8, 8.7, 7.3, 6.0 ps (at the clock tree stage)
   global routing       clk ss: flops from 589.2 to 802.7 ps (1% to 99%: 654.1 to 757.9), mean 699.5 ps
                        slices ss: offsets -34.8, -46.8, -45.4, -51.3 ps
                        clk ff mean 456.8 ps; slices ff: offsets -38.8, -49.4, -47.0, -52.9 ps

The FF hold miss of -87.3 ps is the class that ``signoff-top-2`` failed on
(the spine's landing registers from the slices' return data): a leaf of the
register tree whose input wire from its branch buffer takes 153.5 ps at FF
on the global routes. A trial on this database, one ``BUFx4`` in front of
each slice's clock pin until the slices lay within 15 ps of the mean at SS,
then incremental global routing:

.. code-block:: text

   slices ss: offsets 1.1, -11.4, -10.0, -15.4 ps; slices ff: offsets -19.4, -30.2, -27.8, -33.3 ps
   worst slack max -235.9, worst slack min -68.7, tns max -323298.8

That takes hold from -87.3 to -68.7 ps; it is not in the flow. The cause,
clock wires slower on the routes than the clock tree stage's estimate, is
left for the next build, with the top's hold to be closed by an ECO on the
routed database.

Detailed route (top-route-5) and final stage (top-final-2)
----------------------------------------------------------

The route ran on 14 threads once the slice's sign-off had ended:

.. code-block:: text

   make -f flow/mee_top/Makefile THREADS=14 gds image
   [INFO DRT-0199]   Number of violations = 21899.
   [INFO DRT-0199]   Number of violations = 4245.
   [INFO DRT-0199]   Number of violations = 2698.
   [INFO DRT-0199]   Number of violations = 173.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   == 8_route: 5585 s, peak 19.2 GB, exit 0
   == 9_final: 241 s, peak 3.2 GB, exit 0
   final, extracted ss: setup WNS -260.7 ps, TNS -386356.0 ps, hold WNS -13.6 ps
   final, extracted ff: worst setup slack 59.8 ps, worst hold slack -52.9 ps
   == 10_gds: 57 s   (the slices' GDS of slice-final-4 inside)

Stage times on this build: floorplan 9 s, power grid 235 s, spares 3 s,
placement 551 s, scan 95 s, clock tree 2,099 s (6 threads), global routing
575 s, detailed routing 5,585 s (14 threads), final 241 s, GDS 57 s: 2 h 36
min from the floorplan to the GDS.

The route converged to no marker after its 5th optimization pass (the first
top took 2 h 4 min on 10 threads). The final stage reads the constraints
again after the extracted parasitics (commit ab5ae72), as sign-off does. Its
worst setup is now inside the top: the landing buffers' ``read_pointer``
into the spine lanes' entry registers, the select trees that
``signoff-top-2`` already named (-260.7 ps, 5 of the 5 worst paths), where
the clock tree stage's repair had reached -109.0 ps on placement estimates
and global routing had no repair. Hold at FF reads -52.9 ps, on scan paths
from spare flops into the landing registers and a path into ``cfg_tag_base``,
against -87.3 ps on the global routes; no top sign-off has run on this
build, so these are the flow's figures only.

The routed top, drawn from its GDS with the slices' GDS inside
(``flow/common/layout_image.py``):

.. image:: images/top-route-5.png

Own checks on top-final-2
-------------------------

.. code-block:: text

   top_channels: PASS, widest 6.480 um
   slvt_share top: PASS, 0.00 % of 57064 cells (limit 25 %)
   spares top: PASS, 3.18 % of cell area in 144 groups
   top_ir: 36488 instances loaded, 348.79 mW in all, 80.99 mW in each of 4 slices
   top_ir: PASS, VDD 0.418 %, VSS 0.351 % against at most 1.0 %
   xprop_top: PASS 9 control outputs known in 432 clk cycles after reset

``top_ir`` loads each slice with ``signoff-slice-6``'s power along its
stripes, and the top's cells by name from ``signoff-top-2``'s power run of
``top-final-1`` (the power of ``top-final-2`` has not been run); it passes
with the M7 straps at 4.32 um where ``top-final-1`` read 1.358% and 1.082%.

The sign-off IR group alone on top-final-2
------------------------------------------

``signoff run signoff/mee_top.toml -j 4 --only ir --out <own folder>`` (26 min),
the ``tool:`` row tried again on the new grid:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1577 s
           fail drop/VDD: 4.1866 % (at most 1), 29.3 mV at u_slice3 (966.744, 93.168)
           fail drop/VSS: 5.9173 % (at most 1), 41.4 mV at u_slice3 (966.744, 93.104)

Against 7.32% and 11.83% on ``top-final-1``; the worst node is again a
slice's centre, where the command loads each of the slice's M6 stripes at
one point, so the row stays a ``tool:`` row with ``top_ir`` standing in.
