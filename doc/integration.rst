Quad attribute interpolator: chip integration notes
===================================================

``qai_top`` is a hard block of 270.00 x 501.12 um on ASAP7, built from eight copies of one hardened
slice ``qai_slice`` in two columns of four around a vertical spine of top logic, with a band of top
logic along the north and south edges. It runs ``clk`` at 800 MHz at SS, 0.63 V, 100 C, and a
register ring on its own ``ring_clk``. The full port semantics are in *Quad attribute interpolator:
interface specification*, and the pin order of both levels is in the generated *Pin order of
qai_top and qai_slice*.

Every figure below comes from the project's scripts, settings or run records. A measured figure
names its run (runs/runs.csv and the records in runs/). Figures that rest on the register files'
typical-only timing and power view are estimates.

Release 2.1
-----------

Release 2.1 has the y-up ddy convention (CONTROL[2], STATUS[12]) and the core's hold of ring accesses
during a ring reset, as release 2.0 has, and takes a tile size or ddy change only when no beat is on
its way to the attribute pins. Its top is laid out again on every layer, and its slice is release
2.0's. It replaces a release 2.0 or 1.4 block in place, under the same reset rule: ``ring_rst_n``
must be low no later than the ``clk`` edge at which ``rst_n`` rises (section Reset sequence).

Two register behaviours differ from release 2.0. STATUS[0] reads 0 while a beat waits on a port whose
``attrK_ready`` is low, and a CONTROL change stays pending until every held port has drained, so
software that waits for STATUS[1] to fall must not hold a port at the same time.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Item
     - Release 2.1
   * - top outline
     - 270.00 x 501.12 um, unchanged
   * - slice footprint and slice layout
     - 103.84 x 103.95 um, unchanged
   * - signal pins, pin layers and pin orders of both levels
     - unchanged
   * - power grid interface (M9 supply straps, assumed bumps)
     - unchanged
   * - port budgets and targets
     - unchanged
   * - reset rule
     - unchanged
   * - registers
     - STATUS[0] includes the port paths, and a pending CONTROL change waits for held ports
   * - top layout inside the outline
     - new on every layer, so every view of the top in the hand-off is new

The release run checks this with ``make dropin-check``, which compares the hand-off LEFs of both
levels and the core boxes of their routed layouts with a table in ``tests/cases`` that
``scripts/dropin_reference.py`` wrote from release 1.4's hand-off LEFs and routed DEFs. Any
difference of die, core, pin set, pin layer, pin shape or pin order fails it.

Hand-off
--------

``make handoff`` builds both levels from the checkout and collects their views in ``build/handoff``,
with ``MANIFEST.txt`` giving the size and SHA-256 of each file.

