Input queue and merge window
============================

Every quad that reaches a slice passes through a 4-entry input queue and then the merge window. The
window keeps ``MERGE_DEPTH`` entries (32 by default, 16 to 64 allowed), each holding one quad position
that is either waiting for the sequencer or in flight in the datapath. A quad whose coverage is disjoint
from everything the window holds at its position is folded into the waiting entry there, or gets a new
entry. Anything else stalls the queue until the entry in the way moves on. The merged descriptor of every
entry lives in one row of the 64x64 payload macro, so issue reads one row instead of a wide mux.

Input queue
-----------

``qai_slice_queue`` is a shift queue of four 64-bit entries kept packed toward entry 0. Entry 0 is the
queue head, so the window's comparators are driven straight from flip-flops with no read mux in front.
``quad_valid`` and ``quad_data`` from the spine go straight into the queue registers. When the window
takes the head (``head_pop``), the other entries move down one place at the same edge and a quad arriving
in that cycle is written behind them.

``quad_credit`` is registered and pulses in the cycle after each ``head_pop``, one pulse per quad that
leaves the queue by allocation or fold. The top's credit counter starts at 4, so the queue never
overflows. An assertion checks it.

Entry table
-----------

Each entry has the registers below. Only the state bits have a reset. The other fields are read only
while the entry is waiting or in flight, and every allocation writes all of them.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Written
   * - ``waiting_q[e]``
     - 1
     - 0
     - set at allocation, cleared at issue
   * - ``in_flight_q[e]``
     - 1
     - 0
     - set at issue, cleared at release
   * - ``entry_x[e]``, ``entry_y[e]``
     - 13 + 13
     - none
     - allocation and fold
   * - ``entry_tag[e]``, ``entry_n[e]``
     - 15 + 3
     - none
     - allocation and fold
   * - ``entry_cov[e]``
     - 4
     - none
     - allocation (quad coverage), fold (OR of both)

An entry is free when neither state bit is set. A fold writes the position, tag and count again with the
values that it has just matched, so those fields need no mux, and only the coverage takes the OR. The
data fields of each entry sit behind their own clock gate, which opens for an allocation or fold into
that entry.

The waiting entries are also listed in allocation order in ``qai_window_order``, a FIFO of entry numbers
with ``MERGE_DEPTH`` places. Its oldest entry is held in registers both as a number (``issue_entry``) and
as a one-hot vector, and the second oldest is read from the FIFO ahead of time. The FIFO cannot overflow
because every waiting entry appears in it once.

Hit check
---------

The hit check takes one cycle. The queue head is compared against every entry at once, and the outcome
is applied at the edge that ends the cycle. For each entry e the window forms four bits.

- ``at_position[e]`` is set when x and y are equal (26-bit compare).
- ``overlap_vec[e]`` is set when the entry is live, at the position, and shares a covered pixel with
  the quad.
- ``hit_vec[e]`` is set when the entry is waiting and at the position.
- ``other_kind[e]`` is set when the tag or the count differs.

Because a position has at most one waiting entry, ``hit_vec`` is one-hot or zero (assertion). The outcome
is the first row of this table that applies.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - ``stall_event``
   * - overlap with any live entry at the position
     - stall
     - yes
   * - waiting entry at the position with another tag or count
     - stall
     - yes
   * - waiting entry at the position that is issued in this cycle
     - stall
     - no
   * - waiting entry at the position
     - fold
     - no
   * - no waiting entry at the position, a free entry exists
     - allocate the lowest free entry
     - no
   * - no waiting entry at the position, no free entry
     - stall
     - no

An overlap stalls even when the entry in the way is in flight, and it lasts until that entry is released.
A disjoint quad never waits for an entry in flight (design review, R7). It folds into the waiting entry
or takes a new one.

Cycle behaviour
---------------

All state changes happen at the edge that ends the cycle in which they are decided.

- **Allocate.** The lowest free entry becomes waiting with the quad's fields, its number is pushed into
  the order FIFO, and the whole payload row is written. It can be issued from the next cycle on.
- **Fold.** The quad's coverage is ORed into the entry, and the row is written under a mask that covers
  only the quad's own pixels.
- **Stall.** Nothing changes and the same head is checked again in the next cycle.
- **Issue.** ``issue_valid`` is high while any entry waits, and ``issue_entry`` names the oldest. When the
  sequencer raises ``issue_ready`` in such a cycle, the entry becomes in flight, the payload row is read
  at that edge, and ``issue_row_valid``, ``issue_row_entry`` and ``issue_row`` follow one cycle later.
