Release 2.0
===========

Release 2.0's release run ``release-8`` was ``make signoff`` from a clean checkout of 579acd1 with an
empty build folder, on this machine. It built the slice and the top from release 2.0's RTL, signed
both off with the release bars, and ran the project's own checks, in 101 minutes. Every step passed:

.. code-block:: text

   PASS  slice_views (185 s)
   PASS  top_gds (317 s)
   PASS  handoff (303 s)
   PASS  slice_signoff (691 s)
   PASS  top_signoff (2799 s)
   PASS  scan_shift_slice (15 s)
   PASS  scan_shift_top (23 s)
   PASS  reset_simulation (3 s)
   PASS  reset_order_rtl (151 s)
   PASS  reset_order_netlist (121 s)
   PASS  bench_ddy_rtl (21 s)
   PASS  bench_ddy_netlist (54 s)
   PASS  flat_timing (853 s)
   PASS  top_floorplan_report (109 s)
   PASS  targets (5 s)
   PASS  cell_classes (14 s)
   PASS  leakage (17 s)
   PASS  repeaters (12 s)
   PASS  mutant_proofs (314 s)
   PASS  spare_report (10 s)
   PASS  dropin_check (0 s)
   PASS  digests (2 s)
   PASS  gds_digests (28 s)
   PASS  slice_as_release_6 (9 s)
   signoff: 24 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's ``faults`` check planted the three faults of its configuration in copies and each was
caught:

.. code-block:: text

   ack_hold_removed      the command exited with 2 and printed '1 power-up accesses'
   ddy_copy_long         the command exited with 2 and printed 'cycles after its last quad was accepted, with 60 stages'
   ring_reset_one_stage  caught by crossings:unlisted/func: 1 crossings with no [[crossing]] entry:
                         ring_rst_n (asynchronous) to ring_rst_core_n (clk)

Layouts
-------

The top's routed DEF has the digest of run r20-g's layout in the work tree (``fa8c3e1c...``), from
whose database the picture and the count of hold cells by capturing register come. The slice's DEF
and its GDS with the merge's dates zeroed equal release-6's:

.. code-block:: text

   fabb5c6a33fa606524ed847ac94949e2a1b32e843ddae1adb18f65859eba9a33  qai_slice 6_final.def
   b53082489c594b8feee907ac02b681638a9a662bf7ed09312c473ce7c6b36f05  qai_slice 6_final.gds, dates zeroed
   fa8c3e1c2233b0550de182ec38651573125d9fd3ac05168cdf9a201a8deed9d3  qai_top 6_eco.def
   87fdeee3f756437764dd28ee4e7330283122009de551fe72a512c1ad6f037ec3  qai_top 6_final.gds, dates zeroed

The drop-in comparison passed against the table written from release 1.4's hand-off views:

.. code-block:: text

   check_dropin: PASS against tests/cases/dropin_release_1_4.txt: qai_top 2181 pins, qai_slice 411
   pins compared, outline, die and core equal

``u_ring_reset_core`` stands in the north-west region at (2.27, 477.90) um with its second stage
against it at (3.46, 478.17) um, beside the ring domain's synchronizer of the same pin
(``u_ring_reset_sync``), both on the ungated leaf ``clknet_leaf_0_clk_tap_north_3``. The register
block's centroid is at (49.5, 490.6) um. The ``ring_rst_n`` pin itself lies with the clock and reset
pins at the middle of the west edge (y = 254.1 um), and its net runs up the edge to both
synchronizers. The ddy copy registers stand at y = 349.9, 194.7 and 28.9 um.

Figures against release-7
-------------------------