.. list-table::
   :header-rows: 1

   * - View
     - ``qai_slice/``
     - ``qai_top/``
   * - layout
     - ``qai_slice.gds``
     - ``qai_top.gds``, with the eight slices merged
   * - abstract
     - ``qai_slice.lef``
     - ``qai_top.lef``
   * - timing model, one session a corner, written without port drivers
     - ``qai_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``qai_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist
     - ``qai_slice.v``
     - ``qai_top.v`` (the naming ECO's netlist, which sign-off reads)
   * - parasitics
     - ``qai_slice_<corner>.spef``
     - ``qai_top_<corner>.spef``
   * - clock insertion at the port registers by pin slew
     - ``qai_slice_<corner>.clock``
     - ``qai_top_<corner>.clock``, for ``clk`` and ``ring_clk``
   * - constraints of each mode, one file a corner
     - ``qai_slice_<corner>.func.sdc``, ``qai_slice_<corner>.shift.sdc``, and the views' written
       ``qai_slice.model.sdc``
     - ``qai_top_<corner>.func.sdc``, ``qai_top_<corner>.shift.sdc``, and ``qai_top.model.sdc``

The top's own sign-off reads the slice through exactly the hand-off's ``qai_slice.lef``,
``qai_slice.gds`` and the three Liberty files, and its ``levels`` check requires the slice's own
whole run to have passed on the same GDS and RTL.

The mode constraints under ``constraints/`` need the sign-off command's SDC helper, which picks the
register nearest the mean clock arrival as the port budgets' reference and adds the mean arrival to
the reset bound. Both depend on the corner that is loaded, so the hand-off carries the constraints as
the layout timer writes them (``write_sdc``) for each corner and mode, in a session with the final
layout and that corner alone. The written files source nothing and call no procedure. ``make
handoff-sdc-check`` times each final layout twice in every mode at SS, TT and FF, once with the mode
constraints as sign-off reads them and once with the written file alone, and fails unless the worst
slack, the TNS, the number of endpoints and every endpoint's slack agree to 0.001 ps. ``make
handoff`` runs it before it copies the files. The check was seen to fail on a written file with one
output delay moved by 1 ps, where only that endpoint's slack changed. The written files hold the
reference registers and reset bounds of one layout, so they are written again with every layout, and
an integrator must read the file of the corner being timed.

The register files have a typical-only Liberty view, which sign-off derates by 10% at every corner.
Every timing figure of a path that starts or ends at a register file, the slices' power and the
static IR drop rest on it and are estimates.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Top, ``qai_top``
     - Slice, ``qai_slice``
   * - die
     - 270.00 x 501.12 um (135,302 um2)
     - 103.84 x 103.95 um (10,794 um2)
   * - core margin on every side
     - 2.16 um
     - 2.16 um
   * - source
     - ``flow/floorplan.py``, ``die_area_um2`` of top-signoff-5 in runs/signoff.csv
     - ``flow/floorplan.py``, ``die_area_um2`` of slice-signoff-6 in runs/signoff.csv
   * - signal routing
     - M2 to M7 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), M7 over the slices held for power
     - M2 to M6
   * - power
     - M1 and M2 rails, M5 to M9 straps
     - M1 and M2 rails, M5 and M6 straps
   * - signal pins
     - M5 on the north and south edges, M6 on the west edge
     - M6 on the west edge (the spine side)
   * - supply pins
     - M9 straps
     - M6 straps, run out to the die edge

The top's outline is derived by ``flow/floorplan.py`` from the slice: two slice widths and a spine
of 56 um, four slice rows with three channels, a north band of 22 um and a south band of 26 um,
plus the core margins, each side rounded up to 2.16 um. The slice rows step by 114.48 um, which
leaves channels of 10.53 um (10.48 to 10.55 um measured in pd2-top-real-6). The slice's outline
follows from its netlist at 52% starting utilization. Its sign-off die area of 10,794.4 um2 gives a
width of 103.84 um at the height of 103.95 um, one site (0.054 um) narrower than the 103.90 um of
the first floorplan (pd2-slice-real-1) in the plan's outline table.

Slices 0 to 3 form the west column from the north, mirrored about the y axis, and slices 4 to 7
the east column in R0, so every slice has its pins on the spine side.

Seen from above
~~~~~~~~~~~~~~~

- The slice's abstract (``qai_slice.lef``, written with occupied layers bloated) blocks every layer
  up to M6 over the whole slice die. The top reaches the slice only through its M6 pins and its M6
  supply straps, which take vias from the top's M7 straps.
- The top's abstract (``qai_top.lef`` of the hand-off, written with occupied layers bloated) blocks
  M1 to M7 over the whole die. Over the slices M7 holds the top's strap pairs, and the global router
  has no M7 capacity there.
- M8 and M9 carry the block's supply mesh, strap pairs of 1.6 um every 21.6 um on each layer. The
  space between the pairs is free in the block's layout, but no chip wiring over the block has been
  checked.
- In pd5-top-6 (release 1.0) two signal nets crossed ``u_slice3`` on M7 between the top's strap
  pairs, near its south-east corner, where the spine's signals turn into the south band. Sign-off's
  drc finds no fault there. The layouts of release 1.1 were not searched for such crossings.

Pins
----

The top has 2,179 signal pins and the slice 409. Every pin is placed by the order files under
``flow/``, and *Pin order of qai_top and qai_slice* lists them in order with direction, layer, stretch and pitch.
That document is written by ``scripts/pin_tables.py`` (``make pin-tables``), and a test fails when
the committed copy no longer matches the order files.

