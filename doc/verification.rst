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
triangle, a gap, a barrier flag and a hold flag, and for every quad the model's values of all four
pixels for every pass, computed with the planes of that quad's triangle. The hold flag keeps every
``attrK_ready`` low from the start of the phase until that quad has been accepted. A helper pixel uses the slot of the lowest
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

- ``quad_ready`` and ``plane_ready`` are low from the eighth ``clk`` edge at which ``rst_n`` is low, and
  for the first five cycles after it rises, before the slices can report reset done. Every
  ``attrK_valid``, ``attrK_last`` and ``attrK_slice`` is low from that same edge on.
- The bench models the two-flop synchronizer of ``ring_rst_n``. At every ``ring_clk`` edge from the
  third after the pin falls to the second after it rises, the node is in reset, and the slot that
  entered one cycle earlier must leave unchanged, except that a request for node 12 leaves as a busy
  response with its address. An access in progress when the node enters reset gets no answer.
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

The bench has twelve runs, listed in the design description, which together take 5.0 s in the
sign-off simulator, the sum of the simulator's wall times in mut-top-5 below (``test=folds`` is the
longest at 1.3 s, ``test=one_slice`` takes 0.8 s). The sign-off command allows no more runs, so the
directed tests below run inside existing ones. Every run
first checks the bench's subtraction against the model. The figures are beats per thousand ``clk``
cycles over all four ports, measured between 10% and 90% of the run's beats. The sign-off goal on the
workload's figure is 2,000, the required peak of 1.6 G quad-attributes/s at 800 MHz.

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
     - pass, 1,000
   * - ``test=clustered``
     - n = 3, each triangle a block of 4 x 2 quads inside one tile, so that a triangle feeds one slice
     - R1
     - pass, 1,371
   * - ``test=sender_ahead``
     - the workload's vectors with the plane sender as far ahead as the sender rules allow
     - R1
     - pass, 2,000
   * - ``test=folds``
     - adjacent fragments into an idle slice after the first has issued, disjoint fragments behind
       each busy slice (three fragments into one quad, a helper slot taken from a later fragment),
       overlap, other tag and other n, clustered draws, then sixteen fills of every merge window with
       single-pixel overlaps on waiting entries and twelve with disjoint fragments of another n, then
       two fills of entries 0 to 3 with a disjoint fragment on each reallocated entry. FOLDS and STALLS
       are read over the ring.
     - R7
     - pass. Idle slice 0 stall cycles, 48 folds (every slice folds), 602 and 388 stall cycles, no
       fold in the full windows, 0 stall cycles on the reallocated entries
   * - ``test=one_slice``
     - all quads in the tiles of ``u_slice0``, then of ``u_slice5``, then 64 rounds that leave one
       free entry in full merge windows (below)
     - R2
     - pass
   * - ``test=slot_reuse``
     - 40 triangles with n = 7 over 16 slots in one slice, records for a slot in use held by the block,
       then the plane input buffer test below
     -
     - pass, 1,132 held cycles
   * - ``test=backpressure``
     - random ``attrK_ready`` (30% to 90%) with holds of 120 to 400 cycles, n of 0 to 7, special
       operands, zero coverage, folds and stalls, then eight sets of special planes in every slice, then
       quads of n = 7 that reach each slice a few cycles apart with ``attrK_ready`` at 25% to 40%, and
       four planes in every slice whose sum at pixel 0 is an exact tie that a false jam bit of the A
       term would break, then quads merged from four slots behind held ports, run at 35% (below)
     - R1
     - pass, 384 folds in the merged quads
   * - ``test=resets``
     - three core resets of 8 cycles or more in mid-traffic (one between beats 1 and 2 of a burst, one
       with a ring read in progress), each followed by a plane record, its quad and a ring read in the
       first cycle after the reset, then a ring reset of 6 cycles during a write, with writes at the
       first and second ``ring_clk`` edges after it that must be answered busy and a read at the third
       edge, then three ring resets of 6 cycles with every slot full and a core reset at every offset
       of a ring read (below)
     - R3, R4, R5, R6
     - pass
   * - ``test=short_reset``
     - three core resets of exactly 8 cycles in mid-traffic, each followed by a plane record, a quad and
       a ring read in the first cycle, then a ring reset of exactly 4 cycles with the same writes and
       read as ``test=resets``, and three more with every slot full
     - R3, R4
     - pass
   * - ``test=registers,ddy_register,ddy_pending,ddy_switch,ddy_values,ddy_reset,tile_held_port``
     - ID, reset values, every refused access, busy, tile size 16 to 32 while busy and 32 to 8 when
       idle, counters against the bench's own counts, COUNTER_CLEAR, ring words passed through, then
       the five ddy tests (Convention of ddy) and the tile size change behind a held port
     -
     - pass

Every run gives the same result and figure in the four-state simulator, and in the sign-off simulator
at ``clk`` periods of 1.0, 2.0 and 3.3 ns. R9 is a synthesis figure and has no run here.

The figures above come from the sign-off bench check (``signoff run --only design,bench``) on the RTL
in which a quad waits only for older pending plane records of a slot that it names.

The sustained figures depend on the traffic. The workload spreads every triangle over all eight
slices and reaches the peak of two beats a cycle. A plane sender that runs as far ahead as the sender
rules allow reaches it too, because a record held for a busy slot no longer stops quads of other
slots. At n = 0 every quad is one beat, and the quad link, at one quad a cycle, limits the figure to
1,000. A triangle that stays in one tile loads one slice at a time, and 16 slots are too few to keep
all eight busy, which gives 1,371.

Reset findings
--------------

The first version of ``test=resets`` and ``test=short_reset`` failed on the RTL, and the interface
specification was changed in both places.

- With ``rst_n`` low for 3.1 cycles, then the specification's minimum, ``quad_ready`` and
  ``plane_ready`` were still high in the first two cycles after it rose, and ``attr3_valid``
  presented a beat of the old burst. The senders, reset at the pin, had a record and a quad
  accepted that the late internal reset then dropped, and the stale beat reached the reset receiver.
  The ready and valid outputs fall only within seven cycles of the falling edge.
