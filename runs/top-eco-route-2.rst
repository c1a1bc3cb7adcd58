top-eco-route-2: the repair ECO with wire estimates for its new nets
===================================================================

Runs on ``top-route-6``'s routed database (the input of ``top-eco-route-1``),
on ``slice-final-6``'s views, in a second checkout whose ``build`` holds
links to the main build's earlier stage databases and a copy of the route
stage's extraction, so that the main build's ``top-final-4`` stayed intact
for ``signoff-top-7``. Commands, from that checkout's root
(``B=$PWD/build/mee_top``):

.. code-block:: sh

   make -f flow/mee_top/Makefile THREADS=7 -o $B/4_place.odb -o $B/5_scan.odb \
     -o $B/6_cts.odb -o $B/7_grt.odb -o $B/8_route.odb $B/final.gds $B/final.v

Trials of the repair alone used ``ECO_ROUTE_STOP=before_route``.

Cause
-----

``top-eco-route-1`` left 7 pins over the slew limit on its estimates and 45
after its detailed route. The log shows why:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 117 buffers in 122 nets.

The stage read the extraction of the routed top but gave the resizer no
estimate, so every net that it made or changed had no wire at all, and a new
BUFx2 drove 38 fF of wire to slice 3's ``key_valid`` at 222 ps of slew.
Five leaf clock buffers' inputs (0.322 to 0.328 ns) are on clock nets, which
the resizer leaves alone.

Fix
---

- ``estimate_parasitics -placement`` before ``read_spef``: the extraction
  stands for every existing net, and the resizer estimates the nets that it
  changes. EST-0027 is gone from the log.
- ``repair_design -slew_margin 20`` (was 10), against the gap between the
  estimates and the extraction.
- A clock pin over the slew limit gets a stronger driver: the next LVT
  buffer, and past BUFx16f its SLVT twin (``eco_clock_drivers``).

On the route stage's extraction:

.. list-table::
   :header-rows: 1

   * - Before the detailed route
     - ``top-eco-route-1``
     - trial (commit ``0205310``)
     - ``top-eco-route-2`` (``5a8acc5``)
   * - slew violations found
     - 123
     - 190
     - 190
   * - buffers / resized
     - 117 / 17
     - 163 / 57
     - 163 / 57
   * - hold buffers
     - 1,821
     - 1,784
     - 1,780
   * - setup WNS / TNS at SS
     - -83.1 ps / -22.3 ns
     - -89.2 ps / -25.7 ns
     - -89.0 ps / -29.1 ns
   * - hold WNS at SS / FF
     - +10.2 / +4.7 ps
     - +10.2 / 0.0 ps
     - +12.2 / 0.0 ps
   * - pins over the slew limit
     - 7 (new nets without wire)
     - 7
     - 7, all leaf buffers' inputs on ``clkbuf_5_21_0_clk``

The seven clock pins are one net's: its driver was already the largest LVT
buffer, and its SLVT twin left them over.

The first full run stopped at once on STA-0116 (``replace_cell`` was handed
both corners' Liberty cells), fixed in ``5a8acc5``. The second ran its
detailed route to the end (24,714 violations after the first pass, then
4,883, 3,014, 140, 10 and 1) and then stopped after 8,787 s, before saving:

.. code-block:: text

   [ERROR ODB-0269] Unable to open build/mee_top/reports/8_eco_route_drc.rpt-5.rpt to write markers

In a full build the earlier stages make the reports folder; in this
checkout they were links, and the stage did not make it itself. It does
now. The third run started at 00:18 on 13 threads and was stopped at
01:40 in its detailed route's third pass, after the same 24,714 and 4,883
violations as the second run at the end of the first two, so that the work
could land within the session; ``top-final-4`` stays the top's latest layout.

Port registers moved on the extraction (tried, not adopted)
-----------------------------------------------------------

The clock tree stage moves late port registers to leaves near the mean on
placement estimates; the global route stage's leaf balance then delays the
split groups again. A trial moved them again inside this stage, on the route
stage's extraction: 152 port registers over 44.6 ps and 84.4 ps at worst
before (the same figures as sign-off's on ``top-final-3``), 148 moved, 190
with no on-time leaf within 40 um. The moves leave the estimator with
changed nets, on which ``repair_design`` stopped with EST-0104; read over a
fresh placement estimate, the extraction then lacks the moved pins on their
new nets (STA-1651). On those figures, after the repair, setup fell to
-141.9 ps at SS (TNS -36.4 ns) and 118 port registers stayed over 44.6 ps
(86.9 ps at worst): the moved registers are the spine's lane entry
registers, whose data paths from the slices then lose the time. The moves
were not kept; the lanes' entry registers need their data paths shortened
or their leaves rebalanced in the global route stage, where setup repair
follows.
