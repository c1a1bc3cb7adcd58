Own sign-off checks
===================

The ``signoff`` command judges timing, layout, equivalence, crossings and the
bench. The checks below cover the rest of the targets, at both levels, on the
final netlists and databases. Each one prints its progress, its figure and
``PASS`` or ``FAIL``, and exits non-zero on a miss or when it cannot run (a
missing file, a crash or a line that it cannot read).

Running the checks
------------------

You run every check from the project root with
``scripts/own/run_all.sh``, or only some of them by naming their keys
(``scripts/own/run_all.sh slice_outline top_channels``). The runner prints a
summary and keeps each log in ``build/own/logs``. For every check that misses,
it writes the row ``KEY  figure and reason`` into ``signoff/pending``, and it
removes the row of a check that passes. Other rows are left as they are. It
exits non-zero if any check failed.

The inputs are read from these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``SLICE_ODB``
     - ``build/mee_slice/final.odb``
     - outline, SLVT and spares of the slice
   * - ``TOP_ODB``
     - ``build/mee_top/final.odb``
     - channels, SLVT and spares of the top
   * - ``SLICE_NETLIST``
     - ``build/mee_slice/final.v``
     - scan shift at both levels
   * - ``TOP_NETLIST``
     - ``build/mee_top/final.v``
     - scan shift of the top
   * - ``SLICE_SCAN_ODB``, ``TOP_SCAN_ODB``
     - ``build/mee_slice/stages/place.odb``, ``build/mee_top/4_place.odb``
     - written out as the netlist while the final netlist is missing
   * - ``BENCH_RUNS``
     - ``build/signoff/mee_slice build/signoff/mee_top``
     - return latency
   * - ``TOP_DEF``, ``SLICE_LEF``
     - ``build/mee_top/final.def``, ``build/mee_slice/abstract/mee_slice.lef``
     - top IR drop
   * - ``POWER_TSV``, ``SLICE_POWER_TSV``
     - ``power/instances.tsv`` of ``build/signoff/mee_top`` and ``build/signoff/mee_slice``
     - top IR drop
   * - ``RTL_DIR``
     - ``rtl``
     - four-state simulation

Before the final views exist, you point the variables at the placed ones:

.. code-block:: sh

   SLICE_ODB=build/mee_slice/stages/place.odb TOP_ODB=build/mee_top/4_place.odb \
     BENCH_RUNS="build/ci/slice_function build/ci/top_function" scripts/own/run_all.sh

Checks
------

