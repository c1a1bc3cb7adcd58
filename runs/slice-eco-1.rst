slice-eco-1: repair on the extracted routed slice, stopped in detailed routing
==============================================================================

``make -C flow/mee_slice THREADS=14 -o $PWD/build/mee_slice/stages/route.odb eco``
on the routed slice of ``slice-route-2`` (the layout of ``slice-final-2``),
with ``flow/mee_slice/eco.tcl`` of commit ``7b0f7d8`` and the slew and
capacitance margins of 10% added before the run. A first attempt stopped on
a net-name lookup (the route stage's report escapes brackets, as the
database does); a second, on 6 threads beside the top's sign-off, was
killed by the kernel for memory at 31.9 GB in the detailed router's first
pass. This third run had the machine to itself.

Repair
------

.. code-block:: text

   Before the ECO
   worst slack max -58.4
   worst slack min -10.5
   tns max -6065.7
   ECO: 3 output ports given a tie cell of their own
   [INFO RSZ-0038] Inserted 84 buffers in 65 nets.
   [INFO RSZ-0094] Found 476 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 166 hold buffers.
   After the repair
   worst slack max 0.1
   worst slack min 5.0
   tns max 0.0
   ECO: 987 nets changed

The figures before the repair equal the sign-off's own extracted setup
(-58.4 ps) and hold (-10.5 ps) of ``signoff-slice-2``; the repaired ones are
on the extracted wires of the unchanged nets, before the changed nets were
routed.

Detailed routing
----------------

The router read 871,957 guides (867,103 in the route stage, so the changed
nets had new ones), assigned tracks for every net again and diverged in its
first pass:

.. code-block:: text

   route stage:   Completing 30% with 4940 violations.     Completing 80% with 13511 violations.
   slice-eco-1:   Completing 30% with 1422274 violations.  Completing 80% with 3126281 violations.

Memory reached 45 of the machine's 47 GB, and the run was stopped 27 minutes
into the pass. The top's ECO trial (``top-eco-1``) failed the same way, so
the cause lies in the ECO's route and not in either layout: the router
takes every net again from its guides while the unchanged nets still carry
their wires. The untried remedy, which a note of the sign-off command's
guide also gives, is to drop every signal wire and keep the guides before
the detailed route; that costs a full detailed route (about 70 minutes on
14 threads here).

Result: the final stage reads the route stage again, and the ECO stage stays
out of the chain. The tie cells of the spare outputs, which the top's LVS
needs, moved to the placement stage.

slice-eco-2: the same, routing from guides alone
-------------------------------------------------

The stage now drops every signal and clock wire after the incremental global
route (``ECO: 90085 nets start from their guides``). A scratch run on 10
threads, started with the same repair, converged as the route stage had:

.. code-block:: text

   markers after each pass      route stage (14 threads)    slice-eco-2 (10 threads)
   first pass                   23,824   20 min             24,021   23 min
   1st optimization              4,198   18 min              4,078   27 min
   2nd optimization              3,184   10 min              2,970   about 12 min

Peak memory 39.2 GB. It was stopped in its 3rd optimization pass to land this
pass's results; the route stage needed about 25 more minutes from
that point to its 2 markers. So the remedy holds, and the ECO's extracted
timing after routing is not yet known. The stage stays out of the chain
until a run of it finishes.

slice-eco-3: the full run, and the slack it lost in routing
-----------------------------------------------------------

``make -C flow/mee_slice THREADS=13 -o $PWD/build/mee_slice/stages/route.odb eco``
in the slice's own build folder, alone on the machine apart from small jobs,
then ``final``, ``gds``, ``views`` and the picture with ``final.tcl`` reading
``eco.odb``. The repair gave the same figures as above. The router converged
as the route stage had and ended where it had, on the same two M4 spacing
markers beside the tag SRAM's and the low hold buffer's pins
(``data_read_data[384]``, ``hold_high_data[0]``), after all 64 iterations.
The stage took 1 h 32 min with a peak of 41.3 GB on 13 threads.

