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
clock arrival mixes the slow and fast corners. ``scripts/flat_timing.py`` starts the session, reads its
report back and prints the summary. Each session reads:

- the RVT and LVT Liberty of the corner from the platform copy without SLVT, and the register files'
  typical Liberty with a derate of 10% early and late on those cells,
- the top's final netlist and the slice's final netlist, linked so that every ``qai_slice`` instance
  is the slice netlist. The slice's own Liberty view is never read,
- the top's SPEF, and the slice's SPEF of the corner once for each instance (``read_spef -path
  u_sliceK``),
- the top's SDC for the mode (``qai_top.func.sdc`` or ``qai_top.shift.sdc``), with clocks
  propagated. The top's SPEF is read again after the SDC, because the port loads that the SDC sets are
  timed wrongly until then.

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

The report holds the files read, the slice instances, the count of unannotated drivers, the ten worst
paths of every path group (slack, start, end), WNS and TNS, and the clock arrival at the port registers
of each slice. A session fails on a missing or empty input file, on any instance that is not linked
(taps and fillers aside, which have no timing view), on a count of slice instances other than eight,
on more than 10 unannotated or partly annotated drivers, on a negative WNS and on a missing report
section.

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

The scripts were first run before the top was routed, on a stand-in for the top's netlist written by
the router from the top's global-route database (``build/pd4``, with its clock tree), without a top
SPEF. The slice was the routed slice of ``pd3-slice-route-4`` with its views
(``build/pd3/qai_slice/views``). Every session of that run failed, as it must, on about 43,700
unannotated drivers, so its figures are estimates. Without the top's wires the clock arrives at the
top's registers some 230 ps earlier at SS than in the flow's own report, so the latency figures of
that run mean nothing.

.. list-table:: ``make flat-timing`` on the stand-in, no top SPEF
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ``SS_func``
     - +37.5
     - 0
     - ``attr1_ready`` to ``u_port1.attr_slice``
   * - ``SS_shift``
     - +169.8
     - 0
     - ``rst_n`` to the reset synchronizer
   * - ``FF_func``
     - -25.6
     - -503.5
     - ``u_reset_tree.slice_q[4]`` to the SI pin of ``u_bcast.row_data_q[133]``
   * - ``FF_shift``
     - -25.6
     - -415.7
     - as ``FF_func``

Inside the slices the worst setup path at SS was ``u_plane_eval.term_c_3[1]`` to
``u_plane_eval.total_4[47]`` at +51.0 ps in every copy, against +55.7 ps for the slice alone in its
sign-off run. The hold misses lie on scan paths of the top, whose wires were not annotated.

In ``shift`` the timer found a rising clock arrival at only 3,823 of the top's 6,151 ``clk``
registers. The 2,328 others sit behind clock gates whose SE pin the mode holds at 1, and this timer
passes no rising edge through such a gate, so those registers are untimed in both shift sessions.
The sessions now fail on any top register without a rising arrival.

The top's final netlist and SPEF (``build/pd4``, routed) arrived in time for the two functional
sessions, ``make flat-timing-SS_func flat-timing-FF_func``. Both failed the annotation check and are
not a sign-off of the flat timing:

.. code-block:: text

   SS func setup: WNS 40.8 ps, TNS 0.0 ps
         40.8  u_tracker.head_q$_DFF_P_/QN -> u_tracker.slot_count_q[167]$_DFF_P_/D
         51.0  u_slice0/u_plane_eval.term_c_3[1]$_DFF_P_/QN -> u_slice0/u_plane_eval.total_4[47]$_DFF_P_/D
   FF func hold: WNS 8.8 ps, TNS 0.0 ps
          8.8  tex_in[114] -> u_tex_north.stage_q[114]$_DFF_P_/D
   problem 3851 unannotated drivers, at most 10

.. list-table:: ``make flat-timing`` on the final netlists and SPEF, ``func``
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - WNS, TNS
     - +40.8 ps, 0 (setup)
     - +8.8 ps, 0 (hold)
   * - unannotated, partly annotated drivers
     - 793, 3,058
     - 793, 3,058
   * - mean clock arrival at the top's 6,151 ``clk`` registers
     - 379.7 ps
     - 201.5 ps
   * - slice port registers, farthest from that mean
     - 26.0 ps (``u_slice0``, ``u_slice3``, ``u_slice4``, ``u_slice7``)
     - 14.2 ps

Of the drivers that were not fully annotated, 3,816 lie in the slices, about 477 a copy, which is
close to the number of nets that cross a slice's edge. Each SPEF holds only its own side of such a
net. The flow's clock report of the routed top puts the mean arrival at the top's registers at
523.2 ps at SS, 143 ps later than this session, which points to unannotated nets on the top's clock
tree. Until both are explained, the flat figures above are estimates and the sessions rightly fail.
The shift sessions were not run on the final top.

``make check-targets`` on the final netlists of both levels, the layout reports of ``pd2-slice-real-1``
and ``pd2-top-real-6``, the slice's sign-off run of ``pd3-slice-route-4`` (``build/pd3/so_full``) and the
flow's clock reports after routing gave:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Result
   * - SLVT cells
     - 0 in the slice (31,255 cells), 0 in the top (40,810)
     - pass
   * - RVT share
     - slice 95.0%, top 96.1%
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
     - slice 0.48%, top not measured
     - fail, no sign-off run of the top with its ``ir`` check
   * - port registers, each level
     - slice 8.4 ps at SS and 5.0 ps at FF, top 20.4 ps and 10.7 ps (``clk``), 1.6 ps (``ring_clk``)
     - pass
   * - port registers, flat
     - 26.0 ps at SS and 14.2 ps at FF, from sessions that failed their annotation check
     - fail, incomplete session

Both final netlists are written without taps and fillers.

The checks were each seen to fail once on a bad input. A session given a slice SPEF that does not
exist stopped at the parasitics with ``missing or empty file``. A session given a slice netlist
without the ``qai_slice`` module stopped at the link check with all eight slice instances unlinked.
The target check failed on the missing ``ir`` figure of the top above.

Not checked
-----------

- Timing through the register files rests on their typical-only Liberty, so flat figures through them
  are estimates.
- Flat timing covers setup at SS and hold at FF only. Hold at SS, setup at FF and the typical corner
  are left to each level's sign-off run.
- In ``shift`` the registers behind clock gates get no rising clock in this timer, so the shift
  sessions fail and the flat shift timing of those registers is not known. Each level's sign-off run
  times them on its own.
- The sum of the IR drops waits for a sign-off run of the top that reaches its ``ir`` check.
- The channel widths come from the top's placement report (``build/pd2/qai_top/place.rpt``), because
  the routed top writes no such report. The slices are placed by the same script in both.
