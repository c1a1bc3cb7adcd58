top-eco-route-5 to signoff-top-8: the top with the hresetn mend, repaired, swapped and signed off
=================================================================================================

The top of ``runs/top-grt-7.rst`` (RTL of commit cfce606, constraints of
f96f6d5 and 177e10b, routed in detail as ``top-route-7`` with 0 markers)
taken through its repair stage, the threshold-voltage swaps and the final
stage, then through a full sign-off with the slices of ``slice-final-8``
(``runs/slice-final-8.rst``, signed off in ``signoff-slice-12``). The flow
files are those of 177e10b; the runs were made from b2c426c.

.. code-block:: sh

   make -f flow/mee_top/Makefile THREADS=8 -o <synthesis to 8_route.odb> eco-route eco final gds image
   signoff run signoff/mee_top.toml -j 12 --record --out build/signoff/top15_full

``-o`` keeps make from judging the earlier stages by the dates of a new
checkout; their content stamps were unchanged.

top-eco-route-5: repair on the extraction, then a full detailed route
--------------------------------------------------------------------

The extraction of ``top-route-7`` took 52 s, the stage 4,491 s on 8
threads (peak 18.6 GB), of which the detailed route after dropping the
wires of 67,647 nets about 65 min.

.. code-block:: text

   before the repair ss: setup WNS -70.1 ps, TNS -7700.0 ps, hold WNS -2.9 ps
   before the repair ff: worst setup slack 121.3 ps, worst hold slack -34.2 ps
   before the repair: 57 pins over the slew limit, 0 over the capacitance limit
   port registers before the repair: 0 over 44.6 ps from the mean, worst 43.1 ps
   after the repair ss: setup WNS -70.1 ps, TNS -6647.9 ps, hold WNS 0.0 ps
   after the repair ff: worst setup slack 111.4 ps, worst hold slack 10.0 ps
   after the repair: 0 pins over the slew limit, 0 over the capacitance limit
   port registers after the repair: 0 over 44.6 ps from the mean, worst 30.5 ps
   detailed route, violations by iteration: 23011 4213 2792 173 10 1 1 0
   eco_route: 0 markers

Four clock nets were moved up their branch, one was delayed and 19 idle
clock buffers were removed; 1,180 nets changed. The "after" figures are on
the extraction and the resizer's estimates of the changed nets.

top-eco-5 and top-final-5: swaps and final stage
------------------------------------------------

The swaps' extraction took 61 s, the stage 313 s, the final stage 204 s
and the GDS 43 s.

.. code-block:: text

   before the ECO ss: worst setup slack -88.0 ps, worst hold slack 4.9 ps
   before the ECO ff: worst setup slack 111.9 ps, worst hold slack 5.3 ps
   before the ECO: 7 pins over the slew limit, R 57251 L 1850 SL 4406
   after 1539 swaps ss: setup WNS -66.0 ps, TNS -865.3 ps, worst hold slack 4.9 ps
   after 1539 swaps ff: worst setup slack 120.9 ps, worst hold slack 5.3 ps
   after 1539 swaps: 6 pins over the slew limit, R 55712 L 1850 SL 5945
   shift mode ss: worst setup slack 382.6 ps, worst hold slack 4.9 ps
   shift mode ff: worst setup slack 414.4 ps, worst hold slack 5.3 ps
   final, extracted ss: worst setup slack -66.0 ps, worst hold slack 4.9 ps
   final, extracted ff: worst setup slack 120.9 ps, worst hold slack 5.3 ps

In the swap log the second round of setup swaps read a worst path of
-871.7 ps and the third -769.0 ps, while the session's report after reading
the constraints again gives -66.0 ps; the cause of those readings was not
traced.

.. image:: images/top-final-5.png

signoff-top-8: full sign-off of top-final-5
-------------------------------------------

