Release 1.0
===========

Release 1.0 is commit 8aad9cc. Its release run ``release-1`` was ``make signoff``
from a clean checkout of that commit with an empty build folder, on this machine, in 39.1 minutes.
Every step passed:

.. code-block:: text

   PASS  slice_views (75 s)
   PASS  top_gds (115 s)
   PASS  handoff (98 s)
   PASS  slice_signoff (416 s)
   PASS  top_signoff (1305 s)
   PASS  scan_shift_slice (4 s)
   PASS  scan_shift_top (9 s)
   PASS  reset_simulation (1 s)
   PASS  flat_timing (284 s)
   PASS  top_floorplan_report (34 s)
   PASS  targets (1 s)
   PASS  cell_classes (4 s)
   signoff: 12 passed, 0 failed

Both sign-off runs used the release bars (``--release``), with nothing pending:

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check found the slice's own run (``build/signoff/qai_slice``) passing on the
GDS that the hand-off gives the top, and its ``record`` check found every figure as runs/signoff.csv
holds it. The layouts are the ones of ``pd5-slice-5`` and ``pd5-top-6``, and the hand-off folder
holds both levels' views with ``MANIFEST.txt``.

Comparison with the README
--------------------------

Each figure of the README's target table at the release commit was read again from the release
run: the two sign-off reports (``report.json`` and the ``ir`` logs), the four flat timing reports,
the targets check and the cell classes. All agree:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - ``release-1``
   * - setup slack, slice and top in ``func``, top in ``shift``
     - +93.5, +98.1, +328.2 ps
     - 0.093508, 0.0981, 0.328246 ns
   * - hold slack at FF, slice and top
     - +8.0, +5.3 ps
     - 0.007958, 0.005292 ns
   * - flat timing, setup at SS and hold at FF, both modes
     - +92.0, +3.2 ps
     - ``wns 92.0`` (SS), ``wns 3.2`` (FF), in ``func`` and ``shift``
   * - port registers from the mean, slice and top at SS; flat
     - 7.9, 12.3 ps; at most 12.9 ps
     - 7.9, 12.3 ps; 12.2 ps at SS, 12.9 ps at FF
   * - throughput at n = 3, 7 and 0
     - 2,000, 2,000, 1,000 beats per kcycle
     - 2000, 2000, 1000 at both levels
   * - starting utilization, after routing
     - 51.9%, 55.6%
     - 51.86%, 55.64%
   * - outline and die areas
     - 270.00 x 501.12 um; 10,794 and 135,302 um2
     - 270.0 x 501.12 um; 10794.4 and 135302.4 um2
   * - channels
     - 10.48 to 10.55 um
     - 10.48 to 10.55 um
   * - static IR drop, slice, top and in all
     - 0.48%, 1.41%, 1.89%
     - 0.481%, 1.411% (VDD; VSS 1.17%), 1.89%
   * - SLVT cells; RVT share, slice and top
     - 0; 93.6%, 98.0%
     - 0 of 28,909 and of 35,889; 93.6%, 98.0%
   * - texture pass-through
     - 512 of 512 bits, two stages
     - 512 bits, 2 flops each
   * - synthesized cells over all levels
     - 214,769
     - 214,769 (``all_levels_cells``)
   * - hold buffers, slice and top
     - 1,966 and 6,374 (22,102 in all)
     - 1,966 and 6,374
   * - power, slice and top
     - 28.7, 250.1 mW
     - 28.706, 250.062 mW
   * - lines and branches, slice and top
     - 100% and 100%; 100% and 99.8%
     - 100, 100; 100, 99.805
   * - mutants caught, all modules and control logic
     - 27 and 18 of 30 and 20 (slice), 30 and 18 (top)
     - 90% and 90% (slice), 100% and 90% (top)
   * - scan chains and reset
     - 36 chains shift; reset simulation passes
     - ``SCAN PASS qai_top: 36 chains``; reset simulation passes

One figure was worded wrongly at the release commit and is corrected after it, without any change to
the design or the flow. The README counted the placed instances without tap and end cells as
267,193, 28,912 a slice and 35,897 at the top, which took in the three register files of each slice
and the eight slice instances at the top. The standard cells alone are 267,161, 28,909 a slice
(sign-off's ``placed_cells``) and 35,889 at the top.

What the release does not include
---------------------------------

- The seven surviving mutants and the reasons for them, listed in the verification document.
- The instance count above the plan's about 219,000.
- Figures through the register files, and power, which rest on their typical-only views, and the
  assumed bump pattern behind the IR drop.
- Only one machine ran the release. CI (``make test``) runs on every landing.
- The tag ``v1.0`` was made in the working repository only and is not in the project's repository,
  so a clone of main does not list it. The release is named by its commit.
