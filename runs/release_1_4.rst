Release 1.4
===========

Release 1.4's release run ``release-7`` was ``make signoff`` from a clean checkout of ce777a4 with an
empty build folder, on this machine. It built the base slice and top and release 1.3's changed top
again from the same files, signed each off with the release bars, ran the project's own checks on
both, then made the power-up reset order change on release 1.3's routed top, signed the release 1.4
top off with its own configuration and ran the own checks on it, in 122 minutes:

.. code-block:: text

   PASS  slice_views (90 s)
   PASS  top_gds (115 s)
   PASS  handoff (166 s)
   PASS  slice_signoff (371 s)
   PASS  top_signoff (1267 s)
   PASS  scan_shift_slice (6 s)
   PASS  scan_shift_top (11 s)
   PASS  reset_simulation (1 s)
   PASS  flat_timing (336 s)
   PASS  top_floorplan_report (39 s)
   PASS  targets (1 s)
   PASS  cell_classes (3 s)
   PASS  leakage (4 s)
   PASS  repeaters (3 s)
   PASS  mutant_proofs (144 s)
   PASS  spare_report (1 s)
   PASS  change_top (284 s)
   PASS  change_signoff (1207 s)
   PASS  change_paths (86 s)
   PASS  change_scan_shift_top (9 s)
   PASS  change_reset_simulation (1 s)
   PASS  change_flat_timing (372 s)
   PASS  change_targets (2 s)
   PASS  change_cell_classes (3 s)
   PASS  change_leakage (7 s)
   PASS  change_bench_rtl (8 s)
   PASS  change_bench_netlist (27 s)
   PASS  change_reset_netlist (15 s)
   FAIL  change_reset_netlist_together (13 s), see build/release/change_reset_netlist_together.log
   PASS  change2_unchanged (2 s)
   PASS  change2_top (266 s)
   FAIL  change2_signoff (1843 s), see build/release/change2_signoff.log
   PASS  change2_paths (122 s)
   PASS  change2_scan_shift_top (7 s)
   FAIL  change2_reset_simulation (0 s), see build/release/change2_reset_simulation.log
   PASS  change2_reset_rtl (50 s)
   PASS  change2_reset_rtl_13 (2 s)
   PASS  change2_flat_timing (294 s)
   PASS  change2_targets (1 s)
   PASS  change2_cell_classes (3 s)
   PASS  change2_leakage (6 s)
   PASS  change2_bench_rtl (6 s)
   PASS  change2_bench_netlist (20 s)
   PASS  change2_reset_netlist (41 s)
   PASS  change2_reset_netlist_13 (43 s)
   PASS  digests (1 s)
   signoff: 43 passed, 3 failed
   signoff: failed steps: change_reset_netlist_together change2_signoff change2_reset_simulation

Three steps failed:

- ``change_reset_netlist_together`` is release 1.3's listed miss (pending list): release 1.3's netlist
  reset simulation with both resets asserted together, which release 1.4 fixes.
- ``change2_signoff`` passed 30 checks and failed ``record`` alone: ``4 figures are not in
  runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2,
  timed_endpoints``. The work tree's ``--record`` run had left out the checks that give them. A run of
  ``placement`` and ``constrained`` with ``--record`` on the work tree's layout, which is the same
  (the DEF's SHA-256 equals release-7's), wrote them (eb05cfd).
- ``change2_reset_simulation`` ran ``make reset-sim`` on release 1.4's copy without the bench's define
  for the core's hold of the acknowledge, so the acknowledge check failed in its original form
  (``access_rdata xxxxxxxx access_error x with access_ack high``, three errors). ``change2-reset-sim``
  gives the define (1e45dfc, f29d9f4).

Release 1.4 is commit f2561c1. It differs from ce777a4 only in those records and run targets, a GDS
digest step of the release script and the documents, and no file that release 1.4's build reads
changed. In release-7's own build folder, at eb05cfd (f2561c1 less the digest step), the two steps
were run again (``release-7b``):

.. code-block:: text

   signoff run signoff/qai_top_eco2.toml --release --out build/signoff/qai_top_eco2
   SIGNOFF PASS qai_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   make -f eco2/eco2.mk change2-reset-sim
   RESET PASS qai_slice (3 runs), RESET PASS qai_top (3 runs)

The base and release 1.3's top
------------------------------

``make -f eco2/eco2.mk change2-unchanged`` lists the files that the builds of the slice, the base top
and release 1.3's top read (``make -f Makefile -n -B views-slice eco-top handoff change-top``, the
make files read, and every file of the checkout that a listed script names, by path, by name in its
own folder or as a Python module beside it) and compares each with d0605aa:

.. code-block:: text

   build_inputs: 152 files read (387 commands in the dry run), 0 differ from d0605aa

