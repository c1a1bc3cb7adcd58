top-place-4 to top-place-7: top placement on the slice's views
==============================================================

These runs place the top on the views of the placed slice (run
``slice-place-2``): its abstract LEF, with the reserved M6 tracks open, and its
timing views, each written in a session of its own from constraints without a
driving cell. The die is sized from the LEF, with four R0 slices 6.48 um
apart. Timing is at SS with ideal clocks.

top-place-4
-----------

The first run missed by 328 ps. Three groups of paths failed:

.. code-block:: text

   scan_out[2] (output)                  419.0  747.1 -328.1 (VIOLATED)
   u_slice0/ret_ready (mee_slice)        477.0  707.7 -230.7 (VIOLATED)
   g_spine[0].u_spine.entry_data[1][330]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  835.3 1042.5 -207.2 (VIOLATED)

The scan outputs were held to half a cycle in ``func``, where they carry no
chain data, and a chain's last flip-flop can lie anywhere in the slice. The
``ret_ready`` path was a round trip: the slice's view gives 266 ps from its
clock to ``ret_held`` and a setup of 388 ps at ``ret_ready``, which left the
top 211 ps for its wires and arbiter. The spine's data queue took the same
arbitration into a 512-bit select.

The fixes: scan ports get a tenth of the cycle in ``func`` and half in
``shift``. Each slice's lines now land in a two-entry queue beside its pins,
with a ready from a flip-flop, and the arbiter works from the queues' heads.
That costs one cycle of return latency (worst bench figure 4 to 5).

top-place-5
-----------

The round trip and the queue paths were gone. The worst paths now ran from the
output queue to the ``fab_data`` pins through the queue's 512-bit read select,
and from the synchronized core reset into the grant:

.. code-block:: text

   fab_data[1] (output)                  375.0  490.7 -115.7 (VIOLATED)
   g_spine[0].u_spine.entry_data[1][336]$_DFFE_PP_/D  834.9  857.2  -22.3 (VIOLATED)

The spine now drives ``fab_`` straight from an output register with a skid
register behind it. The arbiter grants while the skid register is empty, so
``fab_ready`` reaches only the output register's load enable, and the reset no
longer gates the grant (the landing queues are empty in reset).

top-place-6
-----------

The output register moved the miss to the input side. ``fab_ready`` arrived
with its 490 ps budget, took 88 ps to reach its input buffer over a long port
wire and four buffer levels to reach the 512 load enables of the output
register:

.. code-block:: text

   g_spine[1].u_spine.fab_data[167]$_DFFE_PP_/D  854.1 1007.9 -153.8 (VIOLATED)

The output queue came back, stored in sixteen kept lanes of 32 bits, each with
its own copy of the read pointer. ``fab_ready`` now drives seventeen pointer
flip-flops and the valid flags, and each ``fab_data`` pin is one select from
its two flip-flops.

top-place-7
-----------

The top is placed within the target of -45 ps. The worst paths are the lanes'
read pointers, fed by ``fab_ready``, and the status snapshot:

.. code-block:: text

   g_spine[1].u_spine.g_lane[15].u_lane/read_pointer$_SDFFE_PN0P_/D  854.1  874.4  -20.2 (VIOLATED)
   u_status_link.snapshot_hold[4]$_DFFE_PP_/D                        836.1  856.0  -19.9 (VIOLATED)

The top floorplan check passes: channels of 6.264 um, no rows beside the
slices, and all 2,976 pin shapes of each slice on a top track.

.. image:: images/top-place-7.png
   :width: 800

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - top-place-4
     - -328.1
     - -455.2
     - ``scan_out`` in ``func``
   * - top-place-5
     - -115.7
     - -68.9
     - output queue to ``fab_data``
   * - top-place-6
     - -153.8
     - -243.0
     - ``fab_ready`` to the output register's enables
   * - top-place-7
     - -20.2
     - -0.2
     - ``fab_ready`` to the lanes' read pointers

Synthesis of the top in top-place-7 gives 35,936 cells of its own, of which
7,433 are flip-flops and 2,919 buffers. The landing queues and output queues of
the two spines hold 6,144 of the flip-flops. Hold, the clock tree and routing
were not run, and the slacks are estimates with ideal clocks.

top-place-8: spares
-------------------

The top had no spare cells, so the respin would have found no gate or
register of its own to reconnect. A spare stage now runs between the power
grid and placement. This run took the flow's power-grid database of the
frozen RTL through the spare stage and placement in a scratch folder, with
the slice views of ``slice-place-2``:

.. code-block:: text

   Cell area 4700.3 um2, 87 spare groups of 1.63 um2
   Spare grid 46 x 3, 87 of 135 free points used
   Spare cells: 783 gates and ties, 174 flops
   tns max -539.06
   worst slack max -40.69
   worst slack min 53.44

The respin net check passes on this placement (957 spare cells, the STATUS
read select, clear strobe and write data bit 5 driven). Setup is 20 ps worse
than in top-place-7, on the RTL of the frozen commit, which also gates the
slices' chain ends with ``test_mode``. The spare share is sized from the
synthesized cell area, so after placement it will read below 3%, as it does in
the slice. The scan stage, which stitches the spare flops, did not run here.
