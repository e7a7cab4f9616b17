Attribute ports, texture bus and register ring
==============================================

Port arbiters
-------------

Each of the four rows has one arbiter (``qai_port_arb``) in the spine between its two slices. Port K
takes ``u_sliceK`` as the near slice and ``u_slice(K+4)`` as the far slice. Each slice shows its
oldest finished beat on ``beat_valid``, ``beat_data`` and ``beat_last``, all from flip-flops, and holds
two finished beats.

- The arbiter takes one beat a cycle. It raises ``near_take`` or ``far_take`` in a cycle where that
  slice has a beat and the arbiter has a credit, and the slice drops the beat at that edge.
- When both slices have a beat, the slice that was not served last wins. A slice with nothing to
  send never holds the turn, so a lone slice gets every cycle the credits allow (R2).
- Turns are single beats, so the bursts of the two slices interleave beat by beat and
  ``attrK_slice`` tells them apart (R1).
- The taken beat, its last flag and the slice bit go into the arbiter's output register. The data
  register loads the selected slice in every cycle and only ``out_valid`` is gated by the take, which
  saves a 192-bit enable.

The take is combinational from the two valids, the credit count and the turn bit, about three gates.
The slices sit on both sides of the spine with their output stage at the spine-side pins, so
``beat_valid`` to ``beat_take`` stays short.

South band and credit loop
--------------------------

The arbiter's output register drives the beat down the spine to the port FIFO (``qai_port_fifo``) in
the south band, which writes it one cycle later. That cycle is the registered crossing of the spine.
The FIFO has two entries and feeds the port's output register (``attrK_valid``, ``attrK_data``,
``attrK_last``, ``attrK_slice``), which ``attrK_ready`` pops. Each entry moved into the output
register returns one credit to the arbiter through a register, and the arbiter's counter starts at
two credits.

A beat in the arbiter's register or in the FIFO always holds a credit, so the FIFO cannot overflow.
One credit goes round this loop:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - arbiter takes the beat, credit count falls
   * - 1
     - FIFO entry written
   * - 2
     - entry moves to the output register, ``credit_return`` set
   * - 3
     - credit count rises
   * - 4
     - earliest next take with this credit

A credit therefore carries one beat in four cycles, and two credits carry one beat in two cycles.
That is the most a port can need, because each slice makes at most one beat in four cycles. The
slices' two-beat buffers absorb the short bursts that come from their own pipelines. In the unit
testbench two slices at one beat in four cycles each move 800 beats in 1,604 cycles.

With ``attrK_ready`` low the output register holds, the FIFO fills, the credits run out, and the
arbiter stops taking. Each slice then keeps its two beats and stalls its interpolator, and the stall
reaches the quad link through the slice credits.

The two FIFO entries and the output data register each sit behind a ``qai_clock_gate``, opened by the
write or the pop, with ``scan_en`` as the test enable. The gate is the only enable of these 580 data
bits. While a gate is open for reset
or scan shift the registers load whatever is on their inputs, which nothing reads. ``attr_last`` and
``attr_slice`` are reset to 0 behind their gate, which opens during reset.

``attrK_ready`` has 625 ps of input delay. It drives only the pop logic, the three gate enables and a
few control flip-flops, never the 194 data bits, so its fan-out stays small. The FIFO also registers a
``beat_sent`` pulse for each transfer, which the BEATS counter adds up.

Texture pass-through
--------------------

``tex_in`` passes to ``tex_out`` through two instances of ``qai_tex_pass``, each one 512-bit register
with no enable and no reset. Bit i stays bit i.

- ``u_tex_north`` sits in the spine two thirds of the die's height up from the south edge, and
  ``u_tex_south`` one third up. The ``tex_out`` pins have the same x as their ``tex_in`` bits.
- Each pin gets 500 ps outside, which leaves about 700 ps for the run from a pin to its stage, and the
  run between the stages has a full cycle. The stages cut the run down the spine into three segments
  of about 167 um, each within the reach of one driver and its slew limit, where the middle segment
  between stages at the two ends took about four repeaters a bit (run record *Area and power
  recovery*). The wire ahead of the first stage also gives ``tex_in`` the delay that its 0 ps
  minimum budget asks for.

