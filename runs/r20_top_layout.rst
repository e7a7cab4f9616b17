Top layout of release 2.0: clock balance and hold
=================================================

The top was laid out again from the netlist of release 2.0's RTL, on release 1.4's floorplan and
release-6's slice views. The first run (``r20-a``) kept release 1.4's flow and gave 4,423 hold cells,
against 2,327 in release-7's base top. The spare groups of r20-a are the old plan (36 groups); every
later run has the new plan (22 groups). All runs are the whole top flow at 4 threads, counted with
``make cell-classes-qai_top`` on the run's ``6_eco.def``, and the flow's own routed slack (the last
``RCX-0911`` or ``RCX-0910`` line of ``5_2_route.log``).

Cause
-----

The tree step balanced the register groups at SS only, against the latest slice row, and the flow
then repaired hold on that tree (4,411 cells in r20-a). The routed balance afterwards measured the
groups 30 to 50 ps faster and padded them again, so much of that hold delay covered skews that no
longer existed. The port FIFOs' gated groups and the north band's deep tree also gain less speed from
SS to FF than the trunk's taps: in r20-a's tree step the ratio FF/SS was 0.60 to 0.61 for them and
0.56 to 0.59 for the row taps, so groups balanced at SS stood up to 35 ps apart at FF. Hold cells by
the group that captures (``hold cells at D``) in r20-a: 432 in ``clk_tap_north_3``, 1,124 at the port
FIFOs' output registers and 288 at their entries.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells (input ports, others)
     - Port FIFO captures (entries + outputs)
     - Clock cells
     - Repeaters
     - Setup, hold (flow, ps)
   * - release-7
     - release 1.4's base top
     - 2,327 (435, 1,859)
     - 971 (508 + 463)
     - 395
     - 6,539
     - +62.5, +6.3
   * - ``r20-a``
     - release 1.4's flow
     - 4,423 (607, 3,788)
     - 1,412 (288 + 1,124)
     - 423
     - 6,673
     - +52.8, +6.1
   * - ``r20-b``
     - tree groups padded only when early at SS and at FF, targets the latest group at each corner
     - 4,642 (628, 3,959)
     - 1,727
     - 424
     - 6,755
     - +70.5, then repaired
   * - ``r20-c``
     - as b, with the smaller buffer within twice the tolerance
     - 4,546 (619, 3,889)
     - 1,590
     - 444
     - 6,628
     - +65.1, +9.4
   * - ``r20-d``
     - as c, hold repaired only on the extracted routes
     - 2,780 (811, 1,950)
     - 682 (159 + 523)
     - 446
     - 6,608
     - +70.3, +5.0
   * - ``r20-f``
     - as d, synchronizer stages placed side by side
     - 3,109 (876, 2,204)
     -
     - 414
     - 6,760
     - +59.3, +7.0
   * - ``r20-g``
     - as f, targets the latest slice row at each corner (kept)
     - 2,678 (745, 1,915)
     - 328 (117 + 211)
     - 401
     - 6,625
     - +86.1, +5.7

The balance at both corners alone (b, c) did not lower the hold cells. A buffer gains speed from SS to
FF as the trunk does, so padding cannot close a gap that comes from the gated branches' own ratio,
and the larger targets of b lengthened the tree. What lowered them was repairing hold once, on the
routed and balanced tree (d): the tree step now repairs setup only (``QAI_EARLY_HOLD = 0``). Moving
two cells of each synchronizer (f) changed the placement enough to move the hold cells by about 330,
which gives an idea of the noise between otherwise equal runs. With the slice rows as targets (g)
the tree is shorter and the port FIFOs' captures take 328 hold cells, against 971 in release-7.

What is not solved: the groups' spread at FF once routed is 31.0 ps in r20-g (SS 21.0 ps), against
21.4 ps (SS 19.1 ps) in r20-a, because the routed balance pads only groups that are early at both
corners. A balance at FF needs a delay whose FF/SS ratio matches the gated branches (a clock gate
held open in the other branches, or wire), or gated branches with less insertion of their own; neither
was tried. The hold cells on the input ports (745 against 435) and the output ports (945 against 274)
grew against release-7. Both ports take their budgets from the register nearest the mean arrival at
SS, and the wider FF spread can put that register's FF latency away from the ports' own registers;
this was not traced path by path.

Placement
---------

- The three registers that copy the ddy convention down the spine stood together halfway down it in
  r20-a, with about 240 um of wire on each side. Each now has a strip of the spine
  (``QAI_DDY_COPY_STAGES``): in r20-g they stand at 349.9, 194.7 and 28.9 um, 141, 155 and 166 um
  apart from the steering to the south band.
- ``u_ring_reset_core`` joined the north-west region with the ring node and the register block. Its
  two stages stood 23 um apart in r20-a; every synchronizer's second stage is now placed against its
  first after global placement (``flow/sync_pairs.tcl``). Both stages hang on the ungated leaf
  ``clkbuf_leaf_0_clk_tap_north_3`` in r20-a; the final layout's leaf is in the release record.
