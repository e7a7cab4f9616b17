Release 1.2
===========

Release 1.2 is commit 8e70b4e. Its release run ``release-4`` was ``make signoff`` from a clean
checkout of that commit with an empty build folder, on this machine. It built the base slice and top
with spare cells and the hand-off, signed off both, ran the project's own checks on the base, made
the y-up ddy change on the base's routed top, signed the changed top off with its own configuration
and ran the own checks again on it, in 74 minutes:

.. code-block:: text

   PASS  slice_views (85 s)
   PASS  top_gds (121 s)
   PASS  handoff (149 s)
   PASS  slice_signoff (389 s)
   PASS  top_signoff (1272 s)
   PASS  scan_shift_slice (5 s)
   PASS  scan_shift_top (7 s)
   PASS  reset_simulation (1 s)
   PASS  flat_timing (340 s)
   PASS  top_floorplan_report (42 s)
   PASS  targets (1 s)
   PASS  cell_classes (3 s)
   PASS  leakage (5 s)
   PASS  repeaters (4 s)
   PASS  mutant_proofs (115 s)
   PASS  spare_report (1 s)
   PASS  change_top (179 s)
   FAIL  change_signoff (1370 s), see build/release/change_signoff.log
   PASS  change_paths (47 s)
   PASS  change_scan_shift_top (7 s)
   PASS  change_reset_simulation (1 s)
   FAIL  change_flat_timing (307 s), see build/release/change_flat_timing.log
   PASS  change_targets (3 s)
   PASS  change_cell_classes (2 s)
   PASS  change_leakage (7 s)
   signoff: 23 passed, 2 failed
   signoff: failed steps: change_signoff change_flat_timing

The base
--------

Both base levels passed with the release bars (``--release``), the top's ``levels`` check finding the
slice's own run on the GDS that the hand-off gives the top, and both ``record`` checks finding every
figure as runs/signoff.csv holds it (from slice-signoff-8 and top-signoff-7 on the same layouts):

