Reset, texture pass-through and scan checks
============================================

Every control register of the core domain takes a synchronous reset from the registered tree, and
a register behind a clock gate gets it because the gate opens while its domain is in reset.
Datapath registers have no reset and start unknown. The texture-return bus has two plain register
stages and no reset. The scan chains exist only in the placed layout. The sign-off command covers
none of these points, so we check them with three short scripts of our own. Their simulator, router
and options are set in ``tools/checks.mk``.

Reset simulation
----------------

``make reset-sim`` runs two testbenches in the simulator's four-state mode, where every register
starts at X. ``tb/reset/qai_slice_reset_tb.sv`` drives one slice, and ``tb/reset/qai_reset_tb.sv``
drives ``qai_top`` with ``clk`` at 800 MHz and ``ring_clk`` at 100 MHz. Both read the design's
registers by hierarchical name (``tb/reset/qai_reset_checks.svh``), so a renamed register stops the
compile rather than passing unseen.

The top testbench runs these steps:

#. ``rst_n`` and ``ring_rst_n`` are held low for eight ring cycles with both clocks running.
   Every control output must then be 0: ``quad_ready``, ``plane_ready``, ``attrK_valid``,
   ``attrK_last``, ``attrK_slice``, ``ring_out_valid`` and ``scan_out``.
#. Both resets are released. From here on no control output may be X at any falling edge of
   ``clk``, and the links must be closed in every cycle after a level-3 reset register is low.
   Once ``quad_ready`` and ``plane_ready`` rise, every control register of the top units and of the
   eight slices must hold its reset value (table below).
#. Plane records for four slots and 64 quads are sent. Quads come in pairs at one position with
   disjoint coverage, the same tag and the same count, so the second of a pair can fold into the
   first, and the quad columns spread the pairs over all eight slices. The receivers take beats on
   two cycles in three.
#. ``rst_n`` alone is asserted for four cycles at a falling edge where a burst is half sent, once a
   set number of beats has been taken (``+reset_after``, run at 4, 24 and 80). The senders and
   receivers drop everything with it.
#. The register check of step 2 is repeated when the links reopen after the reset has reached the
   level-3 registers. Planes and quads are sent again,
   and every beat must belong to a quad sent after the reset, with ``attrK_last`` on the last beat of
   its burst and the burst's position in beat 0. The block must then drain completely.
#. A ring read of ``ID`` is started and ``ring_rst_n`` alone is asserted for four ring cycles while
   it is pending. Once the node is in reset, a read request for node 12 must leave as a busy
   response and a write for node 3 must pass unchanged. The ring node must be idle afterwards, the
   core links must stay open, and a new read must return ``ID`` (after busy responses, if the
   abandoned access is still acknowledged).
#. After a core reset that clears the counters, twelve reads of ``QUADS`` follow, each after
   offset + 3 quads with coverage 0. ``rst_n`` is asserted for eight cycles at offsets of 0, 1, 2, 4,
   6, 8, 12, 16, 20, 24, 28 and 32 ``clk`` cycles after ``u_regs.access_ack`` rises. The response
   leaves on ``ring_out_data`` 33 cycles after the rise, so the offsets cover the whole capture. Each
   response must be a read response carrying exactly the ``access_rdata`` of the rise, which must
   equal the quads sent.

Throughout the run, ``u_regs.access_rdata`` and ``u_regs.access_error`` must be known and unchanged
at every falling edge of ``clk`` while ``access_ack`` is high, because the ring side captures them
some ring cycles after the rise.

The slice testbench does the same for one slice with its synchronous ``rst_n`` and without the
ring, with the reset after 2, 8 and 20 beats. ``beat_last`` of a slice is checked only with ``beat_valid``, because it is loaded from the
datapath and holds X until the first beat.

