Release 1.3
===========

Release 1.3 is commit d0605aa. Its release run ``release-6`` was ``make signoff`` from a clean checkout
of that commit with an empty build folder, on this machine. It built the base slice and top of
release 1.2 again from the same files, signed both off, ran the project's own checks on the base,
made the y-up ddy change on the base's routed top with the second topology, signed the changed top
off with its own configuration, and ran the own checks again on it, in 66 minutes:

.. code-block:: text

   PASS  slice_views (88 s)
   PASS  top_gds (110 s)
   PASS  handoff (138 s)
   PASS  slice_signoff (324 s)
   PASS  top_signoff (1065 s)
   PASS  scan_shift_slice (3 s)
   PASS  scan_shift_top (7 s)
   PASS  reset_simulation (1 s)
   PASS  flat_timing (236 s)
   PASS  top_floorplan_report (31 s)
   PASS  targets (1 s)
   PASS  cell_classes (3 s)
   PASS  leakage (5 s)
   PASS  repeaters (3 s)
   PASS  mutant_proofs (97 s)
   PASS  spare_report (1 s)
   PASS  change_top (245 s)
   PASS  change_signoff (1201 s)
   PASS  change_paths (63 s)
   PASS  change_scan_shift_top (7 s)
   PASS  change_reset_simulation (0 s)
   PASS  change_flat_timing (279 s)
   PASS  change_targets (1 s)
   PASS  change_cell_classes (2 s)
   PASS  change_leakage (6 s)
   PASS  change_bench_rtl (6 s)
   PASS  change_bench_netlist (21 s)
   PASS  change_reset_netlist (13 s)
   FAIL  change_reset_netlist_together (13 s), see build/release/change_reset_netlist_together.log
   PASS  digests (0 s)
   signoff: 29 passed, 1 failed
   signoff: failed steps: change_reset_netlist_together

Two earlier starts did not finish. ``release-5a`` (c171a90) was stopped in its third step, when the
changed top's flat timing of the work tree was found to time the ring spare's crossing as a
synchronous path. ``release-5`` (bc5e230) passed every base step and ``change_top``, and was stopped
in the changed top's sign-off when its map report was found to take ``spare_023_nandl`` where the work
tree had taken ``spare_023_nand1``, two spares of one group whose costs tied; the tie was broken by the
order of a set that the hash seed decides. The mapping now fixes the seed and sums in name order, and
two runs with different seeds in the environment gave the same edits as the work tree's t42.

The base
--------

The base is release 1.2's: no file that the base's build reads has changed since 8e70b4e. The command
below, over the RTL, bench, cases, the base's constraints, flow settings and scripts, the tools folder
without the change's own make files, the base's design descriptions and sign-off configurations and
the Makefile, prints nothing:

.. code-block:: text

   git diff 8e70b4e -- rtl tb tests/cases ':(glob)constraints/qai_slice*' ':(glob)constraints/qai_top.*' \
     flow/qai_slice flow/qai_top ':(glob)flow/*.tcl' ':(glob)flow/*.py' flow/platform flow/scan tools \
     ':!tools/eco*.mk' ':!tools/change_checks.mk' ':!tools/README.rst' designs/qai_slice.json \
     designs/qai_top.json signoff/qai_slice.toml signoff/qai_top.toml signoff/qai_top.power.toml Makefile

Two own-check scripts changed: ``scripts/flat_timing.tcl`` and ``scripts/targets.mk`` take an extra
constraint file that only the changed top's flat timing sets. The base's flat timing read no extra
file and gave release-4's figures.

