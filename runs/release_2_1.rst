Release 2.1
===========

Release 2.1's release run ``release-10`` was ``make signoff`` from a clean checkout of 50b872e with an
empty build folder, on this machine. It built the slice and the top from release 2.1's RTL, signed
both off with the release bars, and ran the project's own checks, in 44 minutes. Every step passed:

.. code-block:: text

   PASS  slice_views (94 s)
   PASS  top_gds (133 s)
   PASS  handoff (169 s)
   PASS  slice_signoff (366 s)
   PASS  top_signoff (1215 s)
   PASS  scan_shift_slice (4 s)
   PASS  scan_shift_top (8 s)
   PASS  reset_simulation (1 s)
   PASS  reset_order_rtl (57 s)
   PASS  reset_order_netlist (53 s)
   PASS  bench_ddy_rtl (9 s)
   PASS  bench_ddy_netlist (24 s)
   PASS  flat_timing (304 s)
   PASS  top_floorplan_report (40 s)
   PASS  targets (2 s)
   PASS  cell_classes (4 s)
   PASS  leakage (6 s)
   PASS  repeaters (4 s)
   PASS  mutant_proofs (139 s)
   PASS  spare_report (3 s)
   PASS  dropin_check (1 s)
   PASS  digests (0 s)
   PASS  gds_digests (7 s)
   PASS  slice_as_release_6 (3 s)
   signoff: 24 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's ``faults`` check caught the three faults of its configuration (``ack_hold_removed``: '1
power-up accesses'; ``ddy_copy_long``: 'cycles after its last quad was accepted, with 60 stages';
``ring_reset_one_stage``: crossings:unlisted/func). Its ``record`` check passed 23 of 23 figures
against the record of run s10-record, and its goal on the workload passed at 2,000 beats per kcycle
(at least 2,000).

The run before it, ``release-9`` from a0d19d8, passed 21 of 24 steps. Its cell classes, leakage and
repeater steps failed on five buffers of the new layout (``max_cap65801`` to ``max_cap65805``, the
repair's capacitance fix) that no cell class named. 50b872e adds that class and a unit test that
fails without it, and changes no file that the layouts read.

Layouts
-------

The slice's DEF and its GDS with the merge's dates zeroed equal release-6's, and the top's DEF equals
run r21-b's in the work tree:

.. code-block:: text

   fabb5c6a33fa606524ed847ac94949e2a1b32e843ddae1adb18f65859eba9a33  qai_slice 6_final.def
   b53082489c594b8feee907ac02b681638a9a662bf7ed09312c473ce7c6b36f05  qai_slice 6_final.gds, dates zeroed
   d0a741a610a7aecb6922b23c42ca8eed8a860484cb6eda907bcfb78d612da0e3  qai_top 6_eco.def
   013d7bbe43db3db7b5eb6ad7340568e4b487f46dfd230ca6975a728eec4ce225  qai_top 6_final.gds, dates zeroed

.. code-block:: text

   check_dropin: PASS against tests/cases/dropin_release_1_4.txt: qai_top 2181 pins, qai_slice 411
   pins compared, outline, die and core equal

The busy copy's registers stand in the ddy copy's strips: ``ports_busy_q[0]`` at y = 28.9 um in the
south band, ``[1]`` at 194.9 um and ``[2]`` at 351.0 um.

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 top (release-8)
     - Release 2.1 top (release-10)
   * - setup slack at SS, ``func`` / ``shift``
     - +93.5 / +324.1 ps
     - +103.4 / +358.8 ps
   * - hold slack at FF
     - +6.2 ps
     - +8.1 ps
   * - flat timing, setup SS ``func`` / hold FF
     - +59.7 / +5.9 ps
     - +59.7 (inside the slices) / +8.1 ps (``u_port1`` entry to output register)
   * - worst slew at SS (limit 0.32 ns)
     - 0.312 ns
     - 0.305 ns at ``output1948/A``
   * - port registers against the mean arrival, top at SS / flat
     - 12.8 / 23.4 ps
     - 16.2 / 24.9 ps (FF 14.9 ps at the top)
   * - static IR drop, top / with the slice
     - 1.40% / 1.88%
     - 1.40% / 1.88%
   * - power at the workload, with the slices
     - 247.2 mW
     - 247.3 mW
   * - leakage with the slices, SS / TT / FF
     - 3.64 / 3.14 / 3.12 mW
     - 3.63 / 3.14 / 3.12 mW
   * - RVT share of the top's standard cells
     - 81.6%
     - 83.0% (23,496 RVT, 4,821 LVT, 0 SLVT)
   * - top coverage, lines / branches
     -
     - 1,224 of 1,224 / 520 of 521
   * - mutants caught at the top, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20 (survivors 98, 103, 108)
   * - spare cells of the top
     - 22 groups, 484 cells, all free
     - 22 groups, 484 cells (1.74% of 27,833 other cells), all free

.. list-table:: Placed cells of the top by class (``make cell-classes``)
   :header-rows: 1

   * - Class
     - Release 2.0 (release-8)
     - Release 2.1 (release-10)
   * - synthesized logic
     - 15,533
     - 15,534
   * - scan
     - 281
     - 281
   * - clock tree
     - 401
     - 419
   * - hold cells
     - 2,678
     - 3,097 (input ports 829, attribute outputs 1,142, other and scan 1,126)
   * - setup and electrical repair
     - 6,625
     - 6,333
   * - port buffers
     - 2,169
     - 2,169
   * - spare cells
     - 484
     - 484
   * - placed standard cells, less tap and end cells
     - 28,179
     - 28,325 (with the 8 slices)

The hold cells grew with the margin of 10 ps (run record *Release 2.1: tile size changes behind a held
port*). Run hold-3 (``make hold-slack`` on this build folder) read the chains in the four flat
sessions: the 1,142 cells on the attribute outputs keep at least 75.4 ps at FF and are not needed,
as in release 2.0, and the input ports' chains keep a median of 28.6 ps at FF through their first
cell. One chain is untimed in every session, ``hold69920`` in the ``scan_en`` tree, which both modes
hold constant.

What was not run
----------------

- Of the top's three surviving mutants, 98 and 108 are proved by ``make mutant-proofs`` (35 passed
  in this run), and 103 is the same mutation as the slice's 90, which the sign-off command proves
  equivalent in the slice; no proof was run on the top's copy.
- The reset order runs have no metastability model.
- The lag argument of the busy copy (a beat shows in ``ports_busy`` from t+5 and the zero flag of the
  counts rises no sooner than t+7) is checked by the assertion in ``qai_top`` in every bench run on
  the RTL, not by a proof.
- The CI ran on a clean clone of the final commit (``.ci/run``); the record commit after 50b872e
  changes only this record, runs.csv, the README and the picture.