.. code-block:: text

   SIGNOFF PASS qai_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qai_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against release-3 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-3``
     - ``release-4``
   * - placed standard cells, tap and end cells apart (slice, top, all)
     - 27,917, 28,874, 252,210
     - 28,228, 27,779, 253,603
   * - of which spare cells (slice, top, all)
     - none
     - 408, 612, 3,876
   * - hold cells (slice, top, all)
     - 915, 4,170, 11,490
     - 1,004, 2,327, 10,359
   * - the top's repeaters
     - 6,380
     - 6,464
   * - cell area (slice, top's own cells)
     - 4,621.5, 4,101.3 um2
     - 4,654.5, 4,086.6 um2
   * - spare cell area (slice, top)
     - none
     - 51.4, 77.2 um2
   * - leakage of the top with its slices at SS, TT, FF
     - 3.633, 3.136, 3.123 mW
     - 3.630, 3.136, 3.123 mW (spare cells 0.0077, 0.0008, 0.0006 mW)
   * - power at the sustained workload (slice, top with slices)
     - 28.7, 248.1 mW
     - 28.6, 247.0 mW
   * - RVT share (slice, top)
     - 94.2%, 86.0%
     - 94.2%, 84.9%
   * - setup slack at SS (slice, top ``func``, top ``shift``, flat)
     - +86.0, +42.3, +366.0, +32.6 ps
     - +59.7, +63.5, +340.2, +58.4 ps
   * - hold slack at FF (slice, top, flat)
     - +12.8, +3.8, +3.8 ps
     - +12.5, +7.7, +4.9 ps
   * - port registers from the mean (slice, top at SS; flat)
     - 8.7, 16.6; 19.1 ps
     - 17.1, 13.8; 24.7 ps
   * - static IR drop (slice, top, in all)
     - 0.48%, 1.40%, 1.89%
     - 0.48%, 1.40%, 1.88%
   * - scan chains (slice; top on ``clk``; top on ``ring_clk``)
     - 1,667 to 1,668; 2,050 to 2,051; 118
     - 1,679 to 1,680; 2,073 to 2,074; 120

The outline, utilization at the floorplan (51.86%), channels, routing layers, SLVT count (0), texture
pass-through, throughput and function figures are as in release-3. The slice's setup slack fell from
+86.0 to +59.7 ps and its routed utilization rose from 55.1% to 55.4% with the spares; the top's
setup and hold rose and its hold cells fell by 1,843, since the top was placed again around the
spare groups. The spare report of release-4 gives the farthest top cell from a group centre as
117.3 um, a cell at the west end of the middle channel, where no group stands; the flow's own
message at placement read 35.1 um for the farthest bin outside the channels.

The change
----------

The change's sign-off run (``signoff/qai_top_eco.toml`` with ``--release``) failed only the items
of the pending list:

.. code-block:: text

   SIGNOFF FAIL qai_top_eco (not signed off): 29 passed; failed: slack, electrical
   fail setup/func/SS: -0.38894 ns, spare_010_ff1/QN to u_port3.g_entry[1].data_q[191]$_DFF_P_/D;
        18 of 14201 endpoints miss
   fail hold/func/FF: -0.003405 ns, u_arb1.out_data[191]$_DFF_P_/QN to
        u_port1.g_entry[1].data_q[191]$_DFF_P_/D; 1 of 14196 endpoints miss
   fail slew/func/SS: 125 pins over; worst spare_008_buf4/A 0.98 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst hold70435/Y 41.77 fF (at most 23.04)

It passed ``frozen`` (10 of 10 against the base's routed top: base layers, clock tree, ports, pins,
pin order, outline and the layers V7, M8, V8 and M9), its targets (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0; ``nets_rerouted`` 326), ``equiv``
against the patched synthesis, ``rtl`` against the patched RTL, ``gatesim`` (the bench, with the
change's five tests, on the changed top's netlist), ``crossings`` (the ring-domain spare flip-flop
that holds ``access_wdata[2]``), ``drc``, ``lvs``, ``routing``, ``ir``, ``power`` (247.1 mW) and
``record``.

.. list-table:: The change
   :header-rows: 1

   * - Item
     - Figure
   * - changed registers of the patched synthesis
     - 11: bit 191 of both entries of the four port FIFOs, and ``access_rdata[1]``, ``[2]`` and ``[12]``
   * - new registers on spare flip-flops
     - 11: ``ddy_up`` (spare_007_ff0), the applied convention (spare_010_ff1), eight flags, and
       ``access_wdata[2]`` on the ring-domain spare_003_ff0
   * - spares used by type
     - 11 SDFHx1, 70 BUF, 68 INV, 52 NAND2, 21 NOR2, 8 AOI21, 3 OAI21, 4 XOR2, 1 XNOR2
   * - nets
     - 227 new, 99 with changed pins, 326 routed; 29,930 held nets byte for byte as in the base
   * - masks changed
     - 13 of the GDS's metal and via layers: M1 (via pads), M2 to M7, V1 to V6
   * - scan chains
     - unchanged (scan shift of the changed top with the base's chain list passed)

The slack of each changed end before and after the change, setup at SS and hold at FF in ps, with
sign-off's extraction of each layout (``make change-paths``; the table is change-paths-2, which
drives and loads the ports as sign-off does; release-4's own report read the ring spare's hold as
-15.6 ps from an ideal ring input, which sign-off does not find):

.. list-table::
   :header-rows: 1

   * - End
     - base setup
     - change setup
     - base hold
     - change hold
   * - ``u_port0.g_entry[0].data_q[191]$_DFF_P_/D``
     - 598.3
     - -246.1
     - 184.6
     - 195.0
   * - ``u_port0.g_entry[1].data_q[191]$_DFF_P_/D``
     - 587.8
     - -258.9
     - 190.3
     - 200.2
   * - ``u_port1.g_entry[0].data_q[191]$_DFF_P_/D``
     - 907.7
     - -358.8
     - 32.9
     - 0.3
   * - ``u_port1.g_entry[1].data_q[191]$_DFF_P_/D``
     - 909.7
     - -358.0
     - 28.8
     - -3.4
   * - ``u_port2.g_entry[0].data_q[191]$_DFF_P_/D``
     - 904.7
     - -355.0
     - 33.8
     - 47.0
   * - ``u_port2.g_entry[1].data_q[191]$_DFF_P_/D``
     - 907.2
     - -362.2
     - 32.8
     - 50.7
   * - ``u_port3.g_entry[0].data_q[191]$_DFF_P_/D``
     - 909.8
     - -382.2
     - 29.6
     - 41.6
   * - ``u_port3.g_entry[1].data_q[191]$_DFF_P_/D``
     - 947.2
     - -388.9
     - 16.9
     - 49.0
   * - ``u_regs.access_rdata[12]$_DFFE_PP_/D``
     - 367.0
     - -113.2
     - 35.0
     - 179.5
   * - ``u_regs.access_rdata[1]$_DFFE_PP_/D``
     - 522.5
     - 168.3
     - 44.6
     - 91.1
   * - ``u_regs.access_rdata[2]$_DFFE_PP_/D``
     - 549.8
     - -60.1
     - 34.5
     - 228.7
   * - ``spare_020_ff0/D``
     - none
     - -239.2
     - none
     - 237.9
   * - ``spare_020_ff1/D``
     - none
     - 419.1
     - none
     - 121.4
   * - ``spare_017_ff1/D``
     - none
     - -222.8
     - none
     - 82.6
   * - ``spare_017_ff0/D``
     - none
     - -253.5
     - none
     - 131.4
   * - ``spare_022_ff0/D``
     - none
     - 97.4
     - none
     - 146.7
   * - ``spare_022_ff1/D``
     - none
     - 148.0
     - none
     - 107.1
   * - ``spare_031_ff1/D``
     - none
     - -175.4
     - none
     - 227.6
   * - ``spare_031_ff0/D``
     - none
     - 260.7
     - none
     - 99.9
   * - ``spare_007_ff0/D``
     - none
     - -4.8
     - none
     - 205.2
   * - ``spare_003_ff0/D``
     - none
     - 5171.0
     - none
     - 93.3
   * - ``spare_010_ff1/D``
     - none
     - 452.1
     - none
     - 85.6

"none" marks a spare flip-flop's D pin on its tie cell in the base, where no timed path ends. The
FIFO ends had 590 to 950 ps of setup in the base and lose it all to the path from the applied
convention in the north band: the convention register drives through spare repeaters down the die,
then the flip logic and the XOR. The run record *Spare cells and the y-up ddy change* gives the
attempts and what the spare plan would need.

The own checks on the changed top: the scan shift of all 36 chains and the reset simulation of the
patched RTL passed; flat timing failed with the changed top (-388.9 ps at SS ``func``, -3.4 ps at
FF); the cell classes and leakage passed. The target check passed, but it counted the changed top's
instances with fill and decap, since the netlist it read had them (RVT 90.6% of 190,750); the flow
now writes ``6_change_final.v`` without them, which gives 27,771 cells and RVT 84.9%, as in the base
(change-targets-2).

Comparison with the README
--------------------------

Each figure of the README's target table was read from this run: the sign-off reports
(``report.json``) of the slice, the base top and the changed top, the flat timing reports of the base
and of the changed top, the targets checks, the cell classes, the leakage, the repeater count and
the spare report.
