top-place-10 to top-route-4: the south buffer strip, cut wires and a balanced register tree
==========================================================================================

The top was built again from its floorplan with four changes that the first
top sign-off (``signoff-top-2``) called for, on the routed slice's views of
``slice-final-2`` (``SLICE_VIEWS`` pointed at a copy of them, whose content
equals ``build/mee_slice/abstract``). The scripts are those of the commit
that adds this record; the stages ran on 2 threads beside the slice's ECO,
and the clock tree stage on 6 threads in a scratch folder whose database was
then taken into the build.

Changes
-------

- South buffer strip (review item R13): the 16 rows under the slices keep 12
  rows with cells, spanning the four slices, with two free rows at the die's
  edge and two under the slices. The M5 straps there stop 40 nm past the
  outer rails. Every port now gets a ``BUFx2`` (4,751 inputs, 5,371 outputs),
  the south ports' in the strip. The spare groups stay in the north strip.
- Long wires: ``repair_design -max_wire_length 100`` in placement, again
  after setup repair, and after the tree. After global placement it found
  1,559 long wires and put 1,850 buffers on them; after setup repair 43 more,
  and after the tree 32.
- Clock tree: clusters of at most 20 flops within 30 um (30 within 50 um
  before). 149 flops more than 25 um from their leaf buffer got a ``BUFx4``
  beside them, and 890 ``BUFx4`` went ahead of early leaves in three passes.
- Repair after the tree no longer holds the south nets ``dont_touch``, since
  their buffers now stand in rows.

The placed top, with the south strip as the thin band of buffers under the
slices:

.. image:: images/top-place-10.png

Clock tree
----------

The leaves under one fifth-level branch of the builder's tree ran up to
110 ps after those under another (the spine's ``fab_`` output registers the
latest), because the builder balances wire, not load. Balancing the leaves
narrowed the middle 98% of the flops from 104 to 72 ps at SS:

.. code-block:: text

   first build   clk ss: flops from 598.4 to 765.3 ps (1% to 99%: 602.7 to 707.1), mean 641.6 ps
   balanced      clk ss: flops from 573.0 to 778.0 ps (1% to 99%: 637.0 to 708.9), mean 651.6 ps
   balanced      clk ff: flops from 362.4 to 525.7 ps (1% to 99%: 400.8 to 453.7), mean 416.3 ps
   slices ss: pins at 342.8, 341.7, 340.3, 339.0 ps, insertion 308.0 ps, offsets -0.8, -1.9, -3.3, -4.6 ps

The extremes are spare flops and the odd flop far from its leaf, which the
balance leaves out. The trunk now meets the routed slice's insertion (308.0
ps) rather than the clock-tree views' (385.1 ps), with 14 ``BUFx16f`` at the
register tree's root.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placement (ideal clocks)
     - -27.6
     - -259.3
     - +53.7
   * - after the tree
     - -266.2
     - -90,181.1
     - -105.5
   * - after repair (3,187 hold buffers)
     - -157.6
     - -31,459.4
     - 0.0
   * - global route (estimate)
     - -255.1
     - -293,469.5
     - -75.5

After repair the worst setup paths run into the slices' pins whose view
setup is large: ``cph_line_valid`` (197 ps) and ``key_valid`` (157.5 ps),
which the routed slice of ``slice-final-2`` itself misses (``signoff-slice-2``).
On the global routes the register tree's estimate rises about 110 ps (the
port budgets' reference flop from 688.5 to 799.9 ps at SS) while the slices'
pins stay near 310 ps. ``top-final-1`` showed the same rise at global route
(reference flop 841.2 against a mean of 756.7 after the tree) and came back
to a mean of 745.6 ps in sign-off's extraction, so this estimate is not used
to judge the tree.

Global routing found no overflow on any layer (M2 21.95%, M3 16.13%, M4
23.05%, M5 7.90%, M6 22.94%, M7 0.03%), 948,248 um of wire. The south strip
therefore holds its 8,924 port wires and buffers.

