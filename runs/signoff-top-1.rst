signoff-top-1: first sign-off groups of the routed top, and its own checks
=========================================================================

Partial. ``signoff run signoff/mee_top.toml -j 8 --only
slack,electrical,routing,clocks,placement,size,structure --out
build/signoff/mee_top_key`` started on the routed top of ``top-final-1``
(``build/mee_top/final.odb``, ``final.gds``, the slices as their routed
views of ``slice-final-2``) about 30 minutes before this pass ended. Three
groups had finished; slack, electrical, routing and clocks were still in the
command's own extraction of the top and have no verdict. No full sign-off run
of the top has been made, so drc, lvs, gatesim, power, ir, equiv, rtl and
the rest are not run at the top.

.. code-block:: text

   PASS  size         2 of 2 items passed, 81 s
   FAIL  structure    5 of 6 items passed, 94 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   PASS  placement    4 of 4 items passed, 312 s

The register block reads only ``HTRANS[1]``, which is all an AHB-Lite
subordinate needs to tell a transfer from none. An ``[[allow]]`` entry with
that reason was added after the run and has not yet been run; the miss stands
in ``signoff/pending``.

Own checks on the final files
-----------------------------

``scripts/own/run_all.sh`` and ``scripts/check_eco_nets.tcl`` on
``build/mee_top/final.odb``:

.. code-block:: text

   top_channels: PASS, widest 6.480 um
   slvt_share top: PASS, 0.00 % of 45995 cells (limit 25 %)
   spares top: PASS, 3.30 % of cell area in 131 groups
   PASS spread: 27 x 6 tiles of 40.9 x 39.4 um, 27 mostly rows, 0 of them without a group, at most 5 groups in one
   ECO NETS PASS   (top: status read select, clear strobe and write data bit 5; slice: hold count, 7 of 7)

The same ECO-net query passed on the routed slice (``slice-final-2``). The
scan shift through the top's 19 chains, on both final netlists, was still
shifting (cycle 1,000 of 3,962) when the pass ended and has no verdict.

Flat timing
-----------

``FLAT_MODES=func scripts/flat_timing/run.sh``: both final netlists, the
slice's extraction on each of its four copies and the top's own, one corner a
session. SS finished; FF was still reading when the pass ended.

.. code-block:: text

   FAIL flat SS func: setup WNS -583.2 ps TNS -1150726.0 ps 12042 violators, hold WNS -114.7 ps TNS -117264.0 ps 2765 violators, across slices setup -583.2 ps, hold -114.7 ps, parasitics extracted, clocks propagated, 696 s
     setup    -583.2  u_command_link.core_key[87]$_DFFE_PP_/QN -> u_slice0/u_tweak/pending_key[87]$_DFFE_PP_/D
     setup    -510.2  u_command_link.core_wdata[0]$_DFFE_PP_/QN -> u_slice0/u_tweak/pending_keyid[0]$_DFFE_PP_/D

Flat timing reads 243 ps worse than the top's own figure (-340.3 ps), which
stops at the slice's Liberty view. The paths run from the command link's held
key across the strip into slice 0, whose flops the routed slice clocks about
77 ps earlier than the trunk was balanced for.

Review items: R7 (ECO nets present in the routed netlists) passes at both
levels; R9 (every slice pin on a top track, no pin-access error in the top's
detailed routing) holds, from the floorplan check and the router's log of
``top-route-3``; R13 (the top's electrical check with or without the south
buffer strip) has no verdict, since the electrical group did not finish.
