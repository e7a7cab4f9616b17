Verification
============

The top-level testbench ``qai_tb`` drives ``qai_top`` only through its ports and checks every beat,
register and ring word against the interface specification and the reference model. It was written
from the specification, without the RTL's internals, and runs in the simulator as an ordinary
SystemVerilog program, with no DPI and no file output.

Structure
---------

The bench has one clocked process for the core domain, one for the ring and a test sequence that acts
between clock edges.

- ``clk`` takes its period from ``+period_ns`` and ``ring_clk`` runs at 10.03 ns, so the phases of the
  two clocks drift through each other over a run.
- The quad and plane senders walk the vector file in order and keep both sender rules: a quad waits
  until every record of its triangle was accepted, and a record for slot s waits until the last quad of
  the previous triangle in slot s was accepted. Their valid outputs and the four ``attrK_ready`` inputs
  are gated with ``rst_n``, so the senders and receivers are reset with the block. A vector file can
  also limit how far the plane sender runs ahead of the quads, which the sustained runs set to one
  triangle.
- The receivers rebuild each slice's burst on its own, keyed by port and ``attrK_slice``.
- The ring process injects requests and, with background traffic on, random words for other nodes and
  with opcodes 010 and 011. Every outgoing slot is checked against the slot that entered one cycle
  earlier.
- ``tex_in`` gets a new random word every cycle and ``tex_out`` must equal it two cycles later.

Vectors
-------

``tb/gen_cases.py`` writes the vector files in ``tests/cases`` from the reference model (``qai_model``
and ``qai_arith``). Whether a fragment folds into a waiting quad depends on timing, so the files do not
hold bursts. For each test they hold the plane records with their triangle, the quads with their
triangle, a gap and a barrier flag, and for every quad the model's values of all four pixels for every
pass, computed with the planes of that quad's triangle. A helper pixel uses the slot of the lowest
covered pixel, which always belongs to a triangle with a fragment at that position, so the table of
that fragment gives its values. The generator is rerun whenever the model or the reciprocal table
changes.

Checks
------

Beat 0 of a burst must match the oldest fragments outstanding at its position:

- its coverage is the union of the first k fragments outstanding there (k of 1 or more), which are
  disjoint and carry the descriptor's tag and n, so pixels at one position leave in arrival order
- each covered pixel names the slot of the fragment that covered it, and each helper pixel the slot of
  the lowest covered pixel
- the burst leaves on the port and ``attrK_slice`` of the slice that the active tile size gives
  (either size while a change is pending)
- w of each pixel equals the model's value for the fragment whose slot it names.

Beat k must carry the model's attribute k for each pixel, and ddx and ddy must equal the bench's own
fp32 subtraction of those expected values. ``attrK_last`` must be 1 on beat n and only there. A
fragment leaves the outstanding list when its burst starts, so a fragment retired twice or never shows
as a mismatch or as a drain time-out.

The bench's subtraction rounds the exact double difference once to fp32 (a double holds more than
2p + 2 bits, so the double rounding is innocuous) and handles the flush, infinities and the canonical
NaN itself. Every run first compares it with the model's subtraction on 4,000 vectors
(``tests/cases/fsub.hex``), including every pair of 15 special operands.

Assertions at the ports:

- ``quad_ready`` and ``plane_ready`` are low after ``rst_n`` has been low for eight cycles, and for the
  first five cycles after it rises, before the slices can report reset done. Every ``attrK_valid``,
  ``attrK_last`` and ``attrK_slice`` is low in reset.
- ``ring_out_valid`` is low after ``ring_rst_n`` has been low for four ``ring_clk`` cycles and for the
  first three after it rises.
- A beat held by back-pressure stays on the port unchanged until it is taken.
- No beat names a slot whose records 0 to n were not accepted since the last core reset.
- The bench's count of outstanding covered pixels per slot, raised at quad acceptance and lowered at
  burst retirement, never goes below zero.
- A quad presented together with its record after a reset is never accepted before the record.
- Ring responses carry node 12 and the address of their request. Busy answers only while an access is
  open, and error only for refused accesses or while the core is not ready.

A watchdog stops a run after 6,000 cycles without any transfer while work is outstanding, and every
phase has a drain time-out.

Runs
----

The bench has twelve runs, listed in the design description, which together take about 13 s in the
simulator. Every run first checks the bench's subtraction against the model. The figures are beats per
thousand ``clk`` cycles over all four ports, measured between 10% and 90% of the run's beats.