The check was seen to fail on a patch put into ``eco/`` (``eco/zz_probe.patch (new)``) and on a line
added to ``flow/eco/joins.tcl`` (``changed``). The sign-off configurations of the base and of release
1.3 also read the interface specification, whose reset text changed for release 1.4 (the check's list
covers the builds, not the sign-off command's inputs). The run's DEFs of the slice, the base top and release 1.3's top equal release-6's byte
for byte:

.. code-block:: text

   fabb5c6a33fa606524ed847ac94949e2a1b32e843ddae1adb18f65859eba9a33  build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def
   55724bc3a325206c0df14caceac603e3f668a948cc795a377bd0e6ff69c292de  build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.gds
   5daaaa7f03cb1bb0cbdf50c7ecdce15004bebe08bcd167bf9d39ee3a785de48a  build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def
   873a03dbee814300e8ae236a90bc2ee9fefd3500114a419c0b512014990163c2  build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds
   82d3ea5a1694591625d0f89d1f9b84f9aa641d3b04a72426481f91d930221648  build/eco/route/final.def
   af9c1ef2b4513ca958b9b9e33649ce347bb4feb74b5624e14ee74b26b9eb3e7a  build/eco/route/final.gds
   45ee48913fce5584f10b3e5a9c30bcacc34fcd9e83b3856356fc55844d3f87f1  build/eco2/route/final.def
   faaaabdcced4465dd9a9478f3c0b873a6e57d7ef7388960e295cebb692adf780  build/eco2/route/final.gds

The GDS merge writes the run's date into each file, so the GDS files differ from release-6's in
those bytes. With the dates set to zero (``scripts/gds_digest.py``, now a step of the release run),
the slice's, the base top's and release 1.3's GDS of release-7 equal release-6's:

.. code-block:: text

   b53082489c594b8feee907ac02b681638a9a662bf7ed09312c473ce7c6b36f05  qai_slice 6_final.gds (release-6 and release-7)
   07cbeaeeb667087a74b5cddcc41f6a0ceb895a3cd6b49f90733eb8b1f1ecd08d  qai_top 6_final.gds (release-6 and release-7)
   3ab70f80e6fe8f6219bdf8964d8eeac74733d4a5c8e5f4dba3d0698369e323ae  release 1.3 final.gds (release-6 and release-7)
   056f36ada7f63c0410546c21a25460f3d6345c08b5522185ce7aff960ff1bd84  release 1.4 final.gds (release-7)

The base levels and release 1.3's top passed with the release bars:

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qai_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3's top gave release-6's figures: setup +56.6 ps in ``func`` and +283.5 ps in ``shift`` at
SS, hold +7.5 ps at FF, worst slew 0.316 ns (``spare_035_buf4/A``), flat +54.9 ps at SS and +0.2 ps at
FF.

The release 1.4 top
-------------------

.. code-block:: text

   SIGNOFF PASS qai_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

in release-7b, the same figures as release-7's run, which failed only ``record``. Its ``frozen`` check
found no change in the base layers, the clock tree, the ports, pins, pin order, outline and V4 to M9
(16 of 16 items), and its goals hold cells added, removed, resized and moved at 0 with 22 nets
rerouted.

.. list-table:: Release 1.3's top (release-6) and release 1.4's top (release-7)
   :header-rows: 1

   * - Figure
     - Release 1.3 (``release-6``)
     - Release 1.4 (``release-7``)
   * - setup slack at SS
     - +56.6 ps in ``func``, +283.5 ps in ``shift``
     - +56.6 ps in ``func``, +283.0 ps in ``shift``
   * - hold slack at FF
     - +7.5 ps in both modes
     - +7.5 ps in both modes
   * - slew and capacitance at SS
     - 0 and 0 pins over; worst slew 0.316 ns (``spare_035_buf4/A``)
     - 0 and 0 pins over; worst slew 0.319 ns (``spare_019_invl/A``), worst load 16.2 fF
       (``spare_007_aoi/Y``)
   * - flat timing with the slices, setup at SS (``func``, ``shift``) and hold at FF
     - +54.9 ps, +283.5 ps; +0.2 ps
     - +54.8 ps, +283.0 ps; +0.5 ps
   * - port registers against the mean clock arrival
     - 13.8 ps at SS; flat 27.8 ps
     - 13.8 ps at SS; flat 27.8 ps
   * - new registers on spare flip-flops
     - 14
     - 2 more (``u_ring_reset_core.meta_q``, ``sync_q``)
   * - spare gates and buffers used
     - 172
     - 10 more (5 BUF, 3 INV, 1 NOR2, 1 AOI21); 198 of the top's 612 spares used by both changes
   * - new nets, nets with changed pins, nets routed
     - 172, 91, 263 (against the base)
     - 10, 12, 22 (against release 1.3)
   * - masks changed
     - 13 (M1 to M7, V1 to V6) against the base
     - 7 (M1 to M4, V1 to V3) against release 1.3
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - wire length
     - 858,106 um
     - 859,000 um
   * - power at the workload with the slices, static IR drop
     - 247.1 mW, 1.40%
     - 247.1 mW, 1.40%
   * - leakage with the slices at SS, TT, FF
     - 3.63, 3.14, 3.12 mW
     - 3.63, 3.14, 3.12 mW
   * - RVT share, SLVT
     - 84.9%, 0
     - 84.9%, 0

The worst slew of release 1.4 is at the input of ``spare_019_invl``, 108 um from the acknowledge's
inverter that drives it, 0.6 ps under the limit and above the base's 0.30 ns aim. The setup slack of
``spare_010_ff0`` (CONTROL[2]) fell from +297.8 to +185.6 ps, because the nets of ``rst_n_q`` and
``req_sync`` gained a pin each and were routed again whole.

``make -f eco2/eco2.mk change2-paths`` gives the changed and new registers of both changes in the base,
release 1.3's and release 1.4's tops (ps):

.. code-block:: text

   # endpoint  base_setup_SS  1.3_setup_SS  1.4_setup_SS  base_hold_FF  1.3_hold_FF  1.4_hold_FF (ps)
   spare_001_ff0/D none none 610.8 none none none
   spare_001_ff1/D none none 1014.4 none none 51.4
   spare_003_ff0/D none 5475.9 5475.7 none 33.0 33.0
   spare_004_ff0/D none 127.5 127.6 none 98.8 98.8
   spare_004_ff1/D none 169.1 169.1 none 69.8 69.8
   spare_010_ff0/D none 297.8 185.6 none 165.9 165.7
   spare_016_ff0/D none 384.5 384.5 none 70.4 70.4
   spare_016_ff1/D none 221.9 221.9 none 114.9 114.9
   spare_017_ff0/D none 659.0 659.0 none 147.5 147.5
   spare_018_ff0/D none 668.1 668.6 none 160.9 160.7
   spare_019_ff0/D none 340.5 339.2 none 87.1 87.4
   spare_022_ff0/D none 746.3 746.3 none 107.2 107.2
   spare_031_ff0/D none 123.4 123.4 none 107.6 107.6
   spare_031_ff1/D none 72.4 72.4 none 146.2 146.2
   spare_034_ff0/D none 514.5 514.5 none 98.0 98.0
   spare_034_ff1/D none 618.3 618.3 none 54.6 54.6
   u_port0.g_entry[0].data_q[191]$_DFF_P_/D 598.3 189.6 189.6 184.6 23.3 23.3
   u_port0.g_entry[1].data_q[191]$_DFF_P_/D 587.8 177.1 177.1 190.3 29.5 29.5
   u_port1.g_entry[0].data_q[191]$_DFF_P_/D 907.7 456.2 456.2 32.9 48.4 48.4
   u_port1.g_entry[1].data_q[191]$_DFF_P_/D 909.7 457.6 457.6 28.8 44.5 44.5
   u_port2.g_entry[0].data_q[191]$_DFF_P_/D 904.7 497.9 497.9 33.8 56.4 56.4
   u_port2.g_entry[1].data_q[191]$_DFF_P_/D 907.2 496.4 496.4 32.8 57.4 57.4
   u_port3.g_entry[0].data_q[191]$_DFF_P_/D 909.8 509.6 509.6 29.6 49.4 49.4
   u_port3.g_entry[1].data_q[191]$_DFF_P_/D 947.2 503.3 503.3 16.9 56.7 56.7
   u_regs.access_ack$_DFF_P_/D 1021.8 1021.7 294.2 32.6 32.7 55.2
   u_regs.access_rdata[12]$_DFFE_PP_/D 367.0 283.5 283.0 35.0 56.7 56.7
   u_regs.access_rdata[1]$_DFFE_PP_/D 522.5 326.6 326.5 44.6 86.3 86.4
   u_regs.access_rdata[2]$_DFFE_PP_/D 549.8 436.8 436.5 34.5 70.9 70.8

``spare_001_ff0/D`` has no hold check (the pin's false path for hold), and its setup is the pin's
maximum delay bound. ``u_regs.access_ack`` keeps +294.2 ps of setup through the new logic.

Masks
-----

Seven of the 42 layers of the GDS differ from release 1.3's: M1 (the via pads on the pins of the
twelve spares and of ``u_regs.access_ack``), M2, M3 and M4 and V1, V2 and V3 (the routes of the 22
changed nets, routed on M2 to M4). Release 1.3's change differed from the base in 13 (M1 to M7, V1 to
V6). The synchronizer's first stage takes ``net248``, the pin's last net from the input buffer to the
ring reset synchronizer, which runs on M1 to M4. The two earlier nets of the pin (``net62868`` and
``net62869``, with wiring up to M6 and M7) pass closer to spare group 001, but a net that gains a pin
is routed again whole, so taking either would have changed V4 to M6 or M7 as well.