- A ring read presented at the first ``ring_clk`` edge after ``ring_rst_n`` rose got no response,
  where busy or a normal response was promised. The node is held by its two-flop reset synchronizer
  until the second edge.

The specification now asks for ``rst_n`` low for at least eight ``clk`` cycles and ``ring_rst_n``
low for at least four ``ring_clk`` cycles (Clocks, resets and modes). The ring has no ready, so a word
dropped in reset would be lost, and the node now stays a register stage in reset. It passes words in
transit and answers requests for node 12 busy up to the second ``ring_clk`` edge after the release
(Ring reset).

``test=short_reset`` now applies exactly these minimum widths. Each core reset is sampled low at
exactly eight ``clk`` edges and the ring reset at exactly four ``ring_clk`` edges, which the bench
checks before it releases the pin. At the last low edge the ready, valid, last and slice outputs must
already be low. After each ring reset, two writes of CONTROL reach the node at the first and second
edges after the release and must be answered busy and change nothing, and a read of ID at the third
edge must get busy or its data. Both runs pass.

Directed hazard tests
---------------------

Four directed tests look at moments where a plane record, a ring word, read data or a tile size
change could be taken at the wrong time. The same bench runs on the netlists at sign-off, where
internal names are gone, so these tests see the ports only. The exact check of the core's read data
against ``access_ack`` is made in the reset simulation, which reads ``u_regs`` by name (Reset,
texture pass-through and scan checks). The figures below come from
``signoff run --only bench,coverage``, and ``+test=plane_buffer_hazard`` runs the first test alone.

Plane record behind an old pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``plane_buffer_hazard`` runs at the end of ``test=slot_reuse`` with its own vectors
(``tests/cases/plane_hazard.hex``):

- A quad of slot 5 with one covered pixel and n = 7 goes to ``u_slice0`` while ``attr0_ready`` is
  held low, so the pixel stays in the block.
- Both records of the next triangle in slot 5 are accepted. Together they fill the plane input
  buffer, so ``plane_ready`` stays low until the first of them is released.
- A quad of slot 9 goes to ``u_slice2`` and must leave completely while the records wait.
- The quad of the new triangle in slot 5 goes to the idle ``u_slice1``. It is accepted and must show
  no beat for 300 cycles.
- ``attr0_ready`` is released. ``plane_ready`` must rise only after that, and the scoreboard checks
  the eight beats of the old quad against the old planes and the two beats of the new quad against
  the new ones.

.. list-table:: ``plane_buffer_hazard``
   :header-rows: 1

   * - Event
     - ``clk`` cycle
   * - both new records of slot 5 accepted, old pixel held
     - 3,067
   * - quad of slot 9 retired
     - 3,121
   * - new quad of slot 5 accepted
     - 3,123
   * - ``attr0_ready`` released
     - 3,423
   * - ``plane_ready`` high again
     - 3,444

Ring reset with every slot full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_reset_requests`` runs three times at the end of ``test=resets`` (6 cycles of ``ring_rst_n``)
and of ``test=short_reset`` (4 cycles). The node takes a read of ID at the edge before the pin
falls, so an access is in progress when the reset starts. Every slot from the first edge after the
fall to the third edge after the release is full. The slots take in turn a request for node 12 (a
read of ID or a write of CONTROL with its current value), a word for node 7 and a read response that
names node 12, and the three rounds rotate this order, so every edge sees every kind. Each request
must be answered busy, except that one at the third edge after the release may get its normal
response. The monitor checks every other word, the read in progress must get no answer, and a read
of ID must then return ID.

.. list-table:: Three rounds in each run
   :header-rows: 1

   * - Run
     - Requests
     - Busy
     - Normal response
     - Other words
     - Of these in reset
   * - ``test=resets``
     - 9
     - 8
     - 1
     - 18
     - 12
   * - ``test=short_reset``
     - 7
     - 6
     - 1
     - 14
     - 8

The read at the third edge after each ``ring_reset_in_access`` is kept, and answered with ID in both
runs.

Core reset during a ring read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_reset_during_read`` runs at the end of ``test=resets``. After a read is taken at a
``ring_clk`` edge, ``rst_n`` falls 0 to 47 ``clk`` cycles later, one read for each offset, and stays
low for at least eight cycles. The offsets reach past the response, which leaves about 40 cycles
after the read is taken. The bench cannot see whether the core performed the read before the reset,
so:

- a read of ID must return ID at every offset, which a cleared or mixed ``access_rdata`` breaks,
- for QUADS the bench first sends 5 + offset quads with coverage 0, reads at every third offset, and
  accepts that count, or 0 when the core performed the read after the reset. Once an offset gives
  the count, every later one must too.

ID was exact at all 48 offsets. QUADS returned its count at 13 offsets from 9 cycles on, and 0 at
offsets 0, 3 and 6.

Tile size change behind a held port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_held_port`` holds port 1 (``attr1_ready`` low) with beats of a quad on it and writes CONTROL
to change the tile size from 16 to 32 pixels, which moves the quad's position to a slice on port 0.
STATUS[1] must read 1 while the port is held. A second quad at the same position is then sent, and
its burst must leave after the first quad's. The assertion in ``qai_top`` that the block is never
idle while a port FIFO's busy flag is set covers the same case from inside.

Coverage and mutants
--------------------

