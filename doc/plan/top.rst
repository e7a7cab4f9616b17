Steering, slot tracking, broadcast and reset
============================================

The north band takes quads and plane records from their links, each into a 2-entry skid buffer. The
steering sends each quad down the spine to the slice that owns its screen tile, and the slot tracker
counts the covered pixels of every slot that are still in the block. A plane record leaves its skid
buffer only when no pixel of the triangle that it replaces is left, and then goes to all eight plane
stores through a fixed-latency broadcast. A quad leaves only after every older record of a slot
that it names has gone to the broadcast, so a record that waits for its slot holds back only the
quads of the new triangle. The core reset reaches every register of the domain through a tree of one
depth, so the block leaves reset at one edge.

The units and their places:

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Place
     - Reset input
   * - ``qai_reset_tree``
     - ``u_reset_tree``
     - middle channel
     - ``rst_n`` pin
   * - ``qai_steer``
     - ``u_steer``
     - north band, output registers in the spine
     - north and spine, level 2
   * - ``qai_slot_tracker``
     - ``u_tracker``
     - north band
     - north, level 2
   * - ``qai_plane_bcast``
     - ``u_bcast``
     - north band and spine
     - spine, level 2
   * - ``qai_top``
     - ``ddy_copy_q[2:0]``
     - spine, one about every 170 um, the last in the south band
     - none, cleared through ``ddy_active_q``
   * - ``qai_top``
     - ``ports_busy_q[2:0]``
     - the places of ``ddy_copy_q``, the first in the south band
     - none, cleared through the port FIFOs' ``path_busy``

Quad steering
-------------

``quad_data`` goes straight into the skid buffer, and ``quad_ready`` is a register that is set when the
buffer will have a free entry after the current edge and the link is enabled. Each entry also keeps
``plane_seq_snapshot``, the count of plane records accepted up to and including its own cycle. The
buffer is a two-entry FIFO with head and tail pointers, so the data never shifts.

The slice of the quad at the head is computed from the head registers and the active tile size.
A tile of 8, 16 or 32 pixels is 4, 8 or 16 quads wide, so the tile column and row are the quad
column and row shifted right by 2, 3 or 4:

.. code-block:: text

   slice = tile_col[2:0] ^ {tile_row[0], tile_row[2:1]}

Along a tile row the column bits take all eight values, and along a tile column the rotated row bits
do too, so eight neighbouring tiles in either direction go to eight different slices.

For example, at the reset tile size of 16 pixels a quad at x = 45, y = 19 (pixels 90 and 91 on rows 38
and 39) has tile column 45 >> 3 = 5 (101b) and tile row 19 >> 3 = 2 (010b). The rotated row is
{0, 01} = 001b, and 101b ^ 001b = 100b, so the quad goes to ``u_slice4``.

The head leaves when all three of these hold:

- No record that is older than the quad and still in the plane skid carries a slot that one of the
  quad's covered pixels names.
- The target slice has a credit, or the quad has no covered pixel.
- The head entry is valid.

The older records are found from the snapshot. ``plane_seq_snapshot - plane_release_seq`` (modulo 8)
is the number of records accepted before the quad, or in the same cycle, that have not been
released. It is 0, 1 or 2, and these records are the first entries of the plane skid, because a
record younger than the quad cannot be released before the quad leaves. The tracker gives the
slots of its two entries, head first (``pending_slot``), and the steering compares each with the
four slot fields of the head quad, masked by its coverage. The compare is eight 4-bit equalities
and an OR, beside the tile and credit select, and adds no stage.

A quad with coverage 0 names no slot, so it waits for no record. It is discarded when it leaves,
needs no credit and adds no count.

Each slice has a 3-bit credit counter that starts at 4, the depth of its input queue. It drops by one
when a covered quad leaves for that slice, and rises by one for each ``quad_credit`` pulse, which is
registered once in the north band. An assertion holds the counter at 4 or below.

A leaving quad is registered in the north output stage (one valid bit per slice and one 64-bit data
register), and then once more in a spine register per slice row. Row r drives ``u_slice(r)`` and
``u_slice(r+4)``, which share the data and have their own valid bits. The data registers load every
cycle and have no reset, because a slice samples them only with its valid bit.

Tile size change
~~~~~~~~~~~~~~~~

The CONTROL register holds the written tile size, and the steering copies it into the active tile size
only in a cycle where the block is idle:

