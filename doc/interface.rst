Quad attribute interpolator: interface specification
====================================================

``qai_top`` takes 2x2 quads on a 64-bit link and plane records on a 128-bit link, and sends every
quad out as a burst of 192-bit beats on one of four attribute ports, one port for each shader core.
Beat 0 of a burst carries the quad and the perspective weight w of its four pixels, and each further
beat carries one attribute of the four pixels with its coarse derivatives. A 512-bit texture-return
bus crosses the block through two register stages, and a register ring on its own clock reaches the
control, status and counter registers.

Eight identical slices do the work. A quad goes to the slice that owns its screen tile, and slices k
and k + 4 share attribute port k. Everything said here holds at the top's ports. Internal names appear
only where they explain an outcome.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Ports timed on it
   * - ``clk``
     - 800 MHz (1250 ps)
     - 100 MHz
     - every port but the ring
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - ``ring_in_*``, ``ring_out_*``

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are active low and can be
asserted at any time. Each is synchronized in its own domain, and ``ring_rst_n`` in the core domain as
well (section Ring reset). Each reaches the ports some cycles after the pin, so ``rst_n`` must be held
low for at least eight ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk`` cycles, with
the clock running. A shorter pulse can end before the ready and valid outputs have fallen, and a
sender that leaves reset at the pin could then see a stale ready.

At power-up and on the return from ``shift`` mode, when every register may hold any value, both
resets must be applied with both clocks running, and ``ring_rst_n`` must be low no later than the
``clk`` edge at which ``rst_n`` rises. Within that rule the order is free, and either reset may fall
or rise first. A core that left reset before it had seen the ring reset could take the ring node's
power-up state for a request and perform a random access, a write of CONTROL among them.

In ``func`` mode ``scan_en`` is held low. In ``shift`` mode it is high, both clocks run at 100 MHz and
every register of the block is part of a scan chain, so no output in this specification holds during
shift.

Ports
-----

The budget is the part of the ``func`` clock period taken outside the block, as input delay for an
input and as output delay for an output. Every input is driven by a BUFx2 RVT cell and every output is
loaded with 4 fF. In ``shift`` mode every port has 4 ns in and out.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - west, middle channel
     -
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west, middle channel
     - 625 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - west, middle channel
     -
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - west, middle channel
     - 625 ps
   * - ``quad_valid``
     - in
     - 1
     - ``clk``
     - north
     - 560 ps
   * - ``quad_ready``
     - out
     - 1
     - ``clk``
     - north
     - 560 ps
   * - ``quad_data``
     - in
     - 64
     - ``clk``
     - north
     - 560 ps
   * - ``plane_valid``
     - in
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``plane_ready``
     - out
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``plane_data``
     - in
     - 128
     - ``clk``
     - north
     - 500 ps
   * - ``tex_in``
     - in
     - 512
     - ``clk``
     - north, centred on the spine
     - 500 ps
   * - ``tex_out``
     - out
     - 512
     - ``clk``
     - south, bit i at the x of ``tex_in[i]``
     - 500 ps
   * - ``attrK_valid`` (K = 0 to 3)
     - out
     - 1
     - ``clk``
     - south
     - 625 ps
   * - ``attrK_ready``
     - in
     - 1
     - ``clk``
     - south
     - 625 ps
   * - ``attrK_data``
     - out
     - 192
     - ``clk``
     - south
     - 625 ps
   * - ``attrK_last``
     - out
     - 1
     - ``clk``
     - south
     - 625 ps
   * - ``attrK_slice``
     - out
     - 1
     - ``clk``
     - south
     - 625 ps
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west, north band
     - 4 ns
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - west, north band
     - 4 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west, north band
     - 4 ns
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - west, north band
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west, south band
     - 625 ps
   * - ``scan_in``
     - in
     - 36
     - ``clk`` (bit 35 ``ring_clk``)
     - west, south band
     - 625 ps
   * - ``scan_out``
     - out
     - 36
     - ``clk`` (bit 35 ``ring_clk``)
     - west, south band
     - 625 ps

Every output but ``scan_out`` comes straight from a register. ``quad_ready`` and ``plane_ready`` never depend on the
data presented in the same cycle.

Scan chains 4k to 4k + 3 run through slice ``u_slicek`` (k = 0 to 7), and chains 32 to 35 through the
top's own registers, 32 to 34 on ``clk`` and 35 on ``ring_clk``. The scan flip-flops have an inverted
output only, so each chain inverts. Chain lengths come from the stitched netlist. In the RTL every
``scan_out`` bit is 0.