The placement scripts find the registers by name (``u_tex_north/stage_q*`` and
``u_tex_south/stage_q*``).

Ring node and crossing
----------------------

``qai_ring_node`` runs on ``ring_clk`` in the north band at the west end and ``qai_regs`` on ``clk``
beside it. Three signals cross between them through two-flop synchronizers (``qai_sync``), and a
fourth synchronizer of the same kind takes the ring reset pin into the core domain (Power-up reset
order, below):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Synchronizer
   * - ``access_req``
     - ring node
     - ``u_regs/u_sync_req``
   * - ``access_ack``
     - registers
     - ``u_ring_node/u_sync_ack``
   * - ``core_ready``
     - registers
     - ``u_ring_node/u_sync_ready``
   * - ``ring_rst_n``
     - pin
     - ``u_ring_reset_core``

The data of an access cross without synchronizers, because they are held stable while the qualifier
that the other side samples is high:

.. list-table::
   :header-rows: 1

   * - Registers
     - Stable
     - Read by the other side
   * - ``u_ring_node``: ``access_write``, ``access_addr``, ``access_wdata``
     - from one ``ring_clk`` cycle before ``access_req`` rises until the next request is accepted, which
       is after ``access_ack`` has fallen
     - at least two ``clk`` cycles after ``access_req`` rises, so at least 12.5 ns after they change
   * - ``u_regs``: ``access_rdata``, ``access_error``
     - from the edge where ``access_ack`` rises until the next access
     - at the third ``ring_clk`` edge after ``access_ack`` rises, so at least 20 ns after they change

A maximum delay of one ``ring_clk`` period (10 ns) on these paths, without clock skew, keeps both
margins.

An access goes through four phases. Edges R are ``ring_clk`` edges and C are ``clk`` edges.

#. At R0 the node takes the request off the ring, loads the held registers and enters HOLD. At R1
   ``access_req`` rises.
#. The core side sees the synchronized request two or three edges later. In the first cycle where it
   is high, ``access_ack`` is low and the registers are out of reset, the access is done: a write
   updates its register and a read selects its value. ``access_rdata``, ``access_error`` and
   ``access_ack`` load at the same C edge.
#. The node sees the synchronized acknowledge two R edges later, captures the response and lowers
   ``access_req`` (R4 with an 800 MHz ``clk``). The response leaves in the next empty slot, or in the
   slot of the next request that starts an access.
#. The core side lowers ``access_ack`` once it sees the request low. The node returns to idle when
   it sees the acknowledge low, at R7, and can take the next request at R8.

Any request taken while the node is not idle, or while the synchronized acknowledge is high, is
answered busy in its own slot. Any other request taken while the synchronized ``core_ready`` is low is
answered with an error.

Ring reset
~~~~~~~~~~

A ring reset returns the node to idle, lowers ``access_req`` and clears a waiting response. The
outgoing slot register is not cleared. In reset it still takes every incoming word, and turns a
request for node 12 into a busy response. The ring has no ready, so a node that dropped words in reset
would lose requests and words in transit whenever its synchronizer released it later than its
neighbours. The held data registers have no reset, so they stay stable for a core side that is
still in the middle of the access. The core side finishes on its own: if it started the access
before it saw the ring reset, it completes it, and it lowers the acknowledge once it sees the request
low and the ring reset gone.

The core holds ``access_ack`` high while it sees the ring reset (Power-up reset order, below), so the
acknowledge is high through every ring reset and falls at the third or fourth ``clk`` edge after the
pin rises, within one ``ring_clk`` cycle. The node waits to see it low, answering busy.

The HOLD cycle keeps the node from capturing a response that belongs to an abandoned access. A
request accepted in the first cycle after the reset could otherwise raise ``access_req`` while the
synchronizer still shows the old acknowledge. With HOLD, the node looks for the acknowledge only from
the cycle after ``access_req`` rises, by which time the old acknowledge has been sampled low. The
core's hold already keeps an old acknowledge from rising after a ring reset, because no access starts
while the core sees the reset, so HOLD is a second guard. The unit testbench checks that every
captured acknowledge was preceded by a low one after ``access_req`` rose.

