slice-eco-5: threshold-voltage swaps on the routed slice
========================================================

The ECO stage now swaps flavors on the extracted routed slice instead of
buffering and routing again (``flow/mee_slice/eco.tcl``,
``flow/common/vt_swap.tcl``). The kit's R, L and SL versions of a cell have
one footprint and the same pin shapes; their LEF macros differ only in the
implant layer of their obstruction (compared for ``BUFx10`` and ``SDFHx1``).
A swap therefore changes no wire, and the parasitics extracted before it stay
exact. The final stage then fills and extracts the swapped database as
before.

Rules
-----

- Setup: every cell that drives a pin of a path below 5 ps at SS, and the
  capturing flop, takes the next faster allowed flavor. The swap is undone
  when the worst hold slack through any pin of the cell ends below 10 ps and
  below its value before the swap.
- Slew: the driver of each pin over the limit takes the next faster flavor,
  with the same hold guard.
- Hold: every cell on a path below 5 ps at FF, except the capturing flop,
  takes the next slower flavor, undone when setup through it ends below 12 ps
  and below its value before.
- Clock-tree cells (a clock on an output), macros, dont_touch cells (the
  spares), ties and fill are never swapped. The slice allows R, L and SL.
- Both corners are loaded, so a guard reads the worse of SS and FF. The
  functional mode times the scan paths (SI pins) too, with scan_en held at
  0, so the hold guard covers them; the stage then reports hold in the shift
  mode on the same swaps.

Runs
----

All on the routed slice of ``slice-route-4`` (the layout of
``slice-final-4``), in scratch folders beside the top's sign-off, 4 threads.

.. code-block:: text

   == Before the ECO
   u_tag_engine/decide_commit$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1116.1 1168.1  -52.0 (VIOLATED)
   u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[124] (fakeram_256x128)  268.0  261.4   -6.5 (VIOLATED)
   tns max -848.6
   pins over the slew limit: 6
   vt_swap max round 1: 91 paths, 538 swaps, worst 2.4 ps
   vt_swap max round 2: 4 paths, 0 swaps, worst 2.4 ps
   vt_swap slew round 1: 6 pins over, 2 swaps
   vt_swap slew round 2: 3 pins over, 0 swaps
   vt_swap min round 1: 23 paths, 41 swaps, worst 5.1 ps
   vt_swap min round 2: no path below 5.0 ps
   == After the swaps (581)
   u_verify/ret_data[172]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1090.1 1087.7    2.4 (MET)
   u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[78] (fakeram_256x128)  268.0  273.0    5.1 (MET)
   tns max 0.0
   pins over the slew limit: 3
   flavors: R 53454 L 39305 SL 2803

581 swaps: 214 R to L and 326 L to SL for setup and slew, 41 L to R for hold;
63 of them flops. The final stage's extraction of the filled layout gives the
same figures (setup +2.4 ps at SS, hold +5.1 ps at FF, TNS 0). The SLVT share
of cells rises from 2.6% to 2.9% before fill. The stage took 106 s of
extraction and 484 s of swaps; the final stage 282 s.

Three trials led there:

- The first version extracted and saved in one session. Extraction drops the
  detailed router's patches from the database in memory (the final stage
  writes its hand-off files before extracting for that reason), so the
  saved database lost them: its DEF was 69 MB against 119 MB. Extraction now
  runs in a session of its own (``eco_extract.tcl``), and the DEF is 119 MB
  again.
- Offered only the cells that drive the path, setup stopped at -3.9 ps on
  four endpoints behind ``ret_ready``, whose every driving cell was already
  SL. A faster capturing flop has a shorter setup time; offered as well, the
  flops took the endpoints to +2.4 ps.
- The lib cells' ``dont_use`` property reads only the Liberty attribute, not
  ``set_dont_use``: a trial on the top swapped 2,482 cells to LVT, which the
  top keeps for its clock trees. Each level now names its flavors.

A preview sign-off of the first complete trial (the patched DEF, without the
capturing flops) on a scratch copy of the configuration, 6 threads: slack
failed only at SS setup, -6.0 ps over 5 endpoints (the stage's own STA read
-3.9 ps over 4; sign-off's reference register for the port budgets arrives
2.1 ps later, 291.5 against 289.4 ps), every hold check passed, and
electrical failed on the same 3 slew pins. Placement, size, structure,
bench, crossings, grid, equiv, coverage, lvs, parasitics, corners, rtl, power
and ir passed.

Left over
---------

Three input pins on one net of the verify unit stay over the slew limit at
SS, by 14.7, 10.2 and 0.7 ps (``u_verify/_08970_/A``, ``_13286_/A1``,
``place16089/A``): their driver, the flop ``u_verify/line_data_q[395]``, is
already SL and has no stronger version of its footprint. They need a buffer,
that is a placement and a route. The setup margin on the ``ret_ready``
paths (+2.4 ps in the stage's STA) is thin against sign-off's 2.1 ps offset.

A buffering ECO on the swapped slice (``flow/mee_slice/eco_route.tcl``, not
in the chain) was tried three times in a scratch folder:

- The first trial moved the three loads onto a new buffer, legalized it,
  dropped the changed nets' wires and routed them globally. With the guides
  of every routed net cleared before ``detailed_route``, the router assigned
  tracks only to the changed nets (82 vertical and 61 horizontal wires) and
  began its first pass with 0 markers at 10%; with all guides kept it took
  every net again and diverged in ``slice-eco-1``. It was stopped for memory
  beside the top's sign-off (18.4 GB resident at 10% of the first pass on 3
  threads).
- The script then also copied buffers for the loads of setup paths below
  10 ps. Its first version read clock-tree buffers off the paths' launch
  clocks and copied two of them; it was stopped, and the script now skips
  pins that carry a clock. A second version crashed (signal 11 in
  ``Path::vertex``) because a property query updated the timing and freed
  the path objects it was still reading; it now collects the pins first.
- The third run made 2 slew buffers and 4 buffer copies (16 nets changed)
  and stopped in the first pass at 20%, 4 min 34 s in on 7 threads with
  30.9 GB resident and still no marker, on ``[ERROR DRT-1231] Pin
  u_verify/ret_data\[511\]$_DFFE_PP_/SI does not have access point``, a pin
  of a net that the ECO did not touch. The sign-off command's guide reports
  the same stop and its remedy, dropping those nets' wires too and routing
  again; that was left for a session with the whole machine, since each
  attempt costs a first pass over the whole slice (at the pace to 20%, about
  25 minutes on 7 threads, holding more than the 30.9 GB it had reached).
  The script was then refactored (one helper builds both kinds of buffer);
  that form has not been run.
