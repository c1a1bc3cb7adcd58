slice-views-slew: the slice views' setup figures against the slew at their pins
===============================================================================

Probes at commit ``627b685`` on ``top-final-4`` with ``slice-final-6``: one
flat STA session at SS in the functional mode (the flat timing script's
loading steps, then ``report_checks -format full_clock_expanded`` on the
worst path), and three SS views of ``slice-final-6`` written by a scratch
copy of ``flow/mee_slice/timing_view.tcl`` that sets an input transition on
every data input before ``write_timing_model``. Nothing was committed from
the scratch copy; the views in use are unchanged.

Cause
-----

Flat timing on ``top-final-4`` reads -112.4 ps at SS where the view-based
sign-off of the same layout (``signoff-top-6``) has no top-to-slice path
below -58.6 ps. The worst flat path, expanded:

.. code-block:: text

   38.3  222.5   66.7 1081.1 ^ wire28273/Y (BUFx2_ASAP7_75t_SL)
        316.8   84.3 1165.4 ^ u_slice3/hold28353/A (BUFx2_ASAP7_75t_R)
    0.8   24.3   80.4 1245.8 ^ u_slice3/hold28353/Y (BUFx2_ASAP7_75t_R)
   ...
                     1561.4   data arrival time
                 607.0 1499.0   clock network delay (propagated), capture in slice 3

The slice's first cell behind ``key_valid`` takes 80.4 ps because its input
arrives with 316.8 ps of slew. The view's setup figure for the pin is a
scalar, and the views are written from an SDC without a driving cell (so
that the clock pin's driver is not counted into every arc), so it was
computed for an input edge of 0 ps. Written again with an input transition
on the data inputs only:

.. list-table::
   :header-rows: 1

   * - Data input transition at SS
     - ``key_valid`` setup (rise)
     - ``key_valid`` hold (rise)
   * - none (the views in use)
     - 126.6 ps
     - 72.2 ps
   * - 150 ps
     - 164.6 ps
     - 34.2 ps
   * - 300 ps
     - 184.0 ps
     - 14.9 ps
   * - 150 ps as ``-max`` only
     - 164.6 ps
     - 72.2 ps

So the views are optimistic for setup by up to 57 ps at a pin that arrives
at 300 ps, while the hold figure shrinks with the slew. With the transition
given as ``-max`` only, setup takes the slow edge and hold keeps the sharp
one, which is safe on both sides for any pin that arrives within it.

The clock pin's own edge is ideal in the views too. The slices' clock pins
see about 56 ps of slew at SS on ``top-final-4`` (slice 3's first clock
buffer in the flat path above). A transition on ``clk`` alone moves the
view's insertion delay and every hold figure by the same amount, and lowers
the setup figures by it:

.. list-table::
   :header-rows: 1

   * - View
     - ``key_valid`` hold (rise)
     - ``key_valid`` setup (rise)
     - ``clk`` insertion (max tree path, rise)
   * - FF, as in use
     - 70.7 ps
     - 35.1 ps
     - 192.2 ps
   * - FF, ``clk`` at 35 ps
     - 74.3 ps
     - 31.4 ps
     - 195.8 ps
   * - SS, as in use
     - 72.2 ps
     - 126.6 ps
     - 301.0 ps
   * - SS, ``clk`` at 56 ps, data inputs at ``-max 150``
     - 82.3 ps
     - 154.2 ps
     - 311.1 ps

The 3.6 ps at FF is part of the flat hold miss at FF (-15.7 ps where the
view-based figure is +3.9 ps); the rest of that gap was not traced.

The rest of the setup gap is in the clocks: the top's launching register is
clocked at 767.0 ps (late, along the register tree) and the slice's
capturing register at 607.0 ps (early, along the trunk and the slice's own
tree), with no common path to credit, because the register tree and the
trunk part at the clock port. The 5% derate on about 700 ps of insertion on
each side is in the view-based figure too.

Plan
----

The views are to be written with ``set_input_transition -max`` on the data
inputs at the same figure as the ``max_transition`` that the views give
those pins, and with the clock pin's transition as the top's tree delivers
it (a ``set_input_transition`` adds no delay to the arcs, unlike the
driving cell that the views leave out), and the top's repair is to hold
every slice pin to it. A figure
below the kit's 320 ps (150 ps costs 38 ps of setup at ``key_valid``, 320 ps
about 57) trades top buffers for the slices' input budgets. The views feed
the top from placement on, so the change waits for the next rebuild of the
top; it is not in ``top-final-4`` or ``top-final-5``.