Core reset
~~~~~~~~~~

``core_ready`` is a register in ``qai_regs`` that is 1 when the registers are out of reset and every
slice reports reset done. It falls two cycles after the core reset reaches the registers, so the node
answers errors from about three ``ring_clk`` cycles after a core reset starts.

``access_ack`` has no reset. It is set by an access or while the core sees the ring reset, and
cleared only when the synchronized request is low and no ring reset is seen, in a core reset as well.
Clearing it with the core reset would let the core repeat an access done just
before the reset and change ``access_rdata`` while the ring side, which may already have sampled the
old acknowledge, captures it. With the acknowledge held,
an access accepted before a core reset is done exactly once, before the reset or in the first cycle
after it, and its response is always the data of that access. Because the acknowledge has no reset,
the ring reset must be applied at power-up. It sets the acknowledge and clears ``access_req``, so the
acknowledge is known and low after it.

Power-up reset order
~~~~~~~~~~~~~~~~~~~~

Every register is reset synchronously, and the ring node's reset reaches its registers only at the
third ``ring_clk`` edge after ``ring_rst_n`` falls. The core is faster. ``u_regs`` leaves reset at the
fifth ``clk`` edge after ``rst_n`` rises (two synchronizer stages, the level-1 register, the north
band's level-2 register and ``u_regs.rst_n_q``) and can start an access at the sixth. With both
resets asserted together and ``rst_n`` released at 10 ns, after its eight cycles, that is 16.25 ns and
17.5 ns, while the node's registers clear at 20 to 30 ns by the phase of the clocks and ``req_sync``
falls two ``clk`` edges later. Until then the node's request holds its power-up value. With
``access_req`` powered up high and ``access_ack`` low, a core that relied on the node alone would
perform an access at a random address, a write of CONTROL among them (design review, L9).

The core therefore sees the ring reset itself. ``ring_rst_n`` enters the core domain through a
two-flop synchronizer of its own (``u_ring_reset_core``, output ``ring_rst_core_n``), and ``u_regs``
holds the acknowledge high while that output is low. The acknowledge loads
``start || (access_ack && req_sync) || !ring_rst_core_n``, where ``start`` is
``req_sync && !access_ack && rst_n_q``.

- No request of a node in reset (a power-up value or an abandoned access) can start an access while
  the core sees the ring reset, because ``start`` needs the acknowledge low.
- A request still high when the ring reset ends keeps the acknowledge high until it falls, so a stale
  request is never started. The first access needs a new rise of ``req_sync`` while the acknowledge
  is low, and there is no race at the release.
- A core reset alone changes nothing on the ring side, because the pin stays high. An access sent
  before a core reset is still performed in the first cycle after it, or not repeated if the core had
  performed it (interface specification, Core reset).
- A ring reset alone still abandons the access in progress. The core performs no access that it had
  not started when it saw the ring reset.

The interface asks for the two resets to overlap: ``ring_rst_n`` must be low no later than the
``clk`` edge at which ``rst_n`` rises, and within that the order is free. The budget counts ``clk``
edges from that edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Core reset path
     - Ring reset seen by the core
   * - 1
     - ``rst_n`` synchronizer, first stage
     - ``u_ring_reset_core``, first stage low
   * - 2
     - ``rst_n`` synchronizer, second stage
     - second stage low (third edge if the first stage goes metastable)
   * - 3
     - level-1 register
     - ``access_ack`` set (fourth edge with a metastable first stage)
   * - 4
     - north band's level-2 register
     -
   * - 5
     - ``u_regs.rst_n_q`` high
     -
   * - 6
     - earliest start
     -

The acknowledge is high two edges before the first possible start, one edge with a metastable first
stage. A hold driven by the ring node's own reset synchronizer would lose this race. It reaches the
node at the second or third ``ring_clk`` edge, 10 to 30 ns after the pin, against the core's five
``clk`` edges (6.25 ns).

``u_ring_reset_core`` stands in the north-west region by the register block and the ring pins
(floorplan, section Slices and units). Its two stages are placed next to each other, so that the
first stage has nearly the whole cycle to settle, and on an ungated leaf of the ``clk`` tree, so that
they load at every edge. The stages have no reset. They take the pin's value at the first two
``clk`` edges after ``ring_rst_n`` falls, from any value, and ``access_ack`` is set at the next edge,
far inside the shortest ring reset of four ``ring_clk`` cycles (32 ``clk`` cycles in ``func``). Both
are scan flip-flops on a ``clk`` chain, and the first stage matches ``QAI_SYNC_FIRST_STAGE``, so no
chain ends on it.

The pin enters the synchronizer directly, so the port's ``set_max_delay`` of the reset bound and its
hold false path cover the path to the first stage, which runs from the pin in the middle channel to
the north band (constraints, section Asynchronous inputs and the ring crossing). The rest are paths
of ``clk``. The hold is an OR into the D input of ``access_ack``, behind both synchronizers, and no
gate combines an asynchronous pin with a ring-domain register ahead of a synchronizer.

Each part of the circuit is set by one case:

.. list-table::
   :header-rows: 1

   * - Case
     - What it decides
   * - both resets together at the worst ``ring_clk`` phase, ``rst_n`` released first
     - the core needs a hold of its own, and the five-edge budget above
   * - ``ring_rst_n`` falling at the latest edge the rule allows (``ring_latest``)
     - a synchronizer of two stages, which leaves the margin in the table
   * - a core reset alone during an access
     - the hold acts on the acknowledge and only while the ring reset is seen, not on the request. A
       hold that waited until the synchronized request had been seen low would lose the access that
       the node sent before the core reset.
   * - a ring reset alone, and both resets, during an access
     - the acknowledge is held, not cleared. A cleared acknowledge would let the request, high until
       the node's reset reaches it, start the access for the first time or again.
   * - the return from ``shift``
     - the rule covers shift as well, because every register, the stages of ``u_ring_reset_core``
       included, then holds a shifted value

Registers
~~~~~~~~~

``qai_regs`` decodes the address of the held request in the access cycle. CONTROL holds the tile size
code (reset 1) and the ddy convention (``ddy_up``, reset 0) and drives both to the steering, which
applies them when the block is idle. A code of 3 is refused with an error, and the convention is then
left unchanged as well. STATUS[1] is 1 while either written field differs from the one in use, and
STATUS[12] reads the steering's ``ddy_active_q``. The event inputs are registered once, reduced to a
count per cycle (up to 8 for FOLDS and STALLS, up to 4 for BEATS) and added into 32-bit counters. A
clear resets the counters and the event registers in the same cycle.

Cell estimate
-------------

Each module was synthesized on its own at SS with RVT and LVT cells, at 1250 ps for the core modules
and 10000 ps for the ring node, with register polarity kept, no scan and no placement buffers. The
top instantiates the arbiter and FIFO four times and the texture stage twice.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module cells (flops)
     - Top cells (flops)
     - Plan
   * - ports: ``qai_port_arb``
     - 605 (199)
     - 2,420 (796)
     -
   * - ports: ``qai_port_fifo``
     - 1,005 (590)
     - 4,020 (2,360)
     -
   * - ports total
     -
     - 6,440 (3,156)
     - 5,000 (3,100)
   * - texture: ``qai_tex_pass``
     - 1,024 (512)
     - 2,048 (1,024)
     - 3,000
   * - ring: ``qai_ring_node``
     - 467 (140)
     - 467 (140)
     -
   * - ring: ``qai_regs``
     - 911 (222)
     - 911 (222)
     -
   * - ring total
     -
     - 1,378 (362)
     - 1,200
   * - all three units
     -
     - 9,866
     - 9,200

The flip-flop counts match the plan. The ports are 1,440 cells above it because the ASAP7 flip-flops
have only an inverted output, and synthesis places an inverter behind most of them (1,584 in the
ports, 1,024 in the texture stages). The plan counted the flip-flops alone. The texture stages stay
950 below their share before the spine repeaters are added, so the three units together are about
670 cells, 7%, above the plan. The top's estimate of 12,500 cells should be raised to about 13,200
unless the other units come in below theirs.
