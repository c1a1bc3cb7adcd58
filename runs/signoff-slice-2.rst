signoff-slice-2: full sign-off of the rebuilt slice
====================================================

``signoff run signoff/mee_slice.toml -j 8 --record --out build/signoff/mee_slice``
ran every check on the routed slice of run ``slice-final-2``
(``build/mee_slice/final.odb``, ``final.gds`` and the synthesized netlist),
built by the scripts of commit ``81d5f63`` up to the detailed route and of
``22de58a`` for the final stage. The hold repair in both ``scan_en`` states
(commit ``f3576f6``) had not run on it. Both modes, SS, TT and FF, with the
command's own extraction. The figures of each check are in ``signoff.csv``
beside this record. The SRAM views are typical only, so every timing figure
is an estimate.

The run took 46 min 26 s on 8 cores, beside the top's detailed route on 6,
with a peak of 11.9 GB.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed, 76 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 84 s
   FAIL  structure    7 of 8 items passed, 96 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  crossings    4 of 4 items passed, 222 s
   FAIL  equiv        6 of 7 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 385 s
   OPEN  electrical   7 of 13 items passed, 388 s
   OPEN  slack        31 of 36 items passed, 395 s
   PASS  corners      11 of 11 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 549 s
   FAIL  rtl          7 of 8 items passed, 712 s
   PASS  macros       19 of 19 items passed, 1034 s
   PASS  power        3 of 3 items passed, 1557 s
   PASS  gatesim      22 of 22 items passed, 1949 s
   FAIL  ir           2 of 3 items passed, 2092 s
   OPEN  routing      5 of 6 items passed, 2437 s
   PASS  exceptions   3 of 3 items passed, 2496 s
   PASS  clocks       10 of 10 items passed, 2496 s
   PASS  constrained  19 of 19 items passed, 2497 s
   PASS  sdc          20 of 20 items passed, 2500 s
   PASS  drc          3 of 3 items passed, 2706 s
   PASS  mutants      2 of 2 items passed, 2770 s
   SIGNOFF FAIL mee_slice (not signed off): 21 passed; failed: equiv, rtl, structure, ir; open: routing, slack, electrical

The four failures are the check of the pending list itself: structure,
equivalence, the RTL check and IR drop now pass, and their rows from
``signoff-slice-1`` were still listed.