The slices' chains run up to 560 um between a slice and the scan pins, further than a ``func``
cycle allows. An AND gate with ``scan_en`` therefore sits on each of them at the top, on
``scan_in[31:0]`` towards the slice and on ``scan_out[31:0]``. While ``scan_en`` is low these
``scan_out`` bits are 0 and the slices see 0 on their scan inputs, so the ports carry no path in
``func`` mode. Chains 32 to 35 are not gated. While ``scan_en`` is low, ``scan_in`` has no effect.

Data formats
------------

Quad
~~~~

Pixel p of a quad (p = 0 to 3) lies at pixel column 2x + p[0] and pixel row 2y + p[1].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [12:0]
     - x
     - quad column
   * - [25:13]
     - y
     - quad row
   * - [29:26]
     - coverage
     - bit p set when pixel p is covered
   * - [33:30]
     - slot 0
     - triangle slot of pixel 0
   * - [37:34]
     - slot 1
     - triangle slot of pixel 1
   * - [41:38]
     - slot 2
     - triangle slot of pixel 2
   * - [45:42]
     - slot 3
     - triangle slot of pixel 3
   * - [48:46]
     - n
     - attribute count, 0 to 7
   * - [63:49]
     - tag
     - draw tag

The slot field of an uncovered pixel is ignored. A quad with coverage 0 is accepted and dropped,
with no burst and no effect on any slot.

Plane record
~~~~~~~~~~~~

A record holds the plane A·x + B·y + C of one attribute of the triangle in one slot. The block keeps
16 slots of 8 records, at address slot × 8 + index.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - A
     - fp32
   * - [63:32]
     - B
     - fp32
   * - [95:64]
     - C
     - fp32
   * - [99:96]
     - slot
     - triangle slot, 0 to 15
   * - [102:100]
     - index
     - 0 is 1/w, 1 to 7 is attribute k
   * - [104:103]
     - mode
     - 0 perspective, 1 linear, 2 flat, 3 reserved and treated as flat
   * - [127:105]
     - reserved
     - stored and never read

The mode of index 0 is ignored, because pass 0 always yields the reciprocal of the interpolated 1/w.

Attribute beats
~~~~~~~~~~~~~~~

A quad with attribute count n leaves as a burst of n + 1 beats on one port, beat 0 first. The block
computes all four pixels of every quad. An uncovered pixel (a helper pixel) uses the slot of the
lowest covered pixel of the quad.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Content
   * - [63:0]
     - the quad: x, y, n and tag as received, the coverage ORed over folded quads, for each covered
       pixel the slot of the quad that covered it, and for each uncovered pixel the slot of the lowest
       covered pixel
   * - [95:64]
     - w of pixel 0
   * - [127:96]
     - w of pixel 1
   * - [159:128]
     - w of pixel 2
   * - [191:160]
     - w of pixel 3

.. list-table:: Beat k (k = 1 to n)
   :header-rows: 1

   * - Bits
     - Content
   * - [31:0]
     - attribute k of pixel 0
   * - [63:32]
     - attribute k of pixel 1
   * - [95:64]
     - attribute k of pixel 2
   * - [127:96]
     - attribute k of pixel 3
   * - [159:128]
     - ddx of attribute k
   * - [191:160]
     - ddy of attribute k

.. list-table:: Sideband of a beat
   :header-rows: 1

   * - Port
     - Meaning
   * - ``attrK_last``
     - 1 on beat n of the burst (on beat 0 when n = 0)
   * - ``attrK_slice``
     - 0 for a beat of ``u_sliceK``, 1 for a beat of ``u_slice(K+4)``

The w of a pixel is the reciprocal of its interpolated 1/w (pass 0). Attribute k of a pixel is
(A·x + B·y + C)·w in perspective mode, A·x + B·y + C in linear mode and C in flat mode, with the plane
of the pixel's own slot. ddx is the value of pixel 1 minus that of pixel 0, and ddy the value of pixel
2 minus that of pixel 0, both on the final values. With the y-up convention (STATUS[12] = 1), bit
191 of beats 1 to n carries the inverted sign of that ddy, which is pixel 0 minus pixel 2 for every
value including zeros (+0 leaves as -0) and NaNs (which stay NaNs). Beat 0, bursts with n = 0 and
every other bit are the same under both conventions. Every operation is bit-exact as given in the plan
(Quad attribute interpolator: implementation plan, section Slice arithmetic).

``attrK_data``, ``attrK_last`` and ``attrK_slice`` have meaning only while ``attrK_valid`` is 1.
``attrK_last`` and ``attrK_slice`` are 0 while the port is in reset.

Links
-----

Handshake
~~~~~~~~~