Flat hold of release 1.3's top
------------------------------

Release 1.3's top had +0.2 ps of flat hold at FF with its slices (release-6), against +4.9 ps in the
base. A full hold report at FF of both tops (work-tree sessions with the flat timing's setup) gives 67
ends within 5 ps of the worst, all of them base paths: ``quad_data`` into ``u_steer.entry_data_q``
(61 ends), ``quad_valid`` into ``u_steer``'s entries and ``plane_data`` into ``u_tracker.entry_data_q``.
No net of release 1.3's change or spare cell lies on their data, launch or capture paths.

.. list-table::
   :header-rows: 1

   * - End (start)
     - Base
     - Release 1.3
     - Capture clock moved
   * - ``u_steer.entry_data_q[16]`` (``quad_data[16]``)
     - +7.1 ps
     - +0.2 ps
     - +6.8 ps
   * - ``u_steer.entry_data_q[9]`` (``quad_data[9]``)
     - +7.5 ps
     - +0.4 ps
     - +7.0 ps
   * - ``u_tracker.entry_data_q[99]`` (``plane_data[99]``)
     - +5.4 ps
     - +1.8 ps
     - +6.8 ps (data +3.3 ps)
   * - ``u_tracker.entry_data_q[57]`` (``plane_data[57]``, the base's worst)
     - +4.9 ps
     - +3.7 ps
     - +1.2 ps

The change moved them through the capture clock. Four unchanged clock nets of the ``clk_tap_north_3``
tree (``clk_tap_north_3``, ``clknet_1_0_0``, ``clknet_3_1__f`` and ``clknet_3_2__f``) keep their
wiring, resistance and segments exactly, but gain 3.2 to 3.8 fF each in release 1.3's extraction,
from coupling to new wires of the change that run beside them (``eco_net_125``, ``eco_net_126``,
``eco_net_82``, ``eco_net_129``). That delays the registers of that tree by 6.5 to 7.0 ps, while the
input delays, which start from the early arrival of the register nearest the mean of all 59,981
``clk`` registers, moved by 0.1 ps. ``plane_data[99]`` also gains 3.3 ps of data delay from coupling
to ``eco_net_123``. Since none of these paths is one that the ddy change made, release 1.4 pads none.
Release 1.4's own wires run along the west edge and the north band, and its flat hold at FF is +0.5 ps
on the same end.

Own checks of the release 1.4 top
---------------------------------

The own checks on the release 1.4 top with its slices, in release-7 (the reset simulation in
release-7b):

- scan shift of all 36 chains with the base's chain list (``SCAN PASS qai_top: 36 chains``);
- ``change2-reset-rtl``: 300 runs (ten sequences, six phases of ``ring_clk``, five power-up states)
  as expected, 0 accesses from power-up in every run; ``change2-reset-rtl-13`` on release 1.3's RTL:
  6 runs show the fault, one access at 17.5 ns;
- ``change2-reset-netlist``: 60 runs on the routed netlist from unknown values and 60 with the RTL's
  names, all as expected; ``change2-reset-netlist-13``: ``together`` shows the fault at all six phases
  (CONTROL unknown), and the other orders end with a result (42 of 54 show the fault);
- ``change2-bench-rtl`` and ``change2-bench-netlist``: 12 runs each with the ddy copy check, 38 cycles
  against 3 stages;
- flat timing (above), targets without fill, decap and tap cells (21 met), cell classes and leakage:
  pass.

A copy of the layout with ``spare_001_ff0`` on a leaf of ``ring_clk`` failed the crossing check
(work tree):

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 68 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_001_ff0 (ring_clk) to spare_001_ff1 (clk)
           fail reset/ring_rst_n: ring_rst_n to spare_001_ff0: stage 1 of 2 (spare_001_ff0) must feed one flip-flop of its own clock and nothing else, and feeds spare_001_ff1

Not checked
-----------

- The reset runs model no metastability: the synchronizers' extra edge is covered by the budget in
  the plan, not by simulation.
- The mapping's two-gate form of the acknowledge (found and proved by its resubstitution, not taken
  for a one-cell cone) was not mapped by hand, so the change takes about 600 um of wire where that
  form would take about 210 um.
- The two synchronizer stages stay on their scan chains as every spare flip-flop does (CLK, SE, SI
  and QN unchanged), so the first stage's output also feeds the next scan cell. The crossing check
  leaves scan paths out, and the scan shift simulation covers the chains.
