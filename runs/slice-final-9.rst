slice-final-9 and signoff-slice-14: the slice with the held-line credit
======================================================================

The slice built whole from the RTL of 6c468db, which adds the input
``ret_held_credit`` and the credit rule to the verify unit
(``return-credit.rst``), with the flow files of 6c468db and the final stage
of e47f011. The final stage of 6c468db stopped on the power-via mend of
``slice-final-8``, whose entry names ``u_tag_engine/net10224``, a net this
netlist does not have. That mend belongs to the routes of ``slice-final-8``
only, so e47f011 keeps it in the tree and takes it out of the final stage.
DRC passes without it.

.. code-block:: sh

   make -C flow/mee_slice THREADS=8 early-views
   make -C flow/mee_slice THREADS=8 eco_route
   make -C flow/mee_slice THREADS=8 all
   signoff run signoff/mee_slice.toml -j 5 --record --out build/signoff/mee_slice

Stage times on 8 threads, beside the top's stages on 6 and 7 threads and the
function groups:

.. code-block:: text

   synthesis 115 s, floorplan to clock tree 977 s (cts 514 s)
   grt 1,424 s, route 2,510 s (0 violations)
   route_extract 45 s, eco_route 2,833 s (23 pins over the slew limit, 22 buffers,
     54 nets changed, every wire dropped and routed again, 0 markers)
   eco_extract 60 s, eco 256 s, final 158 s, gds 12 s
   about 2 h 20 min from synthesis to the views

Sign-off
--------

``signoff-slice-14``, 2,387 s on 5 cores:

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.026968 ns (at least 0), ret_ready to u_verify/hold_count[2]$_SDFFE_PN0P_/D;
                8 of 20684 endpoints miss, by 0.06386 ns in all
   PASS  every other group: lock, design, size, structure, equiv, placement, lvs, grid, coverage, rtl,
         bench (15 of 15), electrical, parasitics, corners, power, crossings, macros, exceptions,
         clocks, constrained, sdc, routing, ir, gatesim (24 of 24), drc, mutants, goals
   SIGNOFF FAIL mee_slice (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - 
     - ``signoff-slice-12`` on ``slice-final-8``
     - ``signoff-slice-14`` on ``slice-final-9``
   * - setup, SS
     - +5.7 ps
     - -27.0 ps, 8 endpoints, -63.9 ps in all
   * - hold, FF
     - +4.5 ps
     - +0.2 ps
   * - cell area (sign-off's)
     - 12,065.2 um2
     - 12,330.2 um2
   * - synthesized cells
     - 75,836
     - 76,926
   * - power, TT, workload
     - 81.00 mW
     - 81.32 mW
   * - IR drop, VDD and VSS
     - 1.357% and 1.122%
     - 1.357% and 1.122%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage
     - 100%, 100%
     - 100%, 100%

Every failing endpoint starts at the input ``ret_ready``, whose budget is
446 ps, and ends in the verify unit's output-register loads:
``hold_count[2]`` (-27.0 ps), ``hold_count[5]`` (-18.9 ps), ``check_fail``
(-5.0 ps), ``hold_count[6]`` (-4.7 ps), ``ret_data[392]`` (-3.4 ps) and
three more. Synthesis brought ``ret_ready`` in near the start of the held
pick's cone (a NOR2, then an OR5 of 75.6 ps and three buffers of the pick's
fanout), not at its end, and the credit term deepened that cone. Every cell
on the path is SLVT already, so the swap stage took the worst only from
-80.1 to -27.1 ps on the flow's extraction. A sizing-only ``repair_timing``
on the routed database was tried in a scratch session and stopped with
signal 11. A later clock on the two hold-count flops was written as a stage
and dropped before it ran, because it mends only two of the eight
endpoints. What would mend it is in the RTL: the load must take
``ret_ready`` only at its last gate, as the verify unit's comment intends,
for example with the held pick's registered terms computed a cycle earlier.
That needs the slice built again.

Hold at FF is +0.2 ps (``u_tweak/pending_key[91]`` into the key memory's
``wd_in[91]``), against +4.5 ps before. Flat timing has read block hold 4 to
6 ps worse than the block alone, so the top's flat timing may show it.

Own checks
----------

``OWN_BUILD=build/own19 bash scripts/own/run_all.sh scan_shift_slice xprop_slice slice_outline slvt_share_slice spares_slice``:

.. code-block:: text

   scan_shift_slice       PASS 4 chains of 2473 to 2474 flops
   xprop_slice            PASS 13 control outputs known in 416 clk cycles after reset
   slice_outline          FAIL utilization 49.31 % against 48 +- 1
   slvt_share_slice       PASS 2.90 % of 92635 cells (limit 25 %)
   spares_slice           PASS 3.09 % of cell area in 233 groups

The routed slice takes 49.31% of its core, against 48.74% in
``slice-final-8``. Instance area was 23,198.7 um2 after the detailed route and
23,202.2 um2 after the swaps, about 265 um2 more than before. The credit
adds a few flip-flops and gates. Where the rest of the growth lies was not
traced.

.. image:: images/slice-final-9.png

What was not run
----------------

Flat timing with this slice needs a finished top. The own check
``return_latency_bench`` reads both levels' sign-off bench runs, and the top
has none on this RTL's layout.
