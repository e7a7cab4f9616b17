Flat timing and the remaining targets
=====================================

The sign-off command runs on each level alone. At the top it times ``qai_top`` with the slice's
Liberty view, so it sees neither the paths inside a slice nor the clock latency of the slice's
registers once the slice sits in the top. Some targets of the specification are also outside what it
measures. Two scripts of our own cover these points, and ``scripts/targets.mk`` runs them:

- ``make flat-timing`` times the assembled block flat, with both levels as netlists,
- ``make check-targets`` holds the final netlists and reports of both levels to the targets that the
  command does not judge.

Neither script repeats a check of the sign-off command.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in the timer (``sta``) and takes one corner a session, so that no
clock arrival mixes the slow and fast corners. ``scripts/flat_timing.py`` prepares the parasitics,
starts the session, reads its report back and prints the summary. Each session reads only the files
of its own corner:

- the RVT and LVT Liberty of the corner from the platform copy without SLVT, and the register files'
  typical Liberty with a derate of 10% early and late on those cells,
- the top's netlist after the naming ECO (``6_eco.v``) and the slice's final netlist, linked so that
  every ``qai_slice`` instance is the slice netlist. The slice's own Liberty view is never read. Taps,
  fillers and decaps have no timing view and stay black boxes,
- one flat SPEF that joins the two levels, made from the sign-off command's parasitics of each level
  at that corner (``build/signoff/LEVEL/parasitics/CORNER.spef``),
- the top's SDC for the mode (``qai_top.func.sdc`` or ``qai_top.shift.sdc``), with clocks
  propagated. The SPEF is read before the SDC, whose port budgets need the clock arrival, and again
  after it, because the port loads that the SDC sets are timed wrongly until then.

.. list-table::
   :header-rows: 1

   * - Session
     - Check
     - Report
   * - ``SS_func``, ``SS_shift``
     - setup at SS
     - ``build/targets/flat/SS_MODE.rpt``
   * - ``FF_func``, ``FF_shift``
     - hold at FF
     - ``build/targets/flat/FF_MODE.rpt``

We take the sign-off command's parasitics rather than the flow's. They are extracted from the same
layout and with the same via resistance as the slack of each level's own sign-off run, so the flat
figures can be set beside those. The top's file is extracted from the renamed database, whose names
match ``6_eco.v``. The flow's ``6_final.spef`` of the top still gives each trunk buffer the name of
the net it drives, and the timer then reads that net's nodes as pins of the buffer. There is one
file for each corner, so a session never loads the other corner's parasitics. ASAP7 has a single RC set,
so sign-off's files for SS, FF and TT are the same.

Joining the levels
~~~~~~~~~~~~~~~~~~

Each level's SPEF stops at the slice pins. Read with ``read_spef -path``, the slice's port nets and
the top's nets become separate networks on either side of a pin, and the timer joins none across
the hierarchy. A driver then sees only the loads on its own side. ``flat_timing.py`` therefore writes
one SPEF for the session (``build/targets/flat/CORNER_MODE.spef``, deleted when the session ends):

- every slice net is copied once for each instance, under the instance's path,
- every top net that reaches a slice pin is merged with the port net behind that pin, and the
  former pin becomes an internal node,
- a merged net takes the name of its top net, even where a slice cell drives it, because the timer
  looks up a driver's parasitics on the highest net that the driver reaches.

The report holds the files read, the slice instances, the annotation counts with every driver that
is not fully annotated by name, the ten worst paths of every path group (slack, start, end), WNS and
TNS, and the clock arrival at the port registers of each slice. A session fails on:

- a missing or empty input file, or a SPEF older than the netlist of its level, since it may then
  belong to another layout,
- SPEF files that cannot be merged (other units or delimiters, a node that is neither a port nor on
  a net, a line that is not parsed),
- any warning of the timer about the merged SPEF, which marks a name that the netlists lack,
- any instance that is not linked, and a count of slice instances other than eight,
- more than 10 drivers that have a load and are unannotated or partly annotated,
- a negative WNS, a top register without a rising clock arrival, and a missing report section.

