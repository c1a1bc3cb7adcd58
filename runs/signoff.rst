signoff-slice-1: first full sign-off run of the slice
======================================================

``signoff run signoff/mee_slice.toml -j 8 --record`` ran every check on the
routed slice of run ``slice-final-1`` (``build/mee_slice/final.odb``,
``final.gds`` and the synthesized netlist of the RTL at commit 2aea0e3), in
both modes at the SS, TT and FF corners with its own extraction. The verdict
and the figures of each check are in ``signoff.csv`` beside this record.
The SRAM views are typical only, so every timing figure is an estimate.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    4 of 4 items passed
   FAIL  equiv        5 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  slack        29 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  ir           0 of 2 items passed
   FAIL  rtl          3 of 6 items passed
   FAIL  routing      5 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL mee_slice (not signed off): 21 passed; failed: equiv, rtl, structure, routing, ir, slack, electrical

The run took 55 minutes on 8 cores beside other work. DRC ran the deck on 98
of the die's 486 windows, as the command does, and found nothing beyond the
classes that stock blocks break; the four fakerams are black boxes there.
Routing fails on the detailed router's two M4 spacing violations
(``runs/slice-route.rst``). Total power is 80.4 mW in the bench's workload.

Misses by class
---------------

Setup, ``func``. The tag data SRAMs' write data misses at every corner, on
the paths from one data SRAM's read data through the merge logic into
another's write data:

.. code-block:: text

   fail setup/func/SS: -0.1496 ns, ...g_data_memory[2]...rd_out[115] to ...g_data_memory[3]...wd_in[115]; 125 of 20580 endpoints miss, by 1.709 ns in all
   fail setup/func/TT: -0.073864 ns; 4 of 20580 endpoints miss
   fail setup/func/FF: -0.034931 ns; 4 of 20580 endpoints miss

The flow's own extracted figure was the same, -149.6 ps. The cause is in
``runs/slice-route.rst`` (routes detoured around the SRAMs' pin edges).

Hold. One key SRAM write-data pin misses by 1.2 ps at FF in ``func``. In
``shift``, ``scan_en`` misses hold by up to 33 ps at 6 to 12 scan-enable
pins. The flow repairs hold with ``scan_en`` held at 0 by case analysis, so
its paths were never repaired, and it enters the slice with no port buffer:

.. code-block:: text

   fail hold/func/FF: -0.001151 ns, u_tweak/pending_key[13]$_DFFE_PP_/QN to u_tweak/u_key_memory/u_macro/wd_in[13]
   fail hold/shift/SS: -0.032838 ns, scan_en to spare_159_11_flop/SE; 6 of 30354 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

``buffer_ports`` in the placement stage skips an input under case analysis,
which ``scan_en`` is there.

Slew. 234 to 268 pins are over the 0.32 ns limit at each corner, the worst at
0.62 ns (SS) in the first tweak multiplier:

.. code-block:: text

   fail slew/func/SS: 258 pins over; worst u_tweak/g_multiplier[0].u_multiplier/_21892_/A2 0.6229 ns (at most 0.32)

Design repair last ran on global routes; the extracted wires of these nets
are longer.

Structure and equivalence. Both come from one fault of the flow. Scan
stitching left the RTL's tie net, still named ``scan_out[0]``, on the spare
outputs, and a netlist written from the database then joins it to the port
``scan_out[0]``:

.. code-block:: text

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   fail listed: 1 [[allow]] names that match no finding: constant_output spare_out*
   fail outputs: 4 of 1610 outputs differ from the synthesised netlist: spare_out[0], spare_out[1], spare_out[2], spare_out[3]
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The final stage now renames that net before it saves the database; the run
with the change is still to come. ``test_mode`` is unread in the slice, which
has no test-mode logic of its own, and is now listed with its reason.

IR drop. The static drop is over the slice's share of 2% on both rails, worst
at the expected-tag register file by the east edge:

.. code-block:: text

   fail drop/VSS: 4.2549 % (at most 2), 29.8 mV at u_verify/u_expected_tag/u_macro (260.42, 69.408)
   fail drop/VDD: 2.6661 % (at most 2), 18.7 mV at u_verify/u_expected_tag/u_macro (260.42, 69.408)
   note: static, with ideal supplies: VSS over its 33 pin shapes on M6; VDD over its 33 pin shapes on M6

RTL against the final netlist. The check pairs registers by name, and those
of two-dimensional arrays do not pair (``entry_link[8][2]`` of the RTL has no
partner, ``entry_link[0][4]`` of the netlist none either), so 1,409 of 9,596
registers and 131 SRAM inputs read as different. The final netlist is
equivalent to the synthesized one apart from ``spare_out``, and gate-level
simulation of the final netlist passes the bench, so the naming is the first
suspect; the cause is not yet found.

Each miss stands in ``signoff/pending`` with its figure.
