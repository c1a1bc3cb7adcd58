top-eco-route-1: repair ECO on the routed top, top-eco-4 and top-final-4
========================================================================

Runs on ``top-route-6`` (``runs/top-route-6.rst``), the routed top whose
swap ECO and final stages gave ``top-final-3``, at commits ``854bf07``
(stage) and ``c093517`` (views), on ``slice-final-6``'s views. Commands,
from the project root (``B=$PWD/build/mee_top``; the earlier stages are
marked current, since the run-time views changed under them):

.. code-block:: sh

   make -f flow/mee_top/Makefile THREADS=7 -o $B/4_place.odb -o $B/5_scan.odb \
     -o $B/6_cts.odb -o $B/7_grt.odb -o $B/8_route.odb eco-route    # then eco
   make -f flow/mee_top/Makefile THREADS=8 ... -o $B/8_eco.odb final
   make -f flow/mee_top/Makefile THREADS=8 ... -o $B/final.odb gds image

Cause
-----

In ``signoff-top-4`` and ``signoff-top-5`` the worst setup path at SS
(-117.0 ps) ends on slice 3's ``key_valid``:

.. code-block:: text

     1   61.3302    0.0305    0.0699    0.9690 ^ place19707/Y (BUFx6f_ASAP7_75t_SL)
                    0.8474    0.2834    1.2525 ^ u_slice3/key_valid (mee_slice)

283 ps of the path is the last wire, 278 um from the buffer to the pin,
which arrives with 847 ps of slew. The slice's Liberty views, written by
``write_timing_model``, give their input pins no ``max_transition``, so
neither the top's ``repair_design`` nor the sign-off's slew check looked at
those pins. A probe of every slice input on ``top-final-3`` at SS found 46
pins over 320 ps (the key bus ``key_data``, ``key_keyid`` and ``key_valid``
of all four slices, from drivers in the middle of the top's strip 280 to
390 um away, and slice 3's ``rst_n``), 16 of them on failing setup paths.
Behind each such pin the slice has a port buffer, whose limit is the kit's
320 ps; inside the slice the view's setup constraints are scalars, so the
slew that reaches the pin is not timed inside either, which is one cause of
the gap between the view-based figure and flat timing (-271.9 ps).

Hold at FF (-46.5 ps, 104 endpoints, the policy table's address) and 9 slew
pins at SS came from the detailed routes: the global route stage had left
-7.4 ps of hold at FF on its estimates.

Fix
---

- The slice's views give each data input ``max_transition : 320.0``
  (``flow/common/input_slew_limit.tcl``, called by the slice's
  ``timing_view.tcl`` and, for views without it, by the top's
  ``slice_views.tcl``): 1,361 pins a corner. The views of ``slice-final-6``
  were written again with it (abstract LEF unchanged), and the top's
  run-time copies match them byte for byte.
- A new stage ``eco-route`` (``flow/mee_top/eco_route.tcl``) between the
  route and the swap ECO: on the extracted routes, inside an incremental
  global route, ``repair_design -slew_margin 10 -cap_margin 10`` (with
  ``test_mode`` free) and ``repair_timing -hold -hold_margin 10`` (with
  ``scan_en`` free); new cells are legalized alone, the changed nets get new
  guides, and then every signal and clock net loses its wires and the top is
  routed in detail again from the guides, as the slice's buffering ECO does
  (``runs/slice-eco-5.rst`` gives why the cheaper forms fail). The swap ECO
  then runs on the new routes' extraction.

The repair, in the stage's log:

.. code-block:: text

   before the repair ss: setup WNS -117.0 ps, TNS -23332.6 ps, hold WNS -20.1 ps
   before the repair ff: worst setup slack 94.7 ps, worst hold slack -51.2 ps
   before the repair: 138 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0039] Resized 17 instances.
   [INFO RSZ-0038] Inserted 117 buffers in 122 nets.
   [INFO RSZ-0046] Found 1668 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1821 hold buffers.
   eco_route: 58080 unchanged cells held in place
   eco_route: 3886 nets changed
   after the repair ss: worst setup slack -83.1 ps, worst hold slack 10.2 ps
   after the repair ff: worst setup slack 92.3 ps, worst hold slack 4.7 ps
   after the repair: 7 pins over the slew limit, 0 over the capacitance limit
   eco_route: wires dropped on 67809 nets
   [INFO DRT-0199]   Number of violations = 25229.     (iterations 0 to 7: 25229, 4768, 3272, 179, 3, 1, 1, 0)
   eco_route: 0 markers
   == 8_eco_route: 10080 s, peak 17.7 GB, exit 0

"After the repair" is timed on the extracted wires of the untouched nets
and the resizer's own estimates of the changed ones (EST-0027: no estimated
parasitics; the changed nets are read without wire load). The detailed
route took 2 h 33 min on 7 threads beside the full sign-off
``signoff-top-5`` (8 cores) and a rehearsal of CI, against 1 h 55 min on
10 threads for ``top-route-6``, of the stage's 2 h 48 min in all.
A trial of the same script stopped before the detailed route
(``ECO_ROUTE_STOP=before_route``, 6 min 23 s on 4 threads) gave the same
figures.

