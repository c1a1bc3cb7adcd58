signoff-top-2: first full sign-off of the routed top
=====================================================

``signoff run signoff/mee_top.toml -j 8 --record --out build/signoff/mee_top``
ran every check on the routed top of ``top-final-1`` (``build/mee_top/final.odb``
and ``final.gds`` with the slice GDS inside, the synthesized top netlist) and
the four slices as the routed views and GDS of ``slice-final-2``. Both modes,
SS, TT and FF, with the command's own extraction. The run started at commit
``9c78f82``; the tag engine's assertion change (``37860fe``) and the crossing
entry's removal (``6b6c3b0``) landed while it ran, after its RTL, bench,
mutant, gatesim and crossings groups had finished, so those groups judged
the earlier files. The SRAM views are typical only, so every timing figure
is an estimate.

The run took 3 h 46 min on 8 cores, with a peak of 19.9 GB; DRC (533
windows) took two of those hours and the constraint audits of each mode at
SS an hour each. Its verdict:

.. code-block:: text

   SIGNOFF FAIL mee_top (not signed off): 21 passed; failed: gatesim, crossings, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The pending list is read when a run starts, and the rows for this run's
misses were written while it ran, so every miss counts as failed rather than
open. The rows now stand in ``signoff/pending``.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  coverage     4 of 4 items passed, 98 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  rtl          6 of 6 items passed, 193 s
   N/A   antenna      the kit has no antenna rules
   FAIL  gatesim      0 of 22 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  placement    4 of 4 items passed, 1300 s
   FAIL  crossings    7 of 8 items passed, 1437 s
   FAIL  lvs          6 of 7 items passed, 2473 s
   PASS  grid         7 of 7 items passed, 3264 s
   PASS  parasitics   3 of 3 items passed, 3950 s
   FAIL  electrical   6 of 13 items passed, 3952 s
   FAIL  slack        20 of 36 items passed, 3952 s
   PASS  corners      11 of 11 items passed, 3952 s
   PASS  power        4 of 4 items passed, 4078 s
   PASS  macros       11 of 11 items passed, 4098 s
   PASS  drc          3 of 3 items passed, 7484 s
   FAIL  clocks       11 of 16 items passed, 12178 s
   PASS  exceptions   3 of 3 items passed, 12178 s
   PASS  constrained  19 of 19 items passed, 12181 s
   PASS  sdc          21 of 21 items passed, 12199 s
   FAIL  ir           0 of 2 items passed, 12514 s
   PASS  routing      6 of 6 items passed, 13536 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s

Figures (written to ``runs/signoff.csv``): power 352.39 mW with each slice at
its own run's 80.83 mW, 37,484 synthesized cells, cell area 6,488.5 um2 of
the top's own cells in a 261,163 um2 die, 814,122 um of wire, 51,944 timed
endpoints.

Misses and their causes
-----------------------

gatesim (0 of 22)
   Every run, on the synthesized and on the final netlist, from three random
   starts and from all ones, stopped at 0.0 ns on the tag engine's check
   ``replayed lookup did not hit`` inside slice 3. Under the top, a slice's
   reset input comes from a flop of the top's reset stage, which starts at
   whatever the simulator gives it; at the first edge it can read high while
   the slice's registers hold start-up values. The checks now arm only after
   a reset has acted (commit ``37860fe``; the flag loads nothing but the
   checks, so synthesis removes it). ``signoff run ... --only
   design,rtl,gatesim`` on the same layout then passed 22 of 22, and the
   slice's design, structure, equiv, bench, coverage, rtl and mutants groups
   passed on the changed RTL.

crossings (7 of 8)
   ``fail other/rst_n: rst_n, hresetn: matches no crossing that an earlier
   entry has not taken``: the command searches func only (``mode shift only
   shifts scan chains, and was not searched``), so the shift-mode entry for
   the reset pins matched nothing. Removed in ``6b6c3b0``; ``--only
   crossings`` then passed 7 of 7.

lvs (6 of 7)
   ``fail shorts: 4 shorts: u_slice0/spare_out[0] to u_slice0/spare_out[1] to
   u_slice0/spare_out[2] to u_slice0/spare_out[3]``, and the same for each
   slice. The slice's RTL ties the four spare outputs to one constant, its
   layout joins the four pins on one tie net, and the top's netlist leaves
   them unconnected, so tracing the layout to the slice's pins finds them
   joined. The slice's placement stage now gives each of them a tie cell of
   its own (``flow/common/ties.tcl``); no slice or top has been built with
   it yet.

electrical (6 of 13)
   ``slew/func/SS: 407 pins over; worst _29919_/B 0.4379 ns (at most 0.32)``,
   187 at TT and 207 at FF, the same in shift; and ``port_buffers: 8940 ports
   meet logic with no buffer or pad between: cph_line_data[0], ...``. The
   south ports run straight into the slices' pins, as the flow leaves them,
   and the command counts a slice's pin as logic. This is review item R13:
   the slices' own port buffers do not serve the check, so the top needs the
   south buffer strip, or another buffer stage, between its ports and the
   slices.

