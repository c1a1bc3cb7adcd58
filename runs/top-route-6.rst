top-grt-5 to top-final-3: SLVT, the clock trees balanced on the global routes, hold repaired there, swaps after the route
==========================================================================================================================

``signoff-top-3`` failed the top (``top-final-2``) on setup (-260.7 ps at SS),
hold (-52.9 ps at FF), 274 slew pins, 14 ``scan_out`` ports without a buffer
and port skew. The STA trial ``top-eco-2`` had shown that SLVT swaps alone
take SS setup to -89.5 ps. The top flow now (commit ``510d5f2``):

- reads the SLVT cells from the scan stage on, so that the tree stage's
  repair can use them; LVT stays reserved for the clock trees;
- balances the clock trees again on the global routes: early leaves get LVT
  BUFx4 ahead of their leaf buffer, as in the tree stage, and the slices are
  brought within 15 ps of the flops' mean, each edit inside an incremental
  global route;
- repairs slew, capacitance and hold on the global routes, with ``scan_en``
  free, and swaps setup paths to SLVT (no route changes);
- puts a buffer back at each output port that logic drives directly, after
  the tree stage's and the global route's repairs;
- swaps threshold voltages on the extracted routed top in a new ECO stage
  (``eco_extract.tcl``, ``eco.tcl``), and fills with SLVT filler too.

top-grt-5: trials on top-cts-5's database
-----------------------------------------