.. list-table:: Registers checked after each reset
   :header-rows: 1

   * - Unit
     - Registers that must be at their reset value
   * - slice queue and merge window
     - ``valid_q``, ``quad_credit``, ``waiting_q``, ``in_flight_q``, ``issue_row_valid``,
       ``issue_row_entry``, fold and stall pulses, the order list's pointers, count and oldest entry
   * - slice pipeline
     - the sequencer's state, the plane-store write valid, and the valid bits of every stage
       (``u_ctrl.valid`` of each pipelined unit)
   * - slice output stage
     - quad-record and retirement FIFO pointers and counts, both beat valids, release and retire valids
   * - steering and slot tracker
     - skid counts and pointers, sequence counters, credits (4 per slice), stage valids, the 16 slot
       counts, ``tile_active_q`` (1), ``ddy_active_q`` (0)
   * - broadcast, ddy copy, arbiters, port FIFOs
     - stage valids, the three ``ddy_copy_q`` (0), arbiter credits (2) and turn, FIFO entry valids and
       pointers, the beat-0 flags (1), output valids
   * - registers and ring node
     - ``tile_size_code`` (1), ``ddy_up`` (0), counters and event registers, ring state,
       ``access_req``, ``response_waiting``, and both synchronizers known

The simulation shows that no control output or listed register is unknown after a reset from an
unknown state, that a core reset in mid-traffic leaves no stale quad, beat, credit or count behind,
that a ring reset alone leaves the core running, and that a core reset while the ring side captures
read data does not change the data that the ring returns. It does not compare beat values with the
model (the top testbench does), it does not look at registers outside the table, and it runs one
traffic pattern with three reset points.

Texture pass-through
--------------------

``scripts/check_passthrough.py NETLIST`` reads a gate-level netlist of ``qai_top``, flat or
hierarchical, and walks back from every bit of ``tex_out``. Each bit must reach ``tex_in`` of the
same index through exactly two flops and otherwise only buffers and inverters, with an even number
of inversions in total (each QN output counts as one). Both flops must be rising-edge flops
(``DFFH*`` or ``SDFH*``) clocked from ``clk`` through buffers only, a scan flop's ``SE`` must come
from ``scan_en``, and the stage nearer ``tex_in`` must belong to ``u_tex_north`` and the other to
``u_tex_south``. A missing or unreadable netlist, a statement the parser does not know, a net with
two drivers or a pin of unknown direction on the path fails the check.

The check covers the structure of the path, so a swapped bit, a gate, an enable, a third stage or an
odd inversion count fails it. Timing is left to the sign-off command.
``tests/test_passthrough.py`` runs it on ``tests/cases/passthrough_good.v`` (a four-bit top with a
hierarchical north stage, hold buffers and scan flops) and on broken copies of it: a swapped bit, a
third stage, a missing stage, an odd inversion count and a NAND on the path. Every broken copy must
fail.

Scan shift simulation
---------------------

The chains are stitched by location after global placement and ordered again by the clock tree
after it is built. The routed layout's DEF and chain list (one header line per chain with its length,
then the scan flops from ``scan_in`` to ``scan_out``) are checked. ``make scan-sim-slice`` and ``make
scan-sim-top`` then:

#. write the DEF out as a Verilog netlist with the router,
#. check the netlist against the chain list with ``scripts/check_scan_chains.py``: each ``SI`` is
   driven by the previous flop's ``QN`` (or by ``scan_in``) through buffers only, every scan flop is
   on exactly one chain, every ``SE`` comes from ``scan_en``, and the inversion parity equals the
   chain length, because every SDFH stage inverts. At the top, ``scan_in[4k+3:4k]`` must reach
   ``u_slicek`` and its ``scan_out`` must drive ``scan_out[4k+3:4k]``, through buffers and the AND
   gates whose other input comes from ``scan_en``,
#. generate ``qai_scan_tb`` with ``tb/scan/make_scan_bench.py`` and run it in the simulator with the
   kit's cell models and no timing checks, from an unknown state.

The testbench holds ``scan_en`` high, runs ``clk`` and ``ring_clk`` at 100 MHz in phase, and feeds
every chain a walking one (``10000000``) followed by ``0011`` repeated, L + 8 bits for a chain of L
flops. It clocks until the longest chain is flushed and checks every bit that leaves: after edge k,
``scan_out`` must equal bit k - L of the stream, inverted when L is odd. A chain that is one flop
short or long, cut, or inverted once more fails at the walking one. At the top the slice chains are
checked through the eight slice netlists, so chains 0 to 31 use the slice's chain list.

The simulation shows that every chain shifts in ``shift`` mode through the clock gates and reaches
its port with the stated length and polarity. Capture is not simulated, and the timing of the scan
paths is left to the sign-off command. The run uses the routed netlist, with its clock tree and
repair buffers. Flop outputs get a 10 ps delay in the run-time copy of the cell models, because with zero
delays a flop behind more clock buffers than its neighbour would take the neighbour's new value.

