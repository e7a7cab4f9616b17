Floorplan, power grid and scan
==============================

The block is laid out in two levels. One slice master, ``qai_slice``, is floorplanned and placed on
its own with its three register files. The top, ``qai_top``, places eight copies of it in two columns
of four around a vertical spine of top logic, with a band of top logic along the north and south
edges. The west column is the master mirrored about the y axis, so that every slice has its pins on
the spine side. All sizes below are derived by ``flow/floorplan.py`` from the synthesized netlists and
written as make settings that the flow reads, so the outline follows the netlist.

Slice
-----

Outline
~~~~~~~

The core is sized for the specification's starting utilization of 52%, counted as standard cells plus
register files over the core area. Taps are left out of that count. The netlist still holds plain
flops when the outline is fixed, so every flop is counted at the size of the scan flop that replaces
it (DFFHQNx1 of 1.08 x 0.27 um becomes SDFHx1 of 1.35 x 0.27 um).

- Register files: two fakeregfile_128x64 of 8.36 x 33.6 um and one fakeregfile_64x64 of 8.36 x 28 um,
  795.9 um2 in all.
- Core area = (cells + 795.9 um2) / 0.52, as a square rounded up to whole sites (0.054 um) and rows
  (0.27 um).
- Die = core plus 2.16 um on every side. 2.16 um is the least common multiple of the row height and
  the M4 track pitch (0.048 um), so the core origin sits on both grids.

.. list-table:: Slice outline
   :header-rows: 1

   * - Netlist
     - Cells with scan (um2)
     - Core (um)
     - Die (um)
     - Starting utilization
   * - plan's first estimate
     - 3,400 (without scan)
     - 89.8 x 89.8
     - about 92 x 92
     - 52%
   * - ``pd2-slice-partial-1`` (stand-in window)
     - 3,777
     - 93.80 x 93.96
     - 98.12 x 98.28
     - 51.9%
   * - ``pd2-slice-real-1``
     - 4,355
     - 99.58 x 99.63
     - 103.90 x 103.95
     - 51.9%

Macros
~~~~~~

The register files are found by master name and placed by ``flow/qai_slice/macros.tcl``. Their pins
are all on the macro's left edge on M4, so every macro stays in R0 and faces west. The spine side of
the master is its west edge.

- The payload store (64x64) sits in the north part of the slice near the spine side, next to the
  merge window. Its pin edge stands 17.28 um inside the west core edge. That column holds the input
  queue and the merge window, and it is wider than 14 um so that its rows still get taps.
- The two plane-store halves (128x64) stack against the east core edge, centred on the slice
  height, 36.72 um apart, with their pins facing the interpolator in the middle of the slice.
- Every macro origin is on the 2.16 um grid in y (rows and M4 tracks) and on a 0.432 um grid in x,
  the common multiple of the site (0.054 um) and the M5 pitch (0.048 um), so that every pin lies
  under an M5 track.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

Rows are cut 1.08 um (four rows) around each macro. In front of each pin edge a soft placement
blockage keeps global placement out, while repair can still put buffers there. It is deep enough for
five BUFx2 hold buffers (0.0729 um2 each) on every macro input at 60% fill:

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Buffer area (um2)
     - Pin edge (um)
     - Keep-out depth (um)
   * - fakeregfile_64x64
     - 144
     - 87.5
     - 28.0
     - 3.13
   * - fakeregfile_128x64
     - 146
     - 88.7
     - 33.6
     - 2.65

Pins
~~~~

The 409 signal pins are on the spine-side edge of the master (west) on M6, the layer on which the top
meets them. They are spread evenly, in the order of ``flow/qai_slice/pin_order.txt``, over the M6
tracks between the core's top and bottom edges, less 1 um at each end. Tracks within two pitches of
an M6 supply strap are skipped. The order follows the data flow from north to south:

.. list-table:: Slice pin order, north to south
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - quad input and credit
     - ``quad_valid``, ``quad_data[63:0]``, ``quad_credit``
     - 66
   * - plane broadcast
     - ``plane_valid``, ``plane_data[127:0]``
     - 129
   * - clock
     - ``clk``
     - 1
   * - beats and take
     - ``beat_valid``, ``beat_last``, ``beat_take``, ``beat_data[191:0]``
     - 195
   * - retirement
     - ``retire_valid``, ``retire_slot[3:0]``
     - 5
   * - events
     - ``fold_event``, ``stall_event``
     - 2
   * - reset
     - ``rst_n``, ``reset_done``
     - 2
   * - scan
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9

