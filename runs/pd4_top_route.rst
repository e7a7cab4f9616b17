Clock tree and routing of the top
=================================

Runs ``pd4-top-cts-1`` to ``pd4-top-route-6`` placed the top again on the views of the routed
slice of ``pd3-slice-route-4`` (abstract, Liberty at SS and FF, GDS) and took it through its clock
trunk, the trees, global and detailed routing, the final report and the GDS, with 4 threads up to
``pd4-top-grt-11`` and 6 after. Timing is at SS and FF together from the tree on, each corner with
the slice's own view, and extracted after routing. Figures through the slices rest on their
Liberty views, and those through the slices' register files on a typical-only view, so they are
estimates.

Trunk and the slices' insertion
-------------------------------

The first trunk (``pd4-top-cts-1``) ran two stages along the middle channel and two more to each
slice row, with nothing balanced. Each stage of BUFx16f took 45 to 55 ps at SS, and the slices'
clock pins came at 229 to 254 ps. A slice clocks its registers about 270 ps after its pin, so
they lay about 100 ps behind the spine registers (347 to 367 ps), and hold repair ran into its
limit:

.. code-block:: text

   slow  clk      tap_row1         248  mean  346.3  min  345.4  max  347.9 ps
   slow  clk      u_slice1/clk  229.3 ps
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7301 buffers

The gated registers of the port FIFOs were also 100 ps behind the other south band registers,
because their gates hung on the leaves of the south tree. The gates got a tap of their own, one
stage shorter, the slices one stage from the centre, and ``flow/qai_top/balance.tcl`` pads every
group of registers (a tap tree, a clock gate, a slice row with the insertion of its Liberty
view) to within 12 ps of the latest. Padding towards a moving target (the latest group after
each round) ran away by 20 ps a round in ``pd4-top-cts-3``, so the target is now the latest group
before the first round. With 40% more buffers allowed, hold repair then closed (9,051 buffers).

Crosstalk buffers
-----------------

At global route in ``pd4-top-grt-4`` the router's own repair buffered nets over the slices
against crosstalk, which no limit asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 11446 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 13823 buffers in 13002 nets.

``tools/hooks/top_repair.tcl`` turns those cures off from the tree step on. The same step then
inserted 39 buffers.

Balance on routed wires
-----------------------

``pd4-top-route-1`` was balanced on a first global route, where the band branches came out later
than the row taps. Extracted, they were about 30 ps earlier, and the port registers missed the
30 ps bound at SS:

.. code-block:: text

   slow  clk      port registers 2233  min  471.2  max  533.3  farthest from the mean  35.2 ps
   slow  clk      tap_south        576  mean  492.7 ...    tap_row2  360  mean  531.6

``flow/qai_top/post_route.tcl`` now measures the groups again on the extracted routes and pads
the early ones in the route step (14 buffers). The port registers then lay within 20.4 ps of the
mean at SS and 10.7 ps at FF.

Global route overflow
---------------------

Every run left one or two tracks of overflow at the south-east corner of ``u_slice3``, where the
spine's signals turn into the south band. M3 at 0.2 in place of the platform's 0.25 cleared the
first route, and a full global route after repair (the incremental ones after repair brought the
track back) ends every run with none. One net of a repair chain crosses ``u_slice3`` on M7. An M7
blockage over the slices (``pd4-top-route-3``) removed it but left nine tracks of overflow, an inset
blockage with M3 at 0.15 (``-4`` and ``-5``) none but a scan input 35 to 43 ps late, so
``pd4-top-route-6`` goes back to the capacity adjustment alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pd4-top-route-1``
     - ``pd4-top-route-6``
   * - setup WNS at SS, clock ``clk``
     - +25.5 ps
     - +16.7 ps
   * - setup WNS at SS, ``rst_n`` bound
     - -9.3 ps
     - -42.9 ps
   * - hold WNS at FF
     - +9.0 ps
     - +11.7 ps
   * - mean insertion at SS, FF
     - 498, 288 ps
     - 523, 301 ps
   * - skew at SS, FF
     - 62.3, 22.6 ps
     - 33.6, 28.0 ps
   * - port registers from the mean at SS, FF
     - 35.2, 13.3 ps
     - 20.4, 10.7 ps
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells (without taps and fillers), hold buffers
     -
     - 40,810, 10,983
   * - design area, utilization
     - 91,883 um2, 70%
     - 91,892 um2, 70%
   * - static IR drop from the bumps (estimate)
     -
     - 1.29% VDD, 0.97% VSS