A driver whose fanout ends on its own cell is reported as ``no load`` and not counted. It has no wire
to extract and starts no timed path. On the final layouts these are 245 ``rebuffer`` cells of the top
that drive nothing, the unused ``CON`` outputs of adder cells (20 in the top, 36 in each slice) and
30 spare output bits of each slice's ``u_plane_store.u_ram_high`` register file.

The port registers of a slice are the registers that its data pins reach through logic alone, with
``clk`` and ``scan_en`` left out. For each slice the session reports how far the arrival of the clock at
them lies from the mean arrival at the top's own registers. This is the latency difference that the
top's sign-off run cannot see, because its skew figures count the top's registers only.

Target check
------------

``scripts/check_targets.py`` prints one line for each target and then ``PASS`` or ``FAIL``, and exits
with 1 on any failure. A missing input, an unparsed report or a report without the expected lines is a
failure of the target that needs it. It calls the project's other scripts where they already measure
a figure, and reads the rest from the reports.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Taken from
   * - ``slvt/LEVEL``
     - no SLVT cell
     - final netlist of each level, counted by ``scripts/vt_share.py``
   * - ``rvt/LEVEL``
     - RVT at least 30% of the standard cells
     - as above
   * - ``utilization/qai_slice``
     - 52% within 1 point at the floorplan
     - ``scripts/check_floorplan.py`` on the slice's floorplan report
   * - ``channels/qai_top``
     - at most 12 um between slices of a column
     - ``scripts/check_floorplan.py`` on the top's layout report
   * - ``passthrough/qai_top``
     - exactly two register stages on ``clk`` for every bit of ``tex_in`` to ``tex_out``, order and
       polarity kept
     - ``scripts/check_passthrough.py`` on the top's final netlist
   * - ``ir/LEVEL``
     - the level's share of the static drop (``ir_drop_pct`` in its limits file, slice 1.0%, top
       2.0%)
     - ``ir_drop_pct`` of the level's sign-off report, whose ``ir`` check must have run
   * - ``ir/shares``, ``ir/sum``
     - the shares and the two measured drops each add to at most 3%
     - as above
   * - ``port_clock/LEVEL/CORNER``
     - port registers within 30 ps of the mean clock arrival
     - the flow's clock report of each level after routing (``6_final_clock.rpt``)
   * - ``port_clock/flat/CORNER/MODE``
     - each slice's port registers within 30 ps of the mean arrival at the top's registers
     - the flat timing reports

The IR drop of a level is the sign-off command's own figure. What it does not judge is whether the
two levels together stay within the 3% of the specification, since their drops add. The levels'
limits files give the shares, and a run of either level that did not reach its ``ir`` check fails here.

``tests/test_targets.py`` runs the check on a small good set of inputs in
``tests/cases/targets_good`` and on one bad input for each target (``tests/cases/targets_*``), with
no tool needed.

Runs
----

The first sessions ran on the flow's SPEF of each level, with the slice's file read once for each
instance by ``read_spef -path``. A stand-in for the top without its SPEF left about 43,700 drivers
unannotated. On the routed top (``6_final.v`` and ``6_final.spef``) 793 drivers were still
unannotated and 3,058 partly annotated, and the timer dropped 5,759 lines of the top's SPEF:

.. code-block:: text

   Warning 1652: 6_final.spef line 3376741, pin clk_tap_gates_2:85 not found.
   problem 3851 unannotated drivers, at most 10

There were three causes:

- The timer keeps the two sides of a slice pin apart. Every net that crosses a slice edge was
  therefore partly annotated, 3,058 nets in all: each driver saw only the wire on its own side.
- The 26 trunk buffers of the top carry the names of the nets they drive. The timer reads a node
  such as ``clk_tap_gates_2:85`` as a pin of the buffer, so the top's clock trunk lost its wires and
  the clock reached the top's registers about 150 ps early at SS.
- 793 drivers have no load at all. They are still listed, but no longer counted.

