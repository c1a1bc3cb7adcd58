top-eco-2: threshold-voltage swaps on the routed top, a trial in STA only
=========================================================================

A trial of ``flow/common/vt_swap.tcl`` on the routed top of ``top-final-2``
(``build/mee_top/final.odb`` with its extracted ``final_SS.spef`` and
``final_FF.spef``, the slice views of ``slice-final-4``), in a scratch STA
session that read the SLVT LEF and Liberty besides the top's RVT cells and
LVT clock buffers. Nothing of it is in the top's chain or its layout: the
top maps to RVT only, and its flow reads no SLVT views yet.

Setup repair only (target +5 ps at SS, 10 ps of hold kept through each
swapped cell), six rounds of the 400 worst paths, with the top allowing R and
SL. A first trial, before each level named its flavors, also swapped 2,482
cells to LVT, which the top keeps for its clock trees, because the lib
cells' ``dont_use`` property does not show ``set_dont_use``.

The session's own worst-slack figures jumped between rounds (-1,135.1,
-113.6, -953.4 ps) while ``report_checks`` in the same session read -89.5 ps,
so the incremental timing after thousands of cell replacements was not
trusted. The 7,157 swaps were replayed in a fresh session on the same
database and parasitics, before any timing:

.. code-block:: text

   before   ss: setup WNS -260.7 ps, TNS -386356.0 ps, hold WNS -13.6 ps
   before   ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -52.9 ps
   replayed ss: setup WNS -89.5 ps, TNS -1701.1 ps, hold WNS -13.6 ps
   replayed ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -52.8 ps
   u_slice0/key_valid (mee_slice)       1066.3 1155.8  -89.5 (VIOLATED)
   g_spine[1].u_spine.g_landing[1].u_landing.entry_data[1][315]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  490.8  438.0  -52.8 (VIOLATED)

7,157 SLVT cells would be 12.5% of the top's 57,064 cells, under the limit
of 25%. The spine's read-pointer select trees (the worst class of
``top-final-2``) leave the top of the list; the worst path is now the key
loader's ``key_valid`` into slice 0's pin (126.8 ps of setup in the slice's
view, 165 ps of wire and pin delay at the slice edge). Hold is unchanged,
since every top cell is already RVT, the slowest flavor: the spare flops'
scan paths into the spine's landing registers (-52.8 ps at FF) need delay
cells, which means a placement and a route.

To carry this into the chain, the top needs the SLVT views in its ECO,
final and timing stages, SLVT fill beside SLVT cells, and the SLVT LEF and
GDS in its GDS stream; the hold repair needs a buffering ECO of the kind
tried on the slice (``runs/slice-eco-5.rst``).