All figures are the flow's final report on the extracted routes, with ``flow/qai_top/report_clock.tcl``
for the clock. The worst setup paths of ``clk`` in ``pd4-top-route-6`` are the scan inputs of the
slices in func mode (``u_slice4/scan_in[0]`` +16.7 ps) and the slot tracker (+39.8 ps). The worst
hold paths are scan shifts into the texture stages (+11.7 ps at FF).

Sign-off of the clock
---------------------

Sign-off's ``slack`` and ``clocks`` checks on ``pd4-top-route-6`` (``--only slack,clocks``, from a
trial configuration that names the slice's views and the bump sources) passed all timing and
failed one clock item:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 215 s
   FAIL  clocks       15 of 16 items passed, 856 s
         fail port_skew/func/SS/clk: 0.069498 ns (at most 0.0625), u_arb0.out_data[8]$_DFF_P_/CLK at 0.4478, mean 0.3783
   figures: setup_slack_ns=0.052422 hold_slack_ns=0.009165 clock_skew_ns=0.1296 clock_slew_ps=44.4

Sign-off's timer reads the same layout and parasitics quite unlike the flow's. Its mean clock
arrival at SS is 378 ps where the flow reads 523 ps, and the groups that the flow balanced to
within 25 ps spread over 100 ps there. The same extracted file in the flow's timer gives the flow's
figures, so the timers differ, not the parasitics:

.. list-table:: Mean clock arrival by group at SS (ps)
   :header-rows: 1

   * - Timer
     - gates
     - row 3
     - south
     - north
     - row 0
     - row 1
     - row 2
   * - flow
     - 518
     - 511
     - 525
     - 532
     - 513
     - 525
     - 532
   * - sign-off
     - 344
     - 379
     - 388
     - 395
     - 401
     - 434
     - 445

The groups with long chains of balance buffers (rows 1 and 2) come out latest at sign-off, and
the gated FIFO registers earliest. One buffer fewer on each of the two row chains would bring
``u_arb0.out_data[8]`` to about 35 ps from the mean. The balance should be judged by sign-off's
timer, which the flow does not run.

Failed or not checked
---------------------

- Sign-off's port skew at SS is 69.5 ps against 62.5 ps, at one register of 2,232, as above.

- The flow's final report has the ``rst_n`` bound 42.9 ps short. ``set_max_delay
  -ignore_clock_latency`` drops the capture clock's latency but not that of the reference register
  behind the input delay (583 ps at SS in the flow), so the bound leaves about 30 ps for the wire
  and setup. Sign-off's ``slack`` check passed on the same layout (36 of 36 items), where its
  reference register (``u_arb0.out_data[28]``, tap row 3) has 407 ps of latency at SS, against
  about 511 ps for that tap in the flow (see above). Clock figures in the results table are the
  flow's. The constraints should add the mean clock arrival to the bound in any case.
- Clock-pin slew at TT was not measured, since the flow loads SS and FF only. The tree aims at
  60 ps at SS.
- The IR figures are estimates at a flat 20% toggle rate at SS, with the slices at their own
  sign-off power. Sign-off's ``ir`` check was not run.
- No full sign-off of the top was run, only ``slack`` and ``clocks``.
- The top grew from about 16,000 synthesized cells to 40,810, of them 10,983 hold buffers, most on
  the input ports and on scan shifts between tap groups.