.. list-table::
   :header-rows: 1
   :widths: 16 50 10 24

   * - Run
     - What it covers
     - Review item
     - Result
   * - ``test=workload``
     - n = 3, 500 triangles of eight quads, each quad of a triangle in its own tile of one row so that
       a triangle reaches all eight slices, plane records one triangle ahead of the quads, ports
       always ready. Gives the power activity (``measure_start_ns`` to ``measure_end_ns``).
     - R1
     - pass, 2,000
   * - ``test=sustain_n7``
     - as the workload with n = 7
     - R1
     - pass, 2,000
   * - ``test=sustain_n0``
     - as the workload with n = 0
     - R8
     - pass, 889
   * - ``test=clustered``
     - n = 3, each triangle a block of 4 x 2 quads inside one tile, so that a triangle feeds one slice
     - R1
     - pass, 1,336
   * - ``test=sender_ahead``
     - the workload's vectors with the plane sender as far ahead as the sender rules allow
     - R1
     - pass, 479
   * - ``test=folds``
     - adjacent fragments into an idle slice after the first has issued, disjoint fragments behind a
       busy slice (three fragments into one quad, a helper slot taken from a later fragment), overlap,
       other tag and other n, then clustered draws. FOLDS and STALLS are read over the ring.
     - R7
     - pass. Idle slice 0 stall cycles, 12 folds, 595 stall cycles
   * - ``test=one_slice``
     - all quads in the tiles of ``u_slice0``, then of ``u_slice5``
     - R2
     - pass
   * - ``test=slot_reuse``
     - 40 triangles with n = 7 over 16 slots in one slice, records for a slot in use held by the block
     -
     - pass, 1,057 held cycles
   * - ``test=backpressure``
     - random ``attrK_ready`` (30% to 90%) with holds of 120 to 400 cycles, n of 0 to 7, special
       operands, zero coverage, folds and stalls
     - R1
     - pass
   * - ``test=resets``
     - three core resets of 8 cycles or more in mid-traffic (one between beats 1 and 2 of a burst, one
       with a ring read in progress), each followed by a plane record, its quad and a ring read in the
       first cycle after the reset, then a ring reset during a write and a ring read in the first
       cycle after it
     - R3, R4, R5, R6
     - fail, pending
   * - ``test=short_reset``
     - core resets of 3, 4 and 5 cycles (the specification's minimum and above), each followed by a
       plane record, a quad and a ring read in the first cycle
     - R3, R4
     - fail, pending
   * - ``test=registers``
     - ID, reset values, every refused access, busy, tile size 16 to 32 while busy and 32 to 8 when
       idle, counters against the bench's own counts, COUNTER_CLEAR, ring words passed through
     -
     - pass

Every run gives the same result and figure in the four-state simulator, and at ``clk`` periods of 1.0,
2.0 and 3.3 ns. R9 is a synthesis figure and has no run here.

Two runs fail and stand in ``tb/pending``:

- ``test=resets``: a ring read presented at the first ``ring_clk`` edge after ``ring_rst_n`` rises
  gets no response, and the node passes nothing on for two cycles. The specification (Ring reset)
  promises a busy or a normal response. The node is still held in reset by its synchronizer in those
  cycles, so either the node or the specification must change.
- ``test=short_reset``: with ``rst_n`` low for 3.1 cycles, ``quad_ready`` and ``plane_ready`` are still
  high in the first two cycles after it rises and ``attr3_valid`` presents a beat of the old burst.
  The record and the quad taken then are lost in the late internal reset, the stale beat reaches the
  reset receiver, and the run hangs. The outputs fall only within seven cycles of the falling edge, so
  the minimum reset width of three cycles cannot keep the links closed. A width of eight cycles or
  more passes (``test=resets``).

The sustained figures depend on the traffic. The workload spreads every triangle over all eight
slices and reaches the peak. A triangle that stays in one tile loads one slice at a time, and 16 slots
are too few to keep all eight busy, which gives 1,336. A plane sender that runs ahead gets a record
accepted for a slot whose previous triangle is still in flight, and every younger quad then waits
behind it, which gives 479. At n = 0 each record between quads costs about one cycle of the quad link,
which gives 889 instead of 1,000.

Check of the checker
--------------------

We corrupted one bit of one expected value in a copy of ``workload.hex`` (quad 100, attribute 2,
pixel 1) and one model result in a copy of ``fsub.hex``, and ran ``test=workload`` on the copies. The
run ended with BENCH FAIL and these lines::

    BENCH FAIL: cycle 0: bench subtract 80b4f928 - 8095089e = 80000000, model 80000001
    BENCH FAIL: cycle 360: quad (3366, 2557) pixel 1 attribute 2: 45bcfc4e, expected 45bcfc4f
    BENCH FAIL: cycle 360: quad (3366, 2557) attribute 2: ddx 00000000 ddy 00000000, expected 3a000000 00000000

The two failing runs above were also seen to fail on the RTL for the stated reasons.

Not covered
-----------

- ``shift`` mode: ``scan_en`` is held low, and the scan chains are not simulated here.
- Input quads that name more than one slot. The vectors give every input quad one triangle, so quads
  with several slots arise only from folds.
- Counter wrap at 32 bits and counter lag during traffic. Counters are compared only when idle.
- The plane broadcast latency against the shortest quad path is an internal property. The bench sees
  it only through the values of a quad presented with its record, which pass.
- Timing of the crossings. The simulation has no metastability, so the ring crossing is checked for
  function only.
- The response latency of the ring node (five edges at the earliest) is printed nowhere and not
  asserted.
- Gate-level runs, coverage and mutants are left to the sign-off command.
