First placement of the slice
============================

Run ``pd2-slice-real-1`` took the first full slice netlist from synthesis (24,833 cells, 6,686
registers, 6,669 flops to swap) through floorplan, scan swap, global placement, scan stitching and
detailed placement with ``NUM_CORES=4``, in about one minute. Timing is at SS with 5% OCV, 38 ps of
setup uncertainty and ideal clocks. The register files have a typical view only, so the figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pd2-slice-partial-1`` (stand-in window)
     - ``pd2-slice-real-1``
   * - cells with scan at the floorplan
     - 3,777 um2
     - 4,355 um2
   * - core
     - 93.80 x 93.96 um
     - 99.58 x 99.63 um
   * - die
     - 98.12 x 98.28 um
     - 103.90 x 103.95 um
   * - utilization, start and placed
     - 51.9%, 53.8%
     - 51.9%, 53.7%
   * - global placement overflow
     - 0.099
     - 0.099
   * - chains
     - 1,383 to 1,384 flops
     - 1,667 to 1,668 flops
   * - WNS, TNS
     - +64 ps, 0
     - +66 ps, 0
   * - static IR drop, VDD and VSS
     - 0.37%, 0.39% (22.1 mW)
     - 0.40%, 0.38% (23.7 mW)

The worst endpoints are the clock gates of the merge window's entries, reached from ``scan_en``
(+66 ps), because the layout leaves ``scan_en`` free at the functional period. The worst functional
paths:

.. code-block:: text

   u_plane_eval.jam_1[2]$_DFF_P_/D        1174.12 1091.41   82.71 (MET)   from u_plane_store.plane_a[23], 33 stages
   u_persp_mul.product_2[47]$_DFF_P_/D    1173.28 1084.46   88.82 (MET)
   u_window.u_order.count_q[5]$_SDFF_PP0_/D  1181.08 1003.17  177.91 (MET)   from u_queue.data_q[0][25], 27 stages

The merge window's hit check, the known risk, has 178 ps to spare here. No path is below the -62 ps
(5% of the period) at which it goes back to the RTL. ``scripts/check_floorplan.py`` passed all 35 of
its checks on this run.

The sign-off command's early run on the placed DEF of this run:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 9 s
           note: only taps were judged, by the rows and by the 26441 of 26441 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 99 s
   PASS  constrained  19 of 19 items passed, 99 s
   FAIL  sdc          12 of 20 items passed, 100 s
           fail input_delay/func: beat_take: no [[timing.port]] gives input_ns ...

The taps pass. The ``sdc`` items fail because the slice's sign-off configuration gives no
``[[timing.port]]`` for the slice's ports yet, so the budgets in its SDC have nothing to match.

Not run: the clock tree, routing and hold repair (hold reads -3 ps with ideal clocks and no repair),
and the early run on the top.
