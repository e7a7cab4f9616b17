First clean-checkout sign-off
=============================

Run ``closure-1`` was ``make signoff`` from a clean checkout of commit 18f6b22, with an empty build
folder, in 31.6 minutes. It built both levels bit for bit as in the work tree (``6_final.def`` of
the slice and ``6_eco.def`` of the top compared equal to those of ``pd5-slice-5`` and
``pd5-top-6``), and nine of its twelve steps passed:

.. code-block:: text

   PASS  slice_views (94 s)
   PASS  slice_signoff (388 s)
   PASS  top_gds (104 s)
   PASS  handoff (73 s)
   FAIL  top_signoff (1187 s)
         fail qai_slice: no run of its own has judged this GDS; see 'signoff help levels'
         fail power_mw: 20.41, recorded as 250.06 (within 5)
   PASS  scan_shift_slice (3 s)
   PASS  scan_shift_top (8 s)
   PASS  reset_simulation (0 s)
   FAIL  flat_timing (1 s)
         FAIL flat timing SS func: ValueError: .../build/signoff/qai_slice/parasitics/SS.spef is older
         than .../build/pd3/qai_slice/views/qai_slice.v, so it may belong to another layout
   PASS  top_floorplan_report (34 s)
   FAIL  targets (2 s)
   PASS  cell_classes (5 s)

The slice's sign-off run passed with the release bars. The hand-off step after it called
``make views-slice`` again, and the stock flow's finish stage merged the slice's GDS once more,
because its merge rule depends on the phony ``check-klayout``. Each merge writes a new date into
the GDS, so the top's sign-off read a slice GDS that the slice's run had not judged, left the slices'
power out (20.41 mW in place of 250.06 mW) and failed ``levels`` and ``record``. The same call wrote
the slice's views again, newer than the slice's sign-off parasitics, so flat timing refused them,
and the targets check then missed its flat reports.

``scripts/signoff.sh`` now runs every build (the slice, the top and the hand-off) before the two
sign-off runs. The top's own checks all passed in this run apart from ``levels`` and ``record``:
setup +98.1 ps at SS, hold +5.3 ps at FF, 0 DRC, as in top-signoff-4.