- **Release.** ``release_valid`` with ``release_entry`` frees an entry in flight at the edge. The hit
  check of that cycle still sees the entry, so a quad blocked by it moves one cycle later.

The fold against issue rule keeps the payload row from being read and written at one edge. A quad that
would fold into the entry being issued stalls for that cycle. In the next cycle the entry is in flight
and the quad takes a new entry, because its pixels are disjoint. Allocation and release cannot meet on
one entry, because the free entry is picked from the state at the start of the cycle.

Payload row
-----------

.. list-table::
   :header-rows: 1

   * - Row bits
     - Field
   * - [63:60]
     - merged coverage
   * - [59:45]
     - draw tag
   * - [44:42]
     - n
   * - [41:29]
     - y
   * - [28:16]
     - x
   * - [15:0]
     - slot nibbles of pixels 3 to 0

The write data is always the queue head in row order. The mask bit of pixel p (its coverage bit and its
slot nibble) is set when the quad covers p or when there is no waiting entry at the position, and the
tag, count and position bits are always written. A fold therefore writes ones into its own coverage bits
and leaves the others alone, which leaves the OR of both coverages in the row without reading the old
value. An allocation writes every pixel, so no coverage bit or slot survives from the row's previous
entry. Slot nibbles of pixels that no quad of the entry covered hold the allocating quad's values, which
the input format leaves undefined. The sequencer replaces them.

Events
------

Both events are registered and pulse in the cycle after the cycle that they describe.

.. list-table::
   :header-rows: 1

   * - Output
     - High for a cycle in which
   * - ``fold_event``
     - the queue head was folded into a waiting entry
   * - ``stall_event``
     - the queue head stalled on an overlap, or on a waiting entry with another tag or count

Stalls for the fold against issue rule and for a full window are not counted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, the slice's registered reset (``rst_q``), test enable of the clock gates
   * - ``head_valid``, ``head_data``
     - in
     - 1, 64
     - queue head, from ``qai_slice_queue``
   * - ``head_pop``
     - out
     - 1
     - the head is folded or allocated at this edge
   * - ``issue_valid``, ``issue_entry``
     - out
     - 1, log2(``MERGE_DEPTH``)
     - oldest waiting entry, from registers
   * - ``issue_ready``
     - in
     - 1
     - the sequencer takes the entry at this edge
   * - ``issue_row_valid``, ``issue_row_entry``, ``issue_row``
     - out
     - 1, log2(``MERGE_DEPTH``), 64
     - the issued row, one cycle after issue
   * - ``release_valid``, ``release_entry``
     - in
     - 1, log2(``MERGE_DEPTH``)
     - the entry's last beat has left the slice
   * - ``fold_event``, ``stall_event``
     - out
     - 1
     - event pulses

``issue_ready`` feeds the fold against issue rule, so it must come from registers with at most a gate
or two after them.

Reset and clock gating
----------------------

The state bits, the order FIFO's pointers and count, the registered oldest entry, the queue's valid bits
and all output registers have the synchronous reset. The entry fields, the FIFO contents and the queue
data have none. Every clock gate in the window and queue opens while ``rst_n`` is low, so a reset
in mid-traffic leaves every entry free and the window empty (design review, R6).

Timing
------

The hit check is the critical path. It runs from the head register through the fanout of each x and y
bit to ``MERGE_DEPTH`` comparators (a fanout of 32 at the default depth), an XNOR and a 26-input AND,
the state bit, ORs across all entries for ``overlap``, ``hit`` and ``mismatch``, and the two gates of the
decision. From there it drives ``head_pop`` into the queue's shift muxes, the per-entry clock gate
enables and the macro's write enable, address and mask. Everything else is prepared off that path.

- The free entry is found from the state registers with a prefix OR of log2(``MERGE_DEPTH``) levels and
  encoded in parallel with the compare.
- The oldest waiting entry is a register, so the fold against issue test is an AND of ``hit_vec`` with a
  one-hot register and ``issue_ready``.
- The coverage merge needs no mux of the hit entry's coverage, because the row is written under a mask.

A trial synthesis of the window alone, at SS 0.63 V 100 C with RVT and LVT cells and the synthesis
tool's layout estimate (no placement, macro from its typical-only model), gave these figures, which are
estimates.

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - Cells
     - Registers
     - Estimated period
   * - 16
     - 2,793
     - 905
     - 660 ps
   * - 32
     - 5,476
     - 1,822
     - 720 ps
   * - 64
     - 11,197
     - 3,683
     - 793 ps

