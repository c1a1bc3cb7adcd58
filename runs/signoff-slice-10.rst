signoff-slice-9 and -10: full sign-off of slice-final-6, SIGNOFF PASS
=====================================================================

``signoff run signoff/mee_slice.toml -j 6 --record --out build/signoff/mee_slice``
on ``slice-final-6``: the routed slice of ``slice-route-5`` (13 buffers and a
full detailed route) after the threshold-voltage swaps of ``slice-eco-6``,
filled, extracted and streamed by the flow of commit ``7e58a4c``
(``slice-eco-6.rst``). 6 cores, beside the top's global route and detailed
route.

``signoff-slice-9`` was stopped after 10 minutes: electrical passed every
item, and the group failed only on its pending row, which found nothing left
to excuse. The row was removed from ``signoff/pending`` and the run began
again as ``signoff-slice-10``, 06:35 to 07:39 (64 min):

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  crossings    4 of 4 items passed, 215 s
   PASS  placement    4 of 4 items passed, 314 s
   PASS  bench        14 of 14 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 491 s
   PASS  parasitics   3 of 3 items passed, 640 s
   PASS  electrical   13 of 13 items passed, 641 s
   PASS  slack        36 of 36 items passed, 644 s
   PASS  corners      11 of 11 items passed, 644 s
   PASS  rtl          7 of 7 items passed, 897 s
   PASS  power        3 of 3 items passed, 1520 s
   PASS  macros       19 of 19 items passed, 1761 s
   PASS  ir           2 of 2 items passed, 2232 s
   PASS  gatesim      22 of 22 items passed, 2478 s
   PASS  exceptions   3 of 3 items passed, 2646 s
   PASS  clocks       10 of 10 items passed, 2648 s
   PASS  constrained  19 of 19 items passed, 2649 s
   PASS  sdc          20 of 20 items passed, 2654 s
   PASS  routing      6 of 6 items passed, 2946 s
   PASS  drc          3 of 3 items passed, 3464 s
   PASS  mutants      2 of 2 items passed, 3534 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Figures (from ``build/signoff/mee_slice/report.json``):

.. code-block:: text

   setup/func/SS   0.005724 ns, rd_out[123] of data memory 2 to wd_in of data memory 0
   hold/func/FF    0.004973 ns, spare_134_10_flop_clk/QN to u_tweak/.../digits[6]/SI (the same in shift)
   hold/func/SS    0.018068 ns;  setup/func/TT 0.11115 ns;  hold/func/TT 0.012922 ns
   output_setup/func/SS 0.09955 ns;  output_hold/func/FF 0.041988 ns
   slew/func/SS    0 pins over; worst u_verify/_09060_/A 0.3195 ns (at most 0.32)
   capacitance     0 pins over; worst 13.7 fF at FF (at most 23.04)
   port_buffers    0 ports meet logic with no buffer or pad between
   ir drop/VDD     1.357 % (at most 2);  VSS 1.1224 %
   power total     81.01 mW on test=workload, func, TT
   port_skew SS    0.031653 ns (at most 0.0446), 0 of 4303 port registers over
   clock slew TT   44.847 ps (at most 60)
   mutants         28 of 30 caught (93.3%), control 17 of 20 (85%)
   coverage        732 of 732 lines, 317 of 317 branches

Margins that stay thin: setup at SS (+5.7 ps), hold at FF (+5.0 ps; flat
timing across the hierarchy read hold inside a block a few picoseconds worse
than the block alone on the earlier pair), and the worst slew pin (0.3195 ns
against 0.32). The slice's timing views for the top were written from this
layout, one corner a session.
