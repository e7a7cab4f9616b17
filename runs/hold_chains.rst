Hold chains of the release 2.0 top
==================================

Release 2.0's top has 2,678 hold cells, against 2,327 in release-7's base top. The port FIFOs'
captures fell from 971 to 328, but the input ports grew from 435 to 745 and the attribute outputs
from 274 to 945. The release record gave a likely cause (the groups' wider spread at FF) without a
trace. Run ``hold-1`` traced it: ``make hold-slack`` on release-8's build folder lists every hold
chain of the routed top by path class, and reads the worst early slack through the first cell of
each chain in the four flat sessions of ``make flat-timing`` (slices flat, sign-off's parasitics, one
corner a session). The sessions' own worst hold equals release-8's flat timing (+5.9 ps at FF,
``attr0_ready`` to ``u_port0.attr_slice``).

Result
------

.. code-block:: text

   class                  chains  cells   SS_func median  SS_func min   FF_func median  FF_func min
   scan data                  12     18             84.1         45.7             21.7         10.9
   input ports               385    745            116.0         39.0             53.1          5.9
   output ports              676    945            152.6        140.0             82.5         75.6
   other                     760    970            106.8         40.1             33.2         10.0

   chains and their cells with at least this slack in every session
   class                          >= 10 ps         >= 20 ps         >= 40 ps
   scan data                       12 / 18           6 / 10            1 / 3
   input ports                   381 / 741        364 / 716        291 / 554
   output ports                  676 / 945        676 / 945        676 / 945
   other                         758 / 967        734 / 943        274 / 337

.. code-block:: text

   cells by master, and the longest chain
   input ports   BUFx2 42, BUFx4 3, HB1xp67 (L) 5, HB1xp67 265, HB2xp67 51, HB3xp67 211, HB4xp67 168; longest 4
   output ports  HB1xp67 945; longest 2

The shift sessions give the same figures as the func ones. Two chains (``hold72030`` and
``hold72596``) lie on ``scan_en`` branches, which the flat sessions do not time.

Every chain on the attribute outputs keeps at least 75.6 ps of hold slack at FF through its first
cell, and 140 ps at SS. Those chains are one or two HB1xp67 cells, about 13.4 ps each at FF on the
path timed below, so without any of them every output would still keep about 49 ps. None of these
945 cells is needed for hold in sign-off's timing. The input ports' chains are longer (up to four
cells, many of them HB3xp67 and HB4xp67 of about 33 and 41 ps), and their median of 53.1 ps through
the first cell is of the order of such a chain's own delay, so many of them are needed at least in
part. That share was not counted. The growth of the output class is therefore
not a clock spread that its hold cells cover. It is cells that the routed repair put in and that the
final layout does not need.

Cause, as far as it was traced
------------------------------

We timed one output path (``attr2_data[5]``) and one input path (``plane_data[7]``) of release-8's
routed top by hand, outside this run, with the layout tool's timer and with sign-off's timer, both
on sign-off's FF parasitics:

- For the input, both timers agree (30.8 ps of slack with two hold cells). The budget's reference
  register and the capturing register share only the trunk, so 5% OCV over about 300 ps of clock
  path already asks for about 30 ps of hold delay there.
- For the output, the layout tool's timer takes the reference register's late clock arrival
  (321.3 ps) where sign-off takes its early one (278.1 ps), so it reads the path 43 ps tighter.
  Even so it gives 39.4 ps of slack with the path's one hold cell (13.4 ps), so that cell is not
  needed by the layout tool's own timing of the final layout either.

So the repair step saw worse hold than the final layout has, on both port classes, and the step
(``5_2_route``: 551 endpoints, worst -95.1 ps, 2,631 cells inserted) was not traced further. The
clock arrivals of the routed balance before it and the extraction that it reads are the next things
to compare.

Removal on a copy (run hold-2)
------------------------------

``make hold-trim`` takes the chains of the listed classes (here the output ports) out of a copy of
release-8's routed top (``flow/qai_top/hold_trim.tcl``), routes the 676 changed nets again, fills the
gaps, and runs the sign-off command's timing and electrical checks on the result with the top's
configuration. The release's own layout is not touched.

.. code-block:: text

   [INFO FLW-0803] 676 chains, 945 hold cells to remove
   [INFO DRT-0199]   Number of violations = 0.
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.093455 hold_slack_ns=0.006193 timed_endpoints=31190

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-8 top
     - Run hold-2
   * - hold cells (input ports, outputs, other and scan)
     - 2,678 (745, 945, 988)
     - 1,733 (745, 0, 988)
   * - placed cells, less tap and end cells
     - 28,179
     - 27,234
   * - setup slack at SS, hold slack at FF (sign-off)
     - +93.5 ps, +6.2 ps
     - +93.5 ps, +6.2 ps

The worst setup and hold paths are elsewhere, so neither moved. With the output cells gone the top has
fewer hold cells than release-7's base top (2,327).

What was not done
-----------------

- Run hold-2 is a study. The release's layout keeps its 945 output hold cells, and hold-2's layout
  was not taken through flat timing, power, IR, DRC, LVS or the rest of sign-off. Taking the chains
  out belongs in the flow of the next release, as a stage after the routed repair, and it will change
  the top's DEF, GDS and every figure of release 2.0's record.
- The input ports' and other chains were not trimmed. Each chain's own delay must be read from the
  timer first, since many of them are needed at least in part.
- The two paths of the cause, and the 13.4 ps of an HB1xp67 cell, were timed with scratch scripts
  that are not in the repository. The tables above come from ``make hold-slack`` and
  ``make hold-trim``.