We ran the sign-off coverage and mutant checks for the top and for the slice with their default
draws, on the twelve runs, the twelfth with the register, ddy and held-port tests. The top's figures
come from run s10-func (``signoff run signoff/qai_top.toml --only lock,design,bench,coverage,mutants``),
and the slice's from the slice's sign-off run s10-slice (``signoff run signoff/qai_slice.toml
--release``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - lines, ``qai_top``
     - 90%
     - 100% (1,224 of 1,224)
   * - branches, ``qai_top``
     - 90%
     - 99.8% (520 of 521)
   * - lines, ``qai_slice``
     - 90%
     - 100% (771 of 771)
   * - branches, ``qai_slice``
     - 90%
     - 100% (364 of 364)
   * - mutants, ``qai_top``, all modules
     - 26 of 30
     - 30 of 30
   * - mutants, ``qai_top``, control logic
     - 14 of 20
     - 17 of 20
   * - mutants, ``qai_slice``, all modules
     - 26 of 30
     - 27 of 30
   * - mutants, ``qai_slice``, control logic
     - 14 of 20
     - 18 of 20

The one branch not reached is the implicit else of ``if (pop)`` at the output register of
``qai_port_fifo``. Its clock gate opens only for a pop or in reset while ``scan_en`` is low, so in
``func`` mode the block never runs with both low.

The check of ``qai_top`` puts each mutant into one instance. The check of ``qai_slice`` runs the same
top-level bench, so its mutant is in all eight slices.

Earlier survivors
~~~~~~~~~~~~~~~~~

The first mutant run of the top left eight survivors. Three were answered with new tests:

- ``fold`` stuck at 0 in the merge window of ``u_slice0`` turns folds into stalls, which are legal.
  ``test=folds`` now sends disjoint fragments behind every busy slice and requires a fold in each.
- Coverage bit 1 of merge-window entry 18 of ``u_slice7`` stuck at 0 hides an overlap on that pixel.
  ``test=folds`` now fills every window with the ports held, so that the entries are taken in order,
  and then sends single-pixel fragments of the same tag and n onto waiting entries 4 to 31, each pixel
  of each entry once over sixteen fills. A fragment that folds where it must stall shows as a wrong
  slot and a fragment that never leaves. Twelve more fills leave pixel 3 free and send a fragment
  there whose n differs from the entry's in one bit, each bit of each entry once.
- ``~nan_a`` stuck at 0 in the plane evaluation of ``u_slice0`` loses a negative infinite A term.
  ``test=backpressure`` now sends infinities, NaNs and opposite infinities in each term of a plane in
  every slice, with a w of 2\ :sup:`-127` that flushes to zero and a ddx that overflows.

A fourth, the test enable of a clock gate stuck at 0, shows only in ``shift`` mode, and the second run
set it aside. Copies of the RTL under ``build/`` with the coverage bit of entry 5, 18 or 31, or bit 0
of the n of entry 15, stuck at 0 in every slice fail ``test=folds``, and one with the negative
infinity lost fails ``test=backpressure``.

The first runs of the slice caught 24 of 30 over all modules, and two more survivors were answered:

- Bit 2 of the coverage of merge-window entry 3 kept from the entry's previous allocation (mutant 21)
  gives a false overlap, which only adds stalls. ``test=folds`` now fills entries 0 to 3 of every
  window twice with the ports held. In the second fill entry e leaves pixel (e + 3) mod 4 free and then
  gets a fragment of the same tag and n there, which must fold or allocate, so STALLS must stay at 0.
- Bit 0 of the trailing-zero count of A stuck at 0 (mutant 22, at bit 9 of the count chain, so only
  for significands with 11 or more trailing zeros) sets a false jam bit when the lowest set bit of the
  A term lands one place above the jam bit. ``test=backpressure`` now sends planes at x = 0 whose
  pixel 0 sum is an exact tie on that place, because B cancels C down to 2\ :sup:`25` or 2\ :sup:`26`
  window units. Every slice gets four, with either sign of A and with 1 to 9 and 11 to 21 trailing
  zeros. The planes were checked against a scratch copy of the model's evaluation with the count
  changed, which gives another pixel 0 value for all 32 planes (16 with the change only from bit 9).

The rerun of the slice's mutant check caught both, with these lines::

    BENCH FAIL: cycle 49719: disjoint fragments on reallocated entries stalled 316 cycles
    BENCH FAIL: cycle 17111: quad (0, 7429) pixel 0 attribute 1: 33000e8b, expected 33000e8a

Survivors
~~~~~~~~~

We reran both checks on the same RTL before adding the cases below (``--only design,bench,mutants``,
logs in ``build/mut/slice_base`` and ``build/mut/top_base``). They left these survivors. The top's
mutant 103 is the same change as the slice's mutant 90. The slice's check proves it equivalent, and
the top's check leaves it a survivor (run s10-func), without a proof on the top's copy.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Mutant
     - Change
     - Answer
   * - slice 1 (all)
     - ``free[12]`` stuck at 0 in ``free_any`` of the merge window
     - ``test=one_slice``, a full window with one free entry (below)
   * - top 26 (all)
     - ``read_en`` of the high plane RAM of ``u_slice1`` stuck at 1
     - ``test=backpressure``, plane reads in a stall (below)
   * - slice 90 (control)
     - ``retire_count_q != 3'd0`` stuck at 1 in the retirement FIFO entries
     - proved equivalent
   * - slice 2 (all)
     - the clock gate of stage 1 of ``u_deriv`` opens on every cycle with ``advance`` high
     - no output with a meaning changes (below)
   * - slice 30 (all)
     - the clock gate of stage 2 of ``u_plane_eval`` opens on every cycle with ``advance`` high
     - as slice 2
   * - slice 16 (all)
     - the reset input of the clock gate of ``qai_w_store`` entry 3 inverted, so the gate is open in
       every cycle out of reset, and in reset only for a write
     - as slice 2
   * - slice 95 (control)
     - the reset input of the clock gate of the pixel 0 value ``base_q`` in ``u_deriv`` stuck inactive
     - as slice 2
   * - top 98 (control)
     - the reset input of the clock gate of ``qai_w_store`` entry 3 in ``u_slice3`` stuck inactive
     - as slice 2
   * - top 108 (control)
     - the reset input of the clock gate of the sequencer's pending row in ``u_slice4`` stuck inactive
     - as slice 2

Full window with one free entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice mutant 1 leaves entry 12 out of the test for a free entry. A window whose only free entry is
entry 12 then holds its queue head instead of allocating, until a second entry is released. A full
window is not a stall event and the quad is only delayed, so the mutant shows only in the cycles in
which the quad link takes quads.

``test=one_slice`` now ends with 64 rounds from ``tests/cases/one_free_entry.hex``, one for each entry
e of the four slices on one side of the ports (0 to 3, then 4 to 7), one slice on each port. The
window allocates its lowest free entry, so a round sets up the free entry as follows.

- With the ports held, each slice takes quads on entries 0 to e. The quads on entries 0 and e have
  n = 7, the others n = 0.
- The ports run until the bench has taken the burst of the quad on entry e - 1, and stop in the next
  cycle.
- 31 quads take every other entry, the first of them with n = 7.
- The ports run until the burst of the quad on entry e has been taken. Entry e is now the only free
  entry in each window. A held port still takes three beats, and the quads of n = 7 have eight, so
  none of them can leave early.
- Each slice gets five more quads, and three go to slices of the other side. Only if each slice
  allocates entry e does its input queue drain, and the quad link must take all 23 within 1,000
  cycles with the ports still held.

A probe in a scratch copy of the bench read the windows before the last step and found exactly entry
e free in each of the four slices in all 64 rounds. The rounds add 13,632 quads and about 0.8 s to
the run. The mutant stops the quad link in the rounds of entry 12::

    BENCH FAIL: cycle 8699: windows with only entry 12 free took no quad: quad 2270 of 2275 not accepted

Plane reads in a stall
~~~~~~~~~~~~~~~~~~~~~~

Top mutant 26 ties the read enable of the high plane RAM of ``u_slice1`` to 1. While ``advance`` is
low, the RAM reads again at the address of the pixel that the sequencer has just issued, so the pixel
in the read stage takes that pixel's C and mode. The four pixels of a pass of an ordinary quad read
one row, so this shows only for a stall between two passes or in a merged quad whose pixels name
different slots, and the twelve runs never stalled ``u_slice1`` at such a pixel.

``test=backpressure`` now ends with the plane reads in a stall, from ``tests/cases/read_stall.hex``.
Every slice gets twelve filler quads and then 16 positions, each with four single-pixel fragments of
one tag and n = 3 from four triangles in four slots. The ports are held until the last fragment has
been accepted, so every fragment folds into a waiting entry, and the bench requires all 384 folds.
Each pixel of the merged quads then reads other rows than the pixel before it, and the ports run at
35%, so the pipelines stall at every kind of pixel. The mutant fails at a merged quad of
``u_slice1``::

    BENCH FAIL: cycle 19044: quad (195, 149) pixel 2: w 3f1ada11, expected 3f442907

mut-slice-5 and mut-top-5 catch both mutants with the lines above. Scratch copies of the RTL with the
mutant put in by hand fail with the same lines, and the unchanged RTL passes.

Survivors that change no output with a meaning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice mutant 90 rewrites the retirement FIFO entry at the read pointer while the count is zero. The
read and write pointers are then equal, so the next push overwrites the entry before it is read, and
``retire_valid``, ``retire_slot`` and the pop all depend on a nonzero count. A formal comparison of
``qai_out_stage`` with the mutant proves every output equal in every cycle.

The formal comparison of slice mutant 90 ran in SymbiYosys with the PDR engine on scratch copies:
``qai_out_stage`` with the mutant has every output equal in every cycle (proved in 172 s), and a copy
with ``retire_valid`` made without the count gives a counterexample.

Six mutants of the sign-off draw change only when registers without a reset load. Slice mutants 2
and 30 open the gate of one pipeline stage on every ``advance``, slice mutant 16 opens the gate of
w store entry 3 in every cycle out of reset, and slice mutant 95 and top mutants 98 and 108 no
longer open a gate in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Change, as the draw gives it
   * - slice 2
     - ``rtl/qai_pipe_ctrl.sv:29``, ``u_deriv.u_ctrl.valid_in[0]`` stuck at 1 in the enable of
       ``u_deriv.u_ctrl.g_gate[1].u_gate``
   * - slice 16
     - ``rtl/qai_w_store.sv:26``, ``rst_n`` inverted in ``~rst_n`` of
       ``u_w_store.g_entry[3].u_gate.in_reset``
   * - slice 30
     - ``rtl/qai_pipe_ctrl.sv:29``, ``u_plane_eval.u_ctrl.valid_in[1]`` stuck at 1 in the enable of
       ``u_plane_eval.u_ctrl.g_gate[2].u_gate``
   * - slice 95
     - ``rtl/qai_deriv.sv:45``, ``u_deriv.u_base_gate.in_reset`` stuck at 0
   * - top 98
     - ``rtl/qai_w_store.sv:26``, ``rst_n`` stuck at 1 in ``~rst_n`` of
       ``u_slice3.u_w_store.g_entry[3].u_gate.in_reset``
   * - top 108
     - ``rtl/qai_sequencer.sv:64``, ``rst_n`` stuck at 1 in ``~rst_n`` of
       ``u_slice4.u_sequencer.u_pending_gate.in_reset``

None of them is equivalent in the check's sense, which compares every output in every cycle. While
the block is in reset every clock gate of the pipeline opens, so the stages shift their contents,
a changed one included, towards the beat registers, and a changed value reaches ``beat_data``
while ``beat_valid`` is low. The interface gives that data no meaning, and the proofs below show
that the six change nothing else.

Method
^^^^^^

Each proof puts the original unit and a mutated copy side by side on the same inputs. The copy is
generated at run time from the RTL of the checkout by ``formal/mutants/mutate.py``, which applies
the one-line change of the draw and stops if that line no longer holds the expected text. A
control variant of each mutant, which changes valid data on purpose, is generated the same way.

- The clock runs free, with one edge a solver step. Every input changes just after a rising edge,
  as it does behind the slice's registers.
- The clock gates are the RTL's own ``qai_clock_gate``, with the library cell modelled as a latch
  that is open while the clock is low and holds ``ENA | SE``. The proofs run with multiple clocks,
  so each gated register loads on its own gated clock.
- ``scan_en`` is held at 0, as the ``[[inserted]]`` entries of both sign-off configurations hold
  it.
- Both copies start at the first rising edge, which the block takes in reset. Registers with a
  reset start from it. Registers without a reset start arbitrary, independently in the two copies
  unless the table says that they start equal. Reset may be asserted again at any later edge.
- Data are compared only while their valid is high. Valid and handshake signals are compared in
  every cycle.
- The RTL's own assertions (the checks of ``qai_slice`` and ``qai_out_stage``) are removed from
  these models, because they hold only in the slice's environment.
- Most proofs assert invariants of the pipeline stages together with the interface, so that
  k-induction (SymbiYosys with Yices) closes at depth 4. The invariants are proved, not assumed.
  The sequencer proof uses PDR (ABC) without invariants.
- Every expected counterexample is a bounded check of 40 steps, which must end in a
  counterexample. ``make mutant-proofs`` fails if one of them passes, if a proof does not finish,
  or if a job gives no result.

The pixel order is the one assumption on the environment. Where a proof needs it, it is assumed
on the stream that the original copy passes on, and the pixel-order lemma proves it on the
original slice. The w store proofs and the lemma from the reciprocal to the perspective multiply
also assume the property of the w store order lemma, which is proved on the same path by itself.

Units and results
^^^^^^^^^^^^^^^^^

Run mutant-proofs-1 was ``make mutant-proofs`` with four jobs at a time: 35 of 35 jobs passed, the
11 proofs and the 24 expected counterexamples. The times are the wall times of each job in an
earlier run of the same jobs, which took 2 minutes 18 seconds in all.

.. list-table::
   :header-rows: 1
   :widths: 9 17 24 20 10 20

   * - Mutant
     - Unit
     - Compared
     - Start state
     - Result
     - Expected counterexamples
   * - slice 2
     - ``qai_deriv`` and ``qai_out_stage`` as wired in the slice
     - slice ports ``beat_valid``, ``advance``, ``quad_space``, ``retire_valid`` and
       ``release_valid`` in every cycle, ``beat_data`` and ``beat_last`` while ``beat_valid``,
       ``retire_slot`` while ``retire_valid``, ``release_entry`` while ``release_valid``
     - pixel data registers independent, quad record and retirement registers equal
     - proved, 70 s
     - unqualified: step 1. Any pixel order: step 15. Control (stage 1 loads only in reset):
       step 3
   * - slice 95
     - the same
     - the same
     - the same
     - proved, 80 s
     - unqualified: step 1. Any pixel order: step 15. Control (``base_q`` loads in every cycle):
       step 21
   * - slice 30
     - ``qai_plane_eval``
     - ``out_valid`` in every cycle, ``out_side`` and ``out_value`` while ``out_valid``
     - all registers without reset independent
     - proved, 16 s
     - unqualified: step 1. Control (stage 2 loads in every cycle): step 7
   * - slice 16
     - ``qai_w_store``, with the reciprocal and its token delay as in the slice, shared by both
       copies
     - ``read_data`` while the aligned pixel is valid and not of pass 0, which is when the
       perspective multiply uses it
     - independent
     - proved, 1 s (with the w store order lemma)
     - unqualified: step 17. Any pixel order: step 11. Control (the change on entry 2): step 23
   * - top 98
     - the same
     - the same
     - independent
     - proved, 1 s (with the w store order lemma)
     - unqualified: step 17. Any pixel order: step 11. Control (entry 3 loads only in reset):
       step 25
   * - top 108
     - ``qai_sequencer``
     - ``issue_ready``, ``quad_push``, ``pixel_valid`` and the pixel token in every cycle,
       ``quad_descriptor`` and ``quad_entry`` while ``quad_push``
     - pixel token register equal, pending and current quad registers independent
     - proved, 7 s (PDR)
     - unqualified: step 1. Control (pending row loads only in reset): step 3

The lemmas hold for the original RTL alone, and the proofs above use them. They start as the
proofs do, with every register without a reset independent, except the derivative and output
stage lemma, which starts as the slice 2 proof does.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 10 10

   * - Lemma
     - Unit
     - Statement
     - Result
     - Expected counterexample
   * - pixel order
     - ``qai_slice``, with ``u_window`` and ``u_plane_store`` cut into free outputs
     - at the plane evaluation's output and at the derivative unit's input and output, the valid
       pixels come in groups 0 to 3 from each reset, with one pass and last bit a group, and the
       first group after a reset is of pass 0
     - proved, 6 s
     - order shifted by one: step 29
   * - w store order
     - the reciprocal, its token delay and the original w store
     - a later pass reads an entry only after pass 0 wrote it since the last reset, and reads
       entry 3 only while no pass 0 pixel has reached the reciprocal's output since pass 0 of its
       quad wrote it
     - proved, 1 s
     - any pixel order: step 9
   * - perspective multiply
     - two copies of ``qai_persp_mul`` whose ``in_w`` agree only while a valid pixel uses the
       product
     - ``out_valid`` in every cycle, ``out_side`` and ``out_value`` while ``out_valid``
     - proved, 1 s
     - unqualified: step 1. Products cut without the constraint below: step 7
   * - reciprocal to perspective multiply
     - two original copies of the reciprocal, its token delay, the w store and the perspective
       multiply, as wired in the slice, whose evaluated pixels agree only while ``eval_valid`` is
       high
     - ``final_valid`` in every cycle, ``final_token`` and ``final_value`` while ``final_valid``
     - proved, 8 s (with the w store order lemma)
     - unqualified: step 1. Any pixel order: step 11
   * - derivative and output stage
     - two original copies of ``qai_deriv`` and ``qai_out_stage`` whose pixel inputs agree only
       while ``in_valid`` is high
     - the slice ports as for slice 2
     - proved, 64 s
     - unqualified: step 1. Any pixel order: step 15

The unqualified counterexamples at step 1 come from the independent start of the output data
registers. The controls are the checks that a valid difference is found. The controls of slices 2
and 30 run with the stage invariants, so their counterexamples may end on a stage invariant before
the difference reaches an output.

Cuts
^^^^

Three parts of the models are cut. A cut output can take any value, so each cut only adds
behaviour.

- In the pixel-order lemma the merge window and the plane store give free outputs. The lemma
  covers only the pixel tokens, which no other slice input sets.
- In the w store proofs the operands of the reciprocal's last stage (``c0_4``, ``linear_4``,
  ``quadratic_4``, ``use_table_4``, ``fixed_4``) are free. Both w stores read the same single
  reciprocal, so the cut is the same for both copies.
