signoff-top-7: full sign-off of top-final-4
===========================================

``signoff run signoff/mee_top.toml -j 7 --record --out build/signoff/top7_full``
on the repaired top ``top-final-4`` (``runs/top-eco-route-1.rst``) and the
slices as the routed views and GDS of ``slice-final-6``, at commit
``627b685``. Both modes, SS, TT and FF, with the command's own extraction.
The SRAM views are typical only, so every timing figure is an estimate. It
ran from 20:41 to 00:26 (3 h 45 min on 7 cores) beside the next repair
stage's runs (``runs/top-eco-route-2.rst``, 7 to 13 threads) and other
shorter runs, so the machine was at times oversubscribed. The function groups ran on the bench of
``627b685``, before the hold test's new step (``tb/survivors.md``).

.. code-block:: text

   SIGNOFF OPEN mee_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item is on the pending list, so the verdict is OPEN rather
than FAIL. This is the first full run on a top whose repair stage routed it
again whole: DRC, LVS and routing pass on it.

Results
-------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 69 s
   PASS  gatesim      22 of 22 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  crossings    7 of 7 items passed, 1451 s
   PASS  lvs          7 of 7 items passed, 4780 s
   OPEN  ir           0 of 2 items passed, 5130 s
   OPEN  electrical   7 of 13 items passed, 5587 s
   OPEN  slack        35 of 36 items passed, 5587 s
   PASS  drc          3 of 3 items passed, 9499 s
   OPEN  clocks       13 of 16 items passed, 12344 s
   PASS  routing      6 of 6 items passed, 13469 s
   PASS  levels       1 of 1 items passed, 0 s

.. code-block:: text

                                 signoff-top-5 (top-final-3)  signoff-top-7 (top-final-4)
   setup, SS                     -117.0 ps (31 ep)            -58.6 ps (27 ep, -0.77 ns)
   setup, TT / FF                met                          met (+41.0 / +90.6 ps)
   hold SS / TT / FF             -20.1 / -29.8 / -46.5 ps     +9.9 / +12.7 / +3.9 ps
   slew pins over, SS / TT / FF  9 / - / 42 (slice pins       18 / 16 / 15 (slice pins
                                 unchecked)                   checked)
   port skew SS / TT / FF        84.4 ps (152 registers)      85.2 / 71.3 / 63.0 ps
                                                              (183 / 167 / 151), limit 44.6
   IR drop VDD / VSS             4.19 / 5.92 %                4.19 / 5.92 %
   power                         360.6 mW                     360.6 mW
   cell area (sign-off's)        7,599.5 um2                  7,744.8 um2
   LVS, DRC, routing             pass                         pass

Diagnosis
---------

- Setup at SS: the input port ``fab_ready[0]`` into the spine's
  ``read_pointer`` registers, whose leaf reaches them about 104 ps before
  the register from which the port's budget counts. The path holds a hold
  buffer from the repair stage (FF hold from the port's 0 ps minimum
  delay).
- Slew: the key nets to the slices and the repair buffers on them, then five
  leaf buffers' inputs on one clock net; ``runs/top-eco-route-2.rst`` treats
  both.
- Port skew: the spine lanes' entry registers behind split groups that the
  global route stage's leaf balance delayed, up to 85 ps after the mean.
- IR drop: unchanged; tried again as the tool's notes ask of every
  ``tool:`` row, with the same figures and the same cause (the pending row
  ``mee_top:ir``), and the own check ``top_ir`` stands in.
- The mutants figure (95% in control) is the old bench's; with the hold
  test's new step the same draw catches 20 of 20 in control.

``runs/signoff.csv`` holds this run's figures (``--record``).