A stretch is a piece of an edge. Its pins are spread evenly over its free tracks, less 0.5 um at
each end at the top and 1 um at each end in the slice, so neighbouring pins are a whole number of
tracks apart. The lengths below follow from the outline and the placement rules of
``flow/qai_top/slices.tcl``, and the exact pin positions can only be read from the built layout.

.. list-table:: Pins by stretch (lengths and pitches are approximate)
   :header-rows: 1

   * - Edge
     - Layer
     - Stretch
     - Ports
     - Pins
     - Length (um)
     - Mean pitch (um)
   * - top, north
     - M5
     - 30 um west of the spine
     - quad link
     - 66
     - 30
     - 0.44
   * - top, north
     - M5
     - spine
     - ``tex_in[511:0]``
     - 512
     - 56
     - 0.107
   * - top, north
     - M5
     - 30 um east of the spine
     - plane link
     - 130
     - 30
     - 0.223
   * - top, south
     - M5
     - under the west column
     - attribute ports 0 and 1
     - 392
     - 103.8
     - 0.262
   * - top, south
     - M5
     - spine
     - ``tex_out[511:0]``
     - 512
     - 56
     - 0.107
   * - top, south
     - M5
     - under the east column
     - attribute ports 2 and 3
     - 392
     - 105.8
     - 0.267
   * - top, west
     - M6
     - north band
     - register ring
     - 98
     - 22.4
     - 0.218
   * - top, west
     - M6
     - middle channel (rows 1 and 2)
     - ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``
     - 4
     - 10.5
     - 2.38
   * - top, west
     - M6
     - south band
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 73
     - 27.0
     - 0.356
   * - slice, west
     - M6
     - core height
     - all
     - 409
     - 99.63
     - 0.239, with the gaps at the M6 straps

Buses are placed bit 0 first, from the west on the north and south edges and from the north on the
west edges. The top's M5 and M6 straps stop at the core edge, so every track of a top stretch is
free, and since the spine stretches of the north and south edges are the same, ``tex_out[i]`` lands
at the x of ``tex_in[i]``. The slice's M6 straps run out to the die edge, and tracks within two
pitches of them are skipped. The east column's stretch is 2 um longer than the
west's, because rounding the die width up to 2.16 um widens only the east side.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Uncertainty, setup / hold
     - Domain
   * - ``clk``
     - 800 MHz (1,250 ps)
     - 100 MHz
     - 38 ps / 10 ps
     - everything but the ring node
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - 38 ps / 10 ps
     - ring node and its reset synchronizer

Both clock pins and both reset pins are on the west edge in the middle channel, between slice rows
1 and 2. Every input, the clocks included, was closed with a BUFx2_ASAP7_75t_R driving it, and
every output with 4 fF of load. ``clk`` enters a trunk of BUFx16f buffers from a root buffer at
the pin (``flow/qai_top/trunk.tcl``), and the trunk drives the slices' clock pins one stage from
the spine centre. No clock groups are set. The only paths between the domains are the ring node's
synchronized handshake and its held words, each bounded to 1,250 ps.

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree must bring ``clk`` to the block's pin so that the block's port registers, at the
insertion below, meet the registers on the chip's side of each link. The hand-off holds the
insertion at the port registers for pin slews of 5 to 80 ps at each corner (``qai_top_<corner>.clock``),
and the Liberty views give ``min_clock_tree_path`` and ``max_clock_tree_path`` of both clocks.