- In the perspective multiply lemma the carry-save products of ``u_product`` are free in both
  copies, constrained only to be equal where both copies have equal operands. The multiplier
  computes the same function in both copies, so the constraint holds for the real unit. The
  lemma from the reciprocal to the perspective multiply cuts the reciprocal's three multipliers
  (``u_square``, ``u_linear``, ``u_quadratic``), its coefficient table and ``u_product`` in the
  same way.

From the units to the slice ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slices 2 and 95 are proved at the slice ports, with the derivative unit and the output stage in the
model. Everything upstream of ``u_deriv`` is the same in both slices and reads only ``advance``, ``quad_space`` and
the release from these two units, which the proof compares in every cycle. The merge window uses
``release_entry`` only together with ``release_valid`` (the one-hot decode in
``qai_merge_window``).

Slices 16 and 98 are carried by two lemmas. The perspective multiply lemma takes ``w`` as it is
proved, equal while a valid later-pass pixel uses it, with every other input from the shared
part, and gives ``final_value`` equal while ``final_valid`` is high. The derivative and output stage lemma takes that and gives the slice ports.
Top 98 sits in ``u_slice3``, so this carries it to that slice's ports.

Slice 30 is carried by two lemmas. The plane evaluation's outputs are proved equal while
``eval_valid`` is high. The lemma from the reciprocal to the perspective multiply takes that and
gives ``final_value`` equal while ``final_valid`` is high, and the derivative and output stage lemma
gives the slice ports. The w store entries and the reciprocal's output keep a value across
invalid cycles, so that lemma assumes the w store order lemma, which is proved on its own.