Release-7's base top is release 1.2's layout, and its release 1.4 top has the same cells (both
changes were made in metal alone), so the cell classes of both are one column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-7 base top
     - Release-7 release 1.4 top
     - Release 2.0 top (release-8)
   * - setup slack at SS, ``func`` / ``shift``
     - +63.5 / +340.2 ps
     - +56.6 / +283.0 ps
     - +93.5 / +324.1 ps
   * - hold slack at FF
     - +7.7 ps
     - +7.5 ps
     - +6.2 ps (``u_port3`` entry to output register)
   * - flat timing, setup SS ``func`` / hold FF
     - +58.4 / +4.9 ps
     - +54.8 / +0.5 ps
     - +59.7 (inside the slices) / +5.9 ps (``attr0_ready`` to ``u_port0.attr_slice``)
   * - worst slew at SS (limit 0.32 ns)
     - 
     - 0.319 ns
     - 0.312 ns at ``_20246_/A``
   * - port registers against the mean arrival, top at SS / flat
     - 13.8 / 24.7 ps
     - 13.8 / 27.8 ps
     - 12.8 / 23.4 ps (FF 20.3 ps at the top)
   * - static IR drop, top / with the slice
     - 1.40% / 1.88%
     - 1.40% / 1.88%
     - 1.40% / 1.88%
   * - power at the workload, with the slices
     - 247.0 mW
     - 247.1 mW
     - 247.2 mW
   * - leakage with the slices, SS / TT / FF
     - 3.63 / 3.14 / 3.12 mW
     - 3.63 / 3.14 / 3.12 mW
     - 3.64 / 3.14 / 3.12 mW
   * - RVT share of the top's standard cells
     - 84.9%
     - 84.9%
     - 81.6% (22,994 RVT, 5,177 LVT, 0 SLVT)
   * - mutants caught at the top, all / control
     - 30 of 30 / 
     - 
     - 30 of 30 / 17 of 20 (survivors 98, 103, 108)
   * - spare cells of the top
     - 36 groups, 612 cells
     - 198 of 612 used
     - 22 groups, 484 cells (1.75% of 27,687 other cells), all free

.. list-table:: Placed cells of the top by class (``make cell-classes``)
   :header-rows: 1

   * - Class
     - Release-7 (base and release 1.4 top)
     - Release 2.0 (release-8)
     - Why it moved
   * - synthesized logic
     - 15,448
     - 15,533
     - the three copy registers, the core's synchronizer, the FIFOs' beat-0 flags and their logic
   * - scan
     - 281
     - 281
     -
   * - clock tree
     - 395
     - 401
     - 51 pad buffers against 52
   * - hold cells, input ports
     - 435
     - 745
     - grew; the chains keep a median of 53.1 ps of hold slack at FF through their first cell, of
       the order of their own delay, and why they grew against release-7 was not traced (run record
       *Hold chains of the release 2.0 top*, run hold-1)
   * - hold cells, port FIFO captures
     - 971
     - 328
     - hold repaired once on the routed tree (counted by capturing register on r20-g's database,
       which equals release-8's)
   * - hold cells, output ports
     - 274
     - 945
     - grew, and not needed: every chain keeps at least 75.6 ps of hold slack at FF (run hold-1);
       the routed repair put them in
   * - hold cells, other and scan
     - 647
     - 660
     -
   * - hold cells, all
     - 2,327
     - 2,678
     -
   * - setup and electrical repair (repeaters)
     - 6,539
     - 6,625
     - the spine's long nets, which follow the repair's electrical limits (run record *Spine
       routing of the top*)
   * - port buffers
     - 2,169
     - 2,169
     -
   * - spare cells
     - 612
     - 484
     - the spare plan
   * - placed standard cells, less tap and end cells
     - 27,779
     - 28,179
     -

The top's own hold at FF holds 6.2 ps against the flow's margin of 5 ps, and the flat hold 5.9 ps.
The hold cell count of the port FIFOs' captures fell, but the ports' grew, and the hold cells in all
are 351 above release-7's base; the groups' FF spread once routed was not closed (run record *Top
layout of release 2.0*).

What was not run
----------------

- Of the top's three surviving mutants, 98 and 108 are proved by ``make mutant-proofs`` (35 passed
  in this run), as in release 1.4, and 103 is the same mutation as the slice's 90
  (``qai_out_stage.sv`` line 295), which the sign-off command proves equivalent in the slice; no
  proof was run on the top's copy.
- The reset order runs have no metastability model; the synchronizer's extra edge rests on the
  plan's budget.
- The CI ran on a clean clone of the release commit 579acd1 (``.ci/run``, 16 of 16 steps); the record
  commit after it changes only this record, runs.csv and the README.