Both base levels passed with the release bars, the top's ``levels`` check finding the slice's own run
on the GDS that the hand-off gives the top, and both ``record`` checks finding every figure as
runs/signoff.csv holds it:

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Base figures, release-4 and release-6
   :header-rows: 1

   * - Figure
     - ``release-4``
     - ``release-6``
   * - setup slack at SS, slice and top in ``func``, top in ``shift``
     - +59.7, +63.5, +340.2 ps
     - +59.7, +63.5, +340.2 ps
   * - hold slack at FF, slice and top
     - +12.5, +7.7 ps
     - +12.5, +7.7 ps
   * - flat timing, setup at SS and hold at FF
     - +58.4 ps, +4.9 ps
     - +58.4 ps, +4.9 ps
   * - power at the workload, slice and top
     - 28.6 mW, 247.0 mW
     - 28.6 mW, 247.0 mW
   * - static IR drop, slice and top
     - 0.48%, 1.40%
     - 0.48%, 1.40%
   * - RVT share, slice and top
     - 94.2%, 84.9%
     - 94.2%, 84.9%

The ``digests`` step gives the SHA-256 of each level's routed DEF and GDS:

.. code-block:: text

   fabb5c6a33fa606524ed847ac94949e2a1b32e843ddae1adb18f65859eba9a33  build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def
   812e92bc49ab7e84d1f1ca1c65df232cd5b1390f84b4928eb747ffcaf53f2caa  build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.gds
   5daaaa7f03cb1bb0cbdf50c7ecdce15004bebe08bcd167bf9d39ee3a785de48a  build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def
   2897034b2039aaf965ad4e74e21f2f7e92702e0f192ec915c464ba6430c4a174  build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds
   82d3ea5a1694591625d0f89d1f9b84f9aa641d3b04a72426481f91d930221648  build/eco/route/final.def
   b48f6b58ff922a5c6a655666c03b270071a1bc743254f9b0487615c6f6a9afb0  build/eco/route/final.gds

The changed top
---------------

.. code-block:: text

   SIGNOFF PASS qai_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Changed top, release-4 (first topology) and release-6 (second topology)
   :header-rows: 1

   * - Figure
     - ``release-4``
     - ``release-6``
   * - setup slack at SS
     - -389 ps in ``func`` (18 endpoints)
     - +56.6 ps in ``func``, +283.5 ps in ``shift``
   * - hold slack at FF
     - -3.4 ps
     - +7.5 ps in both modes
   * - slew and capacitance over the limit at SS
     - 125 pins (worst 0.98 ns), 4 pins
     - 0 and 0 (worst slew 0.316 ns at ``spare_035_buf4/A``)
   * - flat timing with the slices, setup at SS and hold at FF
     - not met
     - +54.9 ps, +0.2 ps
   * - new registers on spare flip-flops
     - 11
     - 14 (``ddy_up``, ``ddy_active_q``, three copy stages, eight flags, ``access_wdata[2]``)
   * - spare gates and buffers used
     - 227 (70 BUF, 68 INV, 52 NAND2, 21 NOR2, 8 AOI21, 3 OAI21, 4 XOR2, 1 XNOR2)
     - 172 (50 BUF, 51 INV, 22 NAND2, 21 NOR2, 12 AOI21, 11 OAI21, 4 XOR2, 1 XNOR2)
   * - new nets, base nets with changed pins, nets routed
     - 227, 99, 326
     - 172, 91, 263
   * - masks changed
     - 13 (M1 to M7, V1 to V6)
     - 13 (M1 to M7, V1 to V6)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - power at the workload with the slices
     - 247.1 mW
     - 247.1 mW
   * - leakage at SS with the slices
     - 3.63 mW
     - 3.63 mW

``make change-paths`` gives every changed end, base against change (ps):

