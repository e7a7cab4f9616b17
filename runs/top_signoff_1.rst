First whole sign-off of the top
===============================

Run ``top-signoff-1`` is the sign-off command's whole run on the routed top of ``pd4-top-route-6``,
rebuilt by ``make eco-top``. That target redid the tree, routing and GDS from the placed top, because
the content of the tree stage's inputs had changed since the last run in the layout folder, and its
clock figures came out equal to those of ``pd4-top-route-6`` (mean 523.2 ps, skew 33.6 ps at SS in
the layout tool).

Naming ECO
----------

The first attempt stopped in three checks before any timing:

.. code-block:: text

   ERROR rtl  ... final.v:73534: ERROR: Cannot add cell `\clk_slice_row0_1' because a signal with the
   same name was already created at final.v:16256

The trunk script gives each buffer the name of the net that it drives. A Verilog reader keeps cells
and wires in one name space, so the scripted stage ``eco-top`` (flow/qai_top/eco_names.tcl) renames
the 26 such instances on the routed database and writes the DEF that sign-off reads. Nothing moves.

Findings
--------

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: attr0_ready
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.036266 ns (at least 0), rst_n to u_reset_tree.u_sync.stage_q[0]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

- The shift-mode entry for the resets matched no crossing, since shift mode has none of its own. It
  was removed.
- The bound on ``rst_n`` dropped the capture latency but kept the latency of the budget's reference
  pin. It now counts from the mean clock arrival like the port budget.
- ``attr0_ready`` reaches logic without a port buffer. It stays pending until an ECO buffer is placed
  and routed on the routed top.

A partial run on the same database with both fixes (``--only slack,crossings``):

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - crossings
     - 5 of 6
     - 5 of 5
   * - setup at SS, func
     - -36.3 ps (rst_n)
     - +8.7 ps
   * - hold at FF, func
     - not reached
     - +7.5 ps

Static IR drop at the typical corner from the bump sources: 0.55% on VDD and 0.77% on VSS, against
the top's 2.0% share. With the slice's 0.48% the sum stays under 3%.

The run's drc check had not finished when this record was written, and the ``levels`` check needs a
whole slice run on the current bench, which was not repeated.