Argument, not a proof: top 108. The sequencer proof gives the pixel token equal in every cycle,
so everything that the slice derives from it is the same in both copies. The quad record differs
only while ``quad_push`` is low and in reset, when every entry of the output stage's record FIFO
loads it. The FIFO reads an entry for a beat (``head_descriptor`` for the pass 0 beat and the
retirement word of every beat) only while the quad that a push wrote there is in flight, because a
beat follows the pixels of a loaded quad and the output stage asserts that the FIFO never
underflows, an assertion that these models remove and do not check. We did not prove this with
both copies of the output stage.

Argument, not a proof: the composition. Each proof compares the signals by which its unit feeds
back to the shared part (``advance``, ``quad_space``, ``release_valid``) in every cycle, and each of
them depends on registers only, with no path from an input in the same cycle. If the two slices agree on these up to a cycle, the shared part
has seen the same inputs, so the next cycle starts equal too. The same induction over cycles joins
a proof to the lemmas that take its outputs as inputs.

What remains
^^^^^^^^^^^^

- Top 108 from ``quad_push`` to the output stage's beats rests on the argument above.
- The qai_top level is not modelled. The top reads each slice's beats through its port FIFOs, and
  the claim for top 98 and 108 ends at the ports of ``u_slice3`` and ``u_slice4``.