.. code-block:: text

   markers after each pass      route stage    slice-eco-3
   first pass                        23,824         24,021
   1st to 3rd optimization      4,198 3,184 68  4,078 2,970 110
   last                                   2              2

The extracted timing of the ECO's layout (the final stage's own report) is
worse than before the repair:

.. code-block:: text

                                  before the ECO    after repair (estimate)   routed and extracted
   setup WNS at SS                   -58.4 ps            +0.1 ps                 -330.7 ps
   setup TNS at SS                  -6,065.7 ps           0.0                  -10,696.6 ps
   hold WNS at FF                    -10.5 ps            +5.0 ps                  -19.0 ps

Both worst paths run from one tag data SRAM's read data through
``u_tag_engine/sramout_33118992`` (which the repair swapped from LVT to SLVT)
into another's write data, and 388 ps of the first lies in the wire that
this buffer drives. Comparing the two extractions net by net (90,812 nets
present in both), the total capacitance is unchanged (147.7 pF before,
146.9 pF after), but some nets came back from the router much longer: that
buffer's net went from 27.0 to 63.1 fF, ``u_tag_engine/net19221`` from 22.7
to 62.8 fF, and 81 nets of more than 5 fF grew by a fifth or more. Routing
every net again from its guides thus repeats the route stage's congestion
but not its wires, and the repair, sized on the old wires, does not hold for
the nets that the router lengthened. The guides show why: the repair moved
the swapped buffer by 0.4 um, so its net counted as changed and the
incremental global route routed it again around the crowded SRAM channel.

.. code-block:: text

   net                                   route stage guides             ECO guides
   u_tag_engine/sramout_net_33118984     54 boxes, y 35.9 to 117.4 um   144 boxes, y 35.9 to 179.6 um
   u_tag_engine/net19221                 30 boxes, y 62.1 to 114.0 um   162 boxes, y 62.1 to 180.1 um

Both nets' pins lie below y = 117.1 um, so the new guides climb 63 um past
them and back.

Result: the final stage reads the route stage again and the ECO stays out of
the chain. A repair that holds needs guides for the changed nets that stay
near their pins (or a second round on the ECO's own extraction), or a route
that keeps the wires of unchanged nets, which diverged in ``slice-eco-1``.

.. image:: images/slice-eco-3.png

slice-eco-4: a fresh global route of the whole slice
----------------------------------------------------

The stage then dropped every wire after the repair and routed the whole slice
globally again with the global routing stage's settings (layer adjustments
0.45 on M2 and 0.15 above, 60 congestion iterations), so that changed and
unchanged nets shared one congestion map, and then in detail. The run took
2 h 0 min on 10 threads with a peak of 38.2 GB, and ended on the same two
markers. The final stage's extraction:

.. code-block:: text

                                  before the ECO    slice-eco-3      slice-eco-4
   setup WNS at SS                   -58.4 ps        -330.7 ps        -210.4 ps
   setup TNS at SS                  -6,065.7 ps    -10,696.6 ps     -14,497.6 ps
   hold WNS at FF                    -10.5 ps         -19.0 ps         -16.7 ps

The total capacitance is again unchanged (147.7 pF before, 146.7 pF after),
but 139 nets of more than 10 fF came back at one and a half times their
length in the route stage or more, among them the tag data SRAMs' read-data
nets (``sramout_*``) that cross the SRAM channel. The worst path is of the
same kind as before: 47.1 fF on one such net and 261.6 ps in the inverter
that it drives. A new route of this slice moves these nets by tens of
femtofarads either way, far more than the repair's margin, so no repair on
the extracted wires of one route survives the next. The ECO stays out of the
chain, and the final stage reads the route stage. The read-data nets need
buffering in the stages before routing (a wire length limit in the slice's
repair, as the top now has), so that their delay stops depending on the
route they get.