.. list-table:: Clock insertion and skew
   :header-rows: 1

   * - Level and figure
     - SS
     - FF
     - Source
     - Run
   * - top, mean arrival at the 2,233 port registers of ``clk``, 10 ps of pin slew
     - 480.2 ps
     - 276.9 ps
     - hand-off clock table
     - pd6-final
   * - top, mean arrival at the 63 port registers of ``ring_clk``, 10 ps of pin slew
     - 205.0 ps
     - 124.4 ps
     - hand-off clock table
     - pd6-final
   * - top, mean insertion at all 6,151 ``clk`` registers
     - 497.4 ps
     - 285.3 ps
     - flow, extracted
     - pd6-final
   * - top, skew over the ``clk`` registers
     - 31.3 ps
     - 30.2 ps
     - flow, extracted
     - pd6-final
   * - top, port registers from the mean
     - 16.6 ps
     - 15.2 ps
     - flow, extracted
     - pd6-final
   * - top, arrival at the slice clock pins
     - 254 to 272 ps
     - 154 to 161 ps
     - flow, extracted
     - pd6-final
   * - slice, clock pin to its port registers, 10 ps of pin slew
     - 232.7 ps
     - 129.5 ps
     - slice clock table
     - pd6-final
   * - slice, register-file clocks ahead of the slice's mean
     - 57 to 68 ps
     - 19 to 31 ps
     - flow, extracted
     - pd6-final
   * - flat, mean arrival at the top's ``clk`` registers
     - 509.8 ps
     - 296.1 ps
     - flat timing
     - flat-7
   * - flat, slices' port registers, farthest from the top's mean
     - 19.1 ps
     - 12.2 ps
     - flat timing
     - flat-7

The top's insertion is set by the slices. A slice pin is three trunk stages from the ``clk`` pin, and
the slice adds its own insertion, so every group of the top's registers is padded to meet the
slices' port registers. The clock tables are measured with the pin driven by an ideal slew, so the
chip's driver adds its own delay and slew to them.

Resets
~~~~~~

Both resets are active low, can be asserted at any time and are synchronized in their own domain
by two flip-flops. After that they act as synchronous resets, because the ASAP7 scan flip-flops have
no asynchronous reset, so the clock must run while a reset is held. ``ring_rst_n`` also enters the
core domain through two flip-flops of its own on ``clk``, beside the register block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Least width
     - Resets
     - Does not affect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every control register of the core domain, the top's and the slices', through a registered
       tree of one depth
     - the ring node, the texture bus
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node, and holds the core's acknowledge of ring accesses high while the core sees it
     - the core's registers and traffic, the registers of the ring's address map

A core reset alone drops every quad, plane record and beat in the block, a burst cut short on a
port included, and clears the slot counts, the counters and CONTROL (tile size 16 pixels, ddy
convention y down).
``quad_ready``, ``plane_ready`` and every ``attrK_valid`` are 0 within seven ``clk`` cycles after
``rst_n`` falls. The plane store then holds nothing usable, so the sender must load every slot again
before it sends quads that name it. While the core is not ready a new ring request gets an error
response, and an access that the node accepted before it saw the reset is done exactly once.

A ring reset alone keeps the node a register stage. Words in transit pass one ``ring_clk`` cycle
later as usual, and a read or write request for node 12 leaves as a busy response, which the
requester must send again. The access in progress is abandoned without a response, but the core may
still perform it, so a write may take effect. After the reset the node answers busy until it has
seen the old acknowledge low. The core holds the acknowledge high while it sees the ring reset, so
it starts no access then, and a request at the first edge of normal operation can still get a busy
response.

Reset sequence
~~~~~~~~~~~~~~

#. Start both clocks, then assert both resets. At power-up and on the return from ``shift`` both
   resets must be applied, and ``ring_rst_n`` must be low no later than the ``clk`` edge at which
   ``rst_n`` rises. Either may fall or rise first. The ring reset is needed because the core's
   acknowledge of a ring access has no reset of its own and is cleared only through the ring node's
   request. The overlap is needed because the core can leave its reset before the ring node's reset
   has reached the node's registers, and it must not take the node's power-up request for an access
   (plan, section Power-up reset order).
#. Reset the quad and plane senders and the shader cores' attribute receivers with ``rst_n``. No
   transfer is then held on a link across a core reset, and no burst is resumed after one.
#. Hold ``rst_n`` low for at least eight ``clk`` cycles and ``ring_rst_n`` for at least four
   ``ring_clk`` cycles. A shorter pulse can end before the ready and valid outputs have fallen.
#. Release the resets. Every core register leaves reset at one edge (A), the slices report reset
   done at A + 1, and ``quad_ready`` and ``plane_ready`` rise at A + 4.