Quad and plane inputs arrive from the north band and beats leave toward the south band, so this
order also matches the top. A bus is placed from bit 0 southwards. Because the west column is a
mirror about the y axis, both slices of a row have every pin at the same height, which keeps the
arbiter's wiring across the spine straight.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
     - Use
   * - M1, M2
     - rails on the rows
     - 0.018, 0.54
     - cell supply
   * - M5
     - vertical strap pairs
     - 0.12, 2.16
     - rails to M6, and down to the register files' M4 bars
   * - M6
     - horizontal strap pairs to the die edge
     - 0.288, 4.32
     - the slice's supply pins, which the top's M7 straps land on

The specification's static IR drop of 3% per rail is shared as 1.0% inside the slice and 2.0% in the
top grid, because the two drops add. We estimate the slice's share after placement by
``flow/report_ir.tcl``, fed at the M6 pins as sign-off feeds a block. It uses a flat 20% toggle rate
and the register files' Liberty power (13 mW for the three, where the specification assumes 8 mW), so
the estimate is high. On ``pd2-slice-real-1`` the slice drew 23.7 mW and the worst drop was 0.40% on
VDD and 0.38% on VSS, well inside the 1.0% share. Sign-off's ``ir`` check at the
workload's activity is the measure that counts.

Taps
~~~~

Taps go every 25 um in each row and at both ends of every row piece, which keeps every cell within
the kit's 30 um. Row pieces beside the macros are at least 14 um long, since shorter pieces get no
tap.

Clock tree
~~~~~~~~~~

The slice has one clock, ``clk``, which reaches 6,669 scan flops through 84 clock gates and the six
clock pins of the three register files. The tree is built after placement with a skew bound of
30 ps and a slew aim of 60 ps at the clock pins. For the estimates before routing, clock wire is
priced at the M5 value (19 ohm/um) in place of the platform's 51 ohm/um, which overstated insertion
delay and hold.

The register files are kept out of the tree builder, which would give them a tree of their own,
clocked well apart from the flops. ``flow/qai_slice/pre_cts.tcl`` takes their clock pins off the
clock net, and ``post_cts.tcl`` gives each register file a BUFx12f of its own, which stands beside
the driver of its feed net, so the long wire to the macro hangs on the new buffer and not on the
tree. Each register file loads its clock with 50 fF, as much as a hundred flops: hung straight on a
leaf, it clocked that leaf's flops and itself up to 190 ps late.

A register file asks 50 ps of hold on every input at every corner, while its inputs have over
600 ps of setup slack at SS. Its clock is therefore placed ahead of the registers that feed it, by
design. The feed starts at the nearest net that drives leaf buffers, and the buffer's input moves
up the tree one level at a time while that brings the clock pins nearer to a target 60 ps ahead of
the mean arrival at SS. At FF the lead is smaller, because the macro's long clock wire does not
scale with the cells. Fed from a leaf net, the register files were clocked 29 to 36 ps after the
mean, and their inputs took 432 hold buffers. Their read paths gain the lead as setup slack.

After the tree the constraints are read again with ``clock_tree_built`` set, so the port budgets
count from the mean clock arrival. Setup and hold are then repaired at SS and FF together, each
corner with the register files' typical view. Setup repair runs first, and hold repair then may
use the kit's delay cells HB1xp67 to HB4xp67 (``flow/repair.tcl``), which the platform's don't-use
list bars with every ``*xp*`` cell. One delay cell then stands where hold repair strung two or
three BUFx2 cells. On the global routes only ends that miss hold are repaired (a margin just under
0, so that ends that meet narrowly are not padded), and the routed slice is repaired once more on
its extracted wires (``flow/qai_slice/post_route.tcl``). The setup margin is 5 ps. The hold margin
of 8 ps covers the 0.6 ps by which the routed slice's final report read hold better than sign-off,
and the 4 to 6 ps that the top's flat timing takes from hold inside a block. Most hold cells go on
the scan paths, where each flop feeds the next one's SI pin directly.

