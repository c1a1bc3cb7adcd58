slice-cts-1 to slice-route-1: the slice's clock tree and routing
================================================================

These runs take the placed slice through its clock tree, repair at both
corners, global and detailed routing, fill and GDS. Timing is setup at SS and
hold at FF in ``func`` mode, on estimated parasitics up to global routing and
on extracted ones after it. The SRAM views are typical only, so every figure
is an estimate.

slice-cts-1: the builder's own tree
-----------------------------------

The tree builder ran on the register clock pins with the SRAM clock pins
taken off, and each SRAM was then hung on its nearest leaf net. Setup repair
ran for over 1,000 iterations and stalled between -36 and -67 ps with 1,217
failing endpoints, so the run was stopped. A diagnostic run with the same
tree read the paths:

.. code-block:: text

   clock network delay (propagated)   334.5   launch, mean-arrival register
   clock network delay (propagated)   282.0   capture, u_verify/ret_data[177]
   u_verify/u_expected_tag/u_macro/rclk latency 394.8
   u_verify/check_fail  slack -84.75 (VIOLATED)
   u_verify/ret_data    253 of the 400 worst endpoints, -45.02

Two causes stood out. The builder's leaves reached their flops over a spread
of about 90 ps, with the early ones by the north ports, whose budgets count
from the mean arrival. And an SRAM hung on a leaf slowed that leaf by about
60 ps with its 25 fF clock pin and wire, so the SRAMs launched late. The third
was in the RTL: ``ret_ready`` went through six gates of the output
arbitration before the load enable of 512 flops.

The fixes were an RTL change that gates the output register's load with
``ret_ready`` last (commit 0be573f), a pass that puts delay buffers ahead of
every leaf buffer more than 8 ps before the 90th percentile of the leaves'
arrivals, and a buffer of its own for each SRAM clock pin.

slice-cts-2
-----------

.. code-block:: text

   Pass 1: 412 leaves, first 299.4 ps, target 329.4 ps, 266 delayed
   Pass 6: 412 leaves, first 320.3 ps, target 329.4 ps, 2 delayed
   Inserted 386 delay buffers ahead of leaf buffers
   [INFO RSZ-0032] Inserted 5138 hold buffers.
   utilization 49.79 %
   cells RVT 55358, LVT 38246, SLVT 611 (0.6 % SLVT)
   worst setup slack -3.0 ps
   total negative slack -8.2 ps
   worst slack min 4.0

The stage took 9 minutes 42 seconds on 8 threads. Most hold buffers sit on
the scan-in pins of chain neighbours.

slice-grt-1
-----------

Global routing used a third of the resources with no overflow, after 11
extra iterations:

.. code-block:: text

   Total          4559478       1463221           32.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1002147 um
   worst slack max -176.9     (routed parasitics, before repair)
   final |      15 |    1203 |       52 |      4 |    18 |    +0.0% | -129.895 |      -85.3 |     -878.3 |     42 |
   [INFO RSZ-0032] Inserted 1078 hold buffers.
   utilization 50.04 %
   worst slack max -129.9
   worst slack min 4.0

On routed parasitics the slack fell from -3 to -177 ps. The worst paths run
from one tag data SRAM's read data through the merge logic into the write
data of another. A diagnostic run read one of them: a BUFx6f on the merge
output drove 76 fF, and the wire to its far load took 223 ps with a 664 ps
slew. Design repair buffered such nets, and setup repair ran for 1,862
iterations and left 42 endpoints failing, all on the tag data SRAMs' write
data, with WNS -129.9 ps. The stage took 45 minutes on 8 threads, most of
it in the setup repair, which stalls on these paths. The routes to the
SRAMs' pin edges (all pins on the west edge, on M4) are the cause to work on:
the placement of the merge logic and the write-data drivers beside the
data SRAMs, and layer assignment of the long nets to M5 and M6.

The script's comment on the setup repair was reworded after this run; the
commands are those that ran.

slice-route-1
-------------

Detailed routing on 10 threads took 88.6 minutes and peaked at 34 GB. It
started from 22,643 violations after the first pass (most of them M2
end-of-line keep-outs) and was down to 2 after the third, which the last
iterations did not clear:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22643.
   [INFO DRT-0199]   Number of violations = 3515.
   [INFO DRT-0199]   Number of violations = 2822.
   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
     srcs: inst:u_verify/u_hold_low/u_macro net:u_verify/hold_high_data\[0\]
     bbox = (231.3500, 130.3200) - (231.3860, 130.3680) on Layer M4
   violation type: Metal Spacing
     srcs: net:u_tag_engine/data_read_data\[384\] inst:u_tag_engine/u_tag_memory/u_macro
     bbox = (18.8560, 93.1200) - (18.8800, 93.1680) on Layer M4

Both are M4 wires too close to an SRAM's obstruction beside its pins. They
are left for a scripted ECO on the routed database.

slice-final-1
-------------

The final stage fills the rows, writes the database, DEF, netlists and SPEF,
and times both corners on the extracted parasitics. Its first run stopped at
``DPL-0050`` (no fill for the LVT implant), because fill was offered in RVT
only; each threshold voltage now has its own fill and decap cells. The
extracted timing:

.. code-block:: text

   Corner ss
   u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[115] (fakeram_256x128) 1178.3 1327.9 -149.6 (VIOLATED)
   u_tweak/cph_mask_data[24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  314.4  325.1   10.7 (MET)
   Corner ff
   u_tag_engine/g_data_memory[3].u_data_memory/u_macro/wd_in[115] (fakeram_256x128) 1024.0 1046.9  -22.9 (VIOLATED)
   u_tweak/u_key_memory/u_macro/wd_in[13] (fakeram_256x128)  238.2  235.6   -2.6 (VIOLATED)
   tns max -1658.2

Setup on extracted parasitics is 20 ps worse than at global routing, on the
same tag data SRAM write-data paths. The GDS streamed in 18 seconds with the
fakerams left empty, as they have no layout.

The first abstract of the routed slice failed the project's own check on the
reserved tracks:

.. code-block:: text

   Error: abstract.tcl, 40 37392 M6 shapes in the abstract cover reserved tracks

No M6 wire of the routed DEF lies on a reserved track. ``write_abstract_lef``
bloats every shape by default, which merged neighbouring M6 wires across the
reserved tracks between them. With ``-bloat_factor 0`` the abstract keeps the
tracks open.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-cts-2
     - slice-grt-1
     - slice-final-1
   * - Setup WNS at SS (ps)
     - -3.0
     - -129.9
     - -149.6
   * - Setup TNS at SS (ps)
     - -8.2
     - -892.9
     - -1,658.2
   * - Hold WNS at FF (ps)
     - +4.0
     - +4.0
     - -2.6
   * - Utilization
     - 49.79%
     - 50.04%
     - 50.04% before fill
   * - SLVT share
     - 0.6%
     - 1.8%
     - 1.8%
   * - Parasitics
     - placement estimate
     - global routes
     - extracted

Not run in these records: an ECO for the two routing violations and the
setup misses. The sign-off run of the routed slice is recorded in
``runs/signoff.rst``.

.. image:: images/slice-route-1.png
   :width: 600