Two runs of the new ``grt.tcl`` in a scratch folder on ``top-final-2``'s
clock tree database (4 and then 2 threads, beside the slice's routes):

.. code-block:: text

   global route ss: setup WNS -240.5 ps, TNS -310251.7 ps, hold WNS -23.1 ps
   global route ff: worst setup slack 41.0 ps, worst hold slack -87.3 ps
   slices ss: pins at 363.9, 351.9, 353.3, 347.4 ps, insertion 300.9 ps, offsets -34.8, -46.8, -45.4, -51.3 ps
   grt: leaf pass 0, target 735.4 ps, leaves from 650.9 ps, 332 early
   ...
   grt: 643 buffers ahead of early leaves
   grt: 6 buffers for the slices' balance
   balanced ss: worst setup slack -207.9 ps, worst hold slack -24.7 ps
   balanced ff: worst setup slack 38.8 ps, worst hold slack -45.9 ps
   [ERROR EST-0104] inconsistent parasitics state

The balance alone took FF hold from -87.3 to -45.9 ps and SS setup from
-240.5 to -207.9 ps. Both runs then stopped on EST-0104 in the repair: the
first with ``repair_design`` inside the incremental global route, the second
with it outside, as ORFS's global route step runs it. The estimator keeps a
list of the nets edited since its last estimate; the placement estimate
clears it and the global routing estimate does not, so after any edit of the
database the resizer refused to start. ``grt.tcl`` now runs a placement
estimate before each global routing estimate.

The build: top-place-13 to top-grt-6
------------------------------------

``make -f flow/mee_top/Makefile THREADS=4 grt`` on ``slice-final-5``'s views
(the slice's buffering stage was routing beside it). Stage times:
placement 711 s, scan 110 s, clock tree 1,917 s, global route 3,949 s (the
grt stage of the first try was stopped once the trial had shown EST-0104,
and run again). The placement stage's log was overwritten by a rerun that
was stopped at once (below); its database is the one of 05:06.

.. code-block:: text

   scan ss: setup WNS -56.1 ps, TNS -9828.2 ps, hold WNS 0.0 ps
   cts: 861 buffers ahead of early leaves
   cts: 13 buffers added at the register tree root, 0 at the trunk root
   cts: port registers after the move: 0 over 44.6 ps from the mean, worst 30.9 ps
   cts: 14 output ports buffered again
   after the tree ss: setup WNS -230.4 ps, TNS -108118.8 ps, hold WNS -58.4 ps
   after repair ss: setup WNS -87.8 ps, TNS -3878.2 ps, hold WNS 0.0 ps
   after repair ff: worst setup slack 107.8 ps, worst hold slack 10.0 ps

With SLVT, the tree stage's repair ends at -87.8 ps (TNS -3.9 ns) against
-109.0 ps (-46.9 ns) in ``top-cts-5``. On the global routes:

.. code-block:: text

   global route ss: setup WNS -243.8 ps, TNS -60721.2 ps, hold WNS -14.9 ps
   global route ff: worst setup slack 56.6 ps, worst hold slack -79.8 ps
   clk ss: flops from 595.3 to 787.5 ps (1% to 99%: 651.1 to 745.9), mean 687.7 ps, spread 192.1 ps
   slices ss: ... offsets -24.5, -24.2, -42.7, -39.4 ps
   grt: 579 buffers ahead of early leaves
   grt: 8 buffers for the slices' balance
   balanced ss: setup WNS -222.5 ps, TNS -76078.5 ps, hold WNS -5.0 ps
   balanced ff: worst setup slack 69.8 ps, worst hold slack -37.6 ps
   clk ss: flops from 614.2 to 834.9 ps (1% to 99%: 711.5 to 789.0), mean 746.5 ps, spread 220.6 ps
   slices ss: ... offsets 12.4, 12.2, -6.2, -2.2 ps
   [INFO RSZ-0038] Inserted 117 buffers in 78 nets.
   [INFO RSZ-0046] Found 1556 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   grt: 0 output ports buffered again
   hold repaired ss: setup WNS -222.5 ps, TNS -71949.5 ps, hold WNS 0.0 ps
   hold repaired ff: worst setup slack 69.8 ps, worst hold slack -7.4 ps
   vt_swap max round 1: 400 paths, 1397 swaps, worst -1236.9 ps
   vt_swap max round 3: 54 paths, 66 swaps, worst -167.3 ps
   vt_swap max round 4: 37 paths, 0 swaps, worst -1203.9 ps
   grt: 2585 threshold-voltage swaps, R 58638 L 2062 SL 3755
   after the swaps ss: setup WNS -1203.9 ps, TNS -272930.5 ps, hold WNS -3.3 ps
   after the swaps ff: setup WNS -720.8 ps, TNS -161716.6 ps, hold WNS -17.9 ps

The figures after the swaps are not the layout's: the same session's worst
slack jumped after the swaps on global routing parasitics, as it did after
thousands of swaps in ``top-eco-2``. A fresh session on the saved database
(``estimate_parasitics`` from the stored guides, the constraints read
again, ``scan_en`` free) reads:

.. code-block:: text

   fresh grt ss: setup WNS -173.2 ps, TNS -4218.2 ps, hold WNS 0.0 ps
   fresh grt ff: worst setup slack 75.5 ps, worst hold slack -7.4 ps
   u_slice3/key_valid (mee_slice)       1152.9 1326.1 -173.2 (VIOLATED)
   u_slice3/rst_n (mee_slice)            974.3 1103.3 -128.9 (VIOLATED)
   u_slice2/cph_line_valid (mee_slice)  1129.2 1220.6  -91.4 (VIOLATED)
   g_spine[1].u_spine.g_landing[0].u_landing.entry_data[0][462]$_DFFE_PP_/D ... -7.4 (VIOLATED)   ff hold

Against ``top-grt-4``: setup -173.2 ps (TNS -4.2 ns) for -240.5 ps
(-310.3 ns), FF hold -7.4 ps for -87.3 ps, no overflow on any layer. The
spine's select trees no longer hold the worst paths; the worst are now the
top's paths into the slices' ``key_valid``, ``rst_n`` and
``cph_line_valid`` ports, which need buffering or sizing that swaps cannot
give. The swap loop's choice of paths and its hold guard read the same
session's timing, whose worst slack was wrong; the fresh session's hold at
FF is the same -7.4 ps as before the swaps. Leaf balancing on the routes
narrows the middle 98% of the register tree's arrivals only a little (from
94.8 to 77.5 ps) while raising its mean by 59 ps.

The stamps
----------

While the top's global route ran, the slice's views changed
(``slice-final-6``). A ``make ... route`` then began the placement again,
since its stamp reads the slice's SS view; it was stopped at once, and the
route started with ``-o`` on the placement, scan, tree and global route
databases. So the top from placement to global routing was built on
``slice-final-5``'s views, and its route, ECO and final stages read
``slice-final-6``'s; their stamps now name the new views for the earlier
stages too. The abstract LEF is the same in both.

The detailed route (``top-route-6``) started at 07:12 on 10 threads, with
``make -f flow/mee_top/Makefile THREADS=10 -o .../4_place.odb -o .../5_scan.odb
-o .../6_cts.odb -o .../7_grt.odb route``.
It converged to no marker (per pass, the violations that each optimization pass left):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24689, 4901, 3320, 134, 13, 1, 1, 0
   [INFO DRT-0267] cpu time = 15:24:13, elapsed time = 01:48:14, memory = 13742.27 (MB), peak = 17457.74 (MB)
   route: 0 violations left
   == 8_route: 6910 s, peak 17.0 GB, exit 0

top-eco-3, top-final-3 and their timing
---------------------------------------

``make -f flow/mee_top/Makefile THREADS=8 -o ... -o .../8_route.odb gds image``
(extraction 78 s, swaps 549 s, final 255 s):

.. code-block:: text

   before the ECO ss: setup WNS -117.0 ps, TNS -23332.6 ps, hold WNS -20.1 ps
   before the ECO ff: worst setup slack 94.7 ps, worst hold slack -51.2 ps
   before the ECO: 92 pins over the slew limit, R 58638 L 2062 SL 3755
   after 2251 swaps ss: setup WNS -117.0 ps, TNS -994.4 ps, hold WNS -20.1 ps
   after 2251 swaps ff: worst setup slack 97.2 ps, worst hold slack -46.5 ps
   after 2251 swaps: 43 pins over the slew limit, R 56439 L 2062 SL 5954
   final, extracted ss: setup WNS -117.0 ps, TNS -994.4 ps, hold WNS -20.1 ps
   final, extracted ff: worst setup slack 97.2 ps, worst hold slack -46.5 ps

``signoff-top-4``: ``signoff run signoff/mee_top.toml -j 8 --only
parasitics,slack,electrical,corners --out build/signoff/top4_timing`` on
``top-final-3`` with ``slice-final-6``'s views (1,417 s). SIGNOFF PARTIAL:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 9 pins over; worst wire23513/A 0.3977 ns; FF: 42 pins over
   OPEN  slack        29 of 36 items passed
         setup/func/SS: -0.11705 ns, u_key_loader.key_valid[3]/QN to u_slice3/key_valid; 31 of 20616 endpoints miss, by 0.9623 ns in all
         hold/func/SS: -0.020131 ns (4 endpoints); TT -0.029841 ns (20); FF -0.046469 ns (104, 0.9341 ns in all), walk_count into the policy table's address
   PASS  corners      11 of 11 items passed

Capacitance and the port buffers now pass; setup at TT and FF, and output
setup and hold, pass. Against ``signoff-top-3``: setup -117.0 ps over 31
endpoints for -260.7 ps over 3,176; FF hold -46.5 ps over 104 for -52.9 over
843; 9 slew pins at SS for 274; SLVT 5,954 cells. The worst setup paths now
run from the top's registers into slice 3's ports (``key_valid``,
``core_key``, its reset stage), which want buffering or sizing on the routes;
the FF hold misses are the policy table's address and write data and some
spare-flop scan paths, which appeared between the global and the detailed
route (-7.4 ps estimated on the global routes). Clocks, IR drop, DRC, LVS and
the other groups have not run on ``top-final-3``.

Flat timing on ``top-final-3`` with ``slice-final-6`` (``FLAT_OUT=build/flat6
scripts/flat_timing/run.sh``): SS func setup -271.9 ps (3,623 violators,
-154.0 ns), hold -20.1 ps (12); FF func setup +63.6 ps, hold -46.5 ps (2,271,
-27.4 ns), across the slice boundary -29.0 ps; shift the same hold, setup
met. Flat setup at SS is much worse than the top's view-based -117.0 ps.

.. image:: images/top-final-3.png