.. list-table::
   :header-rows: 1

   * - Key
     - Script
     - Reads
     - Limit
   * - ``scan_shift_slice``, ``scan_shift_top``
     - ``scan_shift.sh``
     - final netlists, cell and macro models
     - every chain shifts every bit, with no unknown, after exactly its length
   * - ``xprop_slice``, ``xprop_top``
     - ``xprop.sh``
     - RTL and macro models
     - no control output unknown after reset
   * - ``slice_outline``
     - ``slice_outline.tcl``
     - slice database
     - utilization 48 +- 1%, core 3:2 within one site
   * - ``top_channels``
     - ``top_channels.tcl``
     - top database
     - at most 12 um between adjacent slices
   * - ``slvt_share_slice``, ``slvt_share_top``
     - ``slvt_share.tcl``
     - both databases
     - SLVT at most 25% of cells
   * - ``spares_slice``, ``spares_top``
     - ``spares.tcl``
     - both databases
     - at least 3% of cell area, on every clock, in the chains, spread evenly
   * - ``return_latency_bench``
     - ``return_latency.tcl``
     - sign-off bench runs
     - a direct line leaves within six cycles
   * - ``top_ir``
     - ``top_ir.tcl``
     - top DEF, slice database and abstract, both sign-off power runs
     - static drop at most 1% of 0.7 V on VDD and VSS (the top's share)

The limits are the specification's targets. The six-cycle bound is checked
here on the figures that the bench measures. The return path stress test
(``make stress``, outside CI) drives two verify units and a spine at full rate
with held lines in both slices. It fails when a line whose tag was on hand
when it arrived takes more than six cycles, or when any line is still in
flight after the traffic stops and a drain of 4,000 cycles. It reports apart
the lines whose tag came after them and that still left as direct lines, and
the held lines' waits, which have no bound to check.

Scan shift
~~~~~~~~~~

The check first traces each chain in the netlist from ``scan_out`` back to
``scan_in``, through buffers, inverters and scan flops, and counts the flops
and the inversions. It also passes an AND, NAND, OR or NOR gate whose other
inputs shift mode holds at their non-controlling value, such as the gate that
holds the top's ``scan_out`` low outside test mode. ``SDFH`` flops have only ``QN``, so a chain inverts once
for each flop. At the top, chains 0 to 15 are followed into the slice netlist
and chains 16 to 18 belong to the top. A tie cell, a second driver or any
other cell on the path marks the chain as broken.

Icarus then simulates the netlist with the platform's cell models and
``sim/macros``. ``test_mode`` and ``scan_en`` are held at 1, the resets are
held asserted and every other input is held low. Both clocks run at the shift
period of 10 ns. A pseudo-random pattern, 256 bits longer than the longest
chain, is shifted into every chain at once, and each bit must appear at
``scan_out`` exactly the chain's length later, with the chain's inversion and
never unknown. The cell models are trimmed for zero-delay simulation: their
timing checks are removed and their flops get a 10 ps output delay, so that a
clock tree of uneven depth cannot make a flop see its neighbour's new value.

The slice takes about 5 minutes on one thread. The top takes 30 to 45
minutes, because its own chains of about 3,600 flops set the shift length.
Almost all of the time goes into the functional logic that the shifting flops
drive. While the top's own chains are not stitched, ``scan_out[18:16]``
is tied low, and ``scan_shift_top`` fails on those chains.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus runs the RTL of ``mee_slice`` and of ``mee_top`` from a start in which
every flop and memory is unknown. Every input is held at a legal idle value,
``rst_n`` is held low for 16 ``clk`` cycles and ``hresetn`` for 8 ``hclk``
cycles, the minimum lengths of the interface. After both are released the
bench waits 300 cycles, past the policy table walk, and then applies a short
stimulus: at the top, AHB reads of ``ID``, ``STATUS`` and ``UNIT`` and eight
requests, which are refused because the policy table is clear. At the slice,
a key write and eight refused or unchecked requests. On every falling edge of
either clock from the release on, these outputs must be 0 or 1:

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``mee_top``
     - ``req_ready``, ``tag_valid``, ``rd_ready``, ``cph_mask_valid``,
       ``cph_line_ready``, ``cph_wmac_ready``, ``fab_valid``,
       ``ahb_hreadyout``, ``ahb_hresp``
   * - ``mee_slice``
     - ``sreq_ready``, ``key_ready``, ``ret_valid``, ``tag_valid``,
       ``rd_ready``, ``cph_mask_valid``, ``cph_line_ready``,
       ``cph_wmac_ready``, ``sts_flush_done``, ``sts_check_fail``,
       ``sts_refused``, ``sts_hold_count``, ``spare_out``

Payload outputs, including the flags that travel with a transfer
(``ret_poison``, ``ret_held``, ``tag_write``, ``cph_mask_abort``), are not
judged, because they are only defined while their valid is high.

Slice outline
~~~~~~~~~~~~~

Utilization counts standard cells, taps, spares and macros over the core, as
the specification derives it. Fill and decap cells are left out. The tolerance
of one point comes from the outline's grid. A legal core height is a multiple
of 2.16 um, and one step of height changes the core area by 2.5%, or 1.2
points of utilization, so the nearest legal outline lies within 0.6 points of
48%. The flow corrects the outline when the placed cell area moves by more than
200 um2, which is another 0.4 points. The core width must equal 1.5 times its
height within one site (0.054 um), since the width is rounded to the site
grid.

Channels and SLVT share
~~~~~~~~~~~~~~~~~~~~~~~

A channel is the gap between the bounding boxes of two ``mee_slice``
instances that are neighbours in the row. Exactly four slices must be placed,
side by side, with no channel above 12 um.

The SLVT share is the count of ``*_ASAP7_75t_SL`` cells over all standard
cells of the level, ties and spares included, without fill, decap and taps.
At the top, only the top's own cells count, because each slice is judged at its
own level.

Spares
~~~~~~

Spare cells are found by name, ``spare_GROUP_PART_CELL``, as the spare stage
of the slice flow writes them, and the top must name its own the same way. A
spare cell whose master is a flop counts as a spare flop.
Their area must be at least 3% of the level's cell area (standard cells
without fill, decap and taps, spares included). A spare flop must exist on
each clock port of the level (``clk``, and ``hclk`` at the top), traced back
from its clock pin, and every spare flop must have its scan input in a chain.