- The six remain survivors of the sign-off draw, which compares every output in every cycle.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Bar
     - Before (``slice_base``, ``top_base``)
     - After (mut-slice-5, mut-top-5)
   * - ``qai_slice``, all modules
     - 26 of 30
     - 26 of 30 (1 proved equivalent)
     - 27 of 30 (1 proved equivalent)
   * - ``qai_slice``, control logic
     - 14 of 20
     - 18 of 20 (2 proved equivalent)
     - 18 of 20 (2 proved equivalent)
   * - ``qai_top``, all modules
     - 26 of 30
     - 29 of 30 (1 proved equivalent, 1 set aside)
     - 30 of 30 (1 proved equivalent, 1 set aside)
   * - ``qai_top``, control logic
     - 14 of 20
     - 18 of 20 (1 set aside)
     - 18 of 20 (1 set aside)

Check of the checker
--------------------

We corrupted one bit of one expected value in a copy of ``workload.hex`` (quad 100, attribute 2,
pixel 1) and one model result in a copy of ``fsub.hex``, and ran ``test=workload`` on the copies. The
run ended with BENCH FAIL and these lines::

    BENCH FAIL: cycle 0: bench subtract 80b4f928 - 8095089e = 80000000, model 80000001
    BENCH FAIL: cycle 360: quad (3366, 2557) pixel 1 attribute 2: 45bcfc4e, expected 45bcfc4f
    BENCH FAIL: cycle 360: quad (3366, 2557) attribute 2: ddx 00000000 ddy 00000000, expected 3a000000 00000000

We also ran ``test=short_reset`` on a copy of the bench with the old reset widths and ring request.
A core reset of three cycles failed again::

    BENCH FAIL: cycle 410: a link ready 1 cycles after rst_n rose, before the block can report ready
    BENCH FAIL: cycle 411: port 0 slice 1: beat 0 of an n = 7 burst has last = 1

and a ring read at the second edge after the release got no response::

    BENCH FAIL: cycle 2049: ring read in the first cycle after the ring reset got no response

A core reset of seven cycles and a ring reset of three cycles passed on this RTL.