.. list-table:: Clock tree after routing, run ``pd5-slice-5`` (flow's report, extracted)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean insertion delay at the flops
     - 270 ps
     - 141 ps
   * - skew over the flops
     - 19.6 ps
     - 14.6 ps
   * - port registers (622), farthest from the mean
     - 7.9 ps
     - 5.4 ps
   * - register-file clock pins, ahead of the mean
     - 58 to 68 ps
     - 20 to 32 ps
   * - mean insertion from the clock pin to the port registers at 10 ps of pin slew
       (``qai_slice_<corner>.clock`` of the views)
     - 232 ps
     - 129 ps

The last row differs from the first because the slice's own sign-off drives its clock pin through
a BUFx2 and the port's wire, while the top drives it from a BUFx16f beside the pin.

Routing
~~~~~~~

Signals route on M2 to M6 and clocks on M4 to M6. The global router keeps the platform's adjustment
of 0.25 on M2 to M4 and uses 0.15 on M5 and M6. With 0.25 there the plane broadcast, which crosses
the payload register file on M6 between the supply straps, left four tracks of overflow. Detailed
routing had cleared it, but we judge every change at global route, so that stage must close on its
own. The kit has no antenna rules, so no diodes are inserted. Filler cells, decaps included, fill every
row after routing. No metal fill is drawn, and sign-off's drc runs without its optional density
rules.

The plane store's register files (fakeregfile_128x64) draw their M4 supply bars 24 nm from the ends
of the signal pins on the same tracks, and no wire into such a pin can keep the spacing. The router
left 648 violations at their pin edges, against none at the payload register file, whose bars stand
72 nm from the pins. The layout and the sign-off therefore read a run-time copy of that LEF, made by
``flow/macro_lef.py``, in which the supply bars stand 96 nm from both edges as in fakeregfile_64x64.
The register files have no layout, so only their abstract changes. A real register file in their
place must be checked for the same clearance.

.. list-table:: Routing, run ``pd3-slice-route-4`` (sign-off's figures)
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - signal wire
     - 122,780 um on M2 to M6, 251,447 vias
   * - placed cells, utilization
     - 31,255, 57.9%

Views
~~~~~

``make views-slice`` writes the hand-off views of the routed slice into
``build/pd3/qai_slice/views``. Each timing view is written in a session that loads only its corner,
because with several corners loaded the fast view would take the slow corner's clock-to-output and
hide hold misses at the top. The views
are written from ``qai_slice.view.sdc``, which has no port drivers, so that the top does not count a
driver twice, and leaves ``scan_en`` free, so that one view holds the arcs of both modes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``qai_slice.lef``
     - abstract, pins on M6, every layer up to M6 blocked over the die
   * - ``qai_slice_slow.lib``, ``qai_slice_typ.lib``, ``qai_slice_fast.lib``
     - timing views at SS, TT and FF
   * - ``qai_slice_slow.spef``, ``qai_slice_typ.spef``, ``qai_slice_fast.spef``
     - extracted parasitics, one file a corner from the kit's single set of rules
   * - ``qai_slice.v``
     - final netlist without taps and fillers
   * - ``qai_slice.sdc``
     - the views' constraints as resolved after the tree
   * - ``qai_slice.gds``
     - layout, register files as empty cells

Timing through the register files rests on their typical-only Liberty, so the views are estimates
there.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - slice
     - W x H
     - the placed slice's die
   * - spine
     - 56
     - vertical tracks for about 1,350 signals, below
   * - channels between slices
     - 10 planned, at most 12
     - slice rows step by 0.54 um (two cell rows) from the north band down
   * - north band
     - 22
     - input skid buffers, steering, slot tracker, broadcast root, ring node, and the turn of 708
       north pins
   * - south band
     - 26
     - port FIFOs and output registers, and the turn of 1,296 south pins
   * - die width
     - 2W + 56 + 4.32
     - rounded up to 2.16
   * - die height
     - 22 + 4H + 3 x channel + 26 + 4.32
     - rounded up to 2.16

With the slice of ``pd2-slice-real-1`` (103.90 x 103.95 um) this gives a die of 270.00 x 501.12 um,
1.86 times as tall as wide, with channels of 10.53 um (10.48 to 10.55 um once the slices snap to the
tracks). The plan's first estimate was about 244 x 446 um, from a slice of 92 um.

The spine carries about 1,350 vertical signals: 512 texture bits, 129 plane broadcast bits, 65 quad
bits and three rows of port beats. M3, M5 and M7 give 1,555, 1,166 and 875 vertical tracks over 56 um
(pitches 0.036, 0.048 and 0.064 um). The top's M5 strap pairs take about a fifth of M5 and its M7 pairs
about a third of M7, which leaves about 3,050 tracks, so the spine signals use about 45% of them. The
rest serves the arbiters, the broadcast registers and their local wiring.

Slices and units
~~~~~~~~~~~~~~~~

``flow/qai_top/slices.tcl`` finds the eight slices by master name and orders them by the number in
their instance names: 0 to 3 go down the west column from the north, mirrored (MY), and 4 to 7 down
the east column in R0. ``place_macro`` snaps each slice onto the routing tracks, so the slice pins
meet the top's M6 tracks. The slices carry their own rows, so they are held to the manufacturing grid
and not to the top's rows.

The top's units are found by instance name and placed in regions over the bands, cut under the
pins that they serve. The patterns stand in ``flow/qai_top/config.mk``, and a pattern that matches
nothing stops the flow.

.. list-table::
   :header-rows: 1

   * - Region
     - Stretch
     - Units
   * - north west
     - west of the north centre
     - ring node, the ring reset's synchronizers in both domains, registers (``u_ring``,
       ``u_ring_reset_sync``, ``u_ring_reset_core``, ``u_regs``)
   * - north centre
     - the spine and 30 um on either side
     - steering, slot tracker, broadcast root (``u_steer``, ``u_tracker``, ``u_bcast.north_*``)
   * - texture first and second
     - the spine, 10 um tall, centred two thirds and one third of the die's height up from the south
       edge
     - first and second texture stage (``u_tex_north``, ``u_tex_south``)
   * - south west
     - under the west column
     - port FIFOs 0 and 1 (``u_port0``, ``u_port1``)
   * - south east
     - under the east column
     - port FIFOs 2 and 3 (``u_port2``, ``u_port3``)

Synthesis names the top's logic gates after no unit, so only the registers match the patterns. A gate
then joins a region when every register, gate or macro it touches that has a region has that one,
and no register it touches is left without one. Three rounds of this take in the logic between a
unit's registers (6,456 gates). Without it the gates of the event counters in
``u_regs`` were placed outside their region and a counter missed by 579 ps.

Steering and the slot tracker act on each other every cycle (the count goes up as a quad leaves, and
a plane record waits on both), so they share the north centre, with the quad pins and the plane pins
within 30 um of the spine on either side. With steering in the north west and the tracker in the
north east, 150 um apart, that path missed by 838 ps after placement (run ``pd2-top-real-3``).

Two rules of the global placer shape the regions:

- Cells outside a region may not enter it, and that holds for the buffers that repair adds later.
  The regions therefore stop 4.32 um short of the die edge, and that strip takes the port buffers.
  Without it the buffers of the attribute outputs went to the spine, and those outputs missed by
  1,029 ps.
- The spine has no region. With regions over both bands and the spine, the placer found no rows for
  the remaining top logic and stopped. The arbiters and the broadcast pipeline reach the
  spine through their wiring to both columns.

Pins
~~~~

The top's pins follow ``flow/qai_top/pin_order_north.txt``, ``pin_order_south.txt`` and
``pin_order_west.txt``. A line ``@ NAME`` starts a stretch of the edge, and the pins that follow are
spread evenly over the free tracks of that stretch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Stretch
     - Ports
   * - north
     - M5
     - 30 um west of the spine
     - quad link
   * - north
     - M5
     - over the spine
     - ``tex_in[511:0]``
   * - north
     - M5
     - 30 um east of the spine
     - plane link
   * - south
     - M5
     - over the west column
     - attribute ports 0 and 1
   * - south
     - M5
     - over the spine
     - ``tex_out[511:0]``
   * - south
     - M5
     - over the east column
     - attribute ports 2 and 3
   * - west
     - M6
     - north band
     - register ring
   * - west
     - M6
     - middle channel (between rows 1 and 2)
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
   * - west
     - M6
     - south band
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``

The M5 straps stop at the core edge, so the spine stretches of the north and south edges have the
same free tracks, and ``tex_in[i]`` and ``tex_out[i]`` land at the same x.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The top's rails and its M5 and M6 straps feed the cells in the bands, channels and spine. M7 strap
pairs (0.544 um wide, 4.32 um pitch) run over the whole die and take vias down to the slices' M6
straps. M8 and M9 (1.6 um wide, 21.6 um pitch) form the mesh that the bumps feed, and the M9 straps
are the top's supply pins. The vias between M6 and M7 use a cut pitch of 0.078 um and those between
M8 and M9 one of 0.114 um, because the default via arrays break the V6 and V8 spacing rules.

.. list-table:: Layer use
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - slice
     - M1 to M6 (``MAX_ROUTING_LAYER`` M6)
     - M1, M2, M5, M6; pins on M6
   * - top
     - M1 to M7 in the spine, channels and bands (``MAX_ROUTING_LAYER`` M7); over the slices M7
       carries power only, which the global router is told by a full M7 adjustment there
     - M1, M2, M5 to M9; pins on M9

Scan
----

Synthesis maps every flop to DFFHQN. After the power grid, ``flow/scan/swap.tcl`` replaces each one
with the SDFH flop of the same drive and Vt and ties its SE pin to ``scan_en``. Any other flop or
latch stops the flow, since it has no scan twin. SDFH has QN only, so every stage of a chain inverts.

After global placement ``flow/scan/stitch.tcl`` stitches the chains by location. The chains are
declared as port index and clock (``0:clk`` to ``3:clk`` in the slice, ``32:clk`` to ``34:clk`` and
``35:ring_clk`` in the top), and each flop goes to a chain of its own clock.

- A clock's flops are cut into horizontal strips of equal count, one a chain, so lengths differ by one
  flop at most.
- Each chain runs east along the lower half of its strip and back west along the upper half, snaking
  through 2 um columns, so it starts and ends near the scan pins.
- The last flop of a chain is never a synchronizer's first stage (``QAI_SYNC_FIRST_STAGE``).
- ``scan_out`` is freed from its tie cell and driven by a buffer.
- ``scan_en`` gets a tree of BUFx4 cells, 24 loads a buffer, taken in chain order so that each buffer
  drives neighbours.

Once the clock tree is built, ``flow/scan/reorder.tcl`` orders every chain again, this time by the
tree. The stitch by location put neighbours on different clock gates and leaf buffers, and a shift
path between two such flops shares little of the clock, so hold repair gave it delay cells (1,581 a
slice and 2,365 at the top in release 1.0).

- Flops whose clock pins hang on the leaf nets of one driver form a group. Within a group the order is
  nearest neighbour from the end of the chain so far, improved by 2-opt.
- Above the groups whole subtrees are taken in turn, nearest centroid first, so that two flops in a row
  part as low in the tree as possible. The walk starts at the clock's first ``scan_in`` pin.
- Each clock's sequence is then cut into its chains with lengths that differ by one flop at most, and
  no chain ends on a synchronizer's first stage.
- Every ``SI`` moves to the ``QN`` net of its new predecessor, ``scan_out`` buffers move to the new last
  flops, and buffers that fed only an ``SI`` are removed. The ``scan_en`` tree is kept as it is.

The chains are written to ``scan_chains.txt`` in the routed level's work folder: a line ``chain N
scan_in[N] scan_out[N] LENGTH`` and then the flops from ``scan_in`` to ``scan_out``, one a line. The
scan shift simulation reads this file.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late logic change can be made in the metal layers
alone. ``flow/spares.tcl`` adds them right after global placement, before the chains are stitched,
and the detailed placement legalizes them with the rest. Each level sets the content of its groups
in its ``config.mk`` (``QAI_SPARE_CELLS``, and on the top ``QAI_SPARE_ANCHOR_CELLS`` for the anchored
groups). Gates take their inputs from the group's TIELO net (``spare_NNN_low``) and leave their
outputs open, and the flip-flops are SDFHx1 with D on that net.

The slice keeps the groups of its first layout: two INVx2 and one LVT INVx2, BUFx2 and BUFx4, two
NAND2 and one LVT NAND2, two NOR2, AOI21, OAI21, XOR2, XNOR2, two flip-flops and the tie cell, 17
cells in 24 groups (1.4% of its cells). Its placement did not change with the top's plan.

We sized the top's groups from the three late changes of releases 1.2 to 1.4, which used 198 of the
top's 612 spares, and from release 1.2's first mapping, which took 70 of the 72 spare buffers. Every
kind has at least twice its use, and the buffers 1.5 times that peak. XNOR2 is dropped, since an
XOR2 and a spare inverter make one.

.. list-table:: Top spare group
   :header-rows: 1

   * - Kind
     - Used by releases 1.2 to 1.4
     - Old group, top total
     - New group, top total
   * - BUF
     - 55 (70 in release 1.2's first mapping)
     - 2, 72
     - 5 (one BUFx2, four BUFx4), 110
   * - INV
     - 54
     - 3, 108
     - 5 (four RVT, one LVT), 110
   * - NAND2
     - 22
     - 3, 108
     - 2 (one LVT), 44
   * - NOR2
     - 22
     - 2, 72
     - 2, 44
   * - AOI21, OAI21
     - 13, 11
     - 1 and 1, 36 and 36
     - 2 and 1, 44 and 22
   * - XOR2, XNOR2
     - 5
     - 2, 72
     - one XOR2, 22
   * - SDFHx1
     - 16
     - 2, 72
     - 2, or 4 in an anchored group, 66
   * - all, with the tie cell
     - 198
     - 17, 612
     - 21, or 23 anchored, 484

The 22 groups come to 484 cells, about 2% of the top's placed cells before repair and 1.6% of the
routed top's. Eleven are anchored where the changes took the most spares or wired the farthest: one
at the centre of the cells of each of ``u_regs``, ``u_ring``, ``u_steer`` and ``u_port0`` to
``u_port3`` (``QAI_SPARE_ANCHORS``), and four evenly down the spine between the bands
(``QAI_SPARE_SPINE``). The other eleven spread over the level's own cells, counted in 5 um bins:
farthest-point seeds over the occupied bins, then twelve Lloyd rounds weighted by the cells of each
bin, with the anchors as fixed centres. A group goes only to a bin whose centre is clear of every
macro and channel, since the legalizer pushed groups on a macro's edge into the channel (2 of the old
plan's 36 groups stood there).

- Spare gates and tie cells are ``dont_touch``, so no repair sizes, moves or removes them.
- The flip-flops of a group alternate between the clock of its nearest register and the other clock
  where a register of it lies within 30 um (``QAI_SPARE_CLOCK_REACH``). The groups by the ring node
  and the register block therefore hold flip-flops of both ``clk`` and ``ring_clk``. Release 1.2
  needed one ``ring_clk`` spare and release 1.4 two ``clk`` flip-flops by the register block.
- They are working scan flip-flops, stitched and reordered with the other flops on chains of their
  own clock, so a change that uses one rewires only its D pin and the loads of its QN net, and
  changes neither the tree nor a chain. They are left free of ``dont_touch`` because the tree builder
  stops at a fixed sink.

``make spare-report`` counts the spares by master and level from the routed DEFs, with their area,
the farthest placed cell from a free spare of each kind, and the distance from the register block to
the nearest four free spare flip-flops of each clock.

Checks
------

Every global and detailed placement runs ``flow/checks.tcl``, and the flow stops on:

- any unconstrained endpoint, unclocked register, loop or unconnected generated clock
  (``check_setup``),
- a constraint that matches nothing, found by reading the level's SDC again,
- a macro that is not fixed, lies outside the core, is off the manufacturing grid (register files:
  also off the row and site grid) or overlaps another,
- a supply pin on no net after ``global_connect``, or a supply net that fails ``check_power_grid``,
- a scan flop without SI or SE, and, after detailed placement, any ``check_placement`` violation.

``scripts/check_floorplan.py`` then holds the exported layout and the flow's settings to the targets:
the slice's starting utilization within 1 point of 52%, a row halo and a pin-edge keep-out at every
register file, every pin on the edge and layer of its pin order, the declared macro orientation, the
declared chains from ``scan_in`` to ``scan_out`` with lengths within one flop per clock,
``MAX_ROUTING_LAYER`` equal to the specification's top layer, and at the top channels of at most
12 um. It fails on a missing report section or an unparsed line.

Trial
-----

The slice and the top were placed from their first synthesized netlists, the top on the early
abstract of the placed slice. Figures rest on the register files' typical-only Liberty and on ideal
clocks before the tree, so they are estimates. The top's figures leave out the paths from
``scan_en`` and through the scan ports and SI pins, which the layout's constraints time at the
functional period (WNS -2,428 ps with them). Between ``pd2-top-real-5`` and ``-6`` only the shape of
the pins changed, and the worst functional path moved from +60 to -28 ps, which is the spread to
expect from placement alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Area
   * - ``pd2-slice-real-1``
     - detailed placement
     - +66
     - 0
     - 0.099
     - 51.9% start, 53.7% placed
   * - ``pd2-top-real-6``
     - detailed placement
     - -28
     - -67
     - 0.096
     - slices 86,400 um2, cells 4,268 um2

Top clock, grid and routing
---------------------------

The top is placed again on the routed slice's views (``qai_slice.lef`` and a Liberty file for
each corner) and taken through its clock tree, routing and GDS by ``tools/pnr_top.mk``. The
steps are the flow's, with the hooks in ``flow/qai_top/``.

Clock trunk
~~~~~~~~~~~

The clock pin is on the west edge in the middle channel, between slice rows 1 and 2, and the
centre of that channel on the spine lies within 2 um of halfway between the north and south bands.
``flow/qai_top/trunk.tcl`` builds the trunk from there before the tree builder runs. It finds the
slices, the bands and the spine from the slice instances and places BUFx16f buffers:

- a root buffer at the clock pin, and one stage along the middle channel to the spine centre,
- from the centre, a run of three stages up the spine to the north band and an equal run down to
  the south band, each buffer about 79 um from the last,
- a run of three stages to the middle of each slice row, for the registers of the spine and
  channels,
- a run of two stages to the south band for the twelve clock gates of the port FIFOs, because each
  gate drives a tree of its own behind it, ending midway between the outermost gates, since the
  gates' net spans the band from the west edge,
- one stage to each slice row, whose driver feeds the clock pins of both slices of the row.

Every sink then moves to the tap of its place: band registers to their band's tap, clock gates to
theirs, the other registers to the nearest slice row. The tree builder builds trees only below
the six register taps, behind the twelve gates and on ``ring_clk``, with a skew bound of 20 ps and
a slew aim of 60 ps. The gates' own tap stays a plain net of twelve pins. Repair leaves the trunk
as it is (``set_dont_touch``).

.. list-table:: Clock sinks by tap, pd4 runs of the top
   :header-rows: 1

   * - Tap
     - Sinks
     - Place
   * - north
     - 1,953 registers
     - north band
   * - south
     - 576 registers
     - south band
   * - gates
     - 12 clock gates (2,328 registers behind them)
     - south band
   * - rows 0 to 3
     - 136, 248, 360 and 550 registers
     - spine and channels
   * - slice rows 0 to 3
     - two slice clock pins each
     - spine edge of the slices
   * - ``ring_clk``
     - 118 registers
     - north band, west end

Balance against the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine registers exchange data with the slices every cycle, and the slice was closed with its
inputs changing no earlier than its own mean clock arrival, so the top's registers must be clocked
with the slices' port registers. A slice clocks them later than its clock pin by its own
insertion, which its views session measures at each corner on the routed slice: the mean arrival
at the 622 port registers, for pin slews of 5 to 80 ps, in ``qai_slice_<corner>.clock`` beside the
Liberty views. At the slews that the top's row drivers give, that is 232 to 236 ps at SS and 129 ps
at FF.

Until ``pd5-top-3`` the balance took the views' ``max_clock_tree_path`` instead, the late arrival
at the latest register with the slice's own port driver, 270 to 283 ps at SS. The slices were then
counted about 45 ps late, and in the flat view of the signed-off layouts their port registers lay
41 to 65 ps before the top's mean at SS and 23 to 44 ps at FF. The flat port-budget reference then
fell on a slice register, which cost 13.5 ps of hold on the texture inputs.

``flow/qai_top/balance.tcl`` balances after the tree is built, on a first global route. The
registers fall into groups (one a tap tree, one a clock gate, one a row of slices with the slices'
own insertion added), and the latest slice row at SS sets the target. Each round gives every group
that is more than 12 ps early a BUFx4 ahead of its tap driver, gate or row driver, until none is
early. The port FIFOs' gated groups read 35 to 45 ps later on the global routes than once extracted,
so they no longer set the target.

Once routed, every group comes out 30 to 50 ps faster at SS than on its global route, the outer
slice rows and the long band branches most. ``flow/qai_top/post_route.tcl`` therefore measures the
groups again on the extracted routes, at both corners, and in up to four rounds gives each group
that is more than 12 ps early at SS a BUFx2 ahead of its driver, unless it is already the latest at
FF, and routes the changed nets. The tree step's BUFx4 took about 60 ps each there, which had left
groups up to 30 ps early.

.. list-table:: Clock at the top's registers (flow's final report, extracted)
   :header-rows: 1

   * - Figure
     - ``pd4-top-route-10``, SS
     - FF
     - ``pd5-top-6``, SS
     - FF
   * - mean insertion delay at the registers
     - 524 ps
     - 301 ps
     - 496 ps
     - 287 ps
   * - skew over the registers
     - 40.3 ps
     - 34.9 ps
     - 31.9 ps
     - 22.8 ps
   * - port registers (2,235), farthest from the mean
     - 18.4 ps
     - 11.0 ps
     - 12.3 ps
     - 10.9 ps
   * - slice clock pins
     - 231 to 253 ps
     - 137 to 156 ps
     - 247 to 265 ps
     - 151 to 157 ps
   * - ``ring_clk``: insertion, skew
     - 218 ps, 2.7 ps
     - 124 ps, 2.8 ps
     - 217 ps, 2.1 ps
     - 124 ps, 2.3 ps