.. code-block:: text

   # endpoint  base_setup_SS  change_setup_SS  base_hold_FF  change_hold_FF (ps)
   u_port0.g_entry[0].data_q[191]$_DFF_P_/D 598.3 189.6 184.6 23.3
   u_port0.g_entry[1].data_q[191]$_DFF_P_/D 587.8 177.1 190.3 29.5
   u_port1.g_entry[0].data_q[191]$_DFF_P_/D 907.7 456.2 32.9 48.4
   u_port1.g_entry[1].data_q[191]$_DFF_P_/D 909.7 457.6 28.8 44.5
   u_port2.g_entry[0].data_q[191]$_DFF_P_/D 904.7 497.9 33.8 56.4
   u_port2.g_entry[1].data_q[191]$_DFF_P_/D 907.2 496.4 32.8 57.4
   u_port3.g_entry[0].data_q[191]$_DFF_P_/D 909.8 509.6 29.6 49.4
   u_port3.g_entry[1].data_q[191]$_DFF_P_/D 947.2 503.3 16.9 56.7
   u_regs.access_rdata[12]$_DFFE_PP_/D 367.0 283.5 35.0 56.7
   u_regs.access_rdata[1]$_DFFE_PP_/D 522.5 326.6 44.6 86.3
   u_regs.access_rdata[2]$_DFFE_PP_/D 549.8 436.8 34.5 70.9
   spare_018_ff0/D none 668.1 none 160.9
   spare_017_ff0/D none 659.0 none 147.5
   spare_022_ff0/D none 746.3 none 107.2
   spare_004_ff0/D none 127.5 none 98.8
   spare_004_ff1/D none 169.1 none 69.8
   spare_016_ff1/D none 221.9 none 114.9
   spare_016_ff0/D none 384.5 none 70.4
   spare_031_ff1/D none 72.4 none 146.2
   spare_031_ff0/D none 123.4 none 107.6
   spare_034_ff0/D none 514.5 none 98.0
   spare_034_ff1/D none 618.3 none 54.6
   spare_010_ff0/D none 297.8 none 165.9
   spare_003_ff0/D none 5475.9 none 33.0
   spare_019_ff0/D none 340.5 none 87.1

The own checks of the changed top:

- scan shift of all 36 chains with the base's chain list, and the reset simulation of the patched RTL:
  pass;
- ``make change-bench-rtl`` and ``make change-bench-netlist``: all twelve runs pass with the copy check,
  and every run reads 38 cycles from a quad's acceptance to its beat 0 in a FIFO, against 3 stages;
- ``make change-reset-netlist`` with the ring reset first: passes at all three reset points from
  unknown values with eight-cycle core resets; with both resets together it fails at all three
  (listed miss, design review L9):

.. code-block:: text

   reset_netlist +reset_after=4 +core_reset_after_ring=1: RESET PASS qai_top
   reset_netlist +reset_after=24 +core_reset_after_ring=1: RESET PASS qai_top
   reset_netlist +reset_after=80 +core_reset_after_ring=1: RESET PASS qai_top
   reset_netlist +reset_after=4 +core_reset_after_ring=0: RESET FAIL qai_top: 5 errors (tile_size_code, ddy_up, tile_active_q, ddy_active_q, ddy_copy_q unknown)
   reset_netlist +reset_after=24 +core_reset_after_ring=0: RESET FAIL qai_top: 5 errors (tile_size_code, ddy_up, tile_active_q, ddy_active_q, ddy_copy_q unknown)
   reset_netlist +reset_after=80 +core_reset_after_ring=0: RESET FAIL qai_top: 5 errors (tile_size_code, ddy_up, tile_active_q, ddy_active_q, ddy_copy_q unknown)

- targets counted without fill, decap, tap and end cells, cell classes and leakage: pass.

The crossing entry of the change names ``spare_003_ff0`` alone. A copy of the configuration that named
``spare_007_ff1``, the other ring-domain spare, in its place failed the ``crossings`` check with
``1 crossings with no [[crossing]] entry: spare_003_ff0 (ring_clk) to spare_010_ff0 (clk)``.

Not checked
-----------

- The copy check is not compiled in the sign-off command's bench and gate-level runs, which compile
  the bench against a flattened netlist; it runs in the project's own RTL and netlist runs.
- The hand-made faults of release 1.2's bench (six on the first patch) were not run again on this
  patch. The copy check was seen to fail with 60 stages, and the reset checks with a flag reset to 0.
- The netlist runs bind four register bits that the netlists do not hold as 0 (verification
  document, *Late change: y-up ddy*).