Each directed hazard test was run on a scratch copy of the RTL with one fault, and each failed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Test
     - Fault in the copy
     - First failing line
   * - ``plane_buffer_hazard``
     - the steering never holds a quad for an older record
     - ``BENCH FAIL: cycle 255: quad (228, 155) pixel 0: w 3e892739, expected 3f154a95``
   * - ``plane_buffer_hazard``
     - a quad waits for every older record, whatever its slots
     - ``BENCH FAIL: cycle 2160: quad of slot 9 held behind the record of slot 5``
   * - ``ring_reset_requests`` and ``ring_reset_in_access``
     - the ring node as it was before it passed words in reset
     - ``BENCH FAIL: cycle 2109: ring slot in reset: out valid 0, in valid 1 one cycle earlier``
   * - ``core_reset_during_read``
     - ``access_rdata`` cleared by the core reset
     - ``BENCH FAIL: cycle 8821: read of ID with a core reset 6 cycles after it was taken answered
       8c0000000000``

Convention of ddy
-----------------

Under convention 1 (CONTROL[2]) the model inverts the sign of ddy in beats 1 to n, and
``tests/cases/ddy_up.hex`` holds the model's ddy under both conventions. The scoreboard tracks the
convention of every quad:

- a quad accepted while no change of CONTROL[2] waits must carry the convention in use,
- a quad accepted while a change waits may carry either, since the idle cycle at which the change
  applies cannot be seen from the ports, but every beat of it the same one, and the switch must come
  once, in acceptance order,
- a STATUS read that still shows the old convention makes every quad accepted before it old.

The five directed tests (``ddy_register``, ``ddy_pending``, ``ddy_switch``, ``ddy_values``,
``ddy_reset``) run after ``registers`` in the design description's twelfth run, without the copy
check's define. Convention 1 is therefore exercised by the sign-off bench on the RTL and at gate
level, by coverage and mutants, and in CI. The reset testbench checks ``ddy_up``, the applied
convention and the eight beat-0 flags after a core reset.

Copy check
~~~~~~~~~~

The port FIFOs read the convention through ``ddy_copy_q``, three registers behind ``ddy_active_q``
down the spine. ``tb/qai_ddy_check.svh`` checks the copy:

- whenever a beat enters a port FIFO (the arbiter's ``out_valid`` and the FIFO's ``rst_n_q``), every
  stage of ``ddy_copy_q`` must equal ``ddy_active_q``,
- the shortest time from the acceptance of the latest quad of a burst to the entry of its beat 0
  into a FIFO must exceed the number of stages. It is printed as ``FIGURE ddy_copy_margin_cycles``,
  and the shortest time from an idle cycle to a push as ``FIGURE ddy_idle_to_push_cycles``.

The check reads registers inside the block, so it is compiled only under ``QAI_DDY_CHECK``, and the
names come from ``tb/qai_ddy_map.svh``. ``make bench-ddy-rtl`` runs the design description's twelve
runs with the check on the RTL. ``make bench-ddy-netlist`` runs the same twelve on the final top netlist, written from the routed
DEF (``SCAN_TOP_DEF``) by the scan simulation's rules and read with the kit's cell models. For it
``scripts/netlist_bindings.py copy-map`` writes a ``qai_ddy_map.svh`` that the include path finds
first, with every register read at the QN pin of the instance that the synthesis register report
gives, inverted. A name that cannot be bound stops the
target, and the check accepts no missing register. Every run must print which names it compiled.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs passed
     - Copy margin
     - Idle to push
     - Wall time
   * - ``bench-ddy-rtl``
     - 12 of 12
     - 38 cycles
     - 38 cycles
     - 9 s
   * - ``bench-ddy-netlist``
     - 12 of 12
     - 38 cycles
     - 38 cycles
     - 24 s

The figures come from release-10's steps ``bench_ddy_rtl`` and ``bench_ddy_netlist``, which ran two
jobs at a time. The margin of 38 cycles against 3 stages is the same in every run.

Reset order
-----------

The interface lets the two resets come in any order, and at power-up they overlap (Clocks, resets
and modes). The top reset testbench takes a reset sequence (``+sequence``), a phase of ``ring_clk``
to the pins (``+ring_phase_ps``, six phases over the 10 ns period, none on a ``clk`` edge) and, on
the RTL, a directed power-up state (``+powerup``). Every run counts the accesses that the core starts
from the moment its reset has reached the register block until the bench's first ring request, and
the count must be 0. A start is a rise of ``access_ack`` while the register block's start condition
was not known to be false, so the acknowledge that the core holds high during a ring reset is not
counted. The acknowledge check (``access_rdata`` and ``access_error`` known and stable while
``access_ack`` is high) skips an acknowledge that rises while the core sees the ring reset, until it
falls. Every core reset is the interface's shortest, eight ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Sequence
     - What it drives
   * - ``together``
     - both resets fall at 0, each held for its minimum, so ``rst_n`` rises first
   * - ``ring_latest``
     - ``ring_rst_n`` falls at the ``clk`` edge at which ``rst_n`` rises
   * - ``ring_first``, ``core_first``
     - one reset first, overlapping the other
   * - ``core_before``, ``core_after``
     - a core reset alone during an access, before and after the core performs it
   * - ``ring_mid``, ``both_mid``
     - a ring reset alone, and both resets, during an access
   * - ``shift``
     - ``scan_en`` high with random scan data on both clocks, then both resets together
   * - ``default``
     - the bench's earlier power-up and reset sequence