``top-eco-4``, the swaps on the new routes' extraction (69 s extraction,
637 s ECO):

.. code-block:: text

   before the ECO ss: worst setup slack -113.7 ps, worst hold slack 9.9 ps
   before the ECO ff: worst setup slack 89.9 ps, worst hold slack 5.0 ps
   before the ECO: 45 pins over the slew limit, R 60576 L 2062 SL 3755
   after 2291 swaps ss: setup WNS -59.2 ps, TNS -784.4 ps, hold WNS 0.0 ps
   after 2291 swaps ff: worst setup slack 89.9 ps, worst hold slack 4.9 ps
   after 2291 swaps: 20 pins over the slew limit, R 58285 L 2062 SL 6046
   shift mode ss: worst setup slack 383.5 ps, worst hold slack 9.9 ps
   shift mode ff: worst setup slack 414.7 ps, worst hold slack 4.9 ps

The routed wires cost the repaired key paths 30 ps against the repair's
estimate (-83.1 before the route, -113.7 after it); the swaps then took
setup to -59.2 ps, whose worst path is now the input port ``fab_ready[0]``
into the spine's ``read_pointer`` registers rather than the slices' key
pins. Hold stays met at both corners in both modes after the route. 61,463
standard cells, 7,738.0 um2 (``top-final-3``: 59,525 and 7,592.7 um2).

``top-final-4``: fill, final database, extraction (264 s) and GDS (66 s).

.. image:: images/top-final-4.png
   :width: 100%

Sign-off and flat timing on top-final-4
---------------------------------------

