signoff-top-5: full sign-off of top-final-3
===========================================

``signoff run signoff/mee_top.toml -j 8 --record --out build/signoff/mee_top``
on the routed top of ``top-final-3`` (``runs/top-route-6.rst``) and the
slices as the routed views and GDS of ``slice-final-6``, at commit
``a579b12``. Both modes, SS, TT and FF, with the command's own extraction.
The SRAM views are typical only, so every timing figure is an estimate. It
ran from 14:34 to 18:45 (4 h 11 min on 8 cores) beside the repair ECO's
detailed route (``runs/top-eco-route-1.rst``, 7 threads) and a rehearsal of
CI, so the machine was oversubscribed for most of it; the clock group's
timing audit at SS alone ran over 40 minutes (17:13 to after 17:56). The top's final files
and the slice's views were left untouched until it ended.

.. code-block:: text

   SIGNOFF FAIL mee_top (not signed off): 24 passed; failed: levels; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` fails only on its pending row: the slice's sign-off is now
SIGNOFF PASS (``signoff-slice-10``), so the row ``mee_top:levels`` finds
nothing to excuse and is removed. DRC, LVS, routing, crossings, gate-level
simulation and the rest pass on the rebuilt top as they did on
``top-final-2``.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  coverage     4 of 4 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 123 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 471 s
   PASS  placement    4 of 4 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  crossings    7 of 7 items passed, 2907 s
   PASS  parasitics   3 of 3 items passed, 3970 s
   OPEN  electrical   7 of 13 items passed, 3973 s
   OPEN  slack        29 of 36 items passed, 3976 s
   PASS  corners      11 of 11 items passed, 3976 s
   PASS  lvs          7 of 7 items passed, 4911 s
   PASS  grid         7 of 7 items passed, 5263 s
   PASS  drc          3 of 3 items passed, 8176 s
   PASS  power        4 of 4 items passed, 9513 s
   OPEN  clocks       13 of 16 items passed, 13349 s
   PASS  exceptions   3 of 3 items passed, 13350 s
   PASS  constrained  19 of 19 items passed, 13351 s
   PASS  sdc          21 of 21 items passed, 13364 s
   PASS  macros       11 of 11 items passed, 13830 s
   OPEN  ir           0 of 2 items passed, 14323 s
   PASS  routing      6 of 6 items passed, 15023 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The misses, in the command's words:

.. code-block:: text

   slack  setup/func/SS | -0.11705 ns, u_key_loader.key_valid[3]$_SDFF_PN0_/QN to u_slice3/key_valid; 31 of 20616 endpoints miss, by 0.9623 ns in all
          hold/func/SS  | -0.020131 ns, spare_73_10_flop_clk/QN to u_policy_steer.lookup[39]$_DFFE_PP_/SI; 4 of 20609 endpoints
          hold/func/TT  | -0.029841 ns, the same path; 20 endpoints
          hold/func/FF  | -0.046469 ns, u_policy_steer.walk_count[1]$_SDFFE_PN0N_/QN to u_policy_steer.u_policy_table.u_macro/addr_in[1]; 104 endpoints, 0.9341 ns in all
          (shift: the same hold figures; setup met)
   electrical  slew/func/SS | 9 pins over; worst wire23513/A 0.3977 ns (at most 0.32); TT 9, FF 42, the same in shift
   clocks  port_skew/func/SS/clk | 0.084429 ns (at most 0.0446), g_spine[0].u_spine.g_lane[14].u_lane/entry0[14]$_DFFE_PP_/CLK at 0.7792, mean 0.6947; 152 of 2227 port registers over
           TT 0.070447 ns (132 over), FF 0.062111 ns (112 over)
   ir     drop/VDD | 4.1876 % (at most 1), 29.3 mV at u_slice3 (966.744, 93.168)
          drop/VSS | 5.9187 % (at most 1), 41.4 mV at u_slice3 (966.744, 93.104)

Against ``signoff-top-3`` (``top-final-2`` on ``slice-final-4``'s views):

.. code-block:: text

                                signoff-top-3              signoff-top-5
   setup, SS func               -260.7 ps (3,176 ep)       -117.0 ps (31 ep, -0.96 ns)
   setup, TT / FF               -3.5 ps / met              met (+54.9 / +96.0 ps)
   hold SS / TT / FF            -13.6 / -33.8 / -52.9 ps   -20.1 (4 ep) / -29.8 (20) / -46.5 ps (104)
   slew pins over, SS           274                        9 (worst wire23513/A 0.3977 ns)
   capacitance pins over        1                          0
   port skew, SS                60.7 ps (251 registers)    84.4 ps (152 registers), limit 44.6
   IR drop VDD / VSS            4.19 / 5.92 %              4.19 / 5.92 %
   power                        358.1 mW                   360.6 mW
   cell area (sign-off's)       7,403.4 um2                7,599.5 um2
   LVS, DRC, routing            pass                       pass

Diagnosis
---------

- Setup and the slew misses are the subject of the repair ECO
  (``runs/top-eco-route-1.rst``): the worst paths end on slice 3's key and
  reset pins after up to 390 um of wire from one buffer, whose slew the
  command does not check, since the slice views gave those pins no limit.
- Hold at FF is the policy table's address and write data (the SRAM's
  50 ps hold) and at SS and TT one spare flop's scan path; the global route
  stage repaired them to -7.4 ps on its estimates, and the detailed routes
  took them further.
- Port skew grew from 60.7 to 84.4 ps: the global route stage balances
  the leaves to the 90th percentile of the leaf means and the slices to the
  flops' mean, but not the port registers to their own mean; the latest
  port registers are spine lane registers 84 ps after it. Not repaired in
  this run.
- The IR drop figure is unchanged, and the reason stays the one given in
  the pending row ``mee_top:ir`` (each slice loaded at one point of each
  0.032 um M6 stripe); tried again here with signoff 1.6d, as the tool's
  notes ask of every ``tool:`` row.