The input queue adds 821 cells (261 registers). At 32 entries the window and queue come to about 6,300
cells, well above the 4,500 of the plan's size estimate, mostly because the 48 bits of each entry are
flip-flops (1,536 at 32 entries).

Model
-----

``model/merge_window.m`` is a Murphi model of the window cycle by cycle, at two entries, two positions
and two draw tags. It holds the entry table, the order FIFO, the payload rows, and the queue head, and
one rule is one clock cycle of the rules above. The environment presents any quad at any time the head
is empty, raises ``issue_ready`` or not in every cycle, and releases any entry in flight at any time,
not only in issue order.

We check these properties.

- Ownership. At most one entry at a position is waiting, and two live entries at one position never
  share a covered pixel.
- Data. The row read at issue holds the entry's position and tag, and for every pixel the coverage bit
  and slot of the quads taken by the entry. At release the issued coverage must still equal everything
  folded into the entry, so a pixel folded after issue fails. The payload row is never read and written
  at one edge.
- Order. An issued entry is the oldest waiting entry, and every other live entry at its position is in
  flight and was allocated earlier. Together with ownership and the FIFO queue this keeps the pixels at
  one screen position in arrival order.
- Progress. No reachable state has only transitions back to itself, and from every reachable state a
  state in which the queue head has been taken is reachable (a Rumur liveness property).

The model leaves out the following.

- It has three pixels, not four. Every pixel follows the same per-bit rule, and four pixels took
  1,202 s for 7,475,588 states, past the five-minute limit.
- The draw tag stands for the pair of tag and count, because the window compares both the same way.
- A slot is one of two values for the whole quad, which is enough to tell two folded quads apart.
- Any free entry may be allocated. The RTL's lowest free entry is one of those choices.
- Reset, the queue's depth and credits, and the event outputs are not modelled. Zero coverage is never
  sent, because the steering discards such quads.

It is built and run with the commands below, and the run gave the result shown.

.. code-block:: sh

   rumur --threads 2 --pack-state off model/merge_window.m -o build/window/merge_window.c
   cc -O2 -mcx16 -o build/window/merge_window build/window/merge_window.c -lpthread
   ./build/window/merge_window

.. code-block:: text

   Status: No error found.
   State Space Explored: 203100 states, 2620888 rules fired in 23s.

No counterexample was found against the rules as specified. To see each check fail once, we ran the
model with one rule changed at a time. Each change below gave a counterexample, and each became a
directed case of the unit testbench.

.. list-table::
   :header-rows: 1

   * - Changed rule
     - Failed check
     - Testbench case
   * - a quad folds into the entry issued in the same cycle
     - row read and written at one edge, and with that check removed, pixels folded after issue
     - ``case_fold_against_issue``
   * - overlap is tested against waiting entries only
     - no pixel held by two live entries
     - ``case_overlap_in_flight``
   * - allocation writes only the quad's own pixels
     - read of an undefined (stale) row field at issue
     - ``case_stale_row``
   * - another tag or count allocates a second entry
     - at most one waiting entry at a position
     - ``case_other_tag_and_count``
   * - issue takes the youngest waiting entry
     - issue passes an older waiting entry
     - ``case_issue_order``
   * - issue waits while the queue head is valid
     - deadlock, and with that check off the liveness property
     - ``case_other_tag_and_count``

Unit testbench
--------------

``tb/unit/merge_window_tb.sv`` drives the queue and the window at the default depth with a reference
model of the rules above. It checks ``head_pop``, ``issue_valid``, ``issue_entry``, both events and every
issued row in every cycle. A stand-in for the datapath releases entries after a delay, in issue order or
in any order. Besides the directed cases above, ``case_fold_chain`` folds three quads into one entry,
``case_full_window`` fills every entry, and ``case_release_any_order`` releases out of order.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=directed``
     - the directed cases
   * - ``+test=random +seed=N``
     - 8,000 quads over six positions, mostly single pixels and one tag, with varying ``issue_ready``
       and release delays
   * - ``+test=reset``
     - a reset while ten entries wait, then 500 random quads

The runs pass in Verilator and in the four-state simulator, where the reset run also passes from random
register contents at the start. Seven faults put into copies of the RTL were each caught by the runs.
