Top closure after the second review
===================================

Runs ``top-signoff-2`` and ``top-signoff-3`` are the sign-off command's whole runs on the top of ``pd4-top-route-10``,
built by ``make eco-top`` on the routed slice of ``pd3-slice-route-4``. The slice's whole run on the
same RTL (``slice-signoff-4``) passed every check before it, so the top's ``levels`` check could pass.
Three top layouts came between the first whole run and this one. Each is in runs/runs.csv.

Port buffer of attr0_ready
--------------------------

The first whole run failed ``electrical`` because ``attr0_ready`` met logic with no buffer. The
tree step had put a hold buffer ahead of the port buffer, and setup repair after global routing
removed both. The first cell behind every port and the driver of every output are now kept through
repair (``flow/qai_top/post_cts.tcl``). ``attr0_ready`` has its ``BUFx2`` again, and the pending row
is gone.

Reference register of the port budgets
--------------------------------------

A partial run on ``pd4-top-route-7`` (``top-partial-2``) failed one setup end:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.003381 ns (at least 0), scan_in[17] to u_slice4/scan_in[1]

The layout's own timing gave that path +34.9 ps. The port budgets count from the register nearest
the mean clock arrival, and the tree step had chosen it before the routed balance moved the groups.
Its late arrival at SS was 533.4 ps against a mean of 516.2 ps, while sign-off chose a register at
559.6 ps. Every input path therefore looked 26 ps better in the layout than at sign-off, and a
further 5.6 ps came from the two timers' delays on the same register. The route step now sources the
constraints again on the routed tree before its repair, which repairs with a setup margin of 10 ps.

Scan ports of the slices
------------------------

With the right reference, the layout showed what sign-off would find. ``scan_out[19]`` missed by
26.7 ps, and extra rounds of routed repair at a lower price of area left it at -24.6 ps
(``pd4-top-route-8`` and ``-9``). The path runs from ``u_slice4`` at the north-east to the scan pins
at the south-west corner, 560 um of wire already on M6 and M7 with 13 buffers:

.. code-block:: text

   270.4   u_slice4/clk
   702.3   u_slice4/scan_out[3]      slice clock to output 431.8 ps
  1098.4   scan_out[19]              wire and buffers 396.2 ps
  1071.7   required                  -26.7 ps

The plan fixes the scan pins at the south band, and the func budget of 625 ps is the
specification's, so the wire cannot be made short enough. The top now gates the slices' scan inputs
and ``scan_out[31:0]`` with ``scan_en`` (design review R17). In ``func`` these paths are constant, and
in ``shift`` they keep the 10 ns period. The layout's constraints drop only their setup, because
``scan_en`` is free there. The chain check follows the new gates.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-1
     - top-signoff-2
   * - verdict
     - FAIL (crossings, electrical, slack)
     - see below
   * - setup at SS, func
     - -36.3 ps (rst_n)
     - +80.2 ps
   * - hold at FF, func
     - not reached
     - +10.1 ps
   * - electrical
     - 12 of 13, attr0_ready
     - 13 of 13
   * - crossings
     - 5 of 6
     - 5 of 5

``top-signoff-2`` passed every check but ``levels``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail qai_slice: no run of its own has judged this GDS

The slice's hand-off GDS in its views folder was an older copy of the slice's ``6_final.gds``, which a
later merge had written again with the same shapes. The copy was refreshed, the top's GDS merged again
(its DEF stayed identical), and ``top-signoff-3`` repeated the whole run.

``top-signoff-3`` said SIGNOFF PASS, with 29 checks passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3617 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS qai_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
   * - setup at SS, func and shift
     - +80.2 ps, +349.3 ps
   * - hold at FF
     - +10.1 ps
   * - clock skew, port registers from the mean
     - 41.4 ps, 14.8 ps
   * - static IR drop, VDD and VSS
     - 1.42%, 1.19% (share 2.0%)
   * - bench, lines and branches, mutants
     - 12 runs pass; 100%, 99.8%; 29 of 30 (17 of 20 control)
   * - placed cells, DRC, router violations
     - 39,775, 0, 0

The layout's own figures for the same database were +64.1 ps setup at SS and +10.8 ps hold at FF.
The project's flat timing of this layout and its targets check are in the plan's targets section.