Results
-------

The runs below were made on the current RTL, its synthesized top and the placed slice and top
(the DEF written after the scan chains were stitched).

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - reset, slice
     - ``make reset-sim-slice``
     - PASS at all three points. The core reset came with 3, 20 and 8 beats taken, with 6, 0 and 4
       window entries waiting and 4, 5 and 5 in flight. After it, 31 beats and 11 folds each time,
       all framed, and the slice drained.
   * - reset, top
     - ``make reset-sim-top``
     - PASS at all three points. The core reset came with 4, 27 and 81 beats taken and 40, 42 and
       18 bursts open. After it, 124 beats and 10 folds each time, and the block drained. The ring
       reset during a read left the core links open, and the next read returned ``ID``. All twelve
       reads across a core reset returned the count that the core had read.
   * - pass-through, synthesized top
     - ``scripts/check_passthrough.py build/synth/qai_top/qai_top.v``
     - PASS, 512 bits, two flops each, even inversion
   * - pass-through, placed top
     - the same on the netlist written from ``qai_top_place.def`` (after the scan swap)
     - PASS, 512 bits
   * - scan, slice
     - ``make scan-sim-slice``
     - PASS. Four chains of 1,667, 1,667, 1,667 and 1,668 flops hold all 6,669 scan flops. The
       first three invert, the fourth does not.
   * - scan, top
     - ``make scan-sim-top``
     - PASS, 36 chains. The top's own chains hold 2,054, 2,054 and 2,055 flops on ``clk`` and 118 on
       ``ring_clk``, 6,281 in all, and chains 0 to 31 pass through the eight slice netlists.
   * - scan, routed top with the scan gates
     - ``make scan-sim-top`` on the top of ``pd4-top-route-10`` (``6_eco.def`` and its chain list)
       and the routed slice of ``pd3-slice-route-4``
     - PASS, 36 chains. The top's own chains hold 2,050, 2,050 and 2,051 flops on ``clk`` and 118 on
       ``ring_clk``, and chains 0 to 31 pass through the scan gates and the eight slice netlists.

Each check was also run once on a bad input, and each failed. The reset runs used
``CHECKS_RTL_DIR`` to point the testbenches at the broken copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (a scratch copy, not kept)
     - First failing line
   * - ``reset-sim-slice``
     - ``in_flight_q`` of the merge window without its reset
     - ``RESET ERROR 14000 dut.u_window.in_flight_q = xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx, expected 0``
   * - ``reset-sim-top``
     - ``entry_valid`` of the port FIFO without its reset
     - ``RESET ERROR 91000 attr_valid = xxxx, unknown``
   * - ``reset-sim-top``
     - the clock gate wrapper not opened during reset
     - ``RESET ERROR 230000 attr_last = 0011, expected 0`` (after the mid-traffic reset)
   * - ``reset-sim-top``
     - the ring node as it was before it passed words in reset
     - ``RESET ERROR 613000 ring_out_valid = 0, expected 1``
   * - ``reset-sim-top``
     - ``access_rdata`` cleared by the core reset
     - ``RESET ERROR 810000 access_rdata 00000000 access_error 0 with access_ack high, before
       00000003 0``
   * - ``reset-sim-top``
     - bit 4 of ``access_rdata`` forced to its inverse from three cycles after the first rise of
       ``access_ack`` until it falls (a copy of the testbench)
     - ``RESET ERROR 516000 access_rdata 51414911 access_error 0 with access_ack high, before
       51414901 0``
   * - ``scan-sim-slice``
     - ``SI`` of the 700th flop of chain 2 tied low in the netlist of an earlier slice placement
     - ``SCAN ERROR chain 2 edge 1385: scan_out = 1, expected 0``, and the chain check reports
       ``SI of u_plane_store.plane_a[17]$_DFF_P_ comes from 1'b0``
   * - pass-through
     - ``tests/cases/passthrough_{swap,third,missing,parity,gate}.v``
     - each fails in ``tests/test_passthrough.py``

Note that the slice testbench passes with the clock gate wrapper broken in this way, because every
register with a reset in the slice is on the free-running clock. Of the registers in the table, only
``attrK_last`` and ``attrK_slice`` in the port FIFOs depend on the gate opening during reset.