slack (20 of 36)
   .. code-block:: text

      fail setup/func/SS: -0.34033 ns (at least 0), u_command_link.core_wdata[0]$_DFFE_PP_/QN to u_slice0/key_keyid[0]; 2588 of 20590 endpoints miss, by 172.7 ns in all
      fail output_setup/func/SS: -0.044451 ns (at least 0), g_spine[0].u_spine.g_lane[0].u_lane/read_pointer$_SDFFE_PN0P_/QN to fab_data[11]; 119 of 5374 endpoints miss, by 1.29 ns in all
      fail hold/func/SS: -0.096322 ns (at least 0), u_slice3/ret_data[507] to g_spine[1].u_spine.g_landing[1].u_landing.entry_data[0][507]$_DFFE_PP_/D; 2174 of 20583 endpoints miss, by 66.46 ns in all
      fail output_hold/func/SS: -0.059012 ns (at least 0), u_slice2/cph_mask_data[328] to cph_mask_data[1352]; 3714 of 5374 endpoints miss, by 118.4 ns in all
      fail setup/func/TT: -0.11982 ns (at least 0), u_command_link.core_key[87]$_DFFE_PP_/QN to u_slice0/key_data[87]; 13 of 20590 endpoints miss, by 0.7568 ns in all
      fail setup/func/FF: -0.017802 ns (at least 0), cph_line_valid[2] to u_slice2/cph_line_valid; 5 of 20590 endpoints miss, by 0.06632 ns in all
      fail hold/func/FF: -0.093269 ns (at least 0), u_slice0/ret_data[304] to g_spine[0].u_spine.g_landing[0].u_landing.entry_data[1][304]$_DFFE_PP_/D; 3145 of 20583 endpoints miss, by 125 ns in all

   The worst setup equals the flow's own extracted figure (-340.3 ps). Two
   causes were read from the paths:

   - The trunk was balanced to the slice's clock-tree views (insertion 385.1
     ps at SS); on the routed slice's views (308.0 ps) every slice's flops
     run 92 ps early at SS and 58 ps at FF against the top's mean. That
     makes the hold misses from the slices' return data into the spine's
     landing buffers and at the mask output ports, and costs the paths into
     the slices 90 ps of setup. ``top-eco-1`` shows five buffers ahead of
     the trunk root mending it in timing (hold -96.3 to -7.5 ps).
   - The held key and write data of the command link cross 380 um of the
     strip to slice 0 on one buffer (``place10460``, BUFx10, 89.6 fF): 528
     ps of wire at SS with a slew of 1.59 ns at the pin. The spine's
     ``read_pointer`` select trees carry 200 ps a stage on similar wires.
     The repair of the global routing stage did not see them, since the
     top's repair after global routing stopped with GRT-0229 and was
     removed.

clocks (11 of 16)
   .. code-block:: text

      fail port_skew/func/SS/clk: 0.093945 ns (at most 0.0446), g_spine[0].u_spine.g_lane[7].u_lane/entry1[16]$_DFFE_PP_/CLK at 0.8395, mean 0.7456; 334 of 2227 port registers over
      fail slew/func/TT: 221.61 ps (at most 60), spare_44_10_flop_clk/CLK; 377 of 7691 pins over

   The top's register tree spreads its flops from 685 to 864 ps at SS, so
   the port registers farthest from the mean break the port skew bar; the
   clock slew misses are spare flops' clock pins, at TT only.

ir (0 of 2)
   .. code-block:: text

      fail drop/VDD: 7.3203 % (at most 1), 51.2 mV at u_slice3 (966.744, 93.168)
      fail drop/VSS: 11.825 % (at most 1), 82.8 mV at u_slice3 (966.744, 93.104)
      note: static, with ideal supplies: VDD over its 129 pin shapes on M7; VSS over its 129 pin shapes on M7

   The worst node of every slice is its centre. ``ir/VDD.current.csv`` shows
   the slice's current entering at the middle of each of its M6 supply
   stripes, 2.9 mA on each stripe's last segment (for example M6 from
   135.920 to 137.304 um at y 7.152), so each slice's 80.83 mW is loaded at
   one point per stripe. The slice draws it along the stripes, which are
   0.032 um wide between the reserved M6 tracks, and the top's M7 straps
   cross them every 8.64 um; the slice's own run, fed along its pins, read
   1.34%. The row in ``signoff/pending`` starts with ``tool:``; no stand-in
   check has been written, so the drop at the top is not yet known.

levels (0 of 1)
   ``fail mee_slice: build/signoff/mee_slice/report.json says OPEN, but
   changed since: rtl/mee_tag_engine.sv``. The top passes this only on a
   slice signed off on its current files.

Passed
------

lock, design, bench (15 of 15), size, coverage, structure (with the unread
``HTRANS[0]`` listed), equiv, rtl, mutants, placement, grid, parasitics,
corners, power, macros and drc (3 of 3, 533 windows, the slices' GDS
inside); exceptions, constrained, sdc, goals, and routing (6 of 6; its logs show the
router's checker reporting 13 and 5 markers in tiles 17 and 21 and three
further passes over each of those tiles, and the group passed, in line with
its rule of leaving out markers at tiles' edges; the markers were not
traced here). antenna is N/A: the kit has no antenna rules.

Own checks and flat timing on the same files
--------------------------------------------

.. code-block:: text

   scan_shift top: PASS, 19 chains of 279 to 3706 flops          (53 min, 7.8 GB)
   FAIL flat SS func: setup WNS -583.2 ps, 12042 violators, hold WNS -114.7 ps, 2765 violators
   FAIL flat FF func: setup WNS -164.7 ps, 6 violators, hold WNS -104.2 ps, 3980 violators    (679 s, 7.4 GB)
   FAIL flat SS shift: setup WNS 644.8 ps, hold WNS -114.7 ps, 2765 violators                 (618 s)
   FAIL flat FF shift: setup WNS 422.4 ps, hold WNS -104.2 ps, 3980 violators                 (629 s)

The scan shift ran on both final netlists (``top-final-1``, ``slice-final-2``).
The flat FF setup miss is the same 380 um key wire (673 ps of wire at FF,
into ``u_slice0/u_tweak/pending_key[87]``); the flat hold misses are the
slices' return data into the landing buffers.

Review items: R13 fails as above, so the south buffer strip stays in the
plan.
