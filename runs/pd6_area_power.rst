Area and power recovery
=======================

Release 1.0 (run ``release-1``) placed 267,161 standard cells, tap and end cells apart, against
about 219,000 in the specification. These runs took out hold cells and repeaters at their causes,
with the bench, the targets and the margins unchanged. Every top run below, up to the final build,
used release 1.0's slice views, so that only the top's own change moved its figures. The final
build (``pd6-final``) is the slice and the top of the present flow from the same synthesized
netlists, signed off as ``slice-signoff-6`` and ``top-signoff-5``. Leakage and repeaters are
measured by ``make leakage`` and ``make repeaters``, the cell classes by ``make cell-classes``.

Placed cells
------------

.. list-table:: Placed standard cells by class, tap and end cells apart (``make cell-classes``)
   :header-rows: 1

   * - Class
     - slice, ``release-1``
     - slice, ``pd6-final``
     - top, ``release-1``
     - top, ``pd6-final``
   * - synthesized logic
     - 24,540
     - 24,568
     - 15,457
     - 15,457
   * - scan (``scan_en`` trees, scan outputs)
     - 294
     - 294
     - 277
     - 276
   * - clock tree
     - 609
     - 609
     - 363
     - 379
   * - hold repair
     - 1,966
     - 915
     - 6,374
     - 4,170
   * - setup and electrical repair
     - 831
     - 862
     - 11,304
     - 6,423
   * - port buffers
     - 400
     - 400
     - 2,114
     - 2,169
   * - tie cells
     - 269
     - 269
     - 0
     - 0
   * - all
     - 28,909
     - 27,917
     - 35,889
     - 28,874

Over the eight slices and the top that is 267,161 before and 252,210 after (-14,951, -5.6%). The
slice's cell area fell from 4,678.6 to 4,621.5 um2 (sign-off's ``cell_area_um2``).

Scan-data hold cells
--------------------

The chains were stitched by location after global placement, before the tree existed. In
the slice of ``release-1`` a shift path between two flops on one leaf net, or on sibling leaves of one driver,
needed no hold cell (3,705 such links in the slice, none with a buffer), while a link whose clock
paths parted near the root needed one about every second link (2,426 links, 1,501 buffers). The
tree step now orders every chain again by the built tree (``flow/scan/reorder.tcl``): flops of one
leaf group stay together, subtrees are taken whole, nearest centroid first, and the chains are cut
to their old lengths. The 36 chains, their ports, their lengths within one flop, the scan gates at
the top and the rule on synchronizer first stages are kept, and the scan shift simulation of the
routed layouts passes on every chain.

.. list-table:: Scan-data hold cells and chain length
   :header-rows: 1

   * - Figure
     - slice, ``release-1``
     - slice, ``pd6-final``
     - top, ``release-1``
     - top, ``pd6-final``
   * - scan-data hold cells
     - 1,581
     - 52
     - 2,365
     - 36
   * - flop-to-flop distance summed over the chains (um)
     - 7,884
     - 11,666
     - 12,494
     - 11,772

Inside a group the order is nearest neighbour with 2-opt, but groups interleave in the placement,
so the slice's chains grew by 3,800 um of Manhattan distance. Over the chip the 15,013 scan-data
hold cells became 452.

The slice's other hold classes rose (input ports 173 to 287, other 134 to 497). Up to global
routing they were the same as before, and the rise comes from the routed repair, which padded about
640 register D pins that had fallen under the 8 ps margin once routed. In ``release-1`` the routed
repair spent about the same number on SI pins. The routed clock skew was 1.5 ps higher (21.1 against
19.6 ps at SS). We did not find why these D pins fell under the margin, and the net saving of the
slice is 1,051 hold cells instead of 1,529.

The top's input ports and other hold cells
------------------------------------------