.. code-block:: text

   fail pending/*: nothing fails under the pending row mee_slice:structure: remove the row
   fail pending/*: nothing fails under the pending row mee_slice:equiv: remove the row
   fail pending/*: nothing fails under the pending row mee_slice:rtl: remove the row
   note: not a full proof: 511 of 31699 compare points rest on 20000 random cycles (u_tweak.g_multiplier[0].u_multiplier.accumulator[0], ...)
   drop/VDD: 1.3417 % (at most 2), 9.39 mV at u_tag_engine/u_tag_memory/u_macro (10.52, 84.48)
   drop/VSS: 1.128 % (at most 2), 7.9 mV at u_tag_engine/u_tag_memory/u_macro (10.52, 84.096)

The rows are removed. The same command, on 4 cores beside the top's
detailed route, then ran again on the same layout with the corrected list
(``signoff-slice-3``, 1 h 35 min) and gave the same figures:

.. code-block:: text

   SIGNOFF OPEN mee_slice (not signed off): 25 passed; open: routing, slack, electrical

What changed since ``signoff-slice-1``: one flop per
array word in synthesis (RTL check), the renamed tie net (structure and
equivalence), and the 13 extra M5 straps over the register file (IR drop,
4.25% to 1.34%). The RTL check's 511 multiplier accumulator points rest on
random cycles, not a proof, as its note says.

Misses
------

Setup, ``func`` at SS, 573 endpoints, -8.52 ns in all (-149.6 ps and 125
endpoints in ``signoff-slice-1``). TT and FF setup pass:

.. code-block:: text

   fail setup/func/SS: -0.058357 ns (at least 0), u_tag_engine/g_data_memory[2].u_data_memory/u_macro/rd_out[31] to u_tag_engine/g_data_memory[0].u_data_memory/u_macro/wd_in[31]; 573 of 20680 endpoints miss, by 8.517 ns in all

The same path in the flow's own extracted timing of ``slice-final-2``:

.. code-block:: text

                      376.3  376.3   clock network delay (propagated)
     1    0.9    7.2  239.8  616.1 ^ .../g_data_memory[2].u_data_memory/u_macro/rd_out[31] (fakeram_256x128)
     3   29.7  106.1   43.8  659.9 ^ u_tag_engine/sramout_28718948/Y (BUFx4_ASAP7_75t_L)
     ...
     1   35.6  165.9   65.6  941.4 v u_tag_engine/_19347_/Y (AO221x2_ASAP7_75t_SL)
     4    6.9   26.1  137.3 1078.7 v u_tag_engine/place10581/Y (BUFx6f_ASAP7_75t_L)
     ...
                      320.2 1212.2   clock network delay (propagated)
                      -27.0 1185.2   clock uncertainty
                       20.8 1206.1   clock reconvergence pessimism
                      -50.0 1156.1   library setup time
                             -58.4   slack (VIOLATED)

The four tag data SRAMs' clock pins arrive within 7.3 ps of one another
(369.2 to 376.5 ps at SS, late), but each hangs on the input of its
nearest leaf buffer, and the leaves lie up to 90 um apart. Launch and
capture then share little more than the root, and the 5% derates on the rest
open 56 ps between the late launch and the early capture, of which clock
reconvergence pessimism removal gives back 20.8 ps. The merge gate
``_19347_`` also drives 35.6 fF with a 166 ps slew, which costs the buffer
after it 137 ps. A clock branch of their own for the four SRAMs was tried
up to global routing (``slice-grt-4``): it took them out of the worst paths
but left the slice worse on the verify unit's port paths, and stays off by
default.

By endpoint class (from the run's ``timing/func/SS/sta.tsv``), most of the
total is the verify unit's 512 ``line_data_q`` flops, enabled from the port
``cph_line_valid``:

.. code-block:: text

   u_verify/line_data_q                        325 endpoints   -5,314 ps
   tag data SRAM 0 and 1 inputs                 76 endpoints     -974 ps
   u_tag_engine/decide_victim_tag               23 endpoints     -380 ps
   u_verify/ret_data                            35 endpoints     -371 ps
   u_tag_engine/compare_tline                   13 endpoints     -350 ps
   u_tag_engine/line_dirty                      19 endpoints     -245 ps
   u_tweak/pending_key                          20 endpoints     -238 ps
   all                                         573 endpoints   -8,517 ps

Hold. ``func`` misses at FF on the key SRAM's write data, and ``shift`` on
``scan_en`` into scan flops' SE pins at every corner:

.. code-block:: text

   fail hold/func/FF: -0.010459 ns (at least 0), u_tweak/pending_key[63]$_DFFE_PP_/QN to u_tweak/u_key_memory/u_macro/wd_in[63]; 79 of 20680 endpoints miss, by 0.2961 ns in all
   fail hold/shift/SS: -0.012637 ns (at least 0), scan_en to u_tweak/pending_key[102]$_DFFE_PP_/SE; 18 of 30571 endpoints miss, by 0.1236 ns in all
   fail hold/shift/TT: -0.020092 ns (at least 0), scan_en to u_tweak/pending_key[102]$_DFFE_PP_/SE; 18 of 30571 endpoints miss, by 0.2384 ns in all
   fail hold/shift/FF: -0.021804 ns (at least 0), scan_en to u_tweak/pending_key[102]$_DFFE_PP_/SE; 98 of 30571 endpoints miss, by 0.5464 ns in all

The routed slice's stages repaired hold with ``scan_en`` free only at the
clock tree and held at 0 at global routing; the scripts of ``f3576f6`` repair
in both states at both stages.

Slew, 110 pins at SS (258 in ``signoff-slice-1``), 8 at TT and 12 at FF, in
both modes:

.. code-block:: text

   fail slew/func/SS: 110 pins over; worst u_tag_engine/_19967_/A1 0.6376 ns (at most 0.32), spare_47_10_flop_clk/SI 0.514 ns (at most 0.32)

The pins were not traced one by one.

Routing. The detailed router's two M4 spacing violations at SRAM pin edges,
the same two as in ``slice-route-1``:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_tag_engine/u_tag_memory/u_macro and u_tag_engine/data_read_data[384] at 18.868 95.304 um, inst:u_verify/u_hold_low/u_macro and u_verify/hold_high_data[0] at 234.608 132.504 um

Other figures
-------------

.. code-block:: text

   placed cells 90,036, cell area 12,004.5 um2, utilization 48.61 %
   wire length 856,589 um, 946,329 vias
   power 80.83 mW at TT in the workload (macros 54.41 mW, clock 9.68 mW, leakage 1.28 mW)
   lines 100 %, branches 100 %, mutants 93.3 % (control 85 %)
   drc: 258 rules on 103 of the die's 513 windows, 0 violations; 33,054 markers in 14 rules that stock blocks break too
   return latency 4 to 5 cycles in the bench runs, request and verify intervals 2 cycles
