Slice datapath
==============

The slice datapath turns an issued quad into its n + 1 beats. The sequencer sends one pixel into the
pipeline every cycle, pass by pass, and every pixel carries a token that says what it is: the pass, the
pixel number, whether the pass is the quad's last, and the interpolation mode once the plane record has
been read. The token travels beside the data through every unit, so the output stage can place each
value in its beat without a scoreboard. The arithmetic of every unit is the one given in the section on
slice arithmetic, and the stages below only say where each step sits.

.. list-table::
   :header-rows: 1

   * - Token field
     - Bits
     - Meaning
   * - pixel
     - 2
     - pixel number p of the quad
   * - pass
     - 3
     - 0 for w, k for attribute k
   * - last
     - 1
     - the pass is pass n, so its beat ends the burst
   * - mode
     - 2
     - interpolation mode of the record, added after the plane read

Every pipeline register in the datapath moves together under one enable, ``advance``. It is low only when
a finished beat waits in the assembly register and both finished-beat registers of the output stage are
full, and then the whole pipeline from the sequencer to the assembly register holds its contents. The
plane store is read only while ``advance`` is high, so a read that has been made stays on the macro
outputs during a stall. The valid bit of each stage has the slice reset. The data registers of a stage
have no reset and sit behind a clock gate that opens when a valid pixel moves into the stage.

Pipeline
--------

Edges are counted from the edge at which the merge window's issue is accepted (edge 0), for the first
pixel of the quad. A later pixel of the quad is one edge later for each pixel before it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - Edge
     - Stage
     - Work
     - Registers
   * - 1
     - row
     - payload row of the issued entry arrives from the window
     - pending quad (64 bits and entry)
   * - 2
     - load
     - pending quad becomes the current quad, helper pixels take the slot of the lowest covered pixel,
       the merged descriptor goes to the quad record FIFO
     - current slots, x, y, n
   * - 3
     - token
     - pixel token, pixel position, plane address slot × 8 + pass
     - token, 2 × 14 position bits, 7 address bits
   * - 4
     - plane read
     - both plane-store macros read, pixel centre normalized (X and its length)
     - token, 2 × 19 centre bits
   * - 5
     - operands
     - A, B, C and mode registered from the macro outputs
     - 98 bits
   * - 6
     - E1
     - partial products and carry-save trees of A·Xn and B·Yn, field exponents, Emax, shifts, jam bits,
       special operands
     - 4 × 39 carry-save bits, 24, 18, 9
   * - 7
     - E2
     - carry-propagate adders of the two products
     - 2 × 39, 24
   * - 8
     - E3
     - alignment shifters, jam bit into bit 0, negative terms inverted
     - 3 × 64
   * - 9
     - E4
     - four-row compression (three terms and the count of negative terms), 64-bit adder
     - 64
   * - 10
     - E5
     - magnitude of the sum, trailing zeros of the sum
     - 63, 6
   * - 11
     - E6
     - leading-zero count
     - 63, 6, 6
   * - 12
     - E7
     - normalizing shift, sticky bit from the trailing zeros, exponent
     - 24, 2, 10
   * - 13
     - E8
     - rounding, flush, overflow and special results, value P
     - 32
   * - 14
     - R1
     - coefficient table read, carry-save square of the offset h
     - 52, 2 × 32
   * - 15
     - R2
     - adder of the square, carry-save c1·h
     - 16, 2 × 32
   * - 16
     - R3
     - adder of c1·h, carry-save c2·sq
     - 24, 2 × 26
   * - 17
     - R4
     - adder of c2·sq
     - 17
   * - 18
     - R5
     - three-term sum modulo 2^30, packing, w
     - 32
   * - 19
     - M1
     - w of pass 0 written into the w register, carry-save 24 × 24 product of P and w
     - 2 × 48
   * - 20
     - M2
     - 48-bit adder
     - 48
   * - 21
     - M3
     - normalization, rounding, flush, special results, choice between product and bypass
     - 32
   * - 22 to 26
     - D1 to D5
     - derivative subtract: compare and swap, alignment, add, normalization, rounding
     - value and difference, 2 × 32 at the end
   * - 27
     - assembly
     - value and difference written into their beat fields
     - 192
   * - 31
     - finished beat
     - the beat, complete with pixel 3 at edge 30, enters the head or spare register
     - 2 × 218

During R1 to R5 the interpolated value of every pixel and its token wait in a delay line of the same
length, so passes 1 to n reach M1 at the same edge as pass 0 would. The reciprocal computes only for
pass 0. Linear passes, flat passes and the w of pass 0 take the bypass through M1 to M3. A flat pass
enters the plane evaluation with A and B replaced by zeros with the sign of C, so the evaluation returns
C with the flush and NaN rules of the normal path.

The derivative unit keeps the final value of pixel 0 of the current pass and subtracts it from pixels 1
and 2 as they pass, so one subtract unit serves both derivatives.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
   * - issue accepted to plane-store read of pixel 0
     - 4
   * - pixel token of pass 0 to its w at the reciprocal output
     - 15
   * - pixel token to the w register write
     - 16
   * - pixel token of the last pixel of a pass to its beat in the head register
     - 25
   * - issue accepted to beat 0 in the head register
     - 31

