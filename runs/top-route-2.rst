top-route-2 and top-route-3: the top's detailed routing
========================================================

Both runs route the globally routed top of ``top-grt-1`` (scripts of commit
``14bbbc3`` up to global routing) in detail on M2 to M7:

.. code-block:: text

   make -f flow/mee_top/Makefile THREADS=<n> -o $PWD/build/mee_top/7_grt.odb route

top-route-2: stopped in its 16th iteration
------------------------------------------

On 6 threads, beside the slice's sign-off and a scratch clock-tree trial,
with the trunk's non-default rule of double width and spacing on M4 to M7.
The markers after each pass, with the time each pass took:

.. code-block:: text

   first pass                 23,740    49 min 56 s
   1st optimization            4,070    62 min 38 s
   2nd optimization            2,694    25 min 42 s
   3rd optimization              170    11 min 10 s
   4th optimization               46     2 min 52 s
   5th to 7th (guide tiles)       30     under 30 s each
   8th (stubborn tiles)           24     8 min 16 s
   11th (stubborn tiles)          21     7 min 49 s
   12th to 15th                   21     7 min 19 s for each stubborn pass

Peak memory 17.9 GB. No pin-access warning was printed. All 21 markers left
from the 11th iteration on were Rect Only, on the trunk nets, at the points
where the double-width trunk meets the slices' clock pins and its own
buffers:

.. code-block:: text

   violation type: Rect Only   srcs: net:clk_trunk_slice1_1_net   bbox = (405.7920, 185.8680) - (405.8160, 185.9160) on Layer M5
   violation type: Rect Only   srcs: net:clk_trunk_west_3_net     bbox = (336.6570, 188.4960) - (336.6810, 188.5320) on Layer M4
   violation type: Rect Only   srcs: net:clk_trunk_slice3_0_net   bbox = (958.7970, 188.9760) - (958.8280, 189.0000) on Layer M4
   ... 7 places, 3 markers each (M4 and M5)

The router repeated them unchanged for five iterations at about 8 minutes
each and would have gone on to its 64th, so the run was stopped. The route
stage now gives the trunk nets a rule of default width and double spacing
before detailed routing, and stops the router after its 8th iteration.