``signoff-top-6``: ``signoff run signoff/mee_top.toml -j 8 --only
parasitics,slack,electrical,corners --out build/signoff/top6_timing`` on
``top-final-4``, with ``slice-final-6``'s views written again with the
input slew limit, so that the command now checks the slices' pins
(1,518 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1516 s
   OPEN  electrical   7 of 13 items passed, 1517 s
   OPEN  slack        35 of 36 items passed, 1518 s
   PASS  corners      11 of 11 items passed, 1518 s
   SIGNOFF PARTIAL mee_top (not signed off): 2 passed; open: slack, electrical; not run: ...

   setup/func/SS | -0.058556 ns (at least 0), fab_ready[0] to g_spine[0].u_spine.g_lane[0].u_lane/read_pointer$_SDFFE_PN0P_/D; 27 of 20616 endpoints miss, by 0.7693 ns in all
   slew/func/SS  | 18 pins over; worst wire23512/A 0.5693 ns (at most 0.32), u_slice0/key_keyid[3] 0.4643 ns (at most 0.32)
   slew/func/TT  | 16 pins over;  slew/func/FF | 15 pins over; the same in shift

Against ``signoff-top-4``/``signoff-top-5`` on ``top-final-3``:

.. code-block:: text

                          top-final-3                      top-final-4
   setup SS func          -117.0 ps (31 ep, -0.96 ns)      -58.6 ps (27 ep, -0.77 ns)
   setup TT / FF          +54.9 / +96.0 ps                 +41.0 / +90.6 ps
   hold SS / TT / FF      -20.1 / -29.8 / -46.5 ps         +9.9 / +12.7 / +3.9 ps (met; shift the same)
   slew pins SS/TT/FF     9 / 9 / 42 (slice pins unseen)   18 / 16 / 15 (slice pins seen)

The 18 slew pins at SS: 10 slice key pins (``u_slice0/key_keyid[3]``
0.4643 ns, ``u_slice3/key_data[112]`` 0.4136 ns, ``u_slice0/key_valid``,
and seven more of slice 3's key pins down to 0.3208 ns), the repair
buffers ``wire23512``, ``wire23513``, ``wire23516`` and ``wire23518`` on
the same key nets, and five leaf clock buffers' inputs
(``clkbuf_leaf_119_clk/A`` and four beside it, 0.322 to 0.328 ns). The
repair's estimate put 7 pins over the limit; the routed wires of the new
nets, which the resizer read without wire (EST-0027), put the rest back.
The clock group was started beside it on its own output folder and had not
ended when this record was written.

Flat timing of ``top-final-4`` with ``slice-final-6`` (``scripts/flat_timing/run.sh``,
one corner a run, ``FLAT_OUT=build/flat7_ss`` and ``build/flat7_ff``):

.. code-block:: text

   FAIL flat SS func: setup WNS -112.4 ps TNS -87340.2 ps 3145 violators, hold WNS 9.9 ps TNS 0.0 ps 0 violators, across slices setup -112.4 ps, hold 14.8 ps, parasitics extracted, clocks propagated, 576 s
   PASS flat SS shift: setup WNS 383.5 ps TNS 0.0 ps 0 violators, hold WNS 9.9 ps TNS 0.0 ps 0 violators, across slices setup 4041.2 ps, hold 14.8 ps, parasitics extracted, clocks propagated, 621 s
   FAIL flat FF func: setup WNS 104.8 ps TNS 0.0 ps 0 violators, hold WNS -15.7 ps TNS -8586.1 ps 1858 violators, across slices setup 119.2 ps, hold -15.7 ps, parasitics extracted, clocks propagated, 565 s
   FAIL flat FF shift: setup WNS 414.7 ps TNS 0.0 ps 0 violators, hold WNS -15.7 ps TNS -8585.8 ps 1858 violators, across slices setup 4358.6 ps, hold -15.7 ps, parasitics extracted, clocks propagated, 620 s

On ``top-final-3`` flat timing read -271.9 ps at SS (3,623 endpoints) and
hold -46.5 ps at FF (2,271). The worst flat path now:

.. code-block:: text

                      767.0  767.0   clock network delay (propagated)
     2    3.0   38.7   59.7  826.7 v u_key_loader.key_valid[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
     1   26.3   53.8   68.4  967.3 ^ place19707/Y (BUFx6f_ASAP7_75t_SL)
     1   38.3  222.5  113.8 1081.1 ^ wire28273/Y (BUFx2_ASAP7_75t_SL)
     1    0.8   24.3  164.7 1245.8 ^ u_slice3/hold28353/Y (BUFx2_ASAP7_75t_R)
     ...
                            1561.4 ^ u_slice3/u_tweak/pending_key[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                      607.0 1499.0   clock network delay (propagated)
                            -112.4   slack (VIOLATED)

Two leads, not followed in this run: the repair put a BUFx2 on the 38 fF
remainder of the wire, whose 222 ps of slew costs the slice's first cell
165 ps; and the slice's capturing flop is clocked at 607 ps against the
launching top flop's 767 ps, where the view-based timing put slice 3's
flops at 698 ps (its clk pin at 397 ps and the view's 301 ps of
insertion at SS), so the view's insertion is worth checking against this
flop's own. The flat hold misses at FF are input ports into slices 0 and 1
(``rd_data`` 870 endpoints, ``cph_line_data`` 852, ``cph_line_mac`` 102,
a few others), which the view-based timing passes.

Own checks on ``top-final-4`` (``OWN_BUILD=build/own11c``): SLVT share
9.81% of 61,619 cells, spares 3.04% of cell area in 144 groups (3.09% on
``top-final-3``; the ECO's buffers add area, no spare), channels 6.48 um,
four-state reset check 9 control outputs known after 432 cycles: all PASS.
The scan shift through the top's chains on ``top-final-4``'s netlists:
PASS, 19 chains of 278 to 3,720 flops.
``top_ir`` on ``top-final-4``'s DEF with ``signoff-top-5``'s instance
power (of ``top-final-3``; the 1,938 new buffers have no figure and carry
no load): PASS, 0.419% VDD and 0.347% VSS. It first failed to read the
top (ODB-0421), since it read no SLVT LEF; it now reads RVT, LVT and SLVT.