With the port always ready, the slice sends a beat every four cycles. A quad with n attributes holds the
sequencer for 4(n + 1) cycles, and the next issue is accepted while it runs, so back-to-back quads leave
no gap.

w register reuse
----------------

The w register holds w of pixels 0 to 3. Pass 0 writes entry p 16 cycles after the pixel token, as
pixel p leaves the last stage of the reciprocal. A pixel of a later pass reads entry p 15 cycles after
its own token, as it enters that stage, into a read register that feeds the multiplier. Within a quad the
pixels of one pass follow the four pixels of the previous pass, so pass 1 reads an entry three cycles
after pass 0 wrote it. Pass 0 of the next quad writes entry p only after pixel p of pass n has read it,
because the sequencer never reorders pixels and a stall holds all stages alike. No interlock is needed,
and the slice testbench checks every beat against the reference model.

Output stage and retirement
---------------------------

The assembly register holds the six 32-bit fields of the beat being formed. In beat 0, w of pixel p
goes into field p + 2 and the merged descriptor is added from the quad record FIFO as the beat leaves
the register. In beat k, the value of pixel p goes into field p, ddx into field 4 with pixel 1 and ddy
into field 5 with pixel 2. The beat is finished when pixel 3 has been written.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - quad record FIFO, 8 entries
     - merged descriptor and window entry of every quad between the sequencer and its last beat
   * - assembly register
     - six fields, pass-0 flag and last flag of the beat being formed
   * - head register
     - the oldest finished beat, which drives ``beat_valid``, ``beat_data`` and ``beat_last``
   * - spare register
     - the second finished beat
   * - retirement FIFO, 4 entries
     - coverage and slots of quads whose last beat has left

When ``beat_take`` is high at an edge, the head register takes the spare beat, or a beat just finished,
or becomes empty. The quad record is popped when the quad's last beat enters the head or spare register.
When the taken beat is the last of its quad, ``release_valid`` and ``release_entry`` tell the window in
the next cycle, and the quad's coverage and slots enter the retirement FIFO at the same time. From the
cycle after that, ``retire_valid`` and ``retire_slot`` report one covered pixel a cycle, lowest pixel
first. The arbiter can take the two finished beats and a beat waiting in the assembly register in three
consecutive cycles. After such a burst the slice makes at most one beat in four cycles while the FIFO
drains one pixel a cycle, so the backlog stays below 16 pixels and four entries are enough. An
assertion checks it.

The quad record FIFO covers the quads in flight at n = 0, where a new quad starts every four cycles and
each stays about 30 cycles. The sequencer starts a quad only when the FIFO has room.

Slice ports
-----------

Every slice output is driven from a flip-flop: ``beat_valid``, ``beat_data`` and ``beat_last`` from the
head register, ``retire_valid`` and ``retire_slot`` from the retirement stage, ``reset_done`` from its own
register, and ``quad_credit``, ``fold_event`` and ``stall_event`` from the input queue and the merge
window. ``scan_out`` is tied low until the chains are stitched.

Every slice input goes straight into flip-flops: ``quad_valid`` and ``quad_data`` into the input queue,
``plane_valid`` and ``plane_data`` into the plane-store write register, and ``rst_n`` into ``rst_q``, the
slice's own reset. The exception is ``beat_take``, which passes a few gates before the head and spare
registers, their valid bits and the release register. In the RTL ``scan_en`` goes only to the test
enables of the clock gates.

Reset
-----

``rst_q`` is the reset of every register with a reset in the slice. ``reset_done`` is 0 while ``rst_q``
is asserted and rises one cycle after it deasserts. Valid bits, counters and pointers have the reset,
and the data registers behind clock gates have none. The clock gates stay open while ``rst_q`` is
asserted. After a reset no pixel, beat, quad record or retirement is left, and the plane store holds
nothing valid until the planes are written again.

Unit testbenches
----------------

Each arithmetic unit has its own testbench, which reads the vector file written by
``model/qai_arith.py vectors`` and compares every result bit for bit. The benches hold ``advance`` low
at random and leave random gaps between pixels, so a stall inside every stage is covered.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``qai_plane_eval_tb``
     - pixel centre and plane evaluation, flat passes with random A and B
   * - ``qai_recip_tb``
     - reciprocal
   * - ``qai_persp_mul_tb``
     - perspective multiply, and the bypass path
   * - ``qai_deriv_tb``
     - derivative subtract, as ddx and ddy of one pass
   * - ``qai_slice_tb``
     - whole slice against the beats of ``model/qai_model.py``, retirements counted by slot, optional
       core reset in mid-traffic followed by a full rerun

``tb/unit/qai_slice_case.py`` writes the plane records, quads and expected beats of the slice
testbench. Every quad has its own position, so no fold changes the expected beats.