- the quad skid buffer is empty,
- no valid bit is set in the north output stage or in the spine stage,
- every slot count is zero (``counts_zero``, a register of the tracker),
- no beat is between a port arbiter and its pins (``ports_busy``).

``counts_zero`` is one cycle behind the counts. A quad that leaves at edge e is counted from edge e,
shows in ``counts_zero`` from edge e + 1, and sits in the output or spine stage during both edges, so
the stage valid bits cover the lag.

A quad's pixels retire when its last beat leaves the slice, so the counts do not cover beats on their
way to the pins. Without the last condition, a beat held on a port whose ``attrK_ready`` is low would
let a quad at the same position, sent after a size change, go to another slice on another port and
leave first. Each port FIFO therefore keeps a registered flag, ``path_busy``, which is 1 while a beat
is in the arbiter's output register, in one of the two entries or in the output register. A beat
moves from one to the next at one edge, so the flag has no gap. The four flags are ORed in the south
band and carried up the spine through three registers (``ports_busy_q``, ``BUSY_STAGES`` = 3), so
the steering sees a beat four cycles after it entered an arbiter's output register. The copy has no
reset, because the FIFOs clear their flags in the second cycle of a core reset and the copy follows
three cycles later, inside the eight cycles of the shortest core reset.

A beat taken from a slice in cycle t shows in ``ports_busy`` from cycle t + 5 until it has left its
pin. The last pixel of its quad cannot clear ``counts_zero`` before cycle t + 7, after the release
register, the retirement FIFO and the retire register of the slice's output stage, and the tracker's
retire register, per-slot sum, count and zero flag. No beat of a counted quad is therefore missed. An
assertion in ``qai_top`` checks that ``block_idle`` is never 1 while a FIFO's ``path_busy`` is set.

STATUS[0] reads the registered idle, so it includes the port paths and is 0 while a beat waits on a
held port. Under continuous traffic, or with a port held, the block may not become idle, and the
change then waits. STATUS[1] (``tile_pending`` for the size) shows that.

ddy convention
~~~~~~~~~~~~~~

CONTROL[2] (``ddy_up`` in ``qai_regs``) is written with the tile size and taken into ``ddy_active_q``
of the steering in the same idle cycle. STATUS[12] reads ``ddy_active_q``, and STATUS[1] is 1 while
either field differs from the value in use. The convention is applied where each beat enters its port
FIFO:

- Three registers (``ddy_copy_q``) carry a copy of ``ddy_active_q`` down the spine, and the last copy
  feeds the four port FIFOs. The copy has no reset of its own. The steering clears ``ddy_active_q`` in
  the first cycle of a core reset, and the copy follows three cycles later, well inside the eight
  cycles of the shortest core reset.
- Each port FIFO keeps a flag for each of its two slices (``near_first``, ``far_first``), which says
  that the next beat of the slice is its beat 0. The flags start at 1 in reset, and a beat of slice s
  that the FIFO writes loads the flag of s with the beat's ``last`` bit.
- As it writes a beat into an entry, the FIFO inverts bit 191 when the copy is 1 and the flag of the
  beat's slice is 0.

