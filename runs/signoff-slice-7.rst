signoff-slice-7 and -8: full sign-off of slice-final-5
======================================================

``signoff run signoff/mee_slice.toml -j 8 --record --out build/signoff/mee_slice``
on ``slice-final-5``: the routed slice of ``slice-route-4`` after the
threshold-voltage swaps of the ECO stage (``slice-eco-5.rst``), filled,
extracted and streamed by the flow of commit ``7040a4d``. 8 cores, 02:34 to
03:16 (42 min), beside the top's buffering trial.

.. code-block:: text

   SIGNOFF FAIL mee_slice (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passes, in both modes at SS, TT and FF. The slack group
fails only on its pending row, which found nothing left to excuse; the row
is removed, so the next run reads SIGNOFF OPEN on electrical alone.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 106 s
   PASS  bench        14 of 14 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  crossings    4 of 4 items passed, 157 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 350 s
   OPEN  electrical   11 of 13 items passed, 351 s
   FAIL  slack        36 of 37 items passed, 358 s
   PASS  corners      11 of 11 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  rtl          7 of 7 items passed, 539 s
   PASS  routing      6 of 6 items passed, 1597 s
   PASS  macros       19 of 19 items passed, 1870 s
   PASS  power        3 of 3 items passed, 1886 s
   PASS  gatesim      22 of 22 items passed, 2017 s
   PASS  exceptions   3 of 3 items passed, 2072 s
   PASS  clocks       10 of 10 items passed, 2074 s
   PASS  constrained  19 of 19 items passed, 2074 s
   PASS  sdc          20 of 20 items passed, 2080 s
   PASS  ir           2 of 2 items passed, 2207 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  mutants      2 of 2 items passed, 2395 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Timing against ``signoff-slice-6`` (``slice-final-4``, the same wires):

.. code-block:: text

                          signoff-slice-6                      signoff-slice-7
   setup SS func          -52.0 ps, 73 endpoints, -0.848 ns    +1.9 ps (ret_ready to u_verify/ret_data[172])
   setup TT / FF                                               +93.7 / +141.8 ps
   hold FF, both modes    -6.5 ps, 6 endpoints                 +5.1 ps (return_data[389] to a tag data SRAM's wd_in[5])
   hold SS / TT                                                +17.1 / +13.1 ps
   output setup / hold                                         +98.3 / +42.7 ps (worst corners)
   slew pins over, SS     6 (worst 0.3652 ns)                  3 (u_verify/_08970_/A 0.3347, _13286_/A1 0.3302, place16089/A)
   slew at TT / FF        met                                  met (worst 0.3058 / 0.2923 ns)

The setup margin is thin (+1.9 ps at SS, where the stage's own STA read
+2.4), and the three slew pins share one net driven by the already-SLVT flop
``u_verify/line_data_q[395]``. ``runs/signoff.csv`` holds the recorded figures.

Own checks on ``slice-final-5`` (``scripts/own/run_all.sh``): outline
48.77% and 3:2, SLVT 3.09% of 90,688 cells, spares 3.14% in 232 groups,
four-state reset check and the scan shift through the 4 chains (2,472 to
2,473 flops each) pass.

signoff-slice-8
---------------

The same command on the same files after the slack row's removal, at commit
``d389881``, 7 cores beside the CI rehearsal, 03:28 to 04:13 (45 min):

.. code-block:: text

   SIGNOFF OPEN mee_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals ``signoff-slice-7``'s (``runs/signoff.csv`` unchanged);
electrical is the one open group, on the 3 slew pins of its pending row.