``-j 12``, from 05:25 for 2 h 35 min (drc 3,626 s, the timing groups at
2,965 s, clocks at 8,324 s, routing at 9,192 s of the run's clock).

.. code-block:: text

   SIGNOFF FAIL mee_top (not signed off): 24 passed; failed: crossings; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  bench        15 of 15 items passed, 49 s
   PASS  gatesim      22 of 22 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 1940 s
   OPEN  electrical   6 of 13 items passed, 2964 s
   OPEN  slack        35 of 36 items passed, 2965 s
   FAIL  crossings    8 of 9 items passed, 3004 s
   PASS  drc          3 of 3 items passed, 3626 s
   OPEN  clocks       13 of 16 items passed, 8324 s
   OPEN  ir           0 of 2 items passed, 8562 s
   PASS  routing      6 of 6 items passed, 9192 s

.. code-block:: text

                                 signoff-top-7 (top-final-4)   signoff-top-8 (top-final-5)
   setup SS / TT / FF            -58.6 / +41.0 / +90.6 ps      -66.1 / +59.1 / +120.8 ps
                                 (27 endpoints)                (20 endpoints, -0.87 ns)
   hold SS / TT / FF             +9.9 / +12.7 / +3.9 ps        +4.9 / +4.1 / +5.3 ps
   shift setup SS, hold          met                           +382.6 ps, +4.1 ps at TT
   slew pins over, SS / TT / FF  18 / 16 / 15                  6 / 6 / 6
   port_buffers                  pass                          scan_en
   port skew SS / TT / FF        85.2 / 71.3 / 63.0 ps          46.0 / 32.4 / 24.4 ps (5 / 0 / 0)
   clock-pin slew at TT          54.0 ps                       61.6 ps (10 pins)
   IR drop VDD / VSS             4.19 / 5.92 %                 4.19 / 5.92 %
   power                         360.6 mW                      359.5 mW
   cell area (sign-off's)        7,744.8 um2                   7,568.4 um2
   mutants, all / control        30 of 30, 19 of 20            30 of 30, 20 of 20
   DRC, LVS, routing             pass                          pass

Diagnosis
---------

- Crossings, shift: with ``scan_en`` free in shift, a capture cycle takes
  ``rst_n`` into the core reset synchronizer's first stage as in the
  functional mode, and the reset entry named only ``func``. Listed for
  shift in commit 995198b; ``signoff run --only crossings`` on the same
  files then passed 10 of 10 items (123 s, ``build/signoff/top16_cross``).
- port_buffers: ``scan_en`` reaches two hold buffers and two SE pins with
  no port buffer. The placement stage's ``buffer_ports`` skips an input
  under case analysis, and the functional constraints hold ``scan_en`` at
  0 there; before ``scan_en`` was freed the check did not see the port.
- Setup at SS: 20 endpoints; the report's worst paths run from the input
  ports ``cph_line_valid[0]`` to ``[3]`` and ``rd_valid[0]`` through one
  port buffer into the slices' pins. On the worst, the data reach
  ``u_slice0/cph_line_valid`` at 1,131.5 ps (the budget's reference
  register at 710.3 ps, 400 ps of budget, 21.2 ps of buffer and wire),
  and the pin needs them by 1,065.4 ps (slice 0's ``clk`` pin at 348.5 ps
  in the next cycle, 27 ps of uncertainty, 148.2 ps of setup in the
  view).
- Slew: six long-wire buffers (``wire*``) whose inputs are fed over 187 um
  of M2 and M3 in the channels between the slices and along the die's
  west and east edges (the channels have no rows, so no buffer fits on
  the way). The worst, ``wire23727/A``, is 519.6 ps at SS.
- Port skew at SS: five spine lane entry registers behind
  ``clk_leaf_split_106``, 46.0 ps after the mean; TT and FF pass.
- Clock-pin slew at TT: the twenty sinks of ``clkbuf_leaf_53_clk`` (an LVT
  BUFx16f with the policy table's SRAM clock pin, 25 fF, among its loads),
  the worst 61.6 ps.
- IR drop: tried again as the tool's notes ask of every ``tool:`` row;
  the same figures at the same place, and the own check ``top_ir`` stands
  in (the pending row ``mee_top:ir``).

Flat timing on top-final-5 and slice-final-8
--------------------------------------------

``FLAT_OUT=build/flat15 scripts/flat_timing/run.sh``, the four slice copies
and the top with extracted parasitics, one corner and mode a session:

.. code-block:: text

   FAIL flat SS func: setup WNS -55.7 ps TNS -42384.5 ps 2469 violators, hold WNS -21.3 ps TNS -32.7 ps 3 violators, across slices setup -55.7 ps, hold 11.9 ps, 446 s
   FAIL flat SS shift: setup WNS 382.6 ps, hold WNS -21.3 ps TNS -32.7 ps 3 violators, 407 s
   FAIL flat FF func: setup WNS 121.8 ps, hold WNS -19.7 ps TNS -8212.1 ps 1594 violators, across slices hold -19.7 ps, 435 s
   FAIL flat FF shift: setup WNS 414.4 ps, hold WNS -19.7 ps TNS -8242.2 ps 1597 violators, 383 s

SS setup: starts ``cph_line_valid`` 929, ``rd_valid`` 757, ``key_valid``
263, the spine 225, ``cph_wmac_valid`` 120, the reset tree 102; ends in
slice 3 688, slice 0 630, slice 2 480, slice 1 446, ``fab_data`` 222; the
worst ``u_command_link.core_key[109]`` into slice 3's ``pending_key``. SS
hold: three paths from ``fab_ready[0]`` into the spine's ``read_pointer``
registers. FF hold: ``rd_data`` 787 and ``cph_line_data`` 701 endpoints,
into slice 1 927 and slice 0 540. On ``top-final-4`` the same script read
-112.4 ps (3,145) and -15.7 ps (1,858).

Own checks on top-final-5
-------------------------

``OWN_BUILD=build/own15 scripts/own/run_all.sh scan_shift_top xprop_top
top_channels slvt_share_top spares_top``: all five pass (19 chains of 278
to 3,720 flops; 9 control outputs known 432 cycles after reset; channels
6.480 um; SLVT 10.12% of 58,733 cells; spares 3.11% of cell area in 144
groups).