The top's insertion is what the slices need. A slice pin is reached in three trunk stages (the
root at the pin, the middle channel to the spine centre, and the row driver) in 247 to 265 ps at
SS, and the slice adds its own 232 to 236 ps to its port registers, so the slices' port registers
sit at about 480 to 500 ps. Every top group is padded to meet them. Before the balance, the tap
trees of the spine rows reach their registers in 335 to 430 ps and the bands and the gated groups
in 450 to 545 ps on the global routes. A lower insertion would need a shorter tree inside the slice
or a faster path to its pin, since the top's groups are already padded up to the slices.

The insertion still costs hold at the ports. An input's delay counts from the arrival at a
reference register with the early derate, and its capture register has the late one, and the two
share no clock path, so each input needs about 10% of the insertion plus the skew between the two
registers as hold delay at FF. Hold repair after the tree is given room for 40% more buffers than
the default 20%.
Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the one of ``flow/qai_top/pdn.tcl`` above. The bumps of each rail stand on every
second M9 strap of that rail, every 50 um up the die, with the VSS columns between the VDD columns
and half a pitch higher. That gives 60 VDD and 63 VSS bumps, about 43 to 50 um apart within a rail.
``flow/qai_top/bumps.tcl`` writes them as sign-off's power sources, three points on the strap under
each 16 um pad, and estimates the static drop from them at SS with a flat 20% toggle rate and
each slice at its own sign-off power (28.9 mW).