The sessions now read the sign-off command's parasitics with the ECO netlist, in one merged SPEF
(see `Joining the levels`_). The top of this run is the database of ``top-signoff-1``, whose
sign-off layout is the same as ``6_eco.def``. The slice is ``pd3-slice-route-4``, with the parasitics
of its latest sign-off run, whose layout matches ``6_final.def``.

.. list-table:: ``make flat-timing``, ``func``, before and after the merge
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - unannotated, partly annotated drivers
     - 793, 3,058
     - 0, 0 (793 without a load)
   * - setup at SS, WNS and TNS
     - +40.8 ps, 0
     - +42.8 ps, 0
   * - hold at FF, WNS and TNS
     - +8.8 ps, 0
     - -14.7 ps, -1,674.7 ps
   * - mean clock arrival at the top's 6,151 ``clk`` registers, SS and FF
     - 379.7 ps, 201.5 ps
     - 527.4 ps, 304.9 ps
   * - slice port registers, farthest from that mean, SS and FF
     - 26.0 ps, 14.2 ps
     - 62.4 ps, 41.7 ps (``u_slice6``)

The mean arrival at SS now agrees with the flow's clock report of the routed top (523.2 ps).

.. list-table:: ``make flat-timing`` on the signed-off layouts (run flat-2: top of ``pd4-top-route-10``, sign-off parasitics of top-signoff-2 and slice-signoff-4)
   :header-rows: 1

   * - Session
     - WNS, TNS (ps)
     - Worst path
     - Result
   * - ``SS_func``
     - +55.7, 0
     - ``u_sliceK/u_plane_eval.term_c_3[1]`` to ``u_sliceK/u_plane_eval.total_4[47]``, inside
       every slice
     - pass
   * - ``FF_func``
     - -13.5, -1,105.4
     - ``tex_in[264]`` to ``u_tex_north.stage_q[264]``
     - fail, hold on ``tex_in`` only
   * - ``SS_shift``
     - +349.3, 0
     - ``u_ring.access_addr[4]`` to ``u_regs.access_rdata[17]``
     - fail, 2,328 top registers without a rising clock
   * - ``FF_shift``
     - -2.7, -45.1
     - ``tex_in[264]`` to ``u_tex_north.stage_q[264]``
     - fail, hold and the same 2,328 registers

The worst setup path at SS is inside the slices, at the slice's own sign-off figure, so the paths
across the slice edges have more slack than that. Every loaded driver is annotated in all four
sessions. Each session took 12 to 14 minutes with two threads, of which about one minute goes to
merging the SPEF files and 2 GB of memory to the timer.

Two results are open:

- Hold at FF fails on the texture inputs alone (``tex_in`` to ``u_tex_north.stage_q``), down to
  -13.5 ps, where the top's sign-off run has +10.1 ps. In the flat session ``at_mean_arrival`` takes
  the mean over every register, the slices' included, and picks a slice register as the reference
  pin. The input budgets then start earlier than in the top's sign-off run, which counts the top's
  registers only, and ``u_tex_north`` sits at the far end of the north trunk. Which mean the budgets
  should follow in a flat view is a question for the constraints.
- The slices' port registers are clocked 41 to 65 ps earlier at SS than the top's own registers (23 to
  44 ps at FF), more than the 30 ps of ``port_clock/flat``. The middle rows (``u_slice1``, ``u_slice2``,
  ``u_slice5``, ``u_slice6``) are about 20 ps earlier than the outer ones. The top's tree balances the
  slice clock pins with the insertion delay of the slice's timing view. That the view's insertion
  delay is longer than the slices' trees in the flat view is the likely cause, but it has not been
  checked.

In ``shift`` the timer finds a rising clock arrival at only 3,823 of the top's 6,151 ``clk``
registers. The 2,328 others sit behind clock gates whose SE pin the mode holds at 1, and this timer
passes no rising edge through such a gate, so those registers are untimed in both shift sessions.

