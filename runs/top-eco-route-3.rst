top-eco-route-3: port registers moved up their own clock branch
================================================================

The repair stage on ``top-route-6``'s routed database (the input of
``top-eco-route-1`` and ``-2``), on ``slice-final-6``'s views, in a second
checkout whose ``build`` links the main build's earlier stage databases and
holds its own copy of the route stage's extraction. Commands, from that
checkout's root (``B=$PWD/build/mee_top``):

.. code-block:: sh

   make -f flow/mee_top/Makefile THREADS=11 -o $B/4_place.odb -o $B/5_scan.odb \
     -o $B/6_cts.odb -o $B/7_grt.odb -o $B/8_route.odb $B/final.gds $B/final.v

Cause
-----

Sign-off has read the port skew over its limit on every top so far
(``signoff-top-7``: 85.2 ps at SS against 44.6 ps, 183 of 2,227 port
registers). On the route stage's extraction the 152 late port registers
are all spine lane entry registers of ``g_spine[0]`` (lanes 4, 7, 8, 9, 10
and 14) and sit behind chains that the leaf balance of the clock tree and
global route stages put in front of their leaves:

.. code-block:: text

   offset SS / FF (ps)  register                                    clock path from the register up
   84.4 / 62.1          g_lane[14].u_lane/entry0[14]                clk_leaf_split_11 clk_grt_leaf_delay_148 clkbuf_leaf_39_clk
                                                                    clk_grt_leaf_delay_137 clk_leaf_delay_587 clk_leaf_delay_202
                                                                    clkbuf_5_14_0_clk
   53.9 / 51.4          g_lane[7].u_lane/entry0[0]                  clkbuf_leaf_23_clk clk_grt_leaf_delay_138 clk_leaf_delay_588
                                                                    clk_leaf_delay_203 clkbuf_5_14_0_clk

Both balances delay every leaf that is early against the 90th percentile
of the leaves, and a group split off a long leaf counts as a leaf of its
own, so that a split group can take delay buffers of its own behind the
ones of its parent leaf. On the global routes these were early; on the
detailed routes they are late.

Fix
---

``retap_port_leaves`` (``flow/mee_top/port_skew.tcl``) runs first in the
repair stage, on the extraction. A clock net whose port registers run more
than 30 ps after the mean has its driver's input moved up its own chain of
leaf, split and delay buffers, never above the tree builder's ``clkbuf_N_``
buffers, to the nearest tap that brings the net's port registers within
30 ps while keeping them within 38 ps on the early side, at both corners.
A buffer left driving nothing is removed. A net whose port registers run
more than 30 ps before the mean gets one LVT BUFx4 ahead of its driver.
Every choice is made on the timing before the first edit. Registers stay
where they are, so no data path changes (moving the registers to other
leaves, tried in ``top-eco-route-2``, cost setup on their data paths).

.. list-table:: On the route stage's extraction (``retap_port_leaves 30 38``)
   :header-rows: 1

   * - 
     - before
     - after the moves
     - after the repair, before the route
   * - port registers over 44.6 ps
     - 152 (worst 84.4 ps)
     - 0 (worst 31.7 ps)
     - 0 (worst 32.3 ps)
   * - setup WNS / TNS at SS
     - -117.0 ps / -23.3 ns
     - -117.0 ps / -22.1 ns
     - -89.0 ps / -27.7 ns
   * - hold WNS at SS / FF
     - -20.1 / -51.2 ps
     - -20.1 / -46.2 ps
     - +12.2 / +4.3 ps
   * - pins over the slew limit
     - 138
     - 
     - 7, leaf buffers' inputs on ``clkbuf_5_21_0_clk``

The moves took 30 nets up their chains, delayed 10 and removed 54 idle
delay buffers. The extraction does not hold the moved pins on their new
nets (STA-1651), so those pins are timed without their few um of wire
until the route. The repair then found 190 slew violations (163 buffers,
57 resized) and 1,895 hold endpoints (2,020 hold buffers, against 1,780
in ``top-eco-route-2``).

Tried and dropped
-----------------

- A first form of the moves took the tap that centred each net best. It
  moved the same nets further, and the stage then read -219.1 ps of setup
  at SS (TNS -69.1 ns) before the route. The nearest tap that fits is kept.
- Setup repair (``repair_timing -setup``) inside the stage's incremental
  global route stopped on its first move:

  .. code-block:: text

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  Setup is left to the swaps of the ECO stage, as before.
- A twin of ``clkbuf_5_21_0_clk`` beside its seven leaf buffers over the
  slew limit (16 loads moved to it) read hold -137.7 ps at FF and setup
  -216.3 ps at SS on its estimates, and was dropped; the driver goes to
  SLVT as in ``top-eco-route-2``, which leaves the seven pins over. On
  placement estimates alone, moving the driver (now at the west end of its
  19 loads, which reach 110 um east) to their centroid moved its leaves by
  -4 to +52 ps at SS and -20 to +40 ps at FF, so it was not tried further.
- The first full run stopped in ``repair_design`` with EST-0104
  (inconsistent parasitics state), because the clock drivers were now
  swapped before it. The stage reads the parasitics again after the swaps
  (``c7bc6b9``).

Outcome
-------

The stage's detailed route had ended its 0th iteration with 25,044
violations and was in its first when the working session ended, which
stopped the run. Its databases were lost with the session's build folder,
so the stage has no routed figures, and the port skew after a route, the
slew pins and the setup after the swaps were not measured. The moves and
the stage stay in the flow as committed and run in the top's next build.