The quad link, the plane link and the four attribute ports are valid/ready links on ``clk``. A
transfer takes place at a rising edge of ``clk`` where valid and ready are both 1. The sender holds
valid and the data stable from the cycle in which it raises valid until the transfer, and the block
does the same on its attribute ports. Ready can change in any cycle, and ``attrK_ready`` can stay low
for any time. The quad link takes at most one quad a cycle and the plane link one record a cycle.

Each attribute port carries at most one beat in two cycles on average, because each slice makes at
most one beat in four cycles, and beats held in the port's FIFO and output register can leave in
consecutive cycles.

Sender rules
~~~~~~~~~~~~

The block relies on two rules that the quad and plane sender must keep:

- A quad that names slot s in a covered pixel is presented only after every plane record of that
  triangle has been accepted.
- A plane record for slot s is presented only after the last quad of the previous triangle in slot s
  has been accepted.

The block accepts a plane record for slot s into a 2-entry plane input buffer and holds it at the
head of that buffer until no pixel of the older triangle in that slot is left in the block. Records
behind it wait too, and ``plane_ready`` falls only when the buffer is full. Quads that name no slot of a
waiting record keep flowing past it.

Tile mapping
~~~~~~~~~~~~

The quad goes to the slice that owns its tile. With the active tile size t of 8, 16 or 32 pixels,
a tile is t/2 quads wide and high:

- tile column c = x >> log2(t/2), tile row r = y >> log2(t/2),
- slice = c[2:0] xor {r[0], r[2:1]} (a 3-bit value with r[0] as its top bit),
- the burst leaves on port (slice mod 4), with ``attrK_slice`` = 1 for slices 4 to 7.

Ordering
~~~~~~~~

- A quad's beats leave in order, beat 0 first.
- Pixels at one screen position leave in the order in which they arrived.
- Bursts of one slice leave in the order in which the slice issues them. Across positions this can
  differ from arrival order, because a fold joins a later quad to a waiting quad that arrived
  earlier.
- On a port, beats of the two slices interleave one by one, and the order between them is free.
  ``attrK_slice`` tells them apart, and the receiver must rebuild each slice's burst on its own.

Texture pass-through
--------------------

``tex_out[i]`` is ``tex_in[i]`` of exactly two ``clk`` cycles earlier, for every bit i. The bus has no
valid, enable or reset, and neither reset affects it.

Register ring
-------------

Ring word
~~~~~~~~~

The ring is a chain of nodes that passes one 48-bit word a ``ring_clk`` cycle. A slot is full when
``ring_in_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [47:45]
     - opcode
     - see below
   * - [44:40]
     - node
     - target node of a request, answering node of a response
   * - [39:32]
     - address
     - 32-bit word address of the register
   * - [31:0]
     - data
     - write data, read data, or 0 in an acknowledge, busy or error response. Ignored in a read
       request.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Word
   * - 000
     - read request
   * - 001
     - write request
   * - 100
     - read response with data
   * - 101
     - write acknowledge
   * - 110
     - busy response
   * - 111
     - error response
   * - 010, 011
     - not used by this block, passed on unchanged

The block is node 12. A response carries node 12 and the address of its request.

Node behaviour
~~~~~~~~~~~~~~

The node is one register stage. Every full slot that is not a read or write request for node 12 is
passed to ``ring_out_*`` unchanged one ``ring_clk`` cycle later. That includes responses and words
with opcode 010 or 011 that name node 12. A read or write request for node 12 is taken off the ring,
and its slot leaves in the next cycle as follows, in this order of precedence:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outgoing slot
   * - the node is in reset
     - busy response
   * - an access is in progress, or the core's acknowledge is still high (an abandoned access, or the
       core's hold during a ring reset)
     - busy response
   * - the core domain is not ready
     - error response
   * - otherwise the access starts
     - a finished response if one is waiting, else empty

A finished response leaves in the next empty incoming slot, or in the slot of the next request that
starts an access. With ``clk`` at 800 MHz, a request taken off at a ``ring_clk`` edge has its response
on ``ring_out_*`` five edges later at the earliest. The access stays in progress until the node has
seen the core's acknowledge fall, so the next request can start an access eight edges after the
previous one at the earliest. The node holds one response, and busy and error responses take slots
ahead of it.

