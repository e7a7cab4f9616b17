First synthesis of both levels
==============================

Runs ``synth-slice-1`` and ``synth-top-1`` are the first synthesis of the complete RTL, at SS with the
layout's constraint files. Timing below is the router's timer on the netlist at SS with the
functional SDC, 5% OCV and no wires, so it only shows paths that are long in logic. The register
files have a typical view only, so the figures are estimates.

The slice missed by 13 ps on three endpoints, all in the merge window's age order:

.. code-block:: text

   u_window.u_order.oldest_onehot[26]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 1181.97 1194.62  -12.65 (VIOLATED)
   u_window.u_order.oldest_onehot[27]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 1181.97 1189.93   -7.96 (VIOLATED)

In the layout's files ``scan_en`` was free with a functional input budget, so its one net to every
clock gate of the block was timed at 1250 ps. The top missed there by 578 ps before any buffering,
and the first top layouts showed -2.5 ns on ``scan_en`` into the slices and the port FIFOs' clock
gates. In the sign-off modes ``scan_en`` is a constant, so none of these paths exists there.

The layout's files now bound ``scan_en`` by the shift period (``set_max_delay 10000``), because it
changes only between shift and capture while both clocks run at 100 MHz. Runs ``synth-slice-2`` and
``synth-top-2`` followed. The slice then met with the same RTL, and the top's figures moved with
RTL changes of the steering and slot tracker alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``synth-slice-1``
     - ``synth-slice-2``
     - ``synth-top-1``
     - ``synth-top-2``
   * - standard cells
     - 24,833
     - 24,927
     - 15,591
     - 15,632
   * - flops
     - 6,686
     - 6,686
     - 6,281
     - 6,269
   * - area (um2, slice with 780 of register files)
     - 4,647
     - 4,646
     - 2,579
     - 2,592
   * - RVT share, SLVT cells
     - 94.7%, 0
     - 94.7%, 0
     - 98.1%, 0
     - 98.3%, 0
   * - setup WNS (func)
     - -13 ps
     - +42 ps
     - +116 ps
     - +112 ps
   * - equivalence with the RTL
     - equal
     - equal, 19 s
     - equal
     - equal, 11 s (slices as boxes)

The top's WNS counts its own paths, with the slice netlists linked below it. Its worst path is the
event counter in ``u_regs``.

Merge-window depth
------------------

``synth-slice-depth16`` and ``synth-slice-depth64`` repeat ``synth-slice-2`` at the other accepted
depths. Only the window changes.

.. list-table::
   :header-rows: 1

   * - Run
     - ``MERGE_DEPTH``
     - Window and queue
     - Slice cells
     - Setup WNS
   * - ``synth-slice-depth16``
     - 16
     - 3,683
     - 22,182
     - +49 ps
   * - ``synth-slice-2``
     - 32
     - 6,408
     - 24,927
     - +42 ps
   * - ``synth-slice-depth64``
     - 64
     - 11,938
     - 30,475
     - +92 ps

32 entries bring the slice nearest its estimate of 26,000 cells, and we keep the planned depth.

Constraint checks
-----------------

Each constraint file of both levels was read on its netlist (``make sdc-slice``, ``make sdc-top``):
every name matched, and ``check_setup`` was clean in ``func``, ``shift``, the layout's file and the
slice's view file. The sign-off command's early run (``--early`` on the netlists of both runs, with the mode and port
entries of a scratch configuration) passed its ``sdc``, ``constrained`` and ``exceptions`` checks at
both levels. At the top the slice had no Liberty, so
paths into the slices were not judged there.

The top's files were read once more with the slice's first LEF and typical timing view from a trial
layout. Every name matched, and ``check_setup`` reported only that the mode's constant on ``scan_en``
cannot reach inside the view of each slice. The slice's view is to be written from
``qai_slice.view.sdc``, which leaves ``scan_en`` free so that the view holds the arcs of both modes,
and the top's check accepts this one finding when a view is given.

Not run: timing with wires or a clock tree, hold, and the top against a slice view at SS. The view
above was typical only and came from an older slice netlist, so it served the name check alone.
