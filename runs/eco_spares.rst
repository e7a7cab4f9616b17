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

Second topology: the convention carried down the spine
------------------------------------------------------

Release 1.3 keeps the release 1.2 base and changes the patch. The steering's applied convention
(``u_steer.ddy_active_q``) is copied down the spine through three registers, ``ddy_copy_q[0]`` to
``ddy_copy_q[2]``, one about every 170 um, and the last copy, in the south band between the port
FIFOs, feeds all four FIFOs. The flags that say whether the next beat of a slice is its beat 0 stand
by each port FIFO and load from the beat's slice and last bits as the FIFO writes the beat. The
arbiters are not changed. Release 1.2's eco-3 also had the flags at the FIFO, and missed by 0.798 ns
for two reasons that this topology removes: its flip read the convention register in the north band
in the same cycle, about 480 um away, and the release 1.2 record gives the flags' own misses to the
late arbiter outputs that they read at the FIFO. Here no path crosses the die in one cycle, and the
flags read the copy of the slice and last bits that arrives earliest (next item).

The runs below (t1 to t42, in a build folder of their own) each mapped the patch, routed it and ran the
sign-off command's ``slack`` and ``electrical`` checks on the changed top, about four minutes a run.
The topology and the patch stayed the same throughout; the runs changed how the mapping chooses cut
nets and places gates on spares.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 30

   * - Runs
     - What changed
     - Worst setup at SS
     - Cause of the worst miss
   * - t1
     - the release 1.2 mapping on the new patch, stages on named spares
     - -283 ps; hold -3.8 ps; 57 slew pins
     - ring side: request word to ``ddy_up`` through gates spread over the north band; flop outputs and
       base nets driving long new wires
   * - t2
     - a load farther than 10 um from a base net joins it through a spare buffer by the net
     - -252 ps; 29 slew pins
     - the last copy register drove 52 fF to the four FIFOs, its buffers taken by other nets
   * - t5 to t8
     - gate placement weights inputs as much as outputs (was a tenth); moves and swaps of gates
       after the greedy placement
     - -218 ps
     - port 0's flag logic needed a third AOI21 and took one in a channel group 122 um away
   * - t9 to t14
     - each unit mapped with several area tables, the set that fits the spares in reach chosen for
       each group of neighbouring units
     - -154 ps
     - port 0 and port 1 together needed more AOI21 than the four groups west of the spine hold
   * - t15 to t20
     - the base's timing of every net (``make change-joins``) in the choice of cut nets; an optimal
       assignment of each gate type to spares
     - -97 ps; hold -11 ps
     - hold: the ring spare read the ``ring_in_data[2]`` port ahead of its hold buffer
   * - t21, t22
     - port 1's flags in the spine's south groups, where its arbiter's nets pass
     - -24 ps
     - the last gate of ``access_rdata[12]`` 100 um from its register: the groups by the ring node full
   * - t25 to t30
     - ``ddy_up`` and ``ddy_active_q`` in the steering groups; port nets and nets of low hold slack
       count as poor cut nets; arrival compared with the earliest copy of the signal
     - -3 ps; hold +7.8 ps
     - read data registers: taps of long base nets without a buffer
   * - t31, t32
     - gates fed by nets of little base slack weigh more in placement; a repeater only between the two
       ends of a wire
     - +53 ps; 11 slew pins
     - slew: tap and flop buffers taken by repeaters of other nets first
   * - t33 to t36
     - buffers of the new registers taken before any net is built; a signal with ample setup slack
       taken as late as it comes at FF, after the base's hold buffers
     - +50 ps; 1 slew pin at 0.32003 ns
     - a long tap of the reset in the north band
   * - t41, t42
     - buffers at the taps of base nets taken before any net is built
     - +33 and +56 ps; hold +6.6 and +7.4 ps; no slew or capacitance pin over
     - met; t42 is the committed setting
   * - t37 to t40
     - stages of 45 and 40 um, wider driver span, other register sites (tried between t36 and t41)
     - -82 to +50 ps
     - more slew pins; not kept

The committed mapping is ``make change-top`` with the settings of ``eco/eco.mk``. Before the spares are
assigned, the mapping counts the repeaters that each route from a new register needs (a buffer by
the flip-flop, which also drives its scan chain, and one every 50 um) against the free buffers and
inverter pairs of the groups along it. In t42 the longest routes were the two copy stages (168 um,
4 repeaters needed, 14 to 16 buffers and 7 to 8 inverter pairs along each), and no route needed more
than its groups hold. The table is in the map report (``REPEATER BUDGET``), and the join points with
their base timing in its ``JOIN POINTS``.

One attempt was made to keep the base wiring of the changed nets whose only change is a pin that
joins them (55 of the 91 changed base nets), routing only the new connections on M2 to M5: the
scratch session carried those nets with their base wiring and the new pins. The router kept the
whole base wiring of 34 of them, and ripped up and rerouted most of the other 21, among them the four
with wiring on M6 and M7 (``net63957`` kept 1 of its 62 wire paths). A net whose old wiring does not
survive the session cannot keep its upper trunk, so the change routes the changed nets whole on M2 to
M7, as in release 1.2, and changes the same 13 masks.
