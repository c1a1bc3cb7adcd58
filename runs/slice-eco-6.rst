slice-route-5, slice-eco-6 and slice-final-6: buffers, a full detailed route, then swaps
=========================================================================================

``signoff-slice-8`` left the slice OPEN on 3 input pins of one verify-unit net
over the 0.32 ns slew limit at SS, whose driver was already SLVT with no
stronger cell of its footprint. A buffer needs a placement and a route, and
the two cheaper routing ECOs of ``slice-eco-5.rst`` failed. The chain now
has a buffering stage between the detailed route and the swaps:

.. code-block:: text

   route -> eco_route (eco_extract.tcl, eco_route.tcl) -> eco (eco_extract.tcl, eco.tcl) -> final

``flow/mee_slice/eco_route.tcl`` reads the routed slice and its extracted
parasitics (``route_routed.spef``, extracted in a session of its own),
puts a buffer in front of the loads of each net that has pins over the slew
limit, and gives the setup-critical loads of each buffer-driven select net of
16 loads or more on a path below 10 ps a copy of that buffer. The new cells
are legalized alone, the changed nets lose their wires and get guides from
an incremental global route, and then every signal and clock net loses its
wires, so that the detailed router routes the whole slice from the guides as
the route stage does. The stage fails when a routable net has no guide or
when markers are left.

Run at commit ``f69faaf`` plus the stage's edits, with
``make -C flow/mee_slice THREADS=11 -o build/mee_slice/stages/route.odb
eco_route eco final gds views routed-image`` on ``slice-route-4``'s
database (``grt.tcl`` changed after ``slice-grt-10``, which made it, and
``-o`` keeps the global and detailed routes from being made again).

slice-route-5: the buffering stage
----------------------------------

.. code-block:: text

   eco_route: before, worst setup -52.0 ps, 6 pins over the slew limit
   eco_route: 2 loads of u_verify/net16095 moved to eco_slew0_buf (BUFx6f_ASAP7_75t_SL)
   eco_route: 2 loads of u_verify/_01220_ moved to eco_slew1_buf (BUFx6f_ASAP7_75t_SL)
   eco_route: 4 loads of u_tag_engine/net12844 moved to eco_clone0_buf, a copy of u_tag_engine/place12847
   ...                                  (11 copies in all, 8 in the tag engine, 3 in the verify unit)
   eco_route: 37 nets changed
   eco_route: wires dropped on 91441 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:04:50, elapsed time = 01:03:31, memory = 33082.34 (MB), peak = 38322.31 (MB)
   eco_route: 0 markers
   == eco_route: 4311 s, exit 0

The six pins over the limit on the unswapped routes lie on two nets; the
3 pins of ``signoff-slice-8`` were on the first of them
(``u_verify/net16095``, a BUFx3 driving 42 fF of wire 140 um north). The
full route took 63.5 minutes on 11 threads at 38.3 GB (the route stage's
first route took 57 minutes at 35.7 GB) and ended with no marker. The
database it saved still carried the parasitics of the old wires, so its
summary's slack (-1,103.8 ps) is not a figure of the layout.

slice-eco-6: swaps on the new routes
------------------------------------

.. code-block:: text

   == eco_extract: 67 s, exit 0
   == Before the ECO
   u_tag_engine/decide_commit$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1109.5 1172.3  -62.9 (VIOLATED)    ss setup
   u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[124] (fakeram_256x128)  267.9  262.0   -5.8 (VIOLATED)    ff hold
   tns max -1086.0
   pins over the slew limit: 0
   vt_swap max round 1: 81 paths, 522 swaps, worst 5.7 ps
   vt_swap max round 2: no path below 5.0 ps
   vt_swap slew round 1: 0 pins over, 0 swaps
   vt_swap min round 1: 29 paths, 52 swaps, worst 5.0 ps
   vt_swap min round 2: 1 paths, 0 swaps, worst 5.0 ps
   == After the swaps (574)
   u_tag_engine/g_data_memory[0].u_data_memory/u_macro/wd_in[123] (fakeram_256x128) 1125.6 1119.9    5.7 (MET)    ss setup
   u_tweak/g_multiplier[1].u_multiplier/digits[6]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  178.3  183.3    5.0 (MET)    ff hold
   flavors: R 53457 L 39336 SL 2782
   == eco: 267 s, exit 0

No pin is over the slew limit on the new routes, and the swaps close setup
with 5.7 ps at SS, against 2.4 ps on the old routes (``slice-eco-5``).
Setup before the swaps reads -62.9 ps (TNS -1,086 ps) against -52.0 ps
(-848.6 ps) on the old routes: the new routes differ, as a full route from
the same guides does.

slice-final-6
-------------

The final stage fills and extracts the swapped slice and reads +5.7 ps of
setup at SS and +5.0 ps of hold at FF in the functional mode (18.2 ps of hold
at SS). Utilization is 48.77%, SLVT 2.9% of the cells before fill. The GDS
took 18 s, and the views were written one corner a session; the abstract LEF
is byte for byte the LEF of ``slice-final-5``, and the Liberty views differ
in their figures.

.. image:: images/slice-final-6.png

Against slice-final-5
---------------------

.. code-block:: text

                          slice-final-5 (old routes)     slice-final-6 (buffers, new routes)
   slew pins over, SS     3 (worst 0.3347 ns)            0
   setup, SS (own STA)    +2.4 ps                        +5.7 ps
   hold, FF (own STA)     +5.1 ps                        +5.0 ps
   swaps                  581                            574
   buffers added          0                              13
   stage time             eco 10 min                     eco_route 73 min on 11 threads, eco 5.5 min

The chain is one full detailed route longer (about an hour), and the full
build's script runs the buffering stage before the top's route, since the
two detailed routes together need more than the machine's 47 GB.
