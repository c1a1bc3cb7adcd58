slice-eco-fix-1: later clocks for the last setup misses of slice-final-9
========================================================================

``slice-final-9`` (``slice-final-9.rst``) missed setup at SS on 8 endpoints,
all from the input ``ret_ready`` into the verify unit's output-register
loads, with every cell of the path SLVT already. Their capture flops sit on
clock leaves 60 to 80 ps before the tree's mean arrival, from which the
input budget counts. The ECO fix stage (``flow/mee_slice/eco_fix.tcl``, new
written for this run) gives each such leaf's failing flops a chain of BUFx2 between
the leaf and their clock pins, and a BUFx2 in front of each scan input whose
hold that thins below 3 ps, then routes only the new nets.

.. code-block:: sh

   make -C flow/mee_slice THREADS=8 eco_fix

Before and after, on the flow's extraction of the swapped slice and
placement estimates of the new nets:

.. code-block:: text

   eco_fix: 6 clock leaves with setup misses
   before the fix: u_verify/hold_count[2]$_SDFFE_PN0P_ setup -27.1 ps, hold 15.1 ps
   before the fix: u_verify/hold_count[5]$_SDFFE_PN0P_ setup -19.0 ps, hold 21.8 ps
   before the fix: u_verify/check_fail$_SDFF_PN0_ setup -5.1 ps, hold 20.3 ps
   before the fix: u_verify/hold_count[6]$_SDFFE_PN0P_ setup -4.8 ps, hold 12.2 ps
   before the fix: u_verify/ret_data[392]$_DFFE_PP_ setup -3.5 ps, hold 17.8 ps
   before the fix: u_verify/id_held[36]$_SDFF_PN0_ setup -2.9 ps, hold 8.9 ps
   before the fix: u_verify/id_held[58]$_SDFF_PN0_ setup -1.3 ps, hold 33.3 ps
   before the fix: u_verify/id_held[62]$_SDFF_PN0_ setup -1.1 ps, hold 28.7 ps
   eco_fix: 2 flops of clknet_leaf_130_clk behind 3 buffers (worst -27.1 ps)
   eco_fix: 1 flops of clknet_leaf_146_clk behind 1 buffers (worst -5.1 ps)
   eco_fix: 1 flops of clknet_leaf_96_clk behind 1 buffers (worst -4.8 ps)
   eco_fix: 1 flops of clknet_leaf_144_clk behind 1 buffers (worst -3.5 ps)
   eco_fix: 2 flops of clknet_leaf_164_clk behind 1 buffers (worst -2.9 ps)
   eco_fix: 1 flops of clknet_leaf_165_clk behind 1 buffers (worst -1.1 ps)
   eco_fix: 8 clock buffers, 3 scan-input buffers
   eco_fix: 19 nets changed
   after the fix: u_verify/hold_count[2]$_SDFFE_PN0P_ setup 20.4 ps, hold 7.7 ps
   after the fix: u_verify/hold_count[5]$_SDFFE_PN0P_ setup 28.5 ps, hold 13.3 ps
   after the fix: u_verify/check_fail$_SDFF_PN0_ setup 11.1 ps, hold 11.6 ps
   after the fix: u_verify/hold_count[6]$_SDFFE_PN0P_ setup 10.1 ps, hold 15.7 ps
   after the fix: u_verify/ret_data[392]$_DFFE_PP_ setup 12.0 ps, hold 8.5 ps
   after the fix: u_verify/id_held[36]$_SDFF_PN0_ setup 13.5 ps, hold 11.6 ps
   after the fix: u_verify/id_held[58]$_SDFF_PN0_ setup 16.1 ps, hold 22.4 ps
   after the fix: u_verify/id_held[62]$_SDFF_PN0_ setup 14.1 ps, hold 19.9 ps
   after the fix: worst setup slack 0.1 ps, worst hold slack 0.2 ps

The worst setup slack left, +0.1 ps, is ``u_verify/id_held[30]``, which the
stage did not touch (+0.13 ps before it). The worst hold, +0.2 ps at FF, is
the key memory's ``wd_in[91]``, as in ``slice-final-9``.

Three tries
-----------

- The first, beside the top's repair stage, was killed by the kernel's
  out-of-memory handler in its detailed route at 28.6 GB of its own, with
  the top's route holding about 20 GB. The top's stage was then stopped
  (``top-grt-9.rst``).
- The second stopped on DRT-1231, a pin without an access point on
  ``u_tag_engine/merge_held_word[45]`` (its SE pin, on a net the stage did
  not touch): the router's error carries only its code, so the stage's
  retry, which read the pin from that text, could not act. The stage now
  reads the pin from its own log.
- The third dropped the wires of that pin's net (``net23853``) and routed
  again. Its detailed route, which peaked at 38.3 GB, ended at the
  iteration limit of 16 with 51 markers, the same count for its last six
  iterations: 25 shorts, 12 end-of-line keep-outs, 8 metal spacings, 3 cut
  spacings and 3 more, on nets of the verify unit and the pending-write
  table among others. The stage stops on any marker, so it saved nothing.

The stage stays in the tree as ``make -C flow/mee_slice eco_fix``, out of
``all``, and the final stage reads the swap stage's database as before, so
``slice-final-9`` stands as the slice of the RTL in the tree, with its setup
miss. Where the markers lie, and whether fewer buffers placed away from the
scan flops would route clean, was not looked at. The mend that needs no
routing change is in the RTL (``slice-final-9.rst``).