The spares are spread evenly when every tile of a grid over the core holds at
least one group. The tiles are two group pitches wide, where the pitch is the
side of the row area per group (about 29 um in the slice), and a tile is judged
only when rows cover at least half of it, so tiles over macros and over the
top's slices are skipped.

Return latency
~~~~~~~~~~~~~~

Every bench run prints ``FIGURE return_latency_cycles N``, the most cycles
that a direct line took from its ``cph_line_`` transfer to ``fab_valid``.
``signoff`` reports the largest over the runs as
``bench_max_return_latency_cycles``. The check reads the figure from every
run log of each sign-off run, on RTL and on netlists, requires the report to
agree, and fails above six cycles. A run log without the figure fails.

Top IR drop
~~~~~~~~~~~

This check stands in for the sign-off command's ``ir`` group at the top.
That group loads each slice at the centre of each of the slice's 0.032 um M6
supply stripes, so the whole slice current runs through the few microns of
stripe between that point and the nearest M7 via, and it reads 7.32% on VDD
and 11.83% on VSS. Inside the slice the stripes are fed from its M5 straps all
along their length. The check therefore reads the top's DEF with a scratch
copy of the slice abstract in which each stripe is cut halfway between the
slice's M5-to-M6 vias, each piece a pin of its own, so that OpenROAD's PSM
loads every junction with an equal share. Instance power comes from the
sign-off power runs (each slice takes its own run's total plus the SRAM
figures of ``signoff/mee_slice.limits.toml``), resistances from the
platform's RC table, and each net is fed at its M7 pin shapes only, as
sign-off does. With ``STRIPES=whole`` it reproduces sign-off's figures.

The model ignores the slice's rails that run beside the stripes, so its
figure is an upper estimate. A small test showed that PSM joins the shapes of
one pin through a 1 mOhm star and lets the network share the current, which
is why each piece is its own pin.

Bad inputs
----------

``tests/cases/own_bad_inputs.sh`` makes one bad input for each check from the
current design and fails unless every check fails on its own input with the
expected message. It takes about 5 minutes, most of it the slice's scan shift.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected miss
   * - scan shift
     - ``own_scan_bad.tcl`` ties the scan enable of chain 1's first flop low
       and cuts chain 3 at its first flop
     - chain 1 wrong in simulation, chain 3 broken in the trace
   * - four-state
     - ``own_xprop_bad.sh`` drops the reset of the slice's request-valid flag
     - ``sreq_ready`` unknown
   * - outline
     - ``own_outline_bad.tcl`` removes the hold buffer macros
     - utilization
   * - channels
     - ``own_channel_bad.tcl`` moves the east slice 10 um
     - a channel over 12 um
   * - SLVT share
     - ``own_slvt_bad.tcl`` swaps RVT and LVT cells to SLVT
     - share over 25%
   * - spares
     - ``own_spares_bad.tcl`` removes the western spare groups
     - spread
   * - return latency
     - ``own_bench_bad.sh`` raises one run's figure to seven cycles
     - latency over six
   * - top IR drop
     - ``own_ir_bad.sh`` loads the slice at twenty times its power
     - a drop of 10% or more
