Flat timing
===========

Sign-off times each level alone. The top sees every slice through the slice's
Liberty view, and the slice sees the top only through its port budgets, so
neither run times a path through the cells on both sides of a slice boundary.
``scripts/flat_timing/run.sh`` times ``mee_top`` with the four slices linked
as real netlists, each with its own parasitics, in one OpenSTA session for
each corner and mode. You run it once both levels have their final netlists
and SPEF, or earlier on the placed databases.

Inputs
------

Every path counts from the project's root. You can point the script at other
files with the variables below.

.. list-table::
   :header-rows: 1

   * - Input
     - Default
     - Variable
   * - Slice netlist, module ``mee_slice``
     - ``build/mee_slice/final.v``
     - ``SLICE_NETLIST``
   * - Top netlist, module ``mee_top``
     - ``build/mee_top/final.v``
     - ``TOP_NETLIST``
   * - Slice SPEF, read for every copy with ``read_spef -path``
     - ``build/mee_slice/final_SS.spef``, ``final_FF.spef``, or
       ``final.spef`` for both corners when those are absent
     - ``SLICE_SPEF_SS``, ``SLICE_SPEF_FF``
   * - Top SPEF
     - ``build/mee_top/final_SS.spef``, ``final_FF.spef``
     - ``TOP_SPEF_SS``, ``TOP_SPEF_FF``
   * - Constraints
     - ``flow/mee_top/mee_top.func.sdc``, ``mee_top.shift.sdc``
     - ``FLAT_SDC_func``, ``FLAT_SDC_shift``

The Liberty views are those of the corner for every Vt that either flow uses
(``ASAP7_USE_VT`` and ``REPAIR_VT`` in the two ``config.mk`` files), and the
typical views of the SRAMs in their ``ADDITIONAL_LIBS``. Each session loads one
corner (SS or FF) and one mode (``func`` or ``shift``). The top SDC derates
only the policy table, so the script gives every SRAM the slice SDC's derate
of 0.90 early and 1.10 late as well.

Running
-------

.. code-block:: sh

   bash scripts/flat_timing/run.sh                            # final netlists and SPEF
   bash scripts/flat_timing/run.sh --placed                   # placed databases, estimated wires
   bash scripts/flat_timing/run.sh --placed --no-parasitics   # placed databases, pin loads only
   FLAT_CORNERS=SS FLAT_MODES=func bash scripts/flat_timing/run.sh --placed

With ``--placed``, the netlists are written from
``build/mee_slice/stages/place.odb`` and ``build/mee_top/4_place.odb`` into
``build/flat/placed``, together with one SPEF per level from
``estimate_parasitics -placement``. The platform has one set of layer RC
values, so both corners read the same estimate. Note that the export renames
a net that carries a port's name without reaching that port (the slice's
former ``scan_out[0]`` tie net). Written as is, the Verilog reader joins such
a net to the port, which then has two drivers.

Clocks are propagated only when both levels have a clock tree. A level is
taken to have one when none of its clock nets drives more than 200 register
clock pins (``FLAT_TREE_SINKS``). You can force the choice with
``FLAT_CLOCKS=propagated`` or ``FLAT_CLOCKS=ideal``. Before the tree, the SDC
counts the port budgets from the ideal clock edge.

Every session runs on one thread. On the placed
databases (398,000 leaf cells) a session with parasitics takes four to five
minutes, so a corner takes about ten. About two minutes of each session go to
the search through the slice boundary, because a search through pins times
the whole design again.

Checks
------

The script exits with 1, and the summary ends in ``FAIL``, when any of these
holds:

* a setup or hold slack is negative,
* a netlist, Liberty, SPEF or SDC file is missing or can't be read,
* a leaf cell has no timing view, other than tap, filler and decap cells,
* a net at a level boundary has more than one driver,
* more than 10 loaded drivers lack parasitics, fully or in part
  (``FLAT_UNANNOTATED_LIMIT``).

Drivers with no load, such as spare cells and unused SRAM outputs, are left out
of the parasitics count. ``tests/cases/flat_bad_input.sh`` runs the script on a
top netlist with an unknown cell and on a missing SPEF, and passes only when
both runs fail for that reason.

Results
-------

Each session writes into ``build/flat/final/MODE_CORNER``, or
``build/flat/placed/MODE_CORNER`` with ``--placed``. With
``--no-parasitics``, ``_no_parasitics`` is added to the set's folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``summary.txt``
     - Inputs as read, clocks, slack by capture clock, worst boundary paths,
       problems and the verdict
   * - ``violators_setup.txt``, ``violators_hold.txt``
     - Every violating endpoint with its slack, clock and startpoint
   * - ``crossing.rpt``
     - Full reports of the worst paths across a slice boundary
   * - ``parasitic_annotation.rpt``
     - Output of ``report_parasitic_annotation -report_unannotated``
   * - ``sta.log``
     - Session log

The summary gives setup and hold WNS, TNS and the number of violating
endpoints for every capture clock (``clk``, ``hclk``, and ``async`` for
recovery and removal). A boundary path is one through any pin of a slice
instance, and the 10 worst of setup and of hold are listed
(``FLAT_CROSSING_PATHS``). ``build/flat/final/summary.txt`` collects one line
for each corner and mode, for example::

   FAIL flat SS func: setup WNS -81.0 ps TNS -489.6 ps 116 violators, hold WNS 37.4 ps
   TNS 0.0 ps 0 violators, across slices setup -81.0 ps, hold 45.3 ps, parasitics
   estimated, clocks ideal, 295 s

The line names the parasitics and the clocks, because a run on estimated
wires or ideal clocks can pass without standing for sign-off.
