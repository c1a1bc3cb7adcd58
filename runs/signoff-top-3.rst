signoff-top-3: full sign-off of top-final-2
===========================================

``signoff run signoff/mee_top.toml -j 8 --record --out build/signoff/mee_top``
on the routed top of ``top-final-2`` (``build/mee_top/final.odb`` and
``final.gds`` with the slice GDS inside, the synthesized top netlist) and the
slices as the routed views and GDS of ``slice-final-4``, at commit
``1a10bf0``. Both modes, SS, TT and FF, with the command's own extraction.
The SRAM views are typical only, so every timing figure is an estimate. It
ran from 22:45 to 02:55 (4 h 10 min on 8 cores) beside the slice ECO trials
of ``slice-eco-5``, so its groups took longer than ``signoff-top-2``'s 3 h
46 min; DRC (533 windows) took 54 minutes of it, and the clock group, with
the constraint audits, 66. The slice's GDS and views were left untouched
until it ended.

.. code-block:: text

   SIGNOFF FAIL mee_top (not signed off): 23 passed; failed: lvs; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

LVS fails only on its pending row, which now finds nothing to excuse: the
slices' spare outputs have tie cells of their own since the placement stage
gives each output its own (``signoff-top-2`` found the four outputs of each
slice shorted). The row is removed.

Results
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  coverage     4 of 4 items passed, 93 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 166 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 465 s
   PASS  gatesim      22 of 22 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 1691 s
   FAIL  lvs          7 of 8 items passed, 4078 s
   PASS  placement    4 of 4 items passed, 4114 s
   PASS  grid         7 of 7 items passed, 4337 s
   PASS  power        4 of 4 items passed, 6033 s
   PASS  parasitics   3 of 3 items passed, 6278 s
   OPEN  electrical   0 of 13 items passed, 6279 s
   OPEN  slack        27 of 36 items passed, 6280 s
   PASS  corners      11 of 11 items passed, 6280 s
   PASS  drc          3 of 3 items passed, 9531 s
   OPEN  clocks       13 of 16 items passed, 13521 s
   PASS  exceptions   3 of 3 items passed, 13521 s
   PASS  constrained  19 of 19 items passed, 13522 s
   PASS  macros       11 of 11 items passed, 13537 s
   PASS  sdc          21 of 21 items passed, 13542 s
   OPEN  ir           0 of 2 items passed, 14008 s
   PASS  routing      6 of 6 items passed, 14838 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Against ``signoff-top-2`` (``top-final-1`` on ``slice-final-2``'s views):

.. code-block:: text

                                signoff-top-2              signoff-top-3
   setup, SS func               -340.3 ps (2,588 ep)       -260.7 ps (3,176 ep, -385.4 ns)
   setup, TT / FF               -119.8 / -17.8 ps          -3.5 ps (2 ep) / met
   output setup, SS             -44.5 ps (119 ports)       -41.5 ps (98 ports)
   hold SS / TT / FF            -96.3 / -88.5 / -93.3 ps   -13.6 (5 ep) / -33.8 (154) / -52.9 ps (843, -10.0 ns)
   output hold                  -59.0 ps                   met
   slew pins over, SS           407                        274 (worst wire21354/A 0.5653 ns)
   capacitance pins over        0                          1 (_34462_/Y 24.1 fF against 23.04)
   ports without a buffer       8,940 (south ports)        14 (the scan_out ports)
   port skew, SS                93.9 ps (334 registers)    60.7 ps (251 registers), limit 44.6
   clock slew, TT               221.6 ps on 377 pins       met
   LVS                          4 shorts                   clean
   IR drop VDD / VSS            7.32% / 11.83%             4.19% / 5.92% (tool row, see below)

The worst setup path runs from ``g_spine[1].u_spine.g_landing[1].u_landing.read_pointer``
through the select tree into ``g_spine[1].u_spine.g_lane[15].u_lane/entry1[23]``;
the worst hold path from ``spare_90_10_flop_clk`` along its scan path into
``g_spine[1].u_spine.g_landing[1].u_landing.entry_data[1][315]``. Port skew
now misses on early registers (``u_policy_steer.input_entry[0][19]`` at
584.3 ps against a mean of 645.1) rather than late ones. The IR group reads
what the ``--only ir`` run on the same layout read (4.19% and 5.92%, worst at
``u_slice3``'s centre), and its row stays a ``tool:`` row with the own check
``top_ir`` standing in. Levels is open because the slice is not signed off.

The pending rows of the top now carry these figures. ``runs/signoff.csv``
holds the recorded figures (setup -0.260725 ns, hold -0.052854 ns, power
358.12 mW, cell area 7,403.37 um2).
