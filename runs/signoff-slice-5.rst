signoff-slice-5 and -6: full sign-off of slice-final-4
======================================================

``signoff run signoff/mee_slice.toml -j 8 --record --out build/signoff/mee_slice``
ran every check on the routed slice of run ``slice-final-4``
(``runs/slice-route-4.rst``): global routing by the flow of commit
``821589f``, detailed routing and the final stage by ``ab5ae72``. Both
modes, SS, TT and FF, with the command's own extraction. The SRAM views are
typical only, so every timing figure is an estimate.

signoff-slice-5 (41 min on 8 cores, beside the top's stages on 6 threads)
-------------------------------------------------------------------------

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 2282 s
           fail pending/*: nothing fails under the pending row mee_slice:routing: remove the row
   SIGNOFF FAIL mee_slice (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only failure was the pending row of the two M4 markers, which this
route no longer has. The row was removed and the slack and electrical rows
rewritten with this run's figures.

signoff-slice-6 (42 min on 8 cores, beside the top's clock tree stage)
----------------------------------------------------------------------

The same command on the same files with the pending rows updated:

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, equiv, placement, crossings, grid, parasitics
   OPEN  electrical   11 of 13 items passed, 325 s
   OPEN  slack        33 of 36 items passed, 332 s
   PASS  corners, lvs, rtl, power, routing (6 of 6), ir, macros, gatesim, exceptions,
         constrained, clocks, sdc, drc, mutants, goals
   SIGNOFF OPEN mee_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses, in the tool's words (each stands under its pending row):

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_verify/place16089/A 0.3652 ns (at most 0.32), u_verify/_08970_/A 0.3521 ns (at most 0.32)
   fail slew/shift/SS: 6 pins over; worst u_verify/place16089/A 0.3652 ns (at most 0.32), u_verify/_08970_/A 0.3521 ns (at most 0.32)
   fail setup/func/SS: -0.051998 ns (at least 0), u_tag_engine/compare_tline[0]$_DFFE_PP_/QN to u_tag_engine/decide_commit$_DFFE_PP_/D; 73 of 20680 endpoints miss, by 0.8484 ns in all
   fail hold/func/FF: -0.006526 ns (at least 0), u_tag_engine/return_data[508]$_DFFE_PP_/QN to u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[124]; 6 of 20680 endpoints miss, by 0.02021 ns in all
   fail hold/shift/FF: -0.006526 ns (at least 0), u_tag_engine/return_data[508]$_DFFE_PP_/QN to u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[124]; 6 of 30571 endpoints miss, by 0.02021 ns in all
   figures: ... cell_area_um2=12076 wire_length_um=8.5385e+05 power_mw=80.989 period_ns=0.892 setup_slack_ns=-0.051998 hold_slack_ns=-0.006526

The setup figure equals the final stage's own (-52.0 ps, -848.6 ps of TNS).
The setup misses by class, from ``timing/func/SS/sta.tsv`` (endpoints, worst,
sum, in ns):

.. code-block:: text

    1  -0.0520  -0.0520 compare_tline[]/QN -> decide_commit/D
   38  -0.0317  -0.3114 g_data_memory[].u_macro/rd_out[] -> g_data_memory[].u_macro/wd_in[]
   23  -0.0247  -0.3976 compare_tline[]/QN -> decide_victim_tag[]/D
    1  -0.0201  -0.0201 merge_deferred/QN -> g_data_memory[].u_macro/wd_in[]
    1  -0.0167  -0.0167 u_writeback_order/read_pointer[]/QN -> writeback_pending_tline[]/D
    1  -0.0165  -0.0165 compare_tline[]/QN -> decide_hit/D
    1  -0.0107  -0.0107 compare_tline[]/QN -> decide_victim_dirty/D
    1  -0.0100  -0.0100 merge_memory[]/QN -> g_data_memory[].u_macro/wd_in[]
    2  -0.0040  -0.0048 walk_line[]/QN -> u_tag_memory/u_macro/addr_in[]
    4  -0.0039  -0.0086 ret_ready -> u_verify/ret_data[]/D

Against ``signoff-slice-4`` (``slice-final-3``):

- Setup -52.0 ps over 73 endpoints (-0.848 ns), against -89.5 ps over 265
  (-5.02 ns). The merge select's class (two ``merge_memory`` flops into the
  tag data SRAMs' write data) is down to one endpoint at -10.0 ps with
  repair capped at 32 loads and 160 um. The tag compare's select
  (``compare_tline`` into the ``decide_*`` registers, 26 endpoints) and the
  data SRAMs' read-to-write path through the merge (38) are what is left.
- Hold: the shift-mode misses on spare flops' ``SE`` pins (-33.9 ps) are
  gone with ``scan_en`` budgeted in the hold repair. Six write-data pins of
  the tag data SRAMs miss by up to 6.5 ps at FF in both modes (``return_data``
  through an ``OAI21`` and a ``BUFx10`` into ``wd_in``; the fakeram wants 50
  ps of hold), after a repair margin of 10 ps on global routing's estimate.
- Slew: 6 pins in the verify unit, worst 45.2 ps over (17 pins by at most
  12.6 ps).
- Routing: 6 of 6, no marker.

The own checks on the same files pass: outline 48.77% (3:2), SLVT 2.73% of
90,688 cells, spares 3.14% in 232 groups with every spare flop in a chain,
the scan shift through 4 chains of 2,472 to 2,473 flops, 13 control outputs
known after reset in the four-state run, and the bench's worst direct-line
return latency of 5 cycles (limit 6) from this run's bench folder.
