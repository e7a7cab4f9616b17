Technology, constraints and synthesis
=====================================

Technology set-up
-----------------

The block uses the flow's asap7 platform with the SLVT flavour taken out. We never edit the installed
platform. ``flow/platform/make_platform.py`` copies it at run time to
``build/platform/asap7_noslvt`` and changes only what names SLVT:

- the SLVT Liberty files at SS, TT and FF, the SLVT cell LEF and GDS, and the SLVT cell maps of the
  synthesis flow are left out, and the SLVT variants of the multi-bit flops are cut from their LEFs,
- the SLVT implant layers are cut from the technology LEF and from the layer properties, because no
  remaining cell draws on them,
- ``config.mk`` loads RVT and LVT at every corner (``ASAP7_USE_VT`` defaults to ``RVT LVT``, with RVT
  as the primary Vt) and stops on any other flavour,
- DFFHQx4 is added to ``DONT_USE_CELLS``, because it has no scan twin. Flops then map to DFFHQN,
  which the scan swap replaces with SDFH,
- the DRC deck stays the installed one, which still checks that nothing is drawn on the SLVT layer.

The copy is rebuilt only when the content of the installed platform or of the generator changes. A
SHA-256 of both is kept in the copy's stamp file, and the netlists depend on that stamp. After every
build the generator searches every file name and every file's content (Liberty decompressed, GDS as
bytes) for an SLVT library, cell or layer name, and checks that an RVT and an LVT sequential library
exist at SS, TT and FF. The installed platform fails this check with 2,015 findings, the copy passes
with none.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - 1250 ps
     - 10000 ps
     - 38 ps / 10 ps
   * - ``ring_clk`` (top only)
     - 10000 ps
     - 10000 ps
     - 38 ps / 10 ps

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis. The layout reads a third
file for each level (``qai_slice.flow.sdc``, ``qai_top.flow.sdc``) that has the functional clocks and
budgets but leaves ``scan_en`` free, so that the shift paths of the stitched chains get hold repair
too. There ``scan_en`` is bounded by the shift period (10000 ps), because it changes only between
shift and capture while both clocks run at 100 MHz. Timed at the functional period, its one net to
every clock gate and scan flop of the block would dominate the layout's repair, for paths that do
not exist in either sign-off mode. The scan data ports are constrained in a file of their own (``qai_slice.scan.sdc``,
``qai_top.scan.sdc``), which every mode file and the layout's file read. The ports stand in the RTL,
so the file holds before the chains are stitched, and the stitched shift paths are timed by it
without a change.

Every cell and net delay has a 5% derate, early and late. In the slice, the register files get 10%,
because their Liberty has a typical view only. The top holds no register file of its own.

