signoff-slice-4: full sign-off of slice-final-3
===============================================

``signoff run signoff/mee_slice.toml -j 8 --record --out build/signoff/mee_slice``
ran every check on the routed slice of run ``slice-final-3``
(``runs/slice-route-3.rst``), built by the flow of commit ``887a2d8``, with
the pending rows of its final stage's figures. Both modes, SS, TT and FF,
with the command's own extraction. The run took 1 h 1 min on 8 cores, beside
a scratch slice build on 6 threads, with a peak of 11.6 GB. The SRAM views
are typical only, so every timing figure is an estimate.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, coverage, crossings, parasitics
   OPEN  electrical   11 of 13 items passed, 326 s
   OPEN  slack        31 of 36 items passed, 335 s
   PASS  corners, placement, lvs, grid, rtl, power, macros, ir, gatesim,
         exceptions, clocks, constrained, sdc
   OPEN  routing      5 of 6 items passed, 3581 s
   PASS  drc          3 of 3 items passed, 3618 s
   PASS  mutants      2 of 2 items passed, 3668 s
   SIGNOFF OPEN mee_slice (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses, in the tool's words (each stood under its pending row):

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst u_verify/_09061_/A 0.3326 ns (at most 0.32), u_verify/_09083_/A 0.3315 ns (at most 0.32)
   fail slew/shift/SS: 17 pins over; worst u_verify/_09061_/A 0.3326 ns (at most 0.32), u_verify/_09083_/A 0.3315 ns (at most 0.32)
   fail setup/func/SS: -0.089462 ns (at least 0), u_tag_engine/merge_memory[1]$_DFFE_PP_/QN to u_tag_engine/g_data_memory[0].u_data_memory/u_macro/wd_in[62]; 265 of 20680 endpoints miss, by 5.017 ns in all
   fail hold/func/FF: -0.000342 ns (at least 0), u_tag_engine/merge_held_word[46]$_DFFE_PP_/QN to u_tag_engine/u_miss_tracker/u_writeback_order/slots[12][2]$_DFFE_PP_/SI; 1 of 20680 endpoints miss, by 0.000342 ns in all
   fail hold/shift/SS: -0.032122 ns (at least 0), scan_en to spare_212_10_flop_clk/SE; 4 of 30571 endpoints miss, by 0.1109 ns in all
   fail hold/shift/TT: -0.032614 ns (at least 0), scan_en to spare_223_11_flop_clk/SE; 6 of 30571 endpoints miss, by 0.1246 ns in all
   fail hold/shift/FF: -0.033894 ns (at least 0), scan_en to spare_223_11_flop_clk/SE; 8 of 30571 endpoints miss, by 0.1112 ns in all
   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_tag_engine/u_tag_memory/u_macro and u_tag_engine/data_read_data[384] at 18.868 95.304 um, inst:u_verify/u_hold_low/u_macro and u_verify/hold_high_data[0] at 234.608 132.504 um

Against ``signoff-slice-2`` (``slice-final-2``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slice-2``
     - ``signoff-slice-4``
   * - Setup at SS, ``func``
     - -58.4 ps, 573 endpoints, -8.52 ns
     - -89.5 ps, 265 endpoints, -5.02 ns
   * - Hold at FF, ``func``
     - -10.5 ps, 79 endpoints
     - -0.3 ps, 1 endpoint
   * - Hold in ``shift``
     - -21.8 ps, 18 to 98 endpoints (``scan_en`` into functional flops)
     - -33.9 ps, 4 to 8 endpoints (``scan_en`` into spare flops)
   * - Pins over the slew limit at SS
     - 110, worst 0.638 ns
     - 17, worst 0.333 ns
   * - Routing markers
     - 2
     - 2, the same
   * - Utilization, wire
     - 48.61%, 856,589 um
     - 48.46%, 836,456 um
   * - Power at TT, workload
     - 80.83 mW
     - 80.82 mW
   * - IR drop
     - 1.34% VDD
     - 1.34%
   * - Mutants
     - 28 of 30, 17 of 20 in control
     - the same

The worst setup path and its cause are in ``slice-route-3.rst``. The
``shift`` hold misses are ``scan_en`` into the scan-enable pins of spare
flops. The spares are ``dont_touch``, which may keep the hold repair of
the clock tree and global routing stages (run with ``scan_en`` free) from
buffering in front of them; this was not traced. The two routing markers are the
abutted SRAMs' (``slice-route-3.rst``); the floorplan now keeps the
stacked macros 0.192 um apart. ``runs/signoff.csv`` carries the figures of
this run.