The input budgets start at 0 ps after the mean clock arrival, so a capture register at the mean
needs hold delay for the derates of the clock path that it and the budget's reference do not share
(about 28 ps at FF on the top's 290 ps tree) and the 10 ps of uncertainty, less its path's own
delay.

- The texture stages stood at the two ends of the spine, so ``tex_in`` reached its first stage over
  a few microns. They now stand a third and two thirds down the spine (``QAI_TEXTURE_FIRST_AT`` and
  ``QAI_TEXTURE_SECOND_AT``), where the run from the pins gives each input path its own delay. With
  the reorder this took the input-port hold cells from 1,324 to 419 (``pd6-top-4``, against the
  reorder alone in ``scanx-top-2``).
- Leading the input capture registers and lagging the output launch registers by design
  (``pd6-top-5`` and ``pd6-top-6``) moved each register onto its own leaf buffer, sized and fed so
  that it stood 20 ps from the mean at SS. It helped the port paths little, because every register
  that moved made the same hold need on its other side: the registers behind a led capture register
  and ahead of a lagged launch register. Hold cells rose from 2,780 to 3,986, setup slack fell from
  +97.8 to +15.6 ps, and after routing the lagged port registers stood 44.6 ps from the mean at SS,
  over the 30 ps limit. The step was taken out of the flow.

The other class is now about 1,900 cells on register D pins, 1,100 on output ports and 470 on logic
inputs. Its largest part is the arbiters' output registers into the port FIFOs' entries. The path
report of ``pd6-top-7`` shows the cause:

.. code-block:: text

   launch  u_arb3.out_data[0]  clk_tap_south_1, _2, three balance pads, clk_tap_south_3, leaf: 263.8 ps (FF, early)
   capture u_port3.g_entry[1]  clk_tap_gates_1, _2, one balance pad, ICG, leaf:              316.0 ps (FF, late)
   at SS the same capture clock is 13 ps earlier than the launch clock, at FF 23 ps later

The FIFO entries sit behind clock gates on the gates' tap, whose last stage drives twelve gates
across the south band, and the routed balance pads the branch with a BUFx2 driving a long net. That
branch gains less speed from SS to FF than the trunk's BUFx16f stages, so a tree balanced at SS
clocks the FIFOs late at FF, where hold is checked. Two changes to the tree did not help: the south
band and the gates sharing their run down to the band (``pd6-top-8``: 4,095 hold cells against
4,103, setup +40.9 ps against +104.8) and the arbiters hung on the south tap wherever they stand
(``pd6-top-9``: 6,425, FF skew 65 ps). A balance that matches the groups at FF as well as at SS,
with pads whose delay scales like the branch's, was not tried. The output ports' hold cells have no
such cause: the FIFOs' output registers stand next to their pins in the south band, and the path
has no wire to give delay.

.. list-table:: Top hold cells by path class
   :header-rows: 1

   * - Class
     - ``release-1``
     - ``scanx-top-2`` (reorder)
     - ``pd6-top-4`` (+ texture stages)
     - ``pd6-final``
   * - scan data
     - 2,365
     - 25
     - 46
     - 36
   * - input ports
     - 1,506
     - 1,324
     - 419
     - 649
   * - slice pins
     - 1
     - 0
     - 1
     - 5
   * - other
     - 2,502
     - 1,573
     - 2,314
     - 3,480
   * - all
     - 6,374
     - 2,922
     - 2,780
     - 4,170

``pd6-final`` has more hold cells than ``pd6-top-4`` because the placer no longer buffers the long
nets (below): unbuffered wires are slower, but the arbiter-to-FIFO and port paths that the placer's
buffers had made slower now need their delay from hold cells. Hold cells and repeaters together
fell from 13,305 (``pd6-top-4``) to 10,593.

Slice rows against the top's mean
---------------------------------

The first build of the final flow failed the project's port-register target in flat timing: the
port registers of ``u_slice1`` and ``u_slice5`` stood 30.8 ps before the top's mean at SS (limit 30).
The routed balance pads every group that is more than 12 ps early against the latest group. Row 1
stood 11.9 ps early and got no pad, while the pads of the other groups took the top's register mean
later, and in the sign-off parasitics that mean read 12 ps later still than in the flow's. The
routed balance now also pads a slice row that stands more than 6 ps before the mean of the top's own
registers (``QAI_SLICE_ROW_TOLERANCE``). In ``flat-7`` the slices' port registers are at most 19.1 ps
(SS) and 12.2 ps (FF) from the top's mean.

Repeaters
---------

``make repeaters`` counts the top's setup and electrical repair buffers by the net tree that they
sit on, named after what launches it. In ``release-1`` they stood 40 to 68 um apart, where the
delay-optimal spacing of the kit's buffers is 150 to 260 um on M3 to M7. Of them 11,058 came from
the timed global placement, which buffered and sized the netlist at overflows of 0.3 and 0.18, while
the cells still stood far from their places (``Timing-driven: repair_design delta area: +105%``).

.. list-table:: Repeaters by net class (``repeaters-1`` on ``release-1``, ``repeaters-2`` on ``pd6-final``)
   :header-rows: 1

   * - Class
     - Repeaters before
     - Repeaters after
     - Routed mm of their trees, before / after
     - um per repeater, before / after
   * - texture bus
     - 3,839
     - 1,311
     - 248.3 / 150.7
     - 65 / 115
   * - attribute ports
     - 3,658
     - 2,511
     - 241.3 / 219.0
     - 66 / 87
   * - plane broadcast
     - 1,614
     - 1,305
     - 99.6 / 96.2
     - 62 / 74
   * - quad steering
     - 1,028
     - 779
     - 70.3 / 69.6
     - 68 / 89
   * - ring
     - 35
     - 10
     - 1.4 / 0.8
     - 39 / 77
   * - other (984 and 352 of them on scan paths)
     - 1,130
     - 464
     - 48.6 / 40.5
     - 43 / 87
   * - all
     - 11,304
     - 6,380
     -
     -

.. list-table:: Delay-optimal repeater spacing at SS (``make repeaters``; BUFx4 RVT, 40 ps input slew)
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - spacing (um)
     - delay (ps/mm)
   * - M3
     - 36.3
     - 0.154
     - 151
     - 875
   * - M5
     - 19.3
     - 0.172
     - 196
     - 746
   * - M7
     - 12.5
     - 0.147
     - 263
     - 583

Each attempt, judged at placement and global route on release 1.0's slice views:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``pd6-top-1``
     - nets spanning over 30 um (4,812) given M5 to M7 by ``set_net_routing`` before placement, placer's
       repair off
     - 8,604 repair buffers at global route, but overflow on 2,538 gcell edges (M3, M5, M7 in the
       spine); not kept
   * - ``pd6-top-2``
     - the same for nets over 100 um (2,405)
     - overflow on 2,206 edges; the placer's own repair with the layers set (30 and 100 um) left
       10,709 and 10,747 buffers; not kept
   * - ``pd6-top-3``
     - the estimate's wire values taken from M4 and M5 in place of the platform's mean
     - 13,054 buffers after placement, more than before; not kept
   * - ``pd6-top-4``
     - texture stages a third and two thirds down the spine (with the chain reorder)
     - texture repeaters 3,839 to 3,138, all 10,525; kept
   * - ``pd6-top-7``
     - the placer's netlist changes dropped (``GPL_KEEP_OVERFLOW = 0``), so repair buffers the nets
       where they were placed
     - 6,580 repair buffers, no overflow, setup +104.8 ps; kept

A placement keeping only the second of the placer's repairs (overflow 0.18) left 10,426 buffers.
Power recovery on global routes (``repair_timing -recover_power``) changed no cell and was not kept.
The long buses stay on the router's layers, about 40% on M3, because the spine has too few M5 and M7
tracks for all of them.

Leakage and power
-----------------

``make leakage`` reads each level's final netlist and parasitics with the libraries of one corner,
at the voltage and temperature that each library names (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V
0 C). The register files have a typical view only, so their 128.9 uW each is used at every corner and
is an estimate. The slice views carry no leakage, so the top with its slices is the top's own cells
and eight slices.

.. list-table:: Leakage (mW), ``leakage-1`` on ``release-1`` and ``leakage-2`` on ``pd6-final``
   :header-rows: 1

   * - Level
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - slice, standard cells
     - 0.0596
     - 0.0581
     - 0.0047
     - 0.0045
     - 0.0033
     - 0.0032
   * - slice, with its register files
     - 0.4463
     - 0.4448
     - 0.3914
     - 0.3912
     - 0.3900
     - 0.3899
   * - top, own cells
     - 0.0622
     - 0.0740
     - 0.0046
     - 0.0062
     - 0.0029
     - 0.0037
   * - top with eight slices
     - 3.6328
     - 3.6326
     - 3.1359
     - 3.1362
     - 3.1230
     - 3.1231

The register files are 85% of the leakage at SS and 99% at TT, so the standard cells' share moved the
total by less than 0.1%. The slice's cells leak 2.5% less. The top's own cells leak 19% more at SS,
because its setup repair, with fewer buffers on the long nets, moved cells to LVT: its RVT share fell
from 98.0% to 86.0% (4,040 LVT cells of 28,874). The slice's RVT share is 94.2%. Power at the
sustained workload (TT, sign-off's ``power``) is 28.71 mW for the slice, as before (28.71).

What was not done
-----------------

- The slice's routed hold padding on D pins after the reorder is not explained.
- Balancing the top's clock groups at FF as well as at SS, which the arbiter-to-FIFO hold cells call
  for, was not tried.
- The top's LVT share could be brought back down by a threshold-voltage recovery after routing. The
  flow's power recovery step changed nothing here, and no other was tried.