Every input, the clocks included, is driven by a BUFx2_ASAP7_75t_R, and every output drives 4 fF.
Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` of the sign-off
helper), so they follow the clock tree once it is built.

Top port budgets
----------------

The budgets are the specification's. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - ``func``
     - ``shift``
   * - quad link
     - ``quad_valid``, ``quad_data``, ``quad_ready``
     - 560 ps in and out
     - 4000 ps
   * - plane link
     - ``plane_valid``, ``plane_data``, ``plane_ready``
     - 500 ps in and out
     - 4000 ps
   * - texture bus
     - ``tex_in``, ``tex_out``
     - 500 ps
     - 4000 ps
   * - attribute ports
     - ``attrK_*``
     - 625 ps in and out
     - 4000 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``, on ``ring_clk``
     - 4000 ps
     - 4000 ps
   * - scan, resets
     - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, ``ring_rst_n``
     - 625 ps
     - 4000 ps

A ready output gets the budget of its link, because the sender sits as far away as the receiver.
``scan_in[35]`` and ``scan_out[35]`` belong to the ring chain and count from ``ring_clk``, the other
scan ports from ``clk``.

Slice port budgets
------------------

A slice input is driven by a top register in the spine and goes straight into a flop of the slice. A
slice output leaves a flop of the slice and goes to a top register in the spine. The slice's pins
face the spine, so the top's part of such a path is a register, up to about 150 um of repeated wire
and the setup of the far register, about 250 ps at SS. We give each side 40% of the period:

- input delay 500 ps, so the slice keeps 1250 - 500 - 38 = 712 ps for its input buffer, the wire to
  the first flop and its setup,
- output delay 500 ps, so the slice must present each output 712 ps after the clock, where a flop at
  the pin needs about 150 ps.

The margin of about 250 ps on the top's side covers the difference between the clock latency of the
slice's registers and that of the spine registers after assembly.

``beat_take`` is the exception. The port arbiter forms it in the same cycle from the ``beat_valid``
outputs of both slices of its row, so one period holds the slice's flop, the trip to the arbiter, its
choice, the trip back and the few gates in the slice behind ``beat_take``. We split it as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Derived from
   * - clock to ``beat_valid`` at the slice pin
     - 312 ps
     - output delay 900 ps
   * - slice pin to arbiter and back to ``beat_take``
     - 438 ps
     - 750 - 312 ps
   * - ``beat_take`` to the slice's flops, with setup
     - 462 ps
     - input delay 750 ps
   * - setup uncertainty
     - 38 ps
     -

In ``shift`` every slice port has 4000 ps, 40% of the shift period.

Asynchronous inputs and the ring crossing
-----------------------------------------

``ring_clk`` and ``clk`` are asynchronous. No clock groups are set, so that a crossing outside the
list below is timed as a same-period path and fails visibly. Each crossing below has a
``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Why the bound is enough
   * - ``rst_n``, ``ring_rst_n`` ports
     - first stage of the reset synchronizer, and for ``ring_rst_n`` also of ``u_ring_reset_core``
       on ``clk``
     - port budget + 625 ps
     - asserted at any time, two flops settle it
   * - ``access_req`` (ring)
     - first stage of ``u_sync_req`` (core)
     - 1250 ps
     - two-flop synchronizer
   * - ``access_ack``, ``core_ready`` (core)
     - first stages of ``u_sync_ack``, ``u_sync_ready`` (ring)
     - 1250 ps
     - two-flop synchronizers
   * - ``access_write``, ``access_addr``, ``access_wdata`` (ring)
     - core registers of ``qai_regs``
     - 1250 ps
     - loaded a ring cycle before ``access_req`` rises, held until ``access_ack`` falls, and read only
       after ``access_req`` has passed its synchronizer, two core cycles at least
   * - ``access_rdata``, ``access_error`` (core)
     - ring response register
     - 1250 ps
     - loaded with the rising ``access_ack``, held until ``access_req`` falls, and captured only after
       ``access_ack`` has passed its synchronizer

One core period keeps each first synchronizer stage its full settling time, and for the held words it
is far shorter than the two core cycles before they are read. The exceptions name the synchronizer
and register instances by pattern, so a renamed register fails the check that every constraint
matches something.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``qai_slice.func.sdc``, ``qai_slice.shift.sdc``
     - slice modes, for sign-off
   * - ``qai_slice.flow.sdc``
     - slice layout, functional budgets, ``scan_en`` free
   * - ``qai_slice.view.sdc``
     - the layout's file without port drivers, for writing the slice's timing views. The top would
       count a driver into every arc again, and ``scan_en`` stays free so that the views hold the
       arcs of both modes
   * - ``qai_slice.sdc``
     - slice clock, derates, drivers and loads, port budgets
   * - ``qai_slice.scan.sdc``
     - slice scan data ports
   * - ``qai_top.func.sdc``, ``qai_top.shift.sdc``, ``qai_top.flow.sdc``
     - top modes and layout, as for the slice
   * - ``qai_top.sdc``
     - core clock, derates, drivers and loads, core port budgets, core reset
   * - ``qai_top.ring.sdc``
     - ring clock, ring ports, ring reset, the crossing
   * - ``qai_top.scan.sdc``
     - top scan data ports

``make sdc-slice`` and ``make sdc-top`` read every mode file on the synthesized netlist in the
router's timer and fail on a name that matches nothing, on any ``check_setup`` finding (unconstrained
endpoint, unclocked register, port without delay) and on a run that stops early. Before the slice has
a layout, the top is checked with the slice netlist linked below it, so the whole block is timed flat.
With the slice's LEF and timing view the check accepts one finding, that the mode's constant on
``scan_en`` cannot reach inside the view. The view holds the arcs of both modes, so the top is timed
on the safe side there.

Synthesis
---------

Each level is synthesized once, at SS (0.63 V, 100 C), with ``qai_slice.flow.sdc`` or
``qai_top.flow.sdc``. The top is built with ``qai_slice`` as a black box, whose pins take the slice's
timing view once the slice has been laid out. The settings that matter to the later steps:

- Every RTL register is kept under its name and with its polarity, so the equivalence check, the
  scan swap and the sign-off's register comparison find them. Equal registers stay apart too, which
  keeps the reset tree at one depth.
- DFFHQx4 is barred, so every flop is a DFFHQN, which has only an inverted output. A register that
  keeps its polarity then needs an inverter behind it, unless the logic it feeds takes the inversion
  in. The texture stages have no such logic, and show the cost with 1,024 flops in 2,048 cells.
- The clock gate wrapper's ICG cells are instantiated in the RTL and kept as they are. Synthesis
  infers no clock gates of its own.
- The slice's units are kept as separate modules and the netlist is written flat with their
  instance names as prefixes, so cells can be counted by unit. The top's netlist is flat, because the
  crossing exceptions name its registers by their flat names, and its count by unit comes from a
  second run that keeps the units apart.

Vt policy
~~~~~~~~~

Flops and clock gates are RVT, because their LVT variants are barred. Logic is RVT unless a path
needs LVT: RVT is read first, and synthesis picks LVT only where it is faster on a late path. The
specification asks for at least 30% RVT in each level. ``scripts/vt_share.py`` counts the standard
cells of a flat netlist and fails on any SLVT cell, on an RVT share under 30% and on a line it cannot
read. The shares below come from runs ``synth-slice-2`` and ``synth-top-2``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells
     - RVT
     - LVT
     - SLVT
     - RVT share
   * - ``qai_slice``
     - 24,927
     - 23,594
     - 1,333
     - 0
     - 94.7%
   * - ``qai_top``
     - 15,632
     - 15,366
     - 266
     - 0
     - 98.3%

The margin leaves room for the LVT buffers and resized cells that timing repair in the layout adds.

Size by unit
~~~~~~~~~~~~

Synthesized cells by unit against the plan's estimate, at the planned merge-window depth of 32
(runs ``synth-slice-2`` and ``synth-top-2``).
Buffers, hold buffers and most clock tree cells come only with the layout, so that row is low here.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Instances
     - Cells
     - Flops
     - Estimate
   * - merge window and queue
     - ``u_queue``, ``u_window``
     - 6,408
     - 2,083
     - 4,500
   * - sequencer, plane read, pixel position
     - ``u_sequencer``, ``u_plane_store``, ``u_pixel_pos``, read and operand stages
     - 1,190
     - 482
     - 1,400
   * - A*x, B*y and three-input add
     - ``u_plane_eval``
     - 5,934
     - 953
     - 5,500
   * - reciprocal with tables
     - ``u_recip``
     - 3,428
     - 586
     - 5,000
   * - perspective multiply
     - ``u_persp_mul``, ``u_w_store``, ``u_recip_delay``
     - 2,692
     - 619
     - 3,000
   * - derivative unit
     - ``u_deriv``
     - 1,876
     - 607
     - 2,500
   * - output stage
     - ``u_out_stage``
     - 3,068
     - 1,313
     - 2,000
   * - buffers, clock gates, hold buffers
     - the rest
     - 331
     - 43
     - 2,100
   * - slice
     -
     - 24,927
     - 6,686
     - 26,000

The slice's standard cells take 3,866 um2 and its three register files 780 um2, against 3,400 and 796
in the first floorplan estimate. Scan adds 11 to 13% to the cell area.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells (units kept)
     - Flops
     - Estimate
   * - texture pass-through
     - 2,048
     - 1,024
     - 3,000
   * - ports
     - 6,460
     - 3,156
     - 5,000
   * - steering and slots
     - 4,917
     - 1,091
     - 2,300
   * - broadcast
     - 1,809
     - 646
     - 1,000
   * - ring
     - 1,462
     - 368
     - 1,200
   * - top
     - 16,733 (15,632 flat)
     - 6,301
     - 12,500

Merge-window depth
~~~~~~~~~~~~~~~~~~

The slice was synthesized at each depth the architects accept (runs ``synth-slice-depth16``,
``synth-slice-2`` and ``synth-slice-depth64``). Only the window changes.

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - Window and queue
     - Slice cells
     - Slice area (um2, with macros)
   * - 16
     - 3,683
     - 22,182
     - 4,161
   * - 32
     - 6,408
     - 24,927
     - 4,646
   * - 64
     - 11,938
     - 30,475
     - 5,631

32 entries bring the slice nearest the planned 26,000 cells, 1,073 under it before the layout's
buffers, and we keep the planned depth. 64 entries would put the slice 17% over the estimate, and 16
entries would save 2,700 cells at half the window. All three met the functional clock on the
netlist without wires.

Planned size
~~~~~~~~~~~~

The plan counted about 219,000 placed instances: 26,000 a slice, with 2,100 of them for buffers,
clock gates and hold buffers at the register-file inputs, and 12,500 at the top with nothing for the
layout. The layout adds cells that synthesis cannot see, so the plan is corrected to the synthesized
logic of each level plus the physical overhead of the final layouts (run ``pd6-final``, ``make
cell-classes``; tap and end cells and the register files apart). No logic was added or removed to
meet a count.

.. list-table:: Corrected planned size, standard cells
   :header-rows: 1
   :widths: 28 12 12 48

   * - Class
     - Slice
     - Top
     - Reason
   * - synthesized logic
     - 24,568
     - 15,457
     - the netlists of ``make synth-slice`` and ``make synth-top`` as placed
   * - scan enable trees and scan outputs
     - 294
     - 276
     - one BUFx4 for 24 flops in chain order, and a buffer on each ``scan_out``
   * - clock tree
     - 609
     - 379
     - leaf buffers of about 14 flops in the slice, the top's trunk, taps and balance pads
   * - hold cells
     - 915
     - 4,170
     - inputs against the 0 ps minimum budgets, the register files' 50 ps of hold, and at the top the
       arbiter-to-FIFO paths and output ports (runs: *Area and power recovery*)
   * - setup and electrical repair
     - 862
     - 6,423
     - in the slice gates rebuilt for speed, at the top repeaters on the spine's long nets
   * - port buffers
     - 400
     - 2,169
     - one buffer on each signal port
   * - tie cells
     - 269
     - 0
     - constant inputs of the slice's logic
   * - level
     - 27,917
     - 28,874
     -

With eight slices the corrected plan is about 252,000 placed standard cells (252,210 in
``pd6-final``) and 24 register files. The hold cells and repeaters that remain, and what limits them,
are in the run record.

The spare groups (floorplan, section Spare cells) add 408 cells a slice and 612 at the top, tie cells
included, 3,876 in all, which the plan counts on top of the table above, since ``pd6-final`` was laid
out without them. They are cells of no function until a change uses them, and the chains carry their
flip-flops.