.. list-table:: Static IR drop estimate, run ``pd4-top-route-6``
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Share of 630 mV
   * - VDD
     - 243 mW (slices 231 mW)
     - 8.2 mV
     - 1.29%
   * - VSS
     - 243 mW
     - 6.1 mV
     - 0.97%

Both lie inside the top's share of 2.0%. Sign-off's ``ir`` check at the workload's activity is the
measure that counts.

Routing
~~~~~~~

The top routes on M2 to M7. Over the slices the global router gets no M7 capacity, and M3 keeps
0.8 of its tracks (the platform's 0.25 adjustment left one track of overflow where the spine's
signals turn into the south band at the corner of ``u_slice3``). The incremental routes after
repair left that track again, so a full global route with congestion rounds follows the repair
and writes the guides that the detailed router reads. The kit has no antenna rules.

.. list-table:: Routing, run ``pd4-top-route-6``
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - signal wire
     - 863,561 um on M2 to M7, 364,233 vias
   * - cells (without taps and fillers), area
     - 40,810, 5,252 um2; 70% of the core with the slices

One net of a repair buffer chain (``net25778``, from the channel between rows 2 and 3 to the south
band) still crosses ``u_slice3`` on M7. An M7 blockage over the slices removed it, but left two to
nine tracks of global route overflow at the same corner.
