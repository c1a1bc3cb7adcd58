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

top-route-3: routed without markers
-----------------------------------

On 10 threads, beside the slice's second sign-off run on 4, with the trunk's
18 nets at default width and double spacing (``clock_trunk_spaced``) and the
router stopped after its 8th iteration at most:

.. code-block:: text

   route: 18 trunk nets at default width and double spacing
   first pass                 22,964    39 min 58 s
   1st optimization            3,982    41 min 42 s
   2nd optimization            2,518    18 min 57 s
   3rd optimization               99     8 min 18 s
   4th (guide tiles)               6     3 min 7 s
   5th and 6th (guide tiles)       5     under 20 s each
   7th (stubborn tiles)            0     3 min 45 s
   route: 0 violations left
   [INFO ANT-0001] Found 0 pin violations.
   == 8_route: 7429 s, peak 18.1 GB, exit 0

The router printed no pin-access warning (DRT-0073 and the like) in either
run; the only warnings were one large net (DRT-0120, ``net10852``, 101 pins)
and the new rule's missing widths on M8, M9 and Pad (ODB-1003), layers the
top does not route. With the floorplan check's result (every slice pin on a
top track), this is the evidence for review item R9 on the routed top.

top-final-1: fill, extraction and GDS on the routed slice's views
-----------------------------------------------------------------

.. code-block:: text

   make -f flow/mee_top/Makefile THREADS=12 -o $PWD/build/mee_top/7_grt.odb final gds

The first try stopped at ``DPL-0050`` (no fillers for LVTN): the top's fill
list held only RVT fillers, and its LVT clock buffers need LVT fill beside
them. With LVT fillers added (1,602,833 fillers placed), the stage read the
routed slice's views, written one corner a session (insertion 308.0 ps at SS,
196.6 ps at FF, against 385.1 and 265.9 ps in the clock-tree-stage views that
the top's trunk was balanced to), and timed the top on its own extraction:

.. code-block:: text

   final, extracted ss: setup WNS -340.3 ps, TNS -173071.7 ps, hold WNS -96.3 ps
   final, extracted ff: setup WNS -1.6 ps, TNS -3.1 ps, hold WNS -93.3 ps
   == 9_final: 171 s, peak 2.8 GB, exit 0

   Startpoint: u_command_link.core_wdata[0]$_DFFE_PP_   Endpoint: u_slice0   Corner: ss   -340.3   slack (VIOLATED)
   Startpoint: u_command_link.core_key[87]$_DFFE_PP_    Endpoint: u_slice0   Corner: ss   -331.0   slack (VIOLATED)

The worst paths run from the command link's held key and write data into
slice 0, across the strip. After global routing (``top-grt-1``, early views)
the top read -234.2 ps and -65.6 ps of hold; the routed slice's views clock
the slices' flops about 77 ps earlier at SS and 69 ps at FF, which costs the
paths into the slices setup and the paths out of them hold. The top's trunk
must be balanced again to the final views, or the early views must carry the
routed slice's insertion, before the top can close.