The steering sits in the north band and the port FIFOs in the south band, about 480 um apart, and no
path of the block crosses that distance in one cycle. A register read at the FIFOs in the same cycle
missed setup by 0.389 ns at SS (release 1.2's layout). The copy therefore takes three register stages,
one about every 170 um, about the spacing of the texture bus's stages. The first two stand in the spine
and the last in the south band at the spine, between the west and east port FIFOs, so that each
segment is one repeated wire within a cycle. The busy copy runs the other way through the same three
places: ``ports_busy_q[0]`` in the south band at the spine, where the four flags are ORed, then
``ports_busy_q[1]`` and ``ports_busy_q[2]`` in the two spine strips.

The lag of the copy is safe because the convention changes only in an idle cycle, when no quad is in
the block and no beat of an older quad is left in a slice, an arbiter, a port FIFO or a port's output
register. A quad accepted in or after the idle cycle needs at least 38 cycles to bring its
beat 0 to a FIFO (5 to its issue in the merge window, 31 to beat 0 in the output stage, 2 through the
arbiter into the FIFO). The copy, three cycles behind, therefore equals the convention whenever a beat
is written, and every beat of a burst takes the convention of its quad. A floorplan that needs more
stages must keep the lag below those 38 cycles, and below the eight cycles of the shortest core reset
for the clearing above. The bench measures the same 38 cycles, and checks the copy at every write into
a FIFO.

Slot tracker
------------

The plane skid buffer works like the quad skid buffer. Each entry keeps ``older_quads``, the number
of quads accepted before it that are still in the quad skid. It is loaded with the quad skid count
minus a quad leaving at that edge, and drops by one at every later leave until it is zero. The quad
skid is a FIFO, so the older quads are the first to leave. A quad accepted in the same cycle is not
counted, so a record and a quad accepted at one edge are ordered record first on both sides.

A sequence snapshot would not do here. Younger quads may leave while a record waits, and many of
them can pass it during one triangle's flight, so a leave counter would run past the record's
snapshot and wrap.

The tracker keeps sixteen 12-bit counts, one per slot, of covered pixels that have left the quad skid
and not yet retired. At the edge where a covered quad leaves the skid, each count adds the number of
the quad's covered pixels that name its slot (0 to 4). This is the same edge at which the records'
``older_quads`` drop, so the release rule never sees the quad gone without its pixels. The sums are
formed from the head quad before the leave decision, which only selects between the count with and
without them.

Retirements take two extra edges. The ``retire_valid`` and ``retire_slot`` outputs of the eight slices
are registered in the north band, summed per slot (0 to 8) into a second register, and subtracted at
the next edge. A count that falls late only holds a release back, because it is never below the number
of pixels of its slot still in the block. An assertion checks that no count goes below zero.

The largest count is about 8 x (4 + 64) x 4 = 2,176 pixels at ``MERGE_DEPTH`` = 64, plus a few quads in
the spine, so 12 bits hold it.

.. list-table:: Main tracker and steering registers
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Content
   * - ``older_quads_q[e]``
     - 2 x 2
     - 0
     - older quads still in the quad skid, per plane skid entry
   * - ``plane_accept_seq_q``, ``plane_release_seq_q``
     - 3 + 3
     - 0
     - records accepted and records released, modulo 8
   * - ``slot_count_q[s]``
     - 16 x 12
     - 0
     - covered pixels of slot s in the block
   * - ``retire_sum_q[s]``
     - 16 x 4
     - 0
     - retirements of slot s waiting to be subtracted
   * - ``credit_q[k]``
     - 8 x 3
     - 4
     - free entries of the input queue of ``u_slice(k)``

Release rules
~~~~~~~~~~~~~

The record at the head of the plane skid is released when both of these hold:

- ``older_quads`` of the entry is zero, so every quad accepted before it has left the quad skid,
- the registered count of its slot is zero.

Both sides read registers only, so a quad that leaves at an edge is not seen by a release at the
same edge, and the reverse. This cannot let a record pass an older quad, or a quad pass an older
record of its slot, because each side moves its counter only at the edge.

The sender offers a record for slot s only after the last quad of the previous triangle in slot s was
accepted. Those quads are older than the record. They leave the skid first, their pixels are then in
the count, and the count reaches zero only after the last of them has retired. At that point no pixel
reads the old rows any more, and the new record may overwrite them. A younger quad that names s
belongs to the new triangle and waits for the record. A younger quad that does not name s never
reads the rows of s, so it may pass. A helper pixel, after a fold too, uses the slot of a covered
pixel of the same burst, whose count holds that slot's record until the burst retires.

The plane sequence counters are 3 bits wide. While a quad waits, no record younger than the quad is
released, and at most two older ones are in the plane skid, so the snapshot minus the release count
stays between 0 and 2.

The rules cannot deadlock, for three reasons:

- Every item waits only for items that are strictly older on the two links. A quad waits for some
  of the older records, and a record waits for older quads, for the older record ahead of it in the
  plane skid, and for pixels that have already left the skid.
- Pixels that have left the skid need nothing from the skid buffers to retire. A slice takes quads
  against credits, reads only records that were released before the quad left, and retires every
  pixel once its beats have been taken. The attribute ports must be drained by their receivers.
- Broadcast writes have no back-pressure.

So the oldest item on the two links can always make progress, once the slices have drained the
pixels that it waits for. Narrowing the set that a quad waits for keeps this order, because it only
removes waits.

A record that waits for its slot still holds the records behind it, and the plane link closes when
the plane skid is full. The quads of triangles whose records went ahead keep flowing, so the block
stalls only when the first quad of the new triangle reaches the head before the old triangle has
retired.

Plane broadcast
---------------

A released record is registered in the north band, then once in a spine register per slice row, and
arrives at ``plane_valid`` and ``plane_data`` of both slices of the row. Inside the slice it goes into
the plane-store write register and is written into the macros at the next edge. There is no
back-pressure and no enable, so the latency is fixed.

Counting edges from the cycle in which the record is released (cycle 0, the record leaves at edge 1):

.. list-table::
   :header-rows: 1

   * - Edge
     - Record
     - Earliest quad that waited for it
   * - 1
     - north register
     - ``plane_release_seq`` moves, the quad may leave in cycle 1
   * - 2
     - spine register, slice input
     - north output stage
   * - 3
     - slice write register
     - spine stage
   * - 4
     - written into the plane store
     - slice input queue
   * - 6 or later
     -
     - issue accepted, after the hit check and allocation in the merge window
   * - 10 or later
     -
     - plane-store read of pixel 0, four edges after issue

The record is therefore written at edge 4 and first read at edge 10 or later, which leaves at least 5
edges of margin, since a read at the write edge would return the old word. The quad path is longer
than the broadcast by the merge window and the sequencer, which the broadcast does not pass.

An assertion in ``qai_top`` checks the part of this margin that the top controls. It counts, per
slot, the records that were released and have not yet reached the slice inputs (``bcast_flight_q``,
2 bits each), and fails when a slice receives a quad with a covered pixel of a slot whose count is
not zero. A second assertion holds the eight ``plane_valid`` inputs equal, so one count stands for
every slice. By the table above a record reaches the slice inputs at edge 2 and the earliest quad
that needs it at edge 3, one cycle inside the limit. The rest of the margin lies in the slice,
which writes a record two edges after its input and reads the first pixel of a quad six or more
edges after its input. The counts feed nothing but the assertions, and synthesis removes them.

Reset tree
----------

``rst_n`` is synchronized by ``qai_reset_sync`` and then goes through two registered levels in the
top: one level-1 register, and one level-2 register for each destination (each slice, the north band,
the spine and the south band). Every destination registers its level-2 input once more, and that
level-3 register is the reset of all its control registers. Each core-domain register is therefore
reset exactly five edges after the pin is first sampled low, and leaves reset at the same edge as all
the others. Synthesis must keep the eleven level-2 registers apart, because they are equal in
function.

The links open in this order after the level-3 registers release at edge A:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - A
     - every level-3 register releases, in the slices and in the top units
   * - A + 1
     - every slice raises ``reset_done``, the steering sets its own done bit
   * - A + 2
     - the steering registers the eight ``reset_done`` bits
   * - A + 3
     - ``link_enable`` is set
   * - A + 4
     - ``quad_ready`` and ``plane_ready`` rise

When the reset is asserted, ``quad_ready`` and ``plane_ready`` are cleared at the edge after the
level-3 registers go low, the sixth edge that samples the pin low. The slot counts, skid buffers,
credits and stage valid bits are cleared together. The plane stores keep stale rows, so the sender
must load every slot again before quads name it. The ring reset has its own synchronizer on
``ring_clk`` and a second one on ``clk`` for the core side (Power-up reset order).

Slot-and-link model
-------------------

``model/slot_link.m`` is a Murphi model of the two links, the steering and tracker rules and the
slices at the smallest size where they collide. It has two slots, two slices, both 2-entry skid
buffers with the quads' plane snapshots and the records' older-quad counts, the slot counts with a
delayed decrement, the broadcast, and a core reset. A sender presents records and quads under the sender rules, and any rule may fire in any order. A
message that arrives where the state does not expect it is an error (a quad for a full slice queue,
a retirement that would take a count below zero).

We check these properties.

- Ownership. A broadcast write never lands on a plane-store row while a pixel of the triangle held
  there is in any slice.
- Data. Every pixel reads the record of its own triangle, never a stale row, a row left from before a
  reset, or a record that has not landed yet.
- Order. A record is released only after every quad accepted before it has left, and a quad leaves
  only after every record accepted before it that names one of its slots was released. Each side is
  checked against the bookkeeping of the other. A release is checked against the snapshots of the
  quads still in the skid, and a leave against the older-quad counts of the records still there.
- Counts. Each slot count equals the pixels of that slot in the slices plus the retirements not yet
  subtracted, so it never goes below zero. Each credit count plus the slice queue length is the queue
  depth.
- Deadlock. In every state that is not empty some step of the block (not of the sender) is enabled.
  Every such step moves an item forward, so the block drains once the sender stops.

The model leaves out the following.

- A quad carries two pixels, and its second pixel always names the other slot, because the protocol
  depends only on the number of pixels per slot. A triangle has one record, so a slot has one
  plane-store row.
- A slice is a FIFO of one quad that reads the plane store and retires all its pixels in one step, at
  any later time. The merge window is checked by its own model.
- The broadcast holds one record at a time and lands it in the two slices in any order, with a quad
  that left while it was in flight reading only after it landed. This stands for the fixed latency
  below the quad path. The RTL pipeline may hold several records, but always in release order.
- At most two retirements of a slot wait for the decrement.
- Triangle numbers are kept modulo 2. The first wrong read or write is always against the next or the
  previous triangle of the slot, which modulo 2 still tells apart.
- The plane sequence counters are kept relative to the release count, because only the difference
  is used. The 3-bit width is argued above, not checked.
- Credits return at once. The register delay of the RTL only holds quads back longer.
- Tile size changes, the attribute ports and the ring are not modelled.

Earlier versions with two queue entries per slice, three triangle numbers per slot, pixels retiring
one at a time, a broadcast two records deep or both pixels free to name any slot ran past the
five-minute limit (17 to 57 million states without finishing), so the model was cut down step by
step to the sizes above.

It is built and run with the commands below, and the run gave the result shown.

.. code-block:: sh

   rumur --threads 2 --deadlock-detection off --output build/model/slot_link.c model/slot_link.m
   cc -std=c11 -O2 -mcx16 -o build/model/slot_link build/model/slot_link.c -lpthread
   ./build/model/slot_link

.. code-block:: text

   Status: No error found.
   State Space Explored: 7186902 states, 40614702 rules fired in 194s.

No counterexample was found. The model reaches as many states as it did with the earlier rule, under
which every quad waited for every older record. A state in which a quad has passed a record of
another slot was reachable before too, with the two accepted in the other order, so the refined
rule adds steps between states (40.6 million rules fired against 39.8 million) but no new state.
To see each check fail once, we ran the model with one rule changed at a time.

.. list-table::
   :header-rows: 1

   * - Changed rule
     - Failed check
     - States to the counterexample
   * - a quad waits for no older record
     - order: a quad passes an older record of its slot
     - 33
   * - the same, with the order check taken out
     - data: a pixel reads the record of another triangle
     - 112
   * - a quad compares only the slot of pixel 0
     - order
     - 453
   * - the leave check demands that every older record was released
     - this check fails, so quads do pass records of other slots
     - 26
   * - release without the zero count of the slot
     - ownership
     - 17,690
   * - release without the older-quad count
     - order: a record passes an older quad
     - 41
   * - a quad reads before a record released earlier has landed
     - data
     - 569
   * - the sender does not reload after a core reset
     - data: a row left from before the reset is read
     - 1,319

The earlier rule also had a deadlock case, in which a quad with coverage 0 passed an older record
and moved a leave counter past the record's snapshot. The older-quad count cannot be passed, and a
quad with coverage 0 now waits for no record.

Smoke testbench
---------------

``tb/unit/top_smoke_tb.sv`` is a short test of ``qai_top`` with the RTL slices, in Verilator and in the
four-state simulator. It holds the core reset, checks that both links stay closed until every slice
reports reset done, loads two slots with three records each, and sends one quad to each slice, a quad
with coverage 0 and a two-pixel quad. It then loads slot 0 again while that slot's pixels are in
flight. A quad of coverage 0 and a quad of slot 1 are offered behind the waiting records, and the
slot 1 quad must leave the skid before the first of them is released. Every beat is checked. The
records are linear with A = B = 0, so a beat carries C of its record unchanged, and a record that
overwrote a row still in use shows up as a wrong value. Last it asserts the core reset in mid-traffic
and checks that every ready and valid output is low from the sixth edge, that the slot counts are
cleared, and that the links open again.

It fails with the earlier rule (the slot 1 quad left three cycles after the release) and with a
release rule that ignores the slot count. The broadcast assertion fires when the broadcast is given
one more register stage.