The core domain is ready when it is out of reset and every slice has reported reset done. The ready
flag falls at the ``clk`` edge at which ``quad_ready`` and ``plane_ready`` fall, and rises two ``clk``
edges before they rise. It crosses to ``ring_clk`` through a synchronizer, so the node sees a change
two or three ``ring_clk`` cycles after that edge.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5141_4901
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0001
     - [1:0] tile size code: 0 is 8, 1 is 16 and 2 is 32 pixels, [2] ddy convention: 0 is y down,
       1 is y up (ddy negated)
   * - 0x02
     - STATUS
     - RO
     -
     - [0] idle, [1] tile size or ddy convention change pending, [3:2] active tile size code,
       [11:4] reset done of ``u_slice0`` to ``u_slice7``, [12] ddy convention in use
   * - 0x03
     - COUNTER_CLEAR
     - WO
     - 0
     - a write with bit 0 set clears every counter
   * - 0x04
     - QUADS
     - RO
     - 0
     - quads accepted on the quad link
   * - 0x05
     - PLANES
     - RO
     - 0
     - plane records accepted on the plane link
   * - 0x06
     - FOLDS
     - RO
     - 0
     - folds in all slices
   * - 0x07
     - STALLS
     - RO
     - 0
     - cycles in which a slice's input queue stalled for an overlap or a tag or count mismatch,
       summed over the slices
   * - 0x08
     - BEATS
     - RO
     - 0
     - beats sent on the four attribute ports

