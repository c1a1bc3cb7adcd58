top-place-14 to top-route-7: the top with the hresetn mend and the scan enable's budget
==================================================================================================

The top from synthesis to global routing on the RTL of commit cfce606 (the
AHB-Lite slave takes an address phase from the first ``hclk`` edge after
``hresetn`` is released) and the constraints of commits f96f6d5 and 177e10b
(``scan_en`` timed with a 1 ns budget, the slices' ``scan_en`` pins bounded
at 2 ns from the mean clock arrival, ``hresetn`` timed as a bus input). The
slice views are those of the slice's clock tree stage (``early-views``) of
``slice-final-7``'s build, the same netlist as ``slice-final-6``.

.. code-block:: sh

   make -C flow/mee_slice THREADS=8 cts early-views
   make -f flow/mee_top/Makefile THREADS=4 cts
   make -f flow/mee_top/Makefile THREADS=5 -o <synthesis to 5_scan.odb> grt    # after the fix below
   make -f flow/mee_top/Makefile THREADS=5 -o <synthesis to 6_cts.odb> grt     # after the second fix

The stages before the tree were not run again after the two fixes, since
neither changes what they do: placement and scan stitching hold ``scan_en``
at 0 for setup repair and free it for slew repair alone.

First tree stage: the enable's setup at the functional period
-------------------------------------------------------------

With ``scan_en`` freed at 892 ps in the repair stages and its new 1 ns
input delay, every SE path failed setup, and setup repair chased them:

.. code-block:: text

   after the tree ss: setup WNS -3427.8 ps, TNS -12924845.6 ps, hold WNS -64.8 ps
   after repair ss: setup WNS -1959.0 ps, TNS -8121870.5 ps, hold WNS -75.4 ps

   1000.00 ... input external delay, then 40 buffers of the enable tree
   3288.6   data arrival time at g_spine[1]...entry_data[0][379]$_DFFE_PP_/SE
   -1850.4  slack (VIOLATED)

``free_scan_enable`` now sets a setup false path from ``scan_en`` to the
SE pins in the repair sessions. Sign-off holds the pin at 0 in ``func``
and times those paths in ``shift`` at 10 ns, so hold repair keeps the same
input delay and setup is left to shift. The stage was then run again.

Second tree stage: the slices' bound
------------------------------------

The tree stage read -113.5 ps on the slices' ``scan_en`` pins:

.. code-block:: text

   709.4  709.4   clock network delay (propagated)
   1000.0 1709.4 v input external delay
          2113.5   data arrival time at u_slice3/scan_en
   2000.0 2000.0   max_delay
          -113.5   slack (VIOLATED)

The input delay counts from the register nearest the mean clock arrival,
whose 709 ps are part of the arrival, and the bare 2 ns bound left the
top's enable tree about 1.3 ns instead of 1 ns. The bound now adds the
mean arrival when the constraints are read (``mean_clock_arrival``, the
later of the two corners in the flow's sessions) and moves to the
interfaces constraints, so that the repair stages see it. OpenSTA warns
that the slice pins are no valid endpoints (STA-1551) each time the
constraints are read, yet times the bound, as the reports below show.
Global routing ran on the second tree stage's database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - time
   * - ``top-place-14`` (scan stitched)
     - -41.0 ps / -8.14 ns
     - 0.0 ps
     - 6 min, 1 min
   * - ``top-cts-7`` after the repair
     - -113.5 ps / -1.53 ns (the slices' scan enables, bound of the first form)
     - met
     - 15 min
   * - ``top-grt-7`` after the swaps
     - -101.7 ps / -1.47 ns (``cph_line_valid[1]`` into slice 1)
     - -29.8 ps (slice 0 into the spine's landing)
     - 30 min

Global routing left no overflow on any layer (16.34% of the resources,
941,476 um of wire). The stage found 198 slew violations, added 1,337 hold
buffers and 452 leaf delay buffers, and made 3,638 threshold-voltage swaps,
which took FF hold from -9.9 to -29.8 ps. ``top-grt-6`` read -173.2 ps and
-7.4 ps.

The scan enable in ``shift``, read on the global routes of ``7_grt.odb``
(``load_stage`` with ``mee_top.shift.sdc`` and the estimates of the global
routes; the run-time slice views were already the final ones of
``slice-final-7``):

.. code-block:: text

   slice pins ss      u_slice3/scan_en   required 2499.40  arrival 2302.56  slack 196.84 (MET)
                      u_slice0/scan_en   required 2499.40  arrival 2283.37  slack 216.02 (MET)
   SE setup ss        spare_96_10_flop_clk/SE             slack 5233.58 (MET)
   SE hold ss         u_command_link.acknowledge.../SE    slack   67.65 (MET)
   SE hold ff         u_command_link.core_wdata[19].../SE slack    6.96 (MET)

The enable reaches its farthest SE pins about 3.6 ns after the port at SS,
through a chain of repair buffers, which shift's 10 ns holds easily.

.. image:: images/top-grt-7.png

top-route-7: detailed route
---------------------------

``make -f flow/mee_top/Makefile THREADS=8 -o <synthesis to 7_grt.odb> route``
on the final slice views of ``slice-final-7`` (copied to the run-time views
before the stage), 4,344 s on 8 threads, peak 16.2 GB:

.. code-block:: text

   violations after each iteration: 22679 4211 2945 167 7 1 1 0
   route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 837042 um.

.. image:: images/top-route-7.png

top-eco-route-4: the repair stage up to its route
-------------------------------------------------

``ECO_ROUTE_STOP=before_route make -f flow/mee_top/Makefile THREADS=12 -o
<synthesis to 8_route.odb> eco-route`` extracted ``top-route-7`` (64 s) and
ran the repair stage up to its detailed route (380 s), which was not run:

.. list-table:: On the extraction of ``top-route-7`` and the repair's estimates
   :header-rows: 1

   * - 
     - before the repair
     - after the repair, before the route
   * - setup WNS / TNS at SS
     - -70.1 ps / -7.70 ns
     - -70.1 ps / -6.65 ns
   * - hold WNS at FF
     - -34.2 ps
     - +10.0 ps
   * - pins over the slew limit
     - 57
     - 0
   * - port registers over 44.6 ps
     - 0 (worst 43.1 ps)
     - 0 (worst 30.5 ps)

The port registers' clock nets took 4 moves up their branch and 1 delay,
and 19 idle clock buffers were removed. The repair added buffers for 130
slew violations and 447 hold buffers, and changed 1,180 nets. On the same
extraction, in ``shift``, the slices' ``scan_en`` pins meet their bound by
231.6 ps at SS and the scan flops' enable hold is +2.8 ps at FF before
the repair (the repair's hold step sees those paths, since it frees the
pin).

Not done
--------

The repair stage's detailed route, the swaps, the final database and the
sign-off were not run, so no sign-off figure exists yet for the top or for
the scan enable's paths. The picture of ``top-route-7`` above is of the routed database's cells
(``placement_image.py`` on its DEF), not of its wires.
