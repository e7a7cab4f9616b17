Quad attribute interpolator: implementation plan
================================================

The quad attribute interpolator (QAI) sits in the pixel front end of a mobile GPU, between the
rasterizer and triangle setup on one side and four shader cores on the other. It takes 2x2 quads and
128-bit plane records, evaluates every attribute of every pixel with perspective correction, forms
coarse derivatives, and sends each quad's values to the shader core that owns its port. It is built on
ASAP7 with RVT and LVT cells only (the SLVT mask is dropped) and runs at 800 MHz at SS, 0.63 V, 100 C.

The block is one top level, ``qai_top``, with eight copies of one hardened slice, ``qai_slice``, and 24
register-file macros. The west column of slices is the slice master mirrored about the y axis, so every
slice has its pins on the spine side.

Throughput
----------

A slice evaluates one pixel a cycle. A quad with n attributes takes 4(n + 1) cycles, pass 0 being 1/w,
so eight slices give 2.0 quad-attribute passes a cycle, 1.6 G/s at 800 MHz. With tiles spread evenly
the figure holds for triangles of two quads or more at n of 3 or more, of three quads or more at
n = 2 and of four quads or more at n = 1. At n = 0 the quad link, which brings one quad a cycle,
limits the block to 1.0 pass a cycle, reached with triangles of three quads or more. With one-quad
triangles the plane link sets that limit from n = 3 on.

A port serves two slices. Each slice makes at most one beat in four cycles, so a port carries at most
one beat in two cycles on average and the arbiter never limits the throughput.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Place
     - Job
   * - top
     - quad steering
     - north band
     - skid buffer, tile mapping to a slice, credits toward each slice
   * - top
     - slot tracker
     - north band
     - covered-pixel count per triangle slot, plane-record release
   * - top
     - plane broadcast
     - north band and spine
     - registered pipeline to the eight plane stores
   * - top
     - port arbiters
     - spine
     - single-beat round robin between the two slices of a row
   * - top
     - ddy convention copy
     - spine
     - three registers that carry the convention in use from the steering to the port FIFOs
   * - top
     - port busy copy
     - south band and spine
     - three registers that carry the OR of the port FIFOs' busy flags to the steering
   * - top
     - port FIFOs
     - south band
     - 2-entry FIFO and output register of each attribute port, sign of ddy under the y-up convention,
       busy flag of the port's path
   * - top
     - texture pass-through
     - north and south bands
     - two register stages on the 512-bit texture-return bus
   * - top
     - ring node and registers
     - north band, west end
     - register ring on ``ring_clk``, control, status and counters on ``clk``, and the core's
       synchronizer of the ring reset
   * - slice
     - input queue and merge window
     - spine side
     - folding of adjacent fragments, stalls on overlap, issue in arrival order
   * - slice
     - plane store
     - outer edge
     - 128 plane records in two 128x64 register files
   * - slice
     - interpolator
     - centre
     - plane evaluation, reciprocal, perspective multiply
   * - slice
     - derivative unit and output stage
     - spine side
     - ddx and ddy, beat assembly, retirement reports

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz
     - everything but the ring node
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - ring node

Both resets are active low and may be asserted at any time at the pin. Each is synchronized in its own
domain and then used as a synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset.
The clock must run while a reset is asserted.

The synchronized ``rst_n`` goes through a registered distribution tree of one fixed depth (three
registers after the synchronizer) to every register of the core domain, the top's own logic included,
so the whole domain leaves reset in one cycle. Each slice returns a registered reset-done bit, and
``quad_ready`` and ``plane_ready`` rise only when all eight bits and the top's own are set. A reset of
one domain alone is described in the interface specification.

``ring_rst_n`` also enters the core domain through a two-flop synchronizer of its own, and while the
core sees the ring reset it starts no ring access. The core can leave a reset applied together with
the ring reset before the ring node's reset has reached the node's registers, so at power-up and on
the return from ``shift`` ``ring_rst_n`` must be low no later than the ``clk`` edge at which ``rst_n``
rises. The order is otherwise free (section Power-up reset order).

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is high,
in ``func`` it is low.

Every flip-flop is a scan flip-flop. The flip-flops are swapped for SDFH cells after the floorplan,
stitched by location after the first global placement and ordered again by clock group after the
clock tree. The ASAP7 scan flip-flops have only an inverted
output, so every chain inverts. Each slice has four chains, passed to top ports 0 to 31 (slice k on
ports 4k to 4k + 3), and the top has four of its own on ports 32 to 35, three on ``clk`` and one on
``ring_clk``. No chain ends on the first stage of a synchronizer.

The scan pins sit on the west edge at the south band, up to 560 um from the far slices. That wire
takes about 400 ps at SS, more than the 625 ps ``func`` budget leaves after the slice's own
clock-to-output, so the top gates the slices' scan inputs and ``scan_out[31:0]`` with ``scan_en``.
In ``func`` those paths are then constant, and in ``shift`` they have the 10 ns period.

Pipeline stages, window entries and FIFOs are clock gated through one wrapper around the kit's ICG
cell. Its test enable is ``scan_en``, and it opens while its domain is in reset, so that gated
registers take the synchronous reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Total
     - Wrapper
   * - merge-window payload
     - ``fakeregfile_64x64``
     - 1
     - 8
     - ``qai_payload_ram``
   * - plane store
     - ``fakeregfile_128x64``
     - 2
     - 16
     - ``qai_plane_ram``

The register files have one typical Liberty view and no GDS, so paths through them are timed with a
10% derate, and every figure that rests on them is an estimate. Their shipped Verilog models have ports
that differ from the LEF, so the project has its own models with the LEF's pins (rtl/macros). All pins
are on the left edge on M4, and their inputs need hold buffers at every corner.

.. include:: plan/arithmetic.rst

.. include:: plan/merge_window.rst

.. include:: plan/datapath.rst

.. include:: plan/top.rst

.. include:: plan/ports_ring.rst

.. include:: plan/constraints.rst

.. include:: plan/floorplan.rst

.. include:: plan/checks.rst

.. include:: plan/targets.rst