Bits not listed read as 0. Writes to CONTROL ignore bits [31:3], and a read of COUNTER_CLEAR returns
0. The block is idle when the quad input buffer is empty, no quad is in the steering pipeline, every
slot count is zero and no beat is on its way from a slice to the attribute pins (in a port arbiter's
output register, a port FIFO or a port's output register). STATUS[0] shows this state, port paths
included, so it is 0 while a beat waits on a port whose ``attrK_ready`` is low.

The counters are 32 bits wide and wrap. In one ``clk`` cycle FOLDS and STALLS can count up to 8 and
BEATS up to 4. A counter lags its events by two ``clk`` cycles, and a clear also drops the events of
those two cycles.

These accesses get an error response and change nothing:

- any address above 0x08,
- a write to ID, STATUS or a counter,
- a write to CONTROL with code 3, which leaves bit 2 unchanged as well.

Tile size and ddy convention changes
------------------------------------

A write to CONTROL takes effect at the first cycle in which the block is idle, for the tile size and
the ddy convention alike. Until then STATUS[1] is 1, and STATUS[3:2] and STATUS[12] give the size
and the convention in use. Quads keep flowing while a change is pending. A quad accepted in the idle
cycle in which a change takes effect, or later, uses the new values. A sender that needs the new
values to apply at a given quad must stop sending and wait for STATUS[1] to fall. A beat waiting
on a held attribute port keeps the block from being idle, so a pending change also waits until every
held port has drained. Because the size changes only while no pixel is in the block or between the
slices and the pins, pixels at one screen position leave the pins in the order in which they
arrived, across a change as well.

A quad accepted while STATUS[12] is c leaves with convention c on every beat of its burst. This
holds wherever the change falls against bursts still in the block or on the ports, where the beats
of two slices interleave. The convention is applied to each beat as it enters its port FIFO, one
cycle after it has left its slice. In the idle cycle in which the convention changes, no beat of an
older quad is left anywhere in the block, the port FIFOs and output registers included.

Resets of one domain
--------------------

Core reset
~~~~~~~~~~

``rst_n`` reaches every core register through a synchronizer and a registered tree, so the whole core
domain enters and leaves reset in one cycle. ``quad_ready``, ``plane_ready`` and every ``attrK_valid``
are 0 within seven ``clk`` cycles after ``rst_n`` falls. A core reset:

- drops every quad, plane record and beat in the block, including a burst cut short on a port,
- clears every slot count, the counters and CONTROL (tile size 16 pixels, ddy convention y down),
  and STATUS[12],
- leaves the plane store holding nothing that can be used, so the sender must load every slot again
  before it sends quads that name it,
- keeps ``quad_ready`` and ``plane_ready`` low after ``rst_n`` rises until every slice has reported
  reset done.

The quad and plane senders and the attribute receivers of the shader cores must be reset with
``rst_n``. No transfer is then held on a link across a core reset, and no burst is resumed after one.

While the core domain is not ready, a new ring request gets an error response. An access that the
node accepted before it saw the core reset is completed:

- If the core had not performed it, it is performed in the first cycle after the reset, and its
  response leaves normally.
- If the core had performed it, it is not repeated, and its response leaves normally. A write to
  CONTROL done before the reset is then lost to the reset.

Ring reset
~~~~~~~~~~

``ring_rst_n`` resets the ring node alone. It is synchronized in the ring domain by two flip-flops,
so the node treats the words that it samples at the rising edges of ``ring_clk`` from the third edge
after ``ring_rst_n`` falls to the second edge after it rises as a node in reset. The reset ends at that
second edge, and the third edge after the rise is the first of normal operation.

The core domain sees the pin through two flip-flops of its own on ``clk``. From the third ``clk``
edge after ``ring_rst_n`` falls to the third edge after it rises (the fourth in either case if the
first flip-flop goes metastable), the core holds the acknowledge of ring accesses high and starts no
access. That is the only effect of a ring reset on the core domain, whose registers and traffic are
not affected.

In reset the node stays one register stage. Every full slot is passed on one cycle later as in
normal operation, except that a read or write request for node 12 leaves as a busy response. The ring
has no ready, so no word that arrives while the node is in reset is lost, and a request sent then is
answered and can be repeated.

A ring reset abandons the access in progress and any response waiting for a slot, including an access
that a request at the first or second edge after ``ring_rst_n`` falls has started. No response is sent
for it. The core may still perform the access if it starts it before it holds the acknowledge, so a
write may take effect. An access that the core had not started by then is never performed, and no
request that reaches the node in reset leads to an access.

The acknowledge is therefore high through every ring reset. If the node's request is still high when
the core stops holding it, the acknowledge falls only after the core has seen the request low. After
the reset the node answers busy until it has seen the acknowledge low. A request in the first cycle
after a ring reset ends (at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises) gets
either a busy response or a normal response, and a request from the fourth edge on is served
normally.

Meeting on one resource
-----------------------

Quads at one position in a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice holds quads in a window until their last beat leaves. At one screen position the window
has at most one quad waiting to be issued and any number in flight. An arriving quad meets them as
follows:

.. list-table::
   :header-rows: 1

   * - Quads at the position
     - Outcome
   * - a quad whose coverage overlaps the new one, waiting or in flight
     - stall until that quad has left the slice
   * - a waiting quad with the same tag and n, coverage disjoint
     - fold: one burst with the coverages ORed, each pixel with its own slot
   * - a waiting quad with another tag or n
     - stall until that quad is issued
   * - no waiting quad
     - a new burst

A stall holds every quad behind it in the slice's input queue. Whether two disjoint quads fold
depends on whether the first has been issued when the second arrives, so one input can give one
burst or two. Both are correct, and the receiver must accept either.

Slot reuse
~~~~~~~~~~

Each slot has a count of the covered pixels of quads that have left the quad input buffer and not yet
retired. A quad still in the quad input buffer is not counted. A pixel retires when the last beat of
its burst leaves its slice for the port. A plane record for slot s waits at the head of the plane input buffer while
the count of slot s is not zero, and while a quad accepted before it has not yet left the quad input
buffer. A quad waits at the head of the quad input buffer while a plane record accepted before it, or
in the same cycle, has not been released and carries a slot that one of the quad's covered pixels
names. Other quads pass a waiting record, and a quad with coverage 0 waits for none. Every item waits
only on older ones, so the links cannot deadlock.

Plane-store rows
~~~~~~~~~~~~~~~~

A plane-store row is written only by the broadcast of a released record and read only by the
interpolators. The two never meet on one row, because:

- a record for slot s is released only when no pixel of slot s is past the quad input buffer and
  every quad accepted before the record has left that buffer, so no quad in any slice reads the
  slot's rows while they are written,
- a quad that names slot s leaves the quad input buffer only after every record for slot s accepted
  before it has been released, and the broadcast reaches every slice sooner than such a quad reaches its first
  plane-store read.

Shared attribute port
~~~~~~~~~~~~~~~~~~~~~

The two slices of a port are served one beat at a time in turn. A slice with no finished beat never
holds the turn, so one slice alone gets the whole port. The interleave order is free, ``attrK_slice``
tells the slices apart, and the beats of one slice's burst stay in order. Back-pressure on
``attrK_ready`` holds both slices of the port, and no beat is lost or repeated.

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

A core reset can fall between two beats of a burst, between a quad and the plane records it needs, or
while a plane record waits for its slot. Every such item is dropped, and the receivers, reset with
``rst_n``, drop the partial burst. After the reset a port sends only beats of quads accepted after
it, and each of those bursts is complete. A ring reset during an access has the outcome given under
Ring reset, and a core reset during an access the one given under Core reset.

Ring requests
~~~~~~~~~~~~~

The node serves one access at a time. A second request while one is in progress gets a busy
response in its own slot, and the first access completes normally. A request that reaches the node in
a ring reset, or while the core still holds the acknowledge after one, also gets a busy response. A
request while the core domain is not ready gets an error response, unless one of these busy cases
holds. The requester must send a refused request again.
