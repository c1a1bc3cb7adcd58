top-place-1 to top-place-3: top placement on a temporary slice view
===================================================================

The top was placed before the slice had views, on a temporary slice abstract
of 225.072 by 150.12 um with the planned pin order. The die was 924.48 by
205.2 um, with four R0 slices in one row and 6.48 um channels. The top
floorplan check passed (every slice pin on a top track, channels at most
12 um) and failed, as it should, on a copy with one slice mirrored and one
channel widened.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - top-place-1
     - scan ports at the west end
     - -232.1
     - -165.6
   * - top-place-2
     - pins regrouped, reset bounds relaxed
     - -161.6
     - -129.6
   * - top-place-3
     - tie cells split, ``scan_en`` and ``test_mode`` repaired
     - -210.9
     - -166.5

In the last two runs every worst path ran from ``fab_ready[p]`` through the
return spine's arbiter into the 512-bit select of ``fab_data``. The input
budget of 490 ps leaves 375 ps, and the path took about 545 ps. Register paths
were at -59 ps (the synchronized core reset fanning out to the spine), the
``req_`` inputs at +140 ps and ``ahb_`` at +845 ps.

The fix is in the RTL: the spine now grants from a two-entry output queue's
own state, so ``fab_ready`` only moves the queue's read pointer and never
reaches the arbiter, the data select or the slices. The latency of a granted
line is unchanged. These runs also showed that the four last reset stages were
merged into one flip-flop by synthesis, and that the AHB slave used the raw
``hresetn`` pin. Both were fixed in the RTL before the next run.