#. The ring node treats the third ``ring_clk`` edge after ``ring_rst_n`` rises as the first of
   normal operation. The core's ready flag reaches the node through a synchronizer two or three
   ``ring_clk`` cycles late, and until then a request gets an error response.
#. Write CONTROL if the tile size is not to stay at 16 pixels. The change takes effect at the first
   cycle in which the block is idle.

Port budgets
------------

A budget is the part of the ``func`` period taken outside the block, set as input delay on an input
and output delay on an output. Every ``-min`` delay is 0, and in ``shift`` every port has 4,000 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
   * - quad link
     - ``quad_valid``, ``quad_data``, ``quad_ready``
     - ``clk``
     - 560 ps
   * - plane link
     - ``plane_valid``, ``plane_data``, ``plane_ready``
     - ``clk``
     - 500 ps
   * - texture bus
     - ``tex_in``, ``tex_out``
     - ``clk``
     - 500 ps
   * - attribute ports
     - ``attrK_valid``, ``attrK_ready``, ``attrK_data``, ``attrK_last``, ``attrK_slice``
     - ``clk``
     - 625 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
   * - scan and core reset
     - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``, ``rst_n``
     - ``clk``
     - 625 ps
   * - ring scan chain and ring reset
     - ``scan_in[35]``, ``scan_out[35]``, ``ring_rst_n``
     - ``ring_clk``
     - 625 ps

The delays count from the mean clock arrival at the block's registers, not from the clock pin
(``at_mean_arrival`` of the sign-off command's SDC helper, in ``constraints/qai_top.sdc`` and
``constraints/qai_top.ring.sdc``). The reference is the register nearest that mean, and the route
step picks it again on the routed tree. A budget therefore assumes that the register on the chip's
side of a link is clocked at the block's mean arrival. The chip's clock tree must balance the
``clk`` pin against the block's insertion delay above, and any offset between the two comes out of
the budget. The sign-off limits in ``signoff/qai_top.limits.toml`` repeat the same budgets, and
sign-off holds the SDC to them.

Each reset pin reaches only the first stage of its synchronizers, ``ring_rst_n`` one in each domain.
That path is bounded by a
``set_max_delay -ignore_clock_latency`` of the port budget plus 625 ps plus the mean clock arrival
of ``clk``, and has no hold check, since the reset may be asserted at any time.

``scan_en`` carries no path in either mode. It is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis, so the chip must keep it static while the block runs. The scan gates hold
``scan_in[31:0]`` and ``scan_out[31:0]`` constant in ``func``, so only chains 32 to 35 have ``func``
paths at their ports.

Attribute ports
~~~~~~~~~~~~~~~

Each attribute port is a valid/ready link on ``clk`` with 625 ps on every pin. Every output comes
straight from the port's output register in the south band. ``attrK_ready`` drives only the pop
logic, the three clock-gate enables of the port FIFO and a few control flip-flops, never the
194 data and sideband bits, so its load stays small. A port carries at most one beat in two cycles
on average, because each slice makes at most one beat in four cycles, and beats held in the port's
FIFO and output register can leave in consecutive cycles.
``attrK_last`` and ``attrK_slice`` are 0 while the port is in reset, and ``attrK_data`` has meaning
only with ``attrK_valid``.

Texture bus
~~~~~~~~~~~

``tex_out[i]`` is ``tex_in[i]`` of exactly two ``clk`` cycles earlier, through two 512-bit register
stages with no enable and no reset. The first stage sits in the north band under the ``tex_in`` pins
and the second in the south band over the ``tex_out`` pins, and the wire between them runs the
height of the spine in one cycle. Each pin has 500 ps outside the block. The two cycles (2.5 ns at
800 MHz) count in the shader cluster's texture-return budget, and neither reset affects the bus.
``make check-targets`` found 512 of 512 bits with exactly two stages in the final netlist of
pd6-final (targets-7).

Power grid
----------

