slice-route-6, slice-eco-7 and slice-final-7: the slice rebuilt from the committed files
=========================================================================================

The slice's netlist is the same as ``slice-final-6``'s (the AHB-Lite change
of commit cfce606 is in the top alone), and its build folder was gone, so it
was built again whole from the committed files, for the top's views and to
see that the flow repeats. The slice's RTL and flow files are the same from
commit 335dc41 to 177e10b, apart from a comment in its CI check script.
Commands:

.. code-block:: sh

   make -C flow/mee_slice THREADS=8 cts early-views
   make -C flow/mee_slice THREADS=8 all

Stage times on 8 threads, beside the top's stages and a CI run:

.. code-block:: text

   synthesis 2.5 min, floorplan to clock tree 15 min
   grt 1730 s, route 3034 s (0 violations after the 7th stubborn-tiles iteration)
   route_extract 44 s, eco_route 3094 s (6 pins over the slew limit, 2 buffers,
     12 copies, then every wire dropped and routed again, 0 markers)
   eco_extract 47 s, eco 164 s, final 171 s, gds 13 s
   153 min of stage time from the floorplan to the GDS, about 2 h 45 min with synthesis and views

The swaps took setup from the buffering stage's routes to +5.7 ps at SS and
hold to +4.5 ps at FF on the flow's own extraction, with 529 swaps (475 for
setup, 1 for slew, 53 for hold) against 574 in ``slice-eco-6``. The cell
count and routes differ from ``slice-final-6`` in detail, since that build
ran on 11 and 12 threads. Setup is the same, and hold is 0.5 ps less than
``slice-final-6``'s +5.0 ps.

.. code-block:: text

   vt_swap max round 1: 77 paths, 475 swaps, worst 5.7 ps
   vt_swap slew round 1: 1 pins over, 1 swaps
   vt_swap min round 1: 28 paths, 53 swaps, worst 4.5 ps
   pins over the slew limit: 0
   cells RVT 144258, LVT 96843, SLVT 6758 (2.7 % SLVT)

Sign-off of the rebuilt slice, ``signoff-slice-11``
---------------------------------------------------

``signoff run signoff/mee_slice.toml -j 6`` on ``slice-final-7``, at commit
177e10b:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed   (setup +5.7 ps at SS, hold +4.5 ps at FF, both modes)
   PASS  ir           2 of 2 items passed     (1.357% on VDD)
   PASS  gatesim      22 of 22 items passed
   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: VDD and u_tag_engine/net10224 at 40.504 87.195 um
           fail rules/Metal_Spacing/M4: VDD and u_tag_engine/net10224 at 40.504 87.195 um
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (40.50, 87.19), (40.50, 87.20)
   PASS  mutants      2 of 2 items passed     (28 of 30, 19 of 20 in control)
   SIGNOFF FAIL mee_slice (not signed off): 27 passed; failed: routing, drc

Every group but two passes, with the figures of ``signoff-slice-10``
(power 81.0 mW, port skew 31.3 ps, clock slew 44.5 ps). The buffering
stage's full detailed route ended with no marker of its own, yet left one
M4 wire of ``u_tag_engine/net10224`` closer than 24 nm to a VDD shape, which
sign-off's routing and DRC checks both find. The rebuilt slice is therefore
not signed off; ``slice-final-6`` stays the signed-off slice, and the miss
is listed in ``signoff/pending``. A scripted stage that reroutes the nets
that sign-off marks on the routed slice was not written in this run. The
geometry of the two shapes was not read.

.. image:: images/slice-final-7.png
