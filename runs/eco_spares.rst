Spare cells and the y-up ddy change
===================================

Release 1.2 puts spare cell groups into both base layouts and then makes CONTROL[2] (y-up ddy) on the
base's routed top by wiring spares alone. The runs below are work-tree runs in a build of their own;
the figures of the release are those of its release run (*Release 1.2*).

Spares in the base
------------------

The first base (spares-1) spread 24 slice groups and 28 top groups over the area that each level's
cells occupy. The slice sign-off then failed on every netlist check:

.. code-block:: text

   ERROR rtl  ... ERROR: Cannot add cell `\spare_000_tie' because a signal with the same name was
   already created

The tie net had its cell's name, which a Verilog reader keeps in one name space. It is now
``spare_NNN_low``. With that, the slice signed off (slice-signoff-7), and the top failed only the slew
limit on two pins (top-signoff-6):

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_tex_north.stage_q[163]$_DFF_P_/D 0.328 ns (at most 0.32)

The router's timer read the same hold buffer's wire at 0.3267 ns. The routed repair of the top now
aims at 0.30 ns, 6% inside Liberty's limit, and electrical passed on the rebuilt top (top-elec-1).

The first mapping of the change showed two faults of the spare plan. No spare flip-flop was on
``ring_clk``, and the change needs one for ``access_wdata[2]``, a register of the ring node that the
base's synthesis had dropped as unread. And ten of the 28 top groups stood in the channels between
stacked slices, where only repeaters are. The plan was changed:

- a group within 30 um of registers of both clocks gets one spare flip-flop on each clock,
- the groups are drawn toward the cells of 5 um bins (Lloyd rounds weighted by cell count),
- bins in the channels take no group,
- the top has 36 groups, 2.0% of its cells.

Mapping and timing of the change
--------------------------------

Each attempt below is a complete change on a base (mapping, edits, routing of the changed nets with
every other net held) judged by the sign-off command's ``slack`` and ``electrical`` checks on the
changed top.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Run
     - What changed
     - Setup at SS
     - Cause of the worst path
   * - eco-1
     - first RTL patch (flags at the arbiter's slice side, XOR at its data register), 28 groups spread
       by area, greedy placement
     - -1.348 ns, 9 endpoints
     - the convention register's QN drove 100 fF over 480 um to the south band
   * - eco-2
     - 36 weighted groups, a buffer beside every weak driver of a long net, 50 um stages
     - -1.532 ns
     - the spare buffers ran out, and AOI21 and OAI21 (one a group) spread the patch over 34 groups
   * - eco-3
     - convention applied at the port FIFO input (flags in the FIFO), each unit's logic mapped on its
       own with areas that follow the spare supply, inverter pairs as repeaters
     - -0.798 ns, 16 endpoints
     - the flags read the arbiters' outputs at the FIFO, at the end of 400 um repeater chains
   * - eco-4
     - flags kept by the arbiter on its output register, ``out_flip`` to the FIFO (the final RTL)
     - -0.573 ns
     - register ring: the request word's bound of 1,250 ps to ``ddy_up``
   * - eco-5
     - no groups in the channels (the final base)
     - -0.339 ns, 18 endpoints
     - the convention register in the north band to the FIFOs' bit 191 in the south band
   * - eco-6
     - gates placed by all their pins instead of by their loads
     - -0.558 ns
     - the flip logic left the arbiters for the FIFOs' side
   * - eco-7
     - taps and new registers at the drivers of short nets
     - -0.581 ns
     - as eco-6; settings of eco-5 kept
   * - eco-8
     - eco-5 as committed (a held net that eco-5 routed again to clear an end-of-line rule was no
       longer needed), whole sign-off run
     - -0.389 ns, 18 endpoints
     - as eco-5; hold -3.4 ps at FF, 125 slew pins

Every attempt routed with no violation and left every held net byte for byte as in the base. The
whole sign-off run of eco-8 passed 28 checks, among them ``frozen`` (10 of 10: no cell added,
removed, resized or moved, 326 nets routed again), ``equiv`` and ``rtl`` against the patched
synthesis and RTL, ``gatesim`` (the bench with the five tests of the change on the changed top's
netlist), ``drc`` and ``lvs``; it failed ``slack`` and ``electrical``. The
changed nets include long nets of the base whose wiring reaches M7 (the arbiters' output registers
drive the port FIFOs through repeater chains of up to 400 um), so the change routes on M2 to M7 and
changes 13 masks: M1 (via pads) to M7 and V1 to V6. V7, M8, V8 and M9 are unchanged.

What limits the change
----------------------

The new logic joins points that the base placed far apart. The convention register must be in the
north band with the steering's idle condition, and the port FIFOs are in the south band, 480 um
away. The paths through the arbiters' outputs already spend about 1 ns of the 1.25 ns period in the
base's repeater chains. The spare plan gives each group two buffers, so a patch with several long
nets runs out of repeaters and falls back on inverter pairs and longer stages, which broke the slew
limit on 125 pins in eco-5.

A spare plan that closes such a change would need more repeaters than gates in each group (four
buffers of the larger size, for example), and spare flip-flops on the arbiters' output side of the
spine, so that the flags and the flip can stand by the registers that they read. Both would have to
be in the base before the change.