The power-up states are ``worst`` (the node in REQUEST for a write of CONTROL with a value other than
its reset value, both request synchronizer stages at 1, the node's acknowledge synchronizer at 0,
``access_ack`` at 0 and the core's reset path at 0), ``ones``, ``zeros``, a seeded ``random`` state and
``x``. ``scripts/reset_runs.py`` runs every combination as a simulation of its own and judges each. A
run without a result, a compile error or a time-out fails the target.

On the netlist the bench reads registers through names that ``scripts/netlist_bindings.py
reset-bench`` binds from the synthesis register reports of the top and the slice, as for the copy
check. The netlist variant also reads the merge window's registered fold one edge later, checks only
``scan_out[31:0]`` (chains 32 to 35 end on the top's own flip-flops without a gate), and has no
deposit of power-up states: a netlist run given ``+powerup`` stops with RESET FAIL, and every run
starts from X. Four register bits that the bench checks are not in the netlists, and each is read as 0
and named in the log (``BINDING_REMOVED``): ``plane_accept_seq_q[2]`` and ``plane_release_seq_q[2]``
of ``u_tracker`` and ``valid[2]`` of the slice's ``u_pixel_pos.u_ctrl``, removed by synthesis as
unused, and ``u_recip.u_ctrl.valid[5]``, which the slice's layout removed because it feeds only
itself. Any other name that cannot be bound stops the target. A variant with the RTL names and the
same changes runs the netlist's list on the RTL first.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - Wall time
   * - ``reset-order-rtl`` (CI)
     - RTL, 10 sequences, 6 phases, 5 power-up states: 300
     - 300 pass, no access from power-up
     - 103.3 s
   * - ``reset-order-rtl-together``
     - RTL, ``together`` from ``worst``, 6 phases: 6
     - 6 pass
     - 2.2 s
   * - ``reset-order-netlist`` (release run)
     - final top netlist from X, 10 sequences, 6 phases: 60, and the RTL names variant: 60
     - 120 pass, no access from power-up
     - 63.2 s and 22.5 s

All ran two jobs at a time, beside layout runs on the same machine.

Defines
-------

.. list-table::
   :header-rows: 1

   * - Define
     - What it compiles in
     - Where it is set
   * - ``QAI_RING_RESET_CORE``
     - the reset testbench's model of the core's synchronizer of ``ring_rst_n`` and its hold of
       ``access_ack``
     - every run of the top reset testbench: the top runs of ``make reset-sim`` and every reset order
       target, on the RTL and on the netlist (``RESET_TOP_DEFINES``)
   * - ``QAI_RESET_POWERUP``
     - the directed power-up states (``tb/reset/qai_reset_powerup.svh``)
     - the same runs. The netlist variant of the bench replaces the header by a stub that stops a run
       given ``+powerup``
   * - ``QAI_DDY_CHECK``
     - the copy check
     - ``bench-ddy-rtl`` and ``bench-ddy-netlist`` only. The design descriptions leave it out, because
       the sign-off command also compiles the bench on the flat netlist, where the RTL names do not
       exist

Deliberate faults
-----------------

The sign-off configuration of the top lists three faults (``[[fault]]``), each a patch in
``tests/faults``. The sign-off command plants each in a copy of the project and expects its check to
pass without it and fail with it. ``signoff run --only faults`` passed all three in 65 s.

.. list-table::
   :header-rows: 1

   * - Entry
     - Fault
     - Caught by
     - Line
   * - ``ack_hold_removed``
     - ``u_regs`` no longer holds ``access_ack`` high while it sees the ring reset (release 1.3's form)
     - ``make reset-order-rtl-together``
     - ``1 power-up accesses`` in all six runs, the access starting at 17.5 ns, the sixth ``clk``
       edge after ``rst_n`` rises
   * - ``ring_reset_one_stage``
     - the first stage of ``u_ring_reset_core`` removed
     - the crossings check, on the top synthesized again and written as an unplaced DEF
       (``make crossings-def``)
     - ``1 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to ring_rst_core_n (clk)``
   * - ``ddy_copy_long``
     - ``DDY_STAGES`` set to 60, more than the 38 cycles that a quad takes from its acceptance to a
       port FIFO
     - ``make bench-ddy-rtl``
     - fails, with ``a beat 0 entered its FIFO 38 cycles after its last quad was accepted, with 60
       stages``

The unplaced DEF has no scan chains, so the crossings check searches its shift mode too and finds
the resets there, which are listed for the functional mode only. The entry therefore names the item
``unlisted/func``, which passes on the clean netlist of that DEF and on the layout.

The crossing entries name each synchronizer of ``ring_rst_n`` by its first stage
(``u_ring_reset_sync.stage_q[0]`` in the ring domain and ``u_ring_reset_core.meta_q`` in the core),
and the request and response words each in an entry of their own with the registers that capture
them. ``signoff run --only crossings`` passed all 7 items on the base top's routed DEF.

The netlist targets were seen to fail on bad inputs. On the final netlist without the list of removed
bits the binding named the four bits as unbound and stopped, and with one copy register taken out of
the netlist ``copy-map`` stopped on it (``tests/test_netlist_bindings.py`` keeps both cases). In a
copy of the netlist whose core synchronizer of ``ring_rst_n`` never shows the ring reset (the
acknowledge hold removed), ``together`` failed at all six phases with CONTROL (``tile_size_code`` and
``ddy_up``) and the steering's applied values unknown after the reset, and ``ring_first`` passed. With
one stage of ``ddy_copy_q`` read at the wrong polarity, ``test=workload`` on the netlist failed at its
first push (``ddy copy: beat into port 1 at cycle 148 with ddy_copy_q 100, ddy_active_q 0``).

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
- A request at the first or second ``ring_clk`` edge after ``ring_rst_n`` falls while no access is in
  progress. The node still takes it, and the reset then abandons it without an answer. The ring
  reset tests keep an access in progress at those edges.
- Whether the core performed a ring read before a core reset. At the ports a read of QUADS that the
  core performed after the reset also returns 0, so that value is accepted at early offsets. The
  reset simulation makes the exact check.
- The response latency of the ring node (five edges at the earliest) is printed nowhere and not
  asserted.
- Merge-window entries 0 to 3 get no single-pixel overlap and no fragment of another n, only the
  disjoint fragments after reallocation. The first quads of a fill issue at once, and a missed stall
  behind a quad in flight only gives a second burst, which is legal. The tag of an entry is tested
  only by the other-tag pairs and the clustered traffic.
- ``attrK_data`` while ``attrK_valid`` is low, which the interface leaves without meaning. Six
  surviving mutants change only that data (Coverage and mutants).
- Gate-level runs of the whole bench are left to the sign-off command. Only the copy check and the
  reset order runs are run on the final netlist here.