.. list-table:: Straps (``flow/qai_top/pdn.tcl``, ``flow/qai_slice/pdn.tcl``)
   :header-rows: 1

   * - Level
     - Layer
     - Width, spacing, pitch, offset (um)
     - Use
   * - both
     - M1, M2
     - 0.018, none, 0.54, 0
     - rails on the cell rows
   * - both
     - M5
     - 0.12, 0.072, 2.16, 0.96
     - strap pairs from the rails to M6, and in the slice down to the register files' M4 bars
   * - both
     - M6
     - 0.288, 0.096, 4.32, 1.2
     - strap pairs, which in the slice run out to the die edge as its supply pins and at the top
       stop at the slices
   * - top
     - M7
     - 0.544, 0.416, 4.32, 1.2
     - strap pairs over the whole die, with vias down to the slices' M6 straps
   * - top
     - M8, M9
     - 1.6, 1.6, 21.6, 4.32
     - the mesh that the bumps feed, with the M9 straps as the top's supply pins

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, because the default via arrays break the V6 and V8 spacing rules.

Bumps
~~~~~

The bump pattern is our assumption, not a package drawing. ``flow/qai_top/bumps.tcl`` puts a bump
of each rail on every second M9 strap of that rail, every 50 um up the die, with the VSS columns
between the VDD columns and half a pitch higher. Each bump feeds its strap at three points under a
16 um pad. That gives 60 VDD bumps (6 columns from x = 31.28 um, 10 rows from y = 25 um) and 63 VSS
bumps (7 columns from x = 6.48 um, 9 rows from y = 50 um), 43.2 um apart across the die, as written
to ``signoff/qai_top.power.toml``. A chip with another bump map needs new sources in that file and a
new ``ir`` check.

Static IR drop
~~~~~~~~~~~~~~

The 3% allowed on each rail is split as 1.0% inside the slice and 2.0% in the top grid, because the
two drops add (``ir_drop_pct`` in the two limits files).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Run
   * - slice
     - 1.0%
     - 0.48%
     - slice-signoff-6
   * - top, from the bump sources
     - 2.0%
     - 1.40% VDD (9.8 mV), 1.16% VSS (8.1 mV)
     - top-signoff-5
   * - sum of the worse rail and the slice
     - 3%
     - 1.89%
     - ``make check-targets``

Power
~~~~~

The sign-off command's power figures are taken at TT, 0.7 V, with the activity of the bench run
``test=workload`` (n = 3, 500 triangles of eight quads, ports always ready), measured from 1,190 to
9,190 ns of the run, where the block sustains 2,000 beats per thousand cycles. That is the
sustained workload, and the static IR drop above uses the same activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power
     - Run
   * - ``qai_slice``
     - 28.7 mW, of which 21.3 mW in its three register files and 0.39 mW leakage
     - slice-signoff-6
   * - ``qai_top`` with its eight slices
     - 248.1 mW, of which 229.7 mW in the slices
     - top-signoff-5