``make check-targets`` on the final netlists of both levels, the layout reports of ``pd2-slice-real-1``
and ``pd2-top-real-6``, the whole sign-off runs slice-signoff-4 and top-signoff-3, the flow's clock
reports after routing and the flat reports of flat-2 gave 17 targets met and 4 failed:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Result
   * - SLVT cells
     - 0 in the slice (31,255 cells), 0 in the top (39,775)
     - pass
   * - RVT share
     - slice 95.0%, top 97.8%
     - pass
   * - starting utilization of the slice
     - 51.86%
     - pass
   * - channels
     - 10.48 to 10.55 um
     - pass
   * - texture pass-through
     - 512 bits, two stages each
     - pass
   * - IR drop
     - slice 0.48%, top 1.42%, together 1.90% against 3%
     - pass
   * - port registers, each level
     - slice 8.4 ps at SS and 5.0 ps at FF, top 18.4 ps and 11.0 ps (``clk``), 1.3 ps and 1.5 ps
       (``ring_clk``)
     - pass
   * - port registers, flat
     - ``u_slice5`` 65.2 ps from the top's mean at SS and 43.5 ps at FF in ``func`` (71.0 ps and
       43.9 ps in the incomplete shift sessions)
     - fail, all four sessions

Both final netlists are written without taps and fillers.

The checks were each seen to fail once on a bad input. A session given a slice SPEF that does not
exist stopped at the parasitics with ``missing or empty file``. A session given a slice netlist
without the ``qai_slice`` module stopped at the link check with all eight slice instances unlinked.
A session given the top's SPEF with every hundredth net removed (432 nets) failed with
``problem 422 unannotated drivers, at most 10``, and the other 10 nets have no load. The merge
itself fails on the bad inputs in ``tests/test_targets.py`` (other units, a node on no net, an
unknown port node, an unparsed line, no slice pin, a SPEF older than its netlist). The target check
failed on the missing ``ir`` figure of the top above.

Flat timing after the clock and hold work
-----------------------------------------

The open results above had one cause. The top balanced each slice clock pin with the slice's
``max_clock_tree_path``, the late arrival at its latest register with its own port driver, which
counted every slice about 45 ps late. The top now balances with the slice's mean insertion at its
port registers, measured at each corner in the views session, and balances the routed tree again
in small steps (run record *Clock between the levels and hold buffering*). The shift sessions
leave ``scan_en`` free at the clock gates, as the layout does, so every register is timed.

.. list-table:: ``make flat-timing`` on pd5-top-6 and pd5-slice-5 (run flat-6, sign-off parasitics of top-signoff-4 and slice-signoff-5)
   :header-rows: 1

   * - Session
     - WNS (ps)
     - Worst path
     - Slices' port registers from the top's mean
     - Result
   * - ``SS_func``
     - +92.0
     - inside every slice, at the slice's own figure
     - at most 12.2 ps
     - pass
   * - ``FF_func``
     - +3.2
     - ``tex_in[142]`` to ``u_tex_north.stage_q[142]``
     - at most 12.9 ps
     - pass
   * - ``SS_shift``
     - +328.2
     - ``u_ring.access_addr[5]`` to ``u_regs.access_rdata[18]``
     - at most 12.2 ps
     - pass, every register clocked
   * - ``FF_shift``
     - +3.2
     - ``tex_in[142]`` to ``u_tex_north.stage_q[142]``
     - at most 12.9 ps
     - pass, every register clocked

``make check-targets`` on the same layouts met all 21 targets.

Not checked
-----------

- Timing through the register files rests on their typical-only Liberty, so flat figures through them
  are estimates.
- Flat timing covers setup at SS and hold at FF only. Hold at SS, setup at FF and the typical corner
  are left to each level's sign-off run.
- The shift sessions leave ``scan_en`` free and take no path from it, so its change between shift
  and capture is bounded only by the layout's constraints.
- The age check only compares file dates. A sign-off run on an older layout that ends after the
  flow has written a new netlist is not caught, unless names differ.
- The channel widths come from the top's placement report (``build/pd2/qai_top/place.rpt``), because
  the routed top writes no such report. The slices are placed by the same script in both.
