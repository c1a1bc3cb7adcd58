Runs
====

Each run that decided something has a record beside this table. Timing is
setup slack at the SS corner in ``func`` mode with 27 ps of uncertainty and 5%
derates (10% on the typical-only SRAM views), and hold slack at the FF corner.
Up to placement the clocks are ideal and the parasitics estimated from
placement, and from the clock tree on the clocks are propagated, with
parasitics estimated from placement or global routing until extraction. The
SRAM views are typical only, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``slice-synth-1``
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,258 (76,645 cells)
   * - ``slice-place-1``
     - slice
     - global placement (detailed placement failed)
     - -295
     - -288,598
     - not run
     - not run
     - not run
     - 21,670 with macros
   * - ``slice-place-2``
     - slice
     - detailed placement
     - -2.8
     - -13.1
     - not run
     - not run
     - not run
     - 22,344 with macros
   * - ``top-place-1``
     - top
     - detailed placement, temporary slice view
     - -232.1
     - -165,600
     - -8.8
     - not run
     - not run
     - 
   * - ``top-place-2``
     - top
     - detailed placement, temporary slice view
     - -161.6
     - -129,600
     - -8.8
     - not run
     - not run
     - 
   * - ``top-place-3``
     - top
     - detailed placement, temporary slice view
     - -210.9
     - -166,500
     - -8.8
     - not run
     - not run
     - 
   * - ``top-place-4``
     - top
     - detailed placement
     - -328.1
     - -455,200
     - 
     - not run
     - not run
     - 
   * - ``top-place-5``
     - top
     - detailed placement
     - -115.7
     - -68,900
     - 
     - not run
     - not run
     - 
   * - ``top-place-6``
     - top
     - detailed placement
     - -153.8
     - -243,000
     - 
     - not run
     - not run
     - 
   * - ``top-place-7``
     - top
     - detailed placement
     - -20.2
     - -208
     - 
     - not run
     - not run
     - 35,936 cells of its own
   * - ``slice-cts-1``
     - slice
     - clock tree, setup repair stopped
     - -36 to -67
     - 
     - not run
     - not run
     - not run
     - 
   * - ``slice-cts-2``
     - slice
     - clock tree, repair at SS and FF
     - -3.0
     - -8.2
     - +4.0
     - not run
     - not run
     - 22,864 with macros (49.79%)
   * - ``slice-grt-1``
     - slice
     - global routing, repair
     - -129.9
     - -892.9
     - +4.0
     - 0
     - not run
     - 22,976 with macros (50.04%)
   * - ``slice-route-1``
     - slice
     - detailed routing
     - see ``slice-final-1``
     - 
     - 
     - 
     - 2
     - 
   * - ``top-place-8``
     - top
     - detailed placement with spares, scratch folder
     - -40.7
     - -539
     - +53.4
     - not run
     - not run
     - 957 spare cells
   * - ``signoff-slice-1``
     - slice
     - full sign-off of ``slice-final-1``
     - -149.6
     - -1,709
     - -1.2 (func), -32.8 (shift)
     - 
     - see ``signoff.rst``
     - 
   * - ``slice-place-3``
     - slice
     - detailed placement, frozen outline 265.68 x 177.12 um
     - -8.6
     - -24.3
     - not run
     - not run
     - not run
     - 22,196 with macros (47.17%)
   * - ``slice-cts-3``
     - slice
     - clock tree, repair at SS and FF
     - -0.5
     - -0.8
     - -7.9 (SI pins, func)
     - not run
     - not run
     - 22,725 with macros (48.29%)
   * - ``slice-grt-2``
     - slice
     - global routing, stopped in the 54th extra iteration
     - -734.6 (diagnostic, 15 iterations)
     - 
     - 
     - 47 to 910 (diagnostics)
     - not run
     - 
   * - ``slice-grt-3``
     - slice
     - global routing, repair
     - -52.4
     - -12,978.8
     - +6.5
     - 0
     - not run
     - 22,877 with macros (48.61%)
   * - ``top-place-9``
     - top
     - detailed placement, new slice outline and abstract
     - -41.0
     - -907
     - 
     - not run
     - not run
     - 131 spare groups (3.52%)
   * - ``top-cts-2``
     - top
     - slice trunk, clock tree, repair at SS and FF
     - -165.1
     - -9,444
     - +6.7
     - not run
     - not run
     - 
   * - ``top-grt-1``
     - top
     - global routing
     - -234.2
     - -136,581
     - -65.6
     - 0
     - not run
     - 
   * - ``top-route-1``
     - top
     - detailed routing, stopped in its second pass
     - 
     - 
     - 
     - 
     - 23,740 after the first pass
     - 
   * - ``slice-route-2``
     - slice
     - detailed routing
     - see ``slice-final-2``
     - 
     - 
     - 
     - 2
     - 
   * - ``slice-final-2``
     - slice
     - fill, extraction, GDS (flow's own timing)
     - -58.4
     - -6,066
     - -10.5
     - 
     - 2
     - 48.61% (own check)
   * - ``signoff-slice-2``
     - slice
     - full sign-off of ``slice-final-2`` (``signoff-slice-2.rst``)
     - -58.4
     - -8,517
     - -10.5 (func), -21.8 (shift)
     - 
     - 2 (routing); deck clean
     - 12,004.5 (48.61%)
   * - ``slice-cts-4``
     - slice
     - clock tree with a tag data SRAM branch, scratch folder
     - +1.1
     - 0
     - -7.9 (spare SI pin, func)
     - not run
     - not run
     - 48.29%
   * - ``slice-grt-4``
     - slice
     - global routing, repair, scratch folder (``slice-grt-4.rst``)
     - -62.4
     - -19,609.5
     - +8.3
     - 0
     - not run
     - 48.56%
   * - ``signoff-slice-3``
     - slice
     - full sign-off of ``slice-final-2`` again, pending list corrected
     - -58.4
     - -8,517
     - -10.5 (func), -21.8 (shift)
     - 
     - 2 (routing); deck clean
     - SIGNOFF OPEN
   * - ``top-route-2``
     - top
     - detailed routing, stopped in its 16th iteration (``top-route-2.rst``)
     - 
     - 
     - 
     - 
     - 21 Rect Only on the trunk
     - 
   * - ``top-route-3``
     - top
     - detailed routing, trunk at default width (``top-route-2.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ``top-final-1``
     - top
     - fill, extraction, GDS on the routed slice's views (flow's own timing)
     - -340.3
     - -173,072
     - -96.3 (SS), -93.3 (FF)
     - 
     - 0
     - 
   * - ``signoff-top-1``
     - top
     - partial sign-off of ``top-final-1`` (``signoff-top-1.rst``)
     - no verdict
     - 
     - no verdict
     - 
     - no verdict
     - size, placement pass
   * - ``signoff-top-2``
     - top
     - full sign-off of ``top-final-1`` (``signoff-top-2.rst``)
     - -340.3
     - -172,700
     - -96.3 (SS), -93.3 (FF)
     - 
     - drc 0 (533 windows)
     - LVS 4 shorts (slice spare outputs)
   * - ``top-eco-1``
     - top
     - trunk balance and repair on the routed top, stopped in detailed routing (``top-eco-1.rst``)
     - -229.6 before routing
     - -23,650 before routing
     - clean before routing
     - 
     - 1,281,455 markers at 50% of the first pass
     - 
   * - ``slice-eco-1``
     - slice
     - repair on the extracted routed slice, stopped in detailed routing (``slice-eco-1.rst``)
     - +0.1 before routing
     - 0 before routing
     - +5.0 before routing
     - 
     - 3,126,281 markers at 80% of the first pass
     - 
   * - ``slice-eco-2``
     - slice
     - the same, every net routed from its guides; stopped in the 3rd optimization pass (``slice-eco-1.rst``)
     - +0.1 before routing
     - 0 before routing
     - +5.0 before routing
     - 
     - 2,970 markers after the 2nd optimization pass
     - 
   * - ``slice-eco-3``
     - slice
     - the same, run to the end and extracted; not in the chain (``slice-eco-1.rst``)
     - -330.7
     - -10,696.6
     - -19.0
     - 
     - 2 (M4 spacing at SRAM pins)
     - 
   * - ``top-place-10``
     - top
     - placement with the south buffer strip and 100 um wires (``top-route-4.rst``)
     - -27.6
     - -259.3
     - +53.7 (ideal clocks)
     - 
     - 
     - 
   * - ``top-cts-3``
     - top
     - clock tree with smaller clusters and balanced leaves, repair (``top-route-4.rst``)
     - -157.6
     - -31,459.4
     - 0.0
     - 
     - 
     - 7,513.7 standard cells
   * - ``top-grt-2``
     - top
     - global route of ``top-cts-3`` (``top-route-4.rst``)
     - -255.1 (estimate)
     - -293,469.5 (estimate)
     - -75.5 (estimate)
     - 0 on every layer
     - 
     - 
   * - ``slice-eco-4``
     - slice
     - the same after a fresh global route of the whole slice; not in the chain (``slice-eco-1.rst``)
     - -210.4
     - -14,497.6
     - -16.7
     - 
     - 2 (M4 spacing at SRAM pins)
     - 
   * - ``top-route-4``
     - top
     - detailed route of ``top-grt-2``, stopped after its 1st optimization pass (``top-route-4.rst``)
     - 
     - 
     - 
     - 
     - 4,301 markers after the 1st optimization pass
     - 
   * - ``top-place-11``
     - top
     - placement of ``top-place-10``'s flow on the M7 straps at 4.32 um (``top-route-4.rst``)
     - -27.6
     - -259.3
     - 
     - 
     - 
     - 
   * - ``top-cts-4``
     - top
     - clock tree and repair, equal to ``top-cts-3`` (``top-route-4.rst``)
     - -157.6
     - -31,459.4
     - 0.0
     - 
     - 
     - 
   * - ``top-grt-3``
     - top
     - global route of ``top-cts-4`` (``top-route-4.rst``); not routed further
     - -271.5 (estimate)
     - -318,462.6 (estimate)
     - -94.4 at FF (estimate)
     - 0 on every layer
     - 
     - 
   * - ``slice-place-4``
     - slice
     - legal placement with the line register beside its pins (``slice-route-3.rst``)
     - -2.3
     - -7.8
     - 
     - 
     - 
     - 22,207.7 with macros, 47.19%
   * - ``slice-cts-5``
     - slice
     - clock tree and repair (``slice-route-3.rst``)
     - -0.7
     - -1.7
     - +5.3
     - 
     - 
     - 22,716.4 with macros, 48.27%
   * - ``slice-grt-5``
     - slice
     - global route and repair (``slice-route-3.rst``)
     - -3.0
     - -11.8
     - +4.8
     - 0 on every layer
     - 
     - 22,802.2 with macros, 48.46%
   * - ``slice-cts-6``
     - slice
     - clock tree of ``slice-place-4`` with the data SRAMs' clock branch, scratch (``slice-route-3.rst``)
     - -0.2
     - -0.2
     - +4.1
     - 
     - 
     - 48.27%
   * - ``slice-grt-6``
     - slice
     - global route of ``slice-cts-6``, scratch; the branch stays off (``slice-route-3.rst``)
     - -9.8
     - -50.0
     - +8.2
     - 
     - 
     - 48.41%
   * - ``slice-route-3``
     - slice
     - detailed route of ``slice-grt-5`` (``slice-route-3.rst``)
     - 
     - 
     - 
     - 
     - 2 (M4 spacing at abutted SRAMs)
     - 
   * - ``slice-final-3``
     - slice
     - fill and extraction of ``slice-route-3`` (``slice-route-3.rst``)
     - -89.5
     - -4,840.8
     - -0.3
     - 
     - 2
     - 22,802.2 with macros
   * - ``slice-place-5``
     - slice
     - placement with a return register band and stacked macros apart, scratch (``slice-route-3.rst``)
     - -0.5
     - -0.6
     - 
     - 
     - 
     - 47.63%
   * - ``slice-cts-7``
     - slice
     - clock tree of ``slice-place-5``, scratch (``slice-route-3.rst``)
     - -1.5
     - -2.5
     - 
     - 
     - 
     - 48.63%
   * - ``slice-grt-7``
     - slice
     - global route of ``slice-cts-7``, scratch; the return band is left out (``slice-route-3.rst``)
     - -68.7
     - -11,024.7
     - +7.3
     - 
     - 
     - 48.85%
   * - ``slice-place-6``
     - slice
     - placement with stacked macros apart and repair limits of 32 loads and 160 um, scratch (``slice-route-3.rst``)
     - -7.2
     - -65.0
     - 
     - 
     - 
     - 47.34%
   * - ``slice-cts-8``
     - slice
     - clock tree of ``slice-place-6``, scratch (``slice-route-3.rst``)
     - -3.6
     - -20.2
     - +7.4
     - 
     - 
     - 48.35%
   * - ``slice-grt-8``
     - slice
     - global route of ``slice-cts-8``; its late repair undid setup (``slice-route-3.rst``)
     - -106.3
     - -7,968.5
     - +7.1
     - 0 on every layer
     - 
     - 48.61%
   * - ``slice-grt-9``
     - slice
     - the same with the late repair on slew and capacitance only; 338 scan-enable pins over the slew limit (``slice-route-3.rst``)
     - -2.8
     - -13.2
     - +8.3
     - 0 on every layer
     - 
     - 48.59%
   * - ``slice-grt-10``
     - slice
     - global route of ``slice-cts-8`` with ``scan_en`` free in both design repairs and budgeted in the hold repair (``slice-route-4.rst``)
     - -8.0
     - -8.7
     - +5.6
     - 0 on every layer
     - 
     - 48.77%
   * - ``slice-route-4``
     - slice
     - detailed route of ``slice-grt-10`` (``slice-route-4.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 48.77%
   * - ``slice-final-4``
     - slice
     - fill, final database and extraction of ``slice-route-4`` (``slice-route-4.rst``)
     - -52.0
     - -848.6
     - -6.5
     - 
     - 0
     - 48.77%
   * - ``top-place-12``
     - top
     - placement on ``slice-final-4``'s views (``top-route-5.rst``)
     - -41.7 (worst path in the stage's log)
     - 
     - 
     - 
     - 
     - 
   * - ``top-cts-5``
     - top
     - clock tree with the port registers moved near the mean, and repair (``top-route-5.rst``)
     - -109.0
     - -46,931.5
     - +9.7 at FF
     - 
     - 
     - 
   * - ``top-grt-4``
     - top
     - global route of ``top-cts-5`` (``top-route-5.rst``)
     - -240.5 (estimate)
     - -310,251.7 (estimate)
     - -87.3 at FF (estimate)
     - 0 on every layer
     - 
     - 
   * - ``top-route-5``
     - top
     - detailed route of ``top-grt-4`` on 14 threads (``top-route-5.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ``top-final-2``
     - top
     - fill, final database, extraction and GDS of ``top-route-5`` (``top-route-5.rst``)
     - -260.7
     - -386,356.0
     - -52.9 at FF, -13.6 at SS
     - 
     - 0
     - 7,396.6 (standard cells)
   * - ``slice-eco-5``
     - slice
     - threshold-voltage swaps on the extracted ``slice-route-4`` (``slice-eco-5.rst``)
     - +2.4
     - 0
     - +5.1
     - 
     - 
     - 48.77%
   * - ``slice-final-5``
     - slice
     - fill, final database, extraction, GDS and views of ``slice-eco-5`` (``slice-eco-5.rst``)
     - +2.4
     - 0
     - +5.1
     - 
     - 
     - 48.77%
   * - ``signoff-top-3``
     - top
     - full sign-off of ``top-final-2`` (``signoff-top-3.rst``)
     - -260.7
     - -385,400
     - -52.9 at FF
     - 
     - drc passes
     - 7,403.4 (standard cells)
   * - ``signoff-slice-7``
     - slice
     - full sign-off of ``slice-final-5`` (``signoff-slice-7.rst``)
     - +1.9
     - 0
     - +5.1
     - 
     - drc passes
     - 48.77%
   * - ``top-eco-2``
     - top
     - threshold-voltage swaps on ``top-final-2`` in STA only (``top-eco-2.rst``)
     - -89.5
     - -1,701.1
     - -52.8 at FF
     - 
     - 
     - 
   * - ``signoff-slice-8``
     - slice
     - full sign-off of ``slice-final-5`` with the slack row removed (``signoff-slice-7.rst``): SIGNOFF OPEN, electrical alone
     - +1.9
     - 0
     - +5.1
     - 
     - drc passes
     - 48.77%
   * - ``slice-route-5``
     - slice
     - buffering stage on ``slice-route-4``: 13 buffers, then a full detailed route from the guides (``slice-eco-6.rst``)
     - -62.9 (extracted, before swaps)
     - -1,086.0
     - -5.8
     - 
     - 0
     - 48.77%
   * - ``slice-eco-6``
     - slice
     - threshold-voltage swaps on the extracted ``slice-route-5`` (``slice-eco-6.rst``)
     - +5.7
     - 0
     - +5.0
     - 
     - 
     - 48.77%
   * - ``slice-final-6``
     - slice
     - fill, final database, extraction, GDS and views of ``slice-eco-6`` (``slice-eco-6.rst``)
     - +5.7
     - 0
     - +5.0
     - 
     - 
     - 48.77%
   * - ``top-grt-5``
     - top
     - global route trials on ``top-cts-5``: clock balance on the routes, stopped on EST-0104 (``top-route-6.rst``)
     - -207.9 (estimate, balanced)
     - 
     - -45.9 at FF (estimate)
     - 
     - 
     - 
   * - ``top-place-13``
     - top
     - placement on ``slice-final-5``'s views (``top-route-6.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-cts-6``
     - top
     - clock tree and repair with SLVT (``top-route-6.rst``)
     - -87.8
     - -3,878.2
     - +10.0 at FF
     - 
     - 
     - 
   * - ``top-grt-6``
     - top
     - global route, clock balance, slew and hold repair and swaps on the routes (``top-route-6.rst``)
     - -173.2 (estimate, fresh session)
     - -4,218.2 (estimate)
     - -7.4 at FF (estimate)
     - 0 on every layer
     - 
     - 
   * - ``signoff-slice-9``
     - slice
     - full sign-off of ``slice-final-6``, stopped after 10 minutes on the stale electrical row (``signoff-slice-10.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-slice-10``
     - slice
     - full sign-off of ``slice-final-6`` (``signoff-slice-10.rst``): SIGNOFF PASS
     - +5.7
     - 0
     - +5.0
     - 
     - drc passes
     - 48.77%
   * - ``top-route-6``
     - top
     - detailed route of ``top-grt-6`` on 10 threads (``top-route-6.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ``top-eco-3``
     - top
     - 2,251 threshold-voltage swaps on the extracted ``top-route-6`` (``top-route-6.rst``)
     - -117.0
     - -994.4
     - -46.5 at FF
     - 
     - 
     - 
   * - ``top-final-3``
     - top
     - fill, final database, extraction and GDS of ``top-eco-3`` (``top-route-6.rst``)
     - -117.0
     - -994.4
     - -46.5 at FF, -20.1 at SS
     - 
     - 0
     - 7,592.7 (standard cells)
   * - ``signoff-top-4``
     - top
     - parasitics, slack, electrical and corners of ``top-final-3`` (``top-route-6.rst``): SIGNOFF PARTIAL
     - -117.0
     - -962.3
     - -46.5 at FF
     - 
     - not run
     - 
   * - ``signoff-top-5``
     - top
     - full sign-off of ``top-final-3`` (``signoff-top-5.rst``): SIGNOFF FAIL, 24 groups pass, slack, electrical, clocks, IR open, levels failed on its stale row
     - -117.0
     - -962.3
     - -46.5 at FF
     - 
     - 0 (drc PASS)
     - 7,599.5 (sign-off's cell area)
   * - ``top-eco-route-1``
     - top
     - slew, capacitance and hold repair on the extracted ``top-route-6`` (117 + 1,821 buffers), full detailed route, 0 markers (``top-eco-route-1.rst``)
     - -113.7
     - -23,869.4
     - +5.0 at FF
     - 
     - 0
     - 7,738.0 (standard cells)
   * - ``top-eco-4``
     - top
     - 2,291 threshold-voltage swaps on the extracted ``top-eco-route-1`` (``top-eco-route-1.rst``)
     - -59.2
     - -784.4
     - +4.9 at FF
     - 
     - 
     - 7,738.0 (standard cells)
   * - ``top-final-4``
     - top
     - fill, final database, extraction and GDS of ``top-eco-4`` (``top-eco-route-1.rst``)
     - -59.2
     - -784.4
     - +4.9 at FF
     - 
     - 0
     - 7,738.0 (standard cells)
   * - ``signoff-top-6``
     - top
     - parasitics, slack, electrical and corners of ``top-final-4`` (``top-eco-route-1.rst``): SIGNOFF PARTIAL, 18 slew pins at SS
     - -58.6
     - -769.3
     - +3.9 at FF
     - 
     - not run
     - 
   * - ``signoff-top-7``
     - top
     - full sign-off of ``top-final-4`` (``signoff-top-7.rst``): SIGNOFF OPEN, 25 groups pass, slack, electrical, clocks and IR drop open and listed
     - -58.6
     - -769.3
     - +3.9 at FF
     - 
     - drc passes
     - 7,744.8 (sign-off's)
   * - ``top-eco-route-2``
     - top
     - repair ECO with wire estimates for its new nets on ``top-route-6`` (``top-eco-route-2.rst``): first run stopped on STA-0116, second on ODB-0269 after its detailed route, third stopped in its detailed route to land
     - -89.0 (before the route, estimate)
     - -29,057.8 (estimate)
     - 0.0 at FF (estimate)
     - 
     - 1 (last iteration, not saved)
     - 
   * - ``top-eco-route-3``
     - top
     - port registers' clock nets moved up their own branch, then slew and hold repair on the extracted ``top-route-6`` (``top-eco-route-3.rst``): stopped in its detailed route when the session ended, databases lost
     - -89.0 (before the route, estimate)
     - -27,660 (estimate)
     - +4.3 at FF (estimate)
     - 
     - 25,044 after the 0th iteration
     - 
   * - ``slice-route-6``
     - slice
     - the slice rebuilt from synthesis to detailed route from the committed files, 8 threads (``slice-final-7.rst``)
     - +123.3 (the route stage's own summary)
     - 
     - 
     - 
     - 0
     - 
   * - ``slice-eco-7``
     - slice
     - buffering stage with a full detailed route, then 529 threshold-voltage swaps (``slice-final-7.rst``)
     - +5.7
     - 0
     - +4.5
     - 
     - 0
     - 
   * - ``slice-final-7``
     - slice
     - fill, final database, extraction, GDS and views of ``slice-eco-7`` (``slice-final-7.rst``)
     - +5.7
     - 0
     - +4.5
     - 
     - 
     - 
   * - ``top-place-14``
     - top
     - placement and scan on the RTL of cfce606 and ``slice-final-7``'s clock tree views (``top-grt-7.rst``)
     - -41.0
     - -8,142.6
     - 0.0 at FF
     - 
     - 
     - 7,653.7 (standard cells, global placement)
   * - ``top-cts-7``
     - top
     - clock tree and repair, with the scan enable's 1 ns budget (``top-grt-7.rst``); a first run read -1,959.0 ps with the enable's setup repaired at the functional period
     - -113.5
     - -1,525.4
     - met at FF
     - 
     - 
     - 
   * - ``top-grt-7``
     - top
     - global route, clock balance, slew and hold repair and swaps on the routes (``top-grt-7.rst``)
     - -101.7 (estimate)
     - -1,474.0 (estimate)
     - -29.8 at FF (estimate)
     - 0 on every layer
     - 
     - 
   * - ``signoff-slice-11``
     - slice
     - full sign-off of ``slice-final-7`` (``slice-final-7.rst``): SIGNOFF FAIL, 27 groups pass, routing and drc fail on one M4 spacing to VDD
     - +5.7
     - 0
     - +4.5
     - 
     - 1 marker (M4.S.1)
     - 48.74%
   * - ``top-route-7``
     - top
     - detailed route of ``top-grt-7`` on ``slice-final-7``'s views, 4,344 s on 8 threads (``top-grt-7.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ``top-eco-route-4``
     - top
     - repair stage on the extracted ``top-route-7`` up to its detailed route, which was not run (``top-grt-7.rst``): port registers within 30.5 ps, 0 slew pins
     - -70.1 (estimate)
     - -6,647.9 (estimate)
     - +10.0 at FF (estimate)
     - 
     - 
     - 
   * - ``slice-final-8``
     - slice
     - ``slice-final-7``'s final stage again with the VDD via stack beside ``u_tag_engine/net10224`` dropped; views byte-identical (``slice-final-8.rst``)
     - +5.7
     - 0
     - +4.5
     - 
     - 
     - 12,065.2
   * - ``signoff-slice-12``
     - slice
     - full sign-off of ``slice-final-8`` (``slice-final-8.rst``): SIGNOFF PASS, 28 groups
     - +5.7
     - 0
     - +4.5
     - 
     - 0
     - 48.74%
   * - ``top-eco-route-5``
     - top
     - repair stage on the extracted ``top-route-7``, then the top routed again whole, 4,491 s on 8 threads (``top-final-5.rst``)
     - -70.1 (estimate)
     - -6,647.9 (estimate)
     - +10.0 at FF (estimate)
     - 
     - 0 markers
     - 7,561.5
   * - ``top-eco-5``
     - top
     - 1,539 threshold-voltage swaps on the extracted ``top-eco-route-5``, 313 s (``top-final-5.rst``)
     - -66.0
     - -865.3
     - +5.3 at FF, +4.9 at SS
     - 
     - 
     - 7,561.5
   * - ``top-final-5``
     - top
     - final stage and GDS of ``top-eco-5`` (``top-final-5.rst``); flat timing with ``slice-final-8``: -55.7 ps setup at SS, -19.7 ps hold at FF
     - -66.0
     - -865.3
     - +5.3 at FF
     - 
     - 
     - 7,561.5
   * - ``signoff-top-8``
     - top
     - full sign-off of ``top-final-5`` (``top-final-5.rst``): SIGNOFF FAIL, 24 groups pass, crossings fails (``rst_n`` in shift, listed since), slack, electrical, clocks and IR drop open
     - -66.1
     - -866.5
     - +4.1 at TT
     - 
     - drc passes
     - 7,568.4 (sign-off's)
   * - ``top-eco-fix-1``
     - top
     - ``scan_en`` port buffer and SLVT twins for two clock buffers on ``top-eco-5``, the buffer's two nets routed, 1,930 s on 10 threads (``top-final-6.rst``)
     - -66.0
     - 
     - +5.3 at FF, +4.9 at SS
     - 
     - 0 markers
     - 
   * - ``top-final-6``
     - top
     - final stage and GDS of ``top-eco-fix-1`` (``top-final-6.rst``); flat timing with ``slice-final-8``: -56.5 ps setup at SS, -19.6 ps hold at FF, -22.0 ps at SS
     - -66.5
     - 
     - +5.3 at FF, +4.9 at SS
     - 
     - 
     - 
   * - ``signoff-top-9``
     - top
     - full sign-off of ``top-final-6`` (``top-final-6.rst``): ``port_buffers``, ``clocks`` and ``crossings`` pass, slack and electrical open, ``ir``, ``routing`` and the verdict not read
     - -66.1
     - -868.1
     - +4.0
     - 
     - drc passes
     - 7,568.4 (sign-off's)
   * - ``signoff-top-10``
     - top
     - ``--only lock,design,bench,mutants,coverage`` on the RTL of 7c127cd (the spine's urgency arbiter, ``return-arbiter.rst``): bench 16 of 16, mutants 29 of 30 and 19 of 20; coverage 100% and 100% in a second run without the old arbiter's exclusion
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-grt-8``
     - top
     - the RTL of 7c127cd from synthesis to global routing on the slice's clock-tree views (``top-grt-8.rst``); worst paths the input ports into the slices
     - -95.9 (estimate)
     - -1,561.1 (estimate)
     - -43.9 at FF (estimate)
     - 0
     - 
     - 7,855.9
   * - ``signoff-top-11``
     - top
     - ``--only lock,design,bench,mutants,coverage`` on the RTL of 6c468db (the held-line credit, ``return-credit.rst``): bench 16 of 16, mutants 30 of 30 and 18 of 20, coverage 100% of lines and 99.82% of branches
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-slice-13``
     - slice
     - ``--only lock,design,bench,mutants,coverage`` on the RTL of 6c468db (``return-credit.rst``): bench 15 of 15, mutants 28 of 30 and 19 of 20, coverage 100% and 100%
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-grt-9``
     - top
     - the RTL of 6c468db from synthesis to global routing on the clock-tree views of the slice with ``ret_held_credit`` (``top-grt-9.rst``); worst paths the input ports into the slices and the ``scan_en`` bound into the slices
     - -123.8 (estimate, database read again)
     - -3,896.1 (estimate, ``scan_en`` free)
     - -24.4 at FF (estimate)
     - 0
     - 
     - 9,089.4
   * - ``slice-final-9``
     - slice
     - the RTL of 6c468db (``ret_held_credit``) from synthesis to GDS and views on 8 threads, without ``slice-final-8``'s power-via mend (``slice-final-9.rst``)
     - -27.1 (flow's extraction)
     - -64.8
     - +0.2
     - 0
     - 0
     - 12,330.2
   * - ``signoff-slice-14``
     - slice
     - full sign-off of ``slice-final-9`` (``slice-final-9.rst``): SIGNOFF FAIL, slack alone (8 endpoints from ``ret_ready``); own check ``slice_outline`` fails at 49.31%
     - -27.0
     - -63.9
     - +0.2
     - 
     - 0
     - 49.31%
   * - ``top-route-8``
     - top
     - detailed route of ``top-grt-9`` on ``slice-final-9``'s clock-tree views, 4,597 s on 7 threads (``top-grt-9.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 9,089.4
   * - ``top-eco-route-6``
     - top
     - repair stage on the extracted ``top-route-8`` with the routed ``slice-final-9``'s views, stopped in its full detailed route (``top-grt-9.rst``): 0 slew pins, port registers within 30.0 ps
     - -84.3 (estimate)
     - -4,858.6 (estimate)
     - +2.7 at FF (estimate)
     - 
     - 
     - 
   * - ``slice-eco-fix-1``
     - slice
     - later clocks for the 8 setup misses of ``slice-final-9`` (8 clock buffers, 3 scan-input buffers, 19 nets), passing on estimates; its route ended with 51 markers and nothing was saved (``slice-eco-fix-1.rst``)
     - +0.1 (estimate)
     - 
     - +0.2 (estimate)
     - 
     - 51
     - 