An early sign-off of the placed top (``signoff run signoff/mee_top.toml
--early build/mee_top/4_place.odb``) passes the tap rule with the strip's
rows, and the constraint groups:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 22 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  sdc          21 of 21 items passed, 362 s

Supply grid
-----------

The own IR check (``top_ir``) read 1.358% on VDD and 1.082% on VSS on
``top-final-1``, worst at each slice's east end, where the slices' M6 supply
stripes ran up to 5.5 um past the last M7 strap. The M7 straps now stand at
4.32 um instead of 8.64 um. The check was run on the power grid stage of
both grids, with the same loads (the slices at 80.83 mW each from their own
power run, the top's cells from ``signoff-top-2``'s power run, where they
match by name):

.. code-block:: text

   M7 at 8.64 um (this build's 3_pdn)   VDD 1.358 % (9.50 mV), VSS 1.082 % (7.57 mV)   FAIL
   M7 at 4.32 um (scratch 3_pdn)        VDD 0.418 % (2.92 mV), VSS 0.298 % (2.08 mV)   PASS

The figures at 8.64 um equal those on the final layout of ``top-final-1``,
so the slices' stripes set the drop, not the top's own cells. The build
recorded here still has the 8.64 um grid; the halved pitch is in the flow
from the next build on.

Detailed route
--------------

The detailed route of this build started at 08:10 on 10 threads, beside the
slice's ECO for its first 13 minutes, and was stopped with the session after
its first optimization pass. Its first pass ended at 23,330 markers and the
next at 4,301, against 22,964 and 3,982 in ``top-route-3``:

.. code-block:: text

   Completing 50% with 11420 violations.
   Completing 100% with 17033 violations.
   [INFO DRT-0199]   Number of violations = 23330.
   Completing 50% with 13558 violations.
   Completing 100% with 3803 violations.
   [INFO DRT-0199]   Number of violations = 4301.

So the strip's 8,924 extra nets route about as the first top did, and the
route, final stage and a sign-off of this build are left for the next run,
which will also carry the halved M7 pitch.

Rebuilt with the M7 straps at 4.32 um (top-place-11, top-cts-4, top-grt-3)
-------------------------------------------------------------------------

The same flow (commit ``9a43fc0``) ran again from the power grid stage with
the halved M7 pitch, on the same slice views (``slice-final-2``):

.. code-block:: sh

   make -f flow/mee_top/Makefile grt THREADS=6 SLICE_VIEWS=<frozen copy of slice-final-2's views>

Placement and the clock tree came out as before to the tenth of a
picosecond, since the M7 straps lie above every layer that they use:

.. code-block:: text

   == 3_pdn: 262 s, peak 2.0 GB, exit 0
   == 4_place: 616 s, peak 0.8 GB, exit 0
   == 6_cts: 2920 s, peak 1.3 GB, exit 0
   after repair ss: setup WNS -157.6 ps, TNS -31459.4 ps, hold WNS 0.0 ps
   after repair ff: worst setup slack 33.0 ps, worst hold slack 9.9 ps
   == 7_grt: 485 s, peak 3.9 GB, exit 0

Global routing again found no overflow; the denser straps left M7 with
847,947 of its tracks' capacity, of which signals use 0.13%:

.. code-block:: text

   M6             1017440        241082           23.69%             0 /  0 /  0
   M7              847947          1072            0.13%             0 /  0 /  0
   Total          8880283       1454672           16.38%             0 /  0 /  0
   global route ss: setup WNS -271.5 ps, TNS -318462.6 ps, hold WNS -57.9 ps
   global route ff: setup WNS -71.5 ps, TNS -295.9 ps, hold WNS -94.4 ps

These estimates carry the global route's pessimistic clock wires (above), so
they are not used to judge the tree. This build was not routed in detail:
the slice was rebuilt in the same session (``slice-route-3.rst``), and a top
built on ``slice-final-2``'s views can no longer be signed off against the
slice in ``build/``. The next top runs on the rebuilt slice's views.
