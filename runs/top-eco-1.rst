top-eco-1: trunk balance and repair on the routed top, stopped in detailed routing
=================================================================================

A trial of ``flow/mee_top/eco.tcl`` (scratch folder, 4 threads) on the
routed top of ``top-route-3``, with the routed slice's views of
``slice-final-2``. It extracts the routed wires, puts buffers ahead of the
trunk's first buffer until the slices' flops meet the top's mean, repairs
slew, setup and hold on the extracted wires, legalizes the new cells, drops
the wires of changed nets and routes again. It was stopped in the detailed
router's first pass, and nothing of it is in the flow's chain.

Trunk balance
-------------

The trunk was balanced by the clock tree stage to the slice's clock-tree
views (insertion 385.1 ps at SS); the routed slice's views give 308.0 ps, so
every slice's flops ran early against the top's mean. Five LVT BUFx16f ahead
of the trunk root, about 18 ps each at SS, brought them back:

.. code-block:: text

   slices ss: pins at 345.0, 348.5, 343.7, 345.8 ps, insertion 308.0 ps, offsets -92.6, -89.0, -93.9, -91.8 ps
   slices ff: pins at 226.4, 228.8, 224.8, 226.7 ps, insertion 196.6 ps, offsets -57.9, -55.5, -59.4, -57.6 ps
   eco: 5 BUFx16f_ASAP7_75t_L ahead of the trunk root
   slices ss: pins at 426.3, 429.8, 425.0, 427.1 ps, insertion 308.0 ps, offsets -2.0, 1.5, -3.3, -1.3 ps
   slices ff: pins at 276.4, 278.8, 274.8, 276.6 ps, insertion 196.6 ps, offsets -3.0, -0.5, -4.5, -2.7 ps

On the extracted wires (the new nets' short wires not yet counted):

.. code-block:: text

   before the ECO ss: setup WNS -340.3 ps, TNS -173071.7 ps, hold WNS -96.3 ps
   before the ECO ff: setup WNS -1.6 ps, TNS -3.1 ps, hold WNS -93.3 ps
   balanced ss: setup WNS -251.5 ps, TNS -205961.3 ps, hold WNS -7.5 ps
   balanced ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -39.9 ps

The balance turns almost all of the hold misses into met paths, and moves
setup from the paths into the slices (now +90 ps) to those out of them
(now -90 ps): TNS grows while WNS falls.

Repair
------

``repair_design`` put 67 buffers on 82 nets over the slew limit, setup repair
ended at -229.6 ps (TNS -23.7 ns) with RSZ-0062, and hold repair inserted
2,087 buffers. The hold repair printed EST-0027 (no estimated parasitics,
wire load models used), so the new nets were timed without wires.

.. code-block:: text

   after repair ss: setup WNS -229.6 ps, TNS -23650.2 ps, hold WNS 0.0 ps
   after repair ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
   eco: 5181 nets changed

Detailed routing
----------------

``global_route -end_incremental`` printed nothing. The detailed router then
read 518,710 guides, assigned tracks for every net again and began its first
pass as on an empty design, with far more markers than the first route had
at the same point:

.. code-block:: text

   top-route-3, first pass:   Completing 50% with 10654 violations.
   top-eco-1, first pass:     Completing 50% with 1281455 violations.

It was stopped there, 40 minutes into the pass, since it was not converging.
The likely causes, not separated: the router takes every net again, so an
ECO costs a full detailed route (about two hours here) whatever its size;
and the 2,925 new or moved cells, placed into a strip whose first route
already began at 22,964 markers, land on existing wires.

Kept: ``flow/mee_top/eco.tcl``, out of the chain, with this status in its
header. The slice's ECO stage shares its helpers (``flow/common/eco_edits.tcl``).
The balance itself belongs in the clock tree stage, run on views that carry
the routed slice's insertion.
