Release 1.1
===========

Release 1.1 is commit eb699a6. Its release run ``release-3`` was ``make signoff`` from a clean
checkout of that commit with an empty build folder, on this machine, in 41 minutes.
Every step passed:

.. code-block:: text

   PASS  slice_views (121 s)
   PASS  top_gds (122 s)
   PASS  handoff (146 s)
   PASS  slice_signoff (371 s)
   PASS  top_signoff (1225 s)
   PASS  scan_shift_slice (4 s)
   PASS  scan_shift_top (5 s)
   PASS  reset_simulation (1 s)
   PASS  flat_timing (284 s)
   PASS  top_floorplan_report (36 s)
   PASS  targets (2 s)
   PASS  cell_classes (4 s)
   PASS  leakage (6 s)
   PASS  repeaters (5 s)
   PASS  mutant_proofs (173 s)
   signoff: 15 passed, 0 failed

An earlier release run, ``release-2`` of commit f32da20, passed every step but the top's scan shift
check, which found the top's chain list out of order with the routed netlist (four faults, one at
the head of each chain). The hand-off step had placed the top again, because the slice's views
had new dates, and the stitch after that placement had written its location order over the tree
step's list, while the routed layout stayed as it was. The placement now writes its list beside
the tree step's (commit 4249c83), and ``make signoff`` also runs the mutant proofs. The layouts of
the two runs are the same.

Both sign-off runs used the release bars (``--release``), with nothing pending:

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check found the slice's own run passing on the GDS that the hand-off gives the
top, and both ``record`` checks found every figure as runs/signoff.csv holds it, from the work-tree
runs slice-signoff-6 and top-signoff-5 on the same layouts. The hand-off step timed both final
layouts with the written constraints of each mode and corner and with the sources alike (12 of 12
pairs identical) before it copied them.

Before and after
----------------

The run record *Area and power recovery* gives the causes, the attempts and the tables by class. In
short, against release-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1``
     - ``release-3``
   * - placed standard cells, tap and end cells apart (slice, top, all)
     - 28,909, 35,889, 267,161
     - 27,917, 28,874, 252,210
   * - hold cells (slice, top, all)
     - 1,966, 6,374, 22,102
     - 915, 4,170, 11,490
   * - scan-data hold cells (slice, top)
     - 1,581, 2,365
     - 52, 36
   * - the top's input-port hold cells, other hold cells
     - 1,506, 2,502
     - 649, 3,480
   * - the top's repeaters
     - 11,304
     - 6,380
   * - cell area (slice, top's own cells)
     - 4,678.6, 4,739.6 um2
     - 4,621.5, 4,101.3 um2
   * - leakage of the top with its slices at SS, TT, FF
     - 3.633, 3.136, 3.123 mW
     - 3.633, 3.136, 3.123 mW
   * - power at the sustained workload (slice, top with slices)
     - 28.7, 250.1 mW
     - 28.7, 248.1 mW
   * - RVT share (slice, top)
     - 93.6%, 98.0%
     - 94.2%, 86.0%
   * - setup slack at SS (slice, top ``func``, top ``shift``, flat)
     - +93.5, +98.1, +328.2, +92.0 ps
     - +86.0, +42.3, +366.0, +32.6 ps
   * - hold slack at FF (slice, top, flat)
     - +8.0, +5.3, +3.2 ps
     - +12.8, +3.8, +3.8 ps

Comparison with the README
--------------------------

Each figure of the README's target table at the record commit was read again from the release run:
the two sign-off reports (``report.json``), the four flat timing reports, the targets check, the
cell classes, the leakage and the repeater count.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - ``release-3``
   * - setup slack, slice and top in ``func``, top in ``shift``
     - +86.0, +42.3, +366.0 ps
     - 0.086033, 0.04234, 0.366016 ns
   * - hold slack at FF, slice and top
     - +12.8, +3.8 ps
     - 0.012814, 0.003765 ns
   * - flat timing, setup at SS and hold at FF, both modes
     - +32.6, +3.8 ps
     - ``wns 32.6`` (SS ``func``), ``wns 3.8`` (FF, both modes)
   * - port registers from the mean, slice and top at SS; flat
     - 8.7, 16.6 ps; at most 19.1 ps
     - 8.7, 16.6 ps; 19.1 ps at SS, 12.2 ps at FF
   * - throughput at n = 3, 7 and 0
     - 2,000, 2,000, 1,000 beats per kcycle
     - 2000, 2000, 1000 at both levels
   * - starting utilization, after routing
     - 51.9%, 55.1%
     - 51.86%, 55.07%
   * - outline and die areas
     - 270.00 x 501.12 um; 10,794 and 135,302 um2
     - 10794.4 and 135302.4 um2
   * - channels
     - 10.48 to 10.55 um
     - 10.48 to 10.55 um
   * - static IR drop, slice, top and in all
     - 0.48%, 1.40%, 1.89%
     - 0.481%, 1.405% (VDD; VSS 1.16%), 1.89%
   * - SLVT cells; RVT share, slice and top
     - 0; 94.2%, 86.0%
     - 0 of 27,917 and of 28,874; 94.2%, 86.0%
   * - texture pass-through
     - 512 of 512 bits, two stages
     - 512 bits, 2 flops each
   * - synthesized cells over all levels
     - 214,769
     - 214,769 (``all_levels_cells``)
   * - placed standard cells, slice and top; hold cells; repeaters
     - 27,917 and 28,874 (252,210 in all); 11,490; 6,380
     - 27,917 (sign-off's ``placed_cells``) and 28,874; 915 and 4,170; 6,380
   * - power, slice and top
     - 28.7, 248.1 mW
     - 28.710, 248.076 mW
   * - leakage of the top with its slices at SS, TT and FF
     - 3.63, 3.14, 3.12 mW
     - 3.6326, 3.1362, 3.1231 mW
   * - lines and branches, slice and top
     - 100% and 100%; 100% and 99.8%
     - 100, 100; 100, 99.805
   * - mutants caught, all modules and control logic
     - 27 and 18 of 30 and 20 (slice), 30 and 18 (top)
     - 90% and 90% (slice), 100% and 90% (top)
   * - mutant proofs
     - 11 proofs and 24 expected counterexamples
     - ``mutant proofs: 35 passed, 0 failed``
   * - scan chains and reset
     - 36 chains shift; reset simulation passes
     - ``SCAN PASS qai_slice: 4 chains``, ``SCAN PASS qai_top: 36 chains``; reset simulation passes

What the release does not include
---------------------------------

- The hold cells and repeaters that remain, and the top's lower RVT share, with their causes in the
  run record.
- Figures through the register files and power, which rest on their typical-only views, and the
  assumed bump pattern behind the IR drop.
- Only one machine ran the release. CI (``make test``) runs on every landing.
