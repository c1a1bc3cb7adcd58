slice-place-1 and slice-place-2: slice placement
================================================

Both runs place the slice from synthesis through the team's own stages
(floorplan, power grid, spares, scan, global placement, repair and detailed
placement) at the SS corner with scan flops, OCV and uncertainty in.

slice-place-1
-------------

The first outline at 48% utilization was 264.06 by 176.04 um. Global placement
ended at -295 ps (TNS -288,598 ps), and detailed placement failed with
``DPL-0036``. A later global placement of a trial floorplan, read with
``report_checks``, showed where the worst paths end, at the write data and
address of the tag engine's SRAMs:

.. code-block:: text

   u_tag_engine/g_data_memory[0].u_data_memory/u_macro/wd_in[125] (fakeram_256x128)  815.0 1037.7 -222.7 (VIOLATED)
   u_tag_engine/u_tag_memory/u_macro/addr_in[3] (fakeram7_128x64)  815.0 1004.3 -189.3 (VIOLATED)

The path starts at the fill's tag id register, selects a tracker entry, forms
the fill enable and steers 512 write-data multiplexers into the data memories.
Before repair, one AO221 gate on it drove four loads with a 324 ps slew.

slice-place-2
-------------

The outline was set from the measured cell area to 262.44 by 174.96 um, a 3:2
core with a 2.16 um margin. Repair buffered the fill enable and sized its
gates, and detailed placement ended within the target of -45 ps.

.. code-block:: text

   stage place
   instances 88437
   instance area 22344.0 um2
   core area 45916.5 um2
   utilization 48.66 %
   cells RVT 49584, LVT 38533, SLVT 311 (0.4 % SLVT)
   worst setup slack -2.8 ps
   total negative slack -13.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1
     - slice-place-2
   * - Core (um)
     - 264.06 x 176.04
     - 262.44 x 174.96
   * - Utilization after global placement
     - 46.6%
     - 47.3%
   * - Utilization placed
     - failed
     - 48.66%
   * - WNS at global placement (ps)
     - -295
     - -298
   * - WNS placed (ps)
     - failed
     - -2.8
   * - SLVT share
     - 0%
     - 0.4%

The floorplan check (``scripts/check_floorplan.tcl``) passes all 13 checks on
the placed slice: utilization, aspect, keep-outs, pin sides and order, macro
orientation, four scan chains of 2,443 and 2,444 flip-flops with 330 spare
flops stitched in, routing layers and the reserved M6 tracks. The 165 spare
groups take 3% of the cell area.

Not run: clock tree, hold repair and routing. Global placement ends with a
weighted routing congestion of about 1.08, so routing is an open risk. The
slacks rest on the typical-only SRAM views and are estimates.

.. image:: images/slice-place-2.png
   :width: 600