The register files have a typical Liberty view only and no layout of their own, so every power
figure that holds them is an estimate. The specification's estimates for the IR drop are 3 mW for
each fakeregfile_128x64 and 2 mW for the fakeregfile_64x64 (``[power]`` of the slice's limits).
Leakage at each corner, the standby case at SS among them, comes from ``make leakage`` on the final
netlists and parasitics, one corner a session at the voltage and temperature of its libraries. The
register files' typical figure (128.9 uW each) stands for them at every corner.

.. list-table:: Leakage (mW), run leakage-2
   :header-rows: 1

   * - Level
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - ``qai_slice`` (standard cells and register files)
     - 0.445 (0.058 and 0.387)
     - 0.391 (0.005 and 0.387)
     - 0.390 (0.003 and 0.387)
   * - ``qai_top``, own cells
     - 0.074
     - 0.006
     - 0.004
   * - ``qai_top`` with its eight slices
     - 3.633
     - 3.136
     - 3.123

Scan
----

Every flip-flop is a scan flip-flop (SDFH), swapped in after the floorplan, stitched by location
after global placement and ordered again by clock group once the clock tree is built. The ASAP7
scan flip-flop has only an inverted output, so every stage inverts, and a chain of odd length
returns its data inverted at ``scan_out``. All 73 scan pins are on the
west edge in the south band. In ``shift`` both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Runs through
     - Length (flops)
     - Gated with ``scan_en``
     - Run
   * - 4k to 4k + 2 (k = 0 to 7)
     - ``clk``
     - ``u_slicek``
     - 1,679 each, inverting
     - yes
     - ``make scan-sim-slice``, release-4
   * - 4k + 3 (k = 0 to 7)
     - ``clk``
     - ``u_slicek``
     - 1,680, not inverting
     - yes
     - ``make scan-sim-slice``, release-4
   * - 32
     - ``clk``
     - the top's own registers
     - 2,073, inverting
     - no
     - ``make scan-sim-top``, release-4
   * - 33, 34
     - ``clk``
     - the top's own registers
     - 2,074 each, not inverting
     - no
     - ``make scan-sim-top``, release-4
   * - 35
     - ``ring_clk``
     - the ring node
     - 120, not inverting
     - no
     - ``make scan-sim-top``, release-4

The lengths include the spare flip-flops (two a group), which are working scan flip-flops on the
chains of their clock. The scan shift simulation of release-4 shifted all 36 chains of that release's
top, in the order of the routed layout's chain lists, through the scan gates and the eight slice
netlists.

``scan_en`` goes high for shift and low for capture and for functional operation. It may change only
while both clocks run at the shift rate, since the layout bounds it by the 10,000 ps shift period
and sign-off holds it constant in each mode. It is also the test enable of every clock gate, so the
registers behind the gates shift, and it reaches every scan flop and clock gate through a tree of
BUFx4 buffers with 24 loads each.

Scan gates at the top
~~~~~~~~~~~~~~~~~~~~~

The slices' chains reach the scan pins over up to 560 um of wire, about 400 ps at SS, which the
625 ps ``func`` budget could not hold (``scan_out[19]`` at -26.7 ps in the layout of
pd4-top-route-8). The top therefore ANDs ``scan_in[31:0]`` towards the slices and ``scan_out[31:0]``
with ``scan_en`` (design review R17). While ``scan_en`` is low those ``scan_out`` bits are 0 and the
slices see 0 on their scan inputs, so the ports carry no path in ``func``. Chains 32 to 35 are not
gated. In ``shift`` the gated paths keep the 10 ns period, and top-signoff-5 has +366.0 ps of setup
slack at SS in ``shift``.

Register ring
-------------

The block is node 12 of the chip's register ring, the default of the ``RING_NODE`` parameter of
``qai_top``, which is fixed in the signed-off netlist. The ring passes one 48-bit word a ``ring_clk``
cycle, and the node is one register stage. The word format, opcodes and the node's behaviour are in
the interface specification. With ``clk`` at 800 MHz a response leaves five ``ring_clk`` edges
after its request at the earliest, and the next request can start an access eight edges after the
previous one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - After ``rst_n``
     - After ``ring_rst_n``
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5141_4901
     - unchanged
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0001
     - unchanged
     - [1:0] tile size code, 0 for 8, 1 for 16 and 2 for 32 pixels; [2] ddy convention, 1 for y up
   * - 0x02
     - STATUS
     - RO
     - reflects the block
     - unchanged
     - [0] idle, [1] tile size or ddy convention change pending, [3:2] active tile size code,
       [11:4] reset done of ``u_slice0`` to ``u_slice7``, [12] ddy convention in use
   * - 0x03
     - COUNTER_CLEAR
     - WO
     - reads 0
     - unchanged
     - a write with bit 0 set clears every counter
   * - 0x04
     - QUADS
     - RO
     - 0
     - unchanged
     - quads accepted on the quad link
   * - 0x05
     - PLANES
     - RO
     - 0
     - unchanged
     - plane records accepted on the plane link
   * - 0x06
     - FOLDS
     - RO
     - 0
     - unchanged
     - folds in all slices
   * - 0x07
     - STALLS
     - RO
     - 0
     - unchanged
     - stall cycles of the slices' input queues, summed
   * - 0x08
     - BEATS
     - RO
     - 0
     - unchanged
     - beats sent on the four attribute ports

CONTROL[2] selects the ddy convention. At 0 ddy is pixel 2 minus pixel 0, and at 1 the block sends
bit 191 of beats 1 to n inverted, so that a shader core that takes window y upward reads ddy with its
own sign (interface specification, *Attribute beats*). A change of either CONTROL field takes effect
at the first idle cycle of the block, and STATUS[1] is 1 until then.

An address above 0x08, a write to ID, STATUS or a counter, and a write of code 3 to CONTROL get an
error response and change nothing. The registers live in the core domain, so a ring reset leaves
them as they are. A write to CONTROL that the core performed before a core reset is lost to that
reset, although its response still leaves.

.. list-table:: Answers to a request for node 12
   :header-rows: 1

   * - State
     - Answer
   * - ring node in reset
     - busy response, the request is not performed
   * - an access in progress, or the acknowledge still high (an abandoned access, or the core's hold
       while it sees a ring reset)
     - busy response
   * - core domain not ready (in reset, or a slice not yet reset done)
     - error response
   * - otherwise
     - the access starts, and its response leaves in the next empty slot or in the slot of the next
       request that starts an access

Earlier releases
----------------

Each release is built from its own release commit, as the README describes (*Releases*). Releases
1.4 and 2.0 have the same ports, registers and reset rule, and release 2.1 the same ports and reset
rule.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
   * - 1.0
     - 8aad9cc
     - the first block signed off at both levels
   * - 1.1
     - eb699a6
     - release 1.0's function with fewer hold cells and repeaters, and hand-off constraints of each
       mode and corner that source nothing
   * - 1.2
     - 8e70b4e
     - the slice and top laid out again with spare cells, and the y-up ddy convention as a metal-only
       change on the routed top, which missed setup by 0.389 ns at SS across the die
   * - 1.3
     - d0605aa
     - the y-up ddy convention as a metal-only change of another structure on release 1.2's base,
       with the convention carried down the spine on spare flip-flops. Its top needs the ring reset
       held for three ``ring_clk`` edges before ``rst_n`` is released.
   * - 1.4
     - f2561c1
     - release 1.3's top with the power-up reset order closed by a second metal-only change (the
       core's synchronizer of the ring reset on two spare flip-flops, and the hold of the
       acknowledge), and the reset rule of section Reset sequence
   * - 2.0
     - 579acd1
     - the changes of releases 1.3 and 1.4 in the RTL, and the top laid out again on every layer

