top-grt-9: the top with the held-line credit, to global routing
================================================================

The RTL of 6c468db (``return-credit.rst``) laid out from synthesis on the
clock-tree views of the slice with the new ``ret_held_credit`` pin, while
that slice was built from the committed files beside it on 8 threads. The
flow files are those of 6c468db.

.. code-block:: sh

   make -C flow/mee_slice THREADS=8 early-views
   make -f flow/mee_top/Makefile THREADS=6 grt          # once the slice's views were written

Stage times on 6 threads, beside the slice's global and detailed routes on
8 threads and the function groups of both levels:

.. code-block:: text

   2_floorplan 5 s, 3_pdn 129 s, 3_spares 1 s, 4_place 478 s, 5_scan 53 s,
   6_cts 950 s (peak 1.7 GB), 7_grt 1,711 s (peak 5.1 GB)

Results
-------

.. code-block:: text

   cts: port registers after the move: 0 over 44.6 ps from the mean, worst 27.7 ps
   after repair ss: setup WNS -115.2 ps, TNS -2107.7 ps, hold WNS 0.0 ps
   after repair ff: worst setup slack 115.0 ps, worst hold slack 10.0 ps
   global route ss: worst setup slack -249.9 ps, worst hold slack -10.2 ps
   balanced ss: worst setup slack -192.9 ps, worst hold slack 3.6 ps
   hold repaired ss: worst setup slack -181.5 ps, worst hold slack 22.3 ps
   grt: 3497 threshold-voltage swaps, R 64995 L 2164 SL 4688
   after the swaps ss: setup WNS -2685.4 ps, TNS -65746.8 ps, hold WNS -9.0 ps
   after the swaps ff: setup WNS -1987.9 ps, TNS -47379.5 ps, hold WNS -24.4 ps

The stage's figure after the swaps is not that of its database. The same
stage printed STA-1551 ("'u_slice0/scan_en' is not a valid endpoint") for the
2 ns bound on the slices' ``scan_en`` pins, and the swap rounds' worst moved
from -2,121.1 to -117.4 and back to -2,685.4 ps with no swap in the last
round. ``7_grt.odb`` read again with the functional constraints, propagated
clocks and global-route parasitics gives, at SS:

.. code-block:: text

   scan_en free (as the repair stages time it):
     path delay  scan_en -> u_slice3/scan_en           -212.0 ps   (2,788.0 ps bound)
     clk         cph_line_valid[2] -> u_slice2           -123.8 ps
     tns max -3,896.1 ps
   scan_en held at 0: worst cph_line_valid[2] -> u_slice2 -123.8 ps

So the figures to compare are -123.8 ps on the input ports and the known
``scan_en`` budget into the slices, which the ECO fix stage's port buffer
mended on ``top-final-6``. The cause of the stage's own figure was not
traced.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-grt-8`` (RTL of 7c127cd)
     - ``top-grt-9`` (RTL of 6c468db)
   * - after the tree's repair, SS setup
     - -116.3 ps / -93.3 ns
     - -115.2 ps / -2.11 ns
   * - global route, SS setup
     - -244.4 ps
     - -249.9 ps
   * - after the swaps, SS setup, database read again
     - -95.9 ps (stage figure)
     - -123.8 ps on the clock group, -212.0 ps on the ``scan_en`` bound
   * - after the swaps, FF hold
     - -43.9 ps
     - -24.4 ps
   * - overflow
     - none (17.77%, 1,029,736 um)
     - none (17.75%, 1,033,202 um)
   * - standard cells
     - 62,112, 7,855.9 um2
     - 66,874, 9,089.4 um2

The held entries add 2,080 flip-flops and a third input to each 512-bit
grant select, which with their hold buffers accounts for most of the 1,233
um2. The worst clock-group paths are those of every earlier top, the input
ports into the slices' pins (``cph_line_valid[2]``, ``rd_valid[2]`` and
``tag_ready[2]`` into slice 2): the 400 ps input delay counts from 842.8 ps
of clock latency, slice 2's ``clk`` pin is reached at 426.0 ps in the next
cycle, and its clock-tree view asks 142.8 ps of setup.

.. image:: images/top-grt-9.png

The picture is the placement of ``7_grt.odb`` (``flow/common/placement_image.py``):
the two spines are the dense blocks of the strip above slices 0 and 1 and
above slices 2 and 3. The slices are not drawn.

top-route-8: the detailed route
-------------------------------

``make -f flow/mee_top/Makefile THREADS=7 route``, on the clock-tree views of
``slice-final-9``, from 08:49 beside the slice's final stages and sign-off and
the bench and review runs: 4,597 s, peak 21.2 GB (the router's own figure
21.7 GB). The route ended with 0 violations after the iteration that took
the last 7, on 907,012 um of wire (M2 212,056, M3 207,781, M4 256,117, M5
82,582, M6 148,303, M7 170 um), with the 18 clock trunk nets at default width
and double spacing.

The later stages take the routed database with ``-o`` on ``8_route.odb``,
because the views then change from the slice's clock-tree views to those of
the routed ``slice-final-9``, whose abstract has the same shape:

.. code-block:: sh

   make -f flow/mee_top/Makefile THREADS=8 -o $PWD/build/mee_top/8_route.odb eco-route eco eco-fix final gds image

top-eco-route-6: the repair stage, stopped in its detailed route
----------------------------------------------------------------

``8_route_extract`` (71 s) extracted ``top-route-8``, and ``8_eco_route``
repaired it on those parasitics with the views of the routed
``slice-final-9``, on 8 threads from 10:03:

.. code-block:: text

   before the repair ss: worst setup slack -84.1 ps, worst hold slack -6.8 ps
   before the repair ff: worst setup slack 119.5 ps, worst hold slack -19.9 ps
   before the repair: 83 pins over the slew limit, 0 over the capacitance limit
   port registers before the repair: 1 over 44.6 ps from the mean, worst 46.5 ps
   eco_route: 2 clock nets moved up their branch, 2 delayed, 16 idle clock buffers removed
   eco_route: 1464 nets changed
   after the repair ss: worst setup slack -84.3 ps, worst hold slack 19.8 ps
   after the repair ff: worst setup slack 118.9 ps, worst hold slack 2.7 ps
   after the repair: 0 pins over the slew limit, 0 over the capacitance limit
   port registers after the repair: 0 over 44.6 ps from the mean, worst -30.0 ps
   eco_route: wires dropped on 76084 nets

The stage then routed the whole top again from the guides. It was stopped
in the first iterations of that route (20,164 violations at 30% of the
first pass), because the slice's ECO fix stage (``slice-eco-fix-1.rst``)
needed the memory: a first try of that stage beside this route was killed
by the kernel at 28.6 GB of its own. The swap, ECO fix and final stages of
this top were not run.