Limitations and what was not checked
------------------------------------

- The flow's timer and the sign-off timer differ on the clock of the final layouts (the top's mean
  arrival at SS is 497.4 ps in the flow and 509.8 ps in flat timing, pd6-final and flat-7), and the
  port budgets' reference register is chosen by each timer on its own. The chip's clock balance
  should use the hand-off's clock tables.
- The register files have a typical-only Liberty view and no layout of their own, so timing and
  power through them are estimates and they are empty cells in the block's GDS. The layout reads a
  copy of the plane store's LEF with its M4 supply bars moved 96 nm from the pins, so a real
  register file in their place must be checked for the same clearance.
- The bump pattern is assumed, and the IR drop holds only for it.
- The top's abstract (``qai_top.lef``) blocks M1 to M7 over the whole die, and no chip wiring over
  the block on M8 and M9 has been checked.
- The kit has no antenna rules, so no diodes were inserted and no antenna check was run. No metal
  fill is drawn, and sign-off's drc runs without its optional density rules.
- Scan capture was not simulated. ``scan_en`` is timed against the 10 ns shift period only, so it
  must not switch at the functional rate.
- Power was measured at TT for one workload. Leakage at the other corners comes from the separate
  leakage run above, not from sign-off.
- The top's timing model leaves out the path exceptions with ``-through`` or ``-to`` (the crossing
  bounds and the setup false path to ``scan_out[31:0]``), as the layout tool warns when it writes it.
- The placed-instance count stays above the plan: 252,210 standard cells without tap and end cells
  in pd6-final against about 219,000, of which 11,490 are hold cells and 6,423 the top's setup and
  electrical repair on its long wires (plan, section Planned size).
