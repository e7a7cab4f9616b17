Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each
finding R1 to R9 is a failing case that they worked through. R10 to R12 were found later by the top
testbench, and R10 changed the architecture's release rule, so that change was checked against the
slot-and-link model and reviewed again from the requirements, the plan and the specification alone.
R14 to R16 came from a second reading of the plan against the requirements, after the RTL freeze.
Each was first made into a directed test on the design as it stood. Only R15 failed, and its fix
changed the ring node and the specification. Each fix is now part of the plan and the specification, and the last column
names the test or run that covers it. Results are those of the runs named in the runs table
(runs/runs.csv) and in the verification notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - n = 7 with both slices of a port busy. A port held for a whole burst (about 29 cycles) gives two
       slices 58 port cycles in every 32, so a cycle model reached 55 to 64% of the peak at n = 7.
     - serious
     - The arbiter interleaves single beats of the two slices round robin, ``attrK_slice`` names the
       slice, and each slice holds two finished beats.
     - Bench runs ``test=workload`` (n = 3) and ``test=sustain_n7``, each printing its figure in beats
       per thousand cycles. The workload's figure has the sign-off goal of 2,000.
   * - R2
     - Two quads of a small triangle go to ``u_slice0`` and none to ``u_slice4``. Strict alternation
       hands the port to the idle slice, the second burst waits for ever, and the stall spreads back to
       both input links.
     - serious
     - Work-conserving round robin. The turn never passes to a slice with nothing to send.
     - Bench run ``test=one_slice`` (all quads in the tiles of one slice) and the bench watchdog.
   * - R3
     - The north band leaves reset three cycles before the slices. A quad or plane record accepted in
       that window is lost, its slot count never returns to zero, and the slot is blocked for ever.
     - serious
     - One reset tree of fixed depth for the whole core domain, and ``quad_ready`` and
       ``plane_ready`` held low until every slice returns its reset-done bit.
     - Bench run ``test=resets`` (a plane record, a quad and a ring access in the first cycle after each
       reset) and the bench assertion that no transfer is accepted while the block is not ready.
   * - R4
     - A quad waits on the link across a core reset that emptied the plane broadcast, is accepted right
       after the reset and reads planes that were never written.
     - serious
     - ``rst_n`` also resets the quad and plane senders, and the sender reloads every slot after a core
       reset before it sends quads that name it.
     - Bench run ``test=resets``, whose senders are reset with ``rst_n``, compares every beat after the
       reset with the reference model.
   * - R5
     - A core reset lands between beats 1 and 2 of a burst. A receiver that is not reset takes the next
       quad's beat 0 as attribute 2 of the old quad.
     - serious
     - The shader cores' attribute receivers are reset with ``rst_n``, as the interface specification
       states.
     - Bench run ``test=resets`` asserts a core reset between two beats of a burst, with the bench's
       receivers reset with ``rst_n``.
   * - R6
     - A waiting window entry sits behind a clock gate that opens only for allocate, fold or issue. It
       keeps its state through a reset, issues afterwards and drives a cleared slot counter below zero.
     - serious
     - The clock gate wrapper opens its gate while its domain is in reset.
     - The four-state reset simulation after a reset in mid-traffic, and the bench's check that no slot
       count seen at the ports goes below zero.
   * - R7
     - An idle slice issues quad P of one triangle at once. The adjacent fragment of the next triangle
       arrives two cycles later, finds no waiting entry and stalls for the whole flight of P.
     - moderate
     - A position holds at most one waiting entry and any number in flight. Only an overlap stalls, and
       a disjoint quad folds into the waiting entry or takes a new one.
     - The merge-window model, and bench run ``test=folds`` with its fold and stall counters read over
       the ring.
   * - R8
     - At n = 0 eight slices need two quads a cycle and the quad link brings one, and one-quad
       triangles are limited by the plane link, so the stated peak fails.
     - moderate
     - With tiles spread evenly the peak is stated for triangles of two quads or more at n of 3 or
       more, three quads or more at n = 2 and four or more at n = 1. At n = 0 the quad link limits the
       block to 1.0 pass a cycle, reached with triangles of three quads or more, and with one-quad
       triangles the plane link sets that limit from n = 3 on. The workload uses n = 3 and triangles
       of eight quads.
     - Bench run ``test=sustain_n0``, expecting about 1,000 beats per thousand cycles.
   * - R9
     - Four 4-entry port FIFOs and their output registers need 3,864 flip-flops, more than the 3,500
       cells given to the ports, which puts the top near 15,000 cells.
     - moderate
     - A 2-entry FIFO and an output register per port in the south band and an output register per
       arbiter (about 3,100 flip-flops). The top is estimated at 12,500 cells.
     - The first synthesis counts cells by unit at both levels against these estimates (runs table).
   * - R10
     - The plane sender runs as far ahead as its rules allow. A record for a slot whose old triangle
       is still in flight waits in the plane input buffer, and every younger quad of any slot waits
       behind it, so the block stalls for a whole triangle flight (479 beats per kcycle).
     - serious
     - A quad waits only for older pending records of slots that its covered pixels name. A record
       waits for the older quads still in the quad input buffer and for its slot's count. Every item
       still waits only on older ones.
     - The slot-and-link model (no error) and bench run ``test=sender_ahead``, now 2,000 beats per
       kcycle.
   * - R11
     - ``rst_n`` is low for three cycles. The senders leave reset at the pin while the block's readies,
       which fall up to seven cycles after the pin, are still high, so a quad and a plane record are
       accepted and then lost to the late internal reset.
     - serious
     - The interface specification requires ``rst_n`` low for at least eight ``clk`` cycles and
       ``ring_rst_n`` for at least four ``ring_clk`` cycles.
     - Bench run ``test=short_reset`` at exactly those minimum widths.
   * - R12
     - A ring request at the first ``ring_clk`` edge after ``ring_rst_n`` rises gets no response,
       because the node is still in reset behind its synchronizer.
     - moderate
     - The specification states that the node leaves reset at the second edge after the pin rises,
       and that the requester is reset through a synchronizer of the same depth.
     - Bench run ``test=resets``, with its first ring request at the third edge.
   * - R13
     - Review of the R10 change. The specification counted a slot's pixels from quad acceptance and
       said that a held record keeps ``plane_ready`` low. Read so, a record and a younger quad of the
       same slot wait for each other (record accepted at edge 3, quad at edge 4), and
       ``plane_ready`` is high while a record waits in the 2-entry buffer.
     - serious (specification)
     - The count starts when a quad leaves the quad input buffer, and a held record waits at the
       head of that buffer, with ``plane_ready`` low only when it is full. The same review worked the
       retirement backlog after a port stall (bounded by the 4-quad retirement FIFO and its overflow
       assertion) and the hit check with one waiting and several in-flight entries at one position
       (overlap is tested against every matching entry), and found no fault there.
     - Bench runs ``test=slot_reuse`` and ``test=sender_ahead``. A directed case of a fold that changes
       the lowest covered pixel's slot while a record of the other slot waits is not yet in the bench.
   * - R14
     - ``plane_ready`` is registered, so records wait in an input buffer. Slot 5 keeps one old pixel
       behind a low ``attr0_ready``, a new record for slot 5 is buffered, and a new quad naming slot 5
       reaches an idle slice and reads the old triangle's plane.
     - serious
     - None needed. The R10 rule already holds a quad behind every older buffered record of a slot
       that its covered pixels name, until that record enters the broadcast.
     - Directed case ``plane_buffer_hazard``, run at the end of ``test=slot_reuse``.
   * - R15
     - The ring has no ready. A request or a word in transit that reaches the node while its
       synchronizer still holds it in reset is dropped, and the requester waits for ever. R12 relied on
       the requester leaving reset no earlier, which two synchronizers do not guarantee.
     - serious
     - In reset the node stays a register stage. Words in transit pass, and a request for node 12
       leaves as a busy response, which the requester repeats. The port list of the plan is kept.
     - Directed case ``ring_reset_requests`` in ``test=resets`` and ``test=short_reset``, the ring
       node's unit testbench and ``make reset-sim``.
   * - R16
     - A core reset asserted after the core has raised the acknowledge of a ring read, while the ring
       side is still synchronizing it, clears the read data that the ring then captures.
     - serious
     - None needed. The acknowledge has no core reset and falls only with the request, and the read
       data load only when an access starts, so both hold until the ring side has captured them.
     - Directed case ``core_reset_during_read`` in ``test=resets``, and twelve reads across a core
       reset with an assertion on the held data in ``make reset-sim``.
   * - R17
     - Found by the top's sign-off, not by the review. The slices' scan chains reach the scan pins at
       the south-west corner over up to 560 um of wire, about 400 ps at SS. In ``func`` the 625 ps port
       budget of ``scan_in`` and ``scan_out`` then leaves too little, and ``scan_in[17]`` missed by
       3.4 ps while ``scan_out[19]`` reached -26.7 ps in the layout's own timing.
     - moderate
     - The top gates the slices' scan inputs and ``scan_out[31:0]`` with ``scan_en``, so these ports
       carry no path in ``func`` and the scan outputs stay low. Shift is unchanged.
     - Top sign-off slack in ``func`` and ``shift``, ``make scan-sim-top`` and the chain check.

Late change: y-up ddy
---------------------

The plan of release 1.2 (spare cells in both base layouts, then CONTROL[2] and STATUS[12] made on the
base's routed top by wiring spares alone) was read once before work, for faults in operation, at mode
changes and against the budgets. The functional rule held: a pixel retires only when the last beat of
its burst has left the slice, so at the idle cycle no beat of an older quad is still in a slice. Three
faults were found and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Spare scan flip-flops placed with their clock tied. The reorder after the tree counts every scan
       flop and stops because the tree reaches fewer, the stitch stops on a flop that no clock port
       reaches, the constraint check reports unclocked pins, and the chain check and cell classes fail.
     - serious
     - Spare flip-flops are working scan flip-flops, clocked from the tree of their neighbours' clock
       and stitched with the functional D tied, so the change rewires only D and the loads of QN. The
       cell classes and the spare report learn the spares.
     - The base's whole ``make signoff``, and ``make scan-sim-top`` on the changed top with the base's
       chain list.
   * - L2
     - An incremental global and detailed route of the whole routed top moves neighbouring wires and
       clock trunks, with several picoseconds of slack, and a frozen table that holds only M8 and M9
       lets M1 to M7 change anywhere.
     - serious
     - Only the changed nets are routed, in a scratch session where every other net is held as special
       wiring, and the result is spliced into the patched DEF. The frozen table keeps the base layers,
       clock tree, ports, pins, pin order, outline and every layer the change does not route on.
     - The change's sign-off run with that table, the byte-for-byte check of the held nets, and the
       list of changed masks from a comparison of the GDS files.
   * - L3
     - The base chains are 32 slice chains and four top chains on two clocks; the slices are unchanged
       by the change, so no change can bring all 36 chains within a few flops.
     - serious
     - Chains keep their balance within each clock, and the spare flip-flops are on their chains in the
       base, so the change alters no chain.
     - The chain check of ``make scan-sim-slice`` and ``make scan-sim-top`` on the base and on the
       changed top.

Each case of the change has a directed test in the bench of the patched copy (``+test=`` in the
change's design description), run by the sign-off command on the RTL and on the changed top's netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Test
     - What is checked
   * - CONTROL[2] reads and writes, resets to 0, bits [31:3] ignored, a write with code 3 refused and
       bit 2 unchanged
     - ``ddy_register``
     - register values and error responses
   * - a change waits for the first idle cycle, STATUS[1] while either field waits, STATUS[12] in use
     - ``ddy_pending``
     - STATUS with the block kept busy, then idle, also with both fields changed at once
   * - every beat of a quad carries the convention of its quad, with changes against bursts in flight
       and interleaved beats on the ports
     - ``ddy_switch``
     - 27 switches under random back-pressure, and eight that wait for a quad's last beat held on the port
       and apply once it has left
   * - convention 1 inverts bit 191 in beats 1 to n only; +0 leaves as -0, NaN stays NaN
     - ``ddy_values``
     - planes giving +0, -0, NaN and infinity for ddy, beat 0 with a negative w, bursts with n = 0
   * - a core reset clears CONTROL[2] and STATUS[12]
     - ``ddy_reset``
     - reset in mid-burst with the convention 1, and with a change waiting
   * - with CONTROL[2] at 0 the block is release 1.1 bit for bit
     - the twelve runs of release 1.1
     - every beat against the model, and the same cycle counts

Late change, second topology
----------------------------

Release 1.3 keeps release 1.2's base and carries the quasi-static convention down the spine through
spare flip-flop stages, so that no new path must cross the die in one cycle. The plan was read once
before work, for faults in operation, at resets and mode changes, and against the budgets. The
functional argument held: the convention changes only in an idle cycle, and the first quad accepted
in or after it needs far more cycles to reach a port FIFO than a few stages take. Five serious faults
were found and fixed in the plan, and the netlist runs of the change found a sixth item, in the base.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L4
     - The flags would still read the arbiters' output registers from spares far from them, as four
       flag flip-flops did in release 1.2 (175 to 254 ps short).
     - serious
     - The flags and the flip stand by each port FIFO and load from the beat's slice and last bits as
       the FIFO writes it. The copy of the convention is the only new net down the spine.
     - The change's sign-off ``slack`` check and ``make change-paths`` on every changed end.
   * - L5
     - A register shortens no wire, so the spare repeaters still decide slew (release 1.2 used 70 of
       72 spare buffers and left 125 pins over the limit).
     - serious
     - The mapping counts the repeaters of every route from a new register against the free buffers
       and inverter pairs along it before it maps, and stops if one falls short. Flip-flop and tap
       buffers are taken before any net is built.
     - The repeater budget of the map report, and the ``electrical`` check of the changed top.
   * - L6
     - New launches into the port FIFO entries, which sit behind clock gates on a late tap at FF, can
       miss hold.
     - serious
     - Every new register drives its loads through a buffer of its own, and a signal with ample setup
       slack is taken after the base's hold buffers.
     - The hold check at FF of the changed top, ``make change-paths`` and flat hold with its slices.
   * - L7
     - Join points driven by the base's hold cells have little capacitance headroom.
     - serious
     - A load farther than 10 um from a base net joins it through a spare buffer by the net. The map
       report's join table gives each cut net's arrival and slack at SS, slack at FF, slew and load.
     - The ``electrical`` check of the changed top.
   * - L8
     - The reset and copy checks name RTL registers that the netlist holds as spare flip-flops read
       through QN.
     - serious
     - The mapping writes a register map (instance, output pin, polarity), and the netlist runs bind
       every name through it or through the base's naming, and stop on a name they cannot bind.
     - ``make change-bench-netlist`` and ``make change-reset-netlist``, each seen to fail on a map
       with a wrong polarity and on one with a wrong instance.
   * - L9
     - With both resets asserted together at power-up and ``rst_n`` held for the shortest time the
       interface allows, the core leaves reset while the ring node's request flag still holds its
       power-up value, and can perform a random access, a write of CONTROL among them. Found by the
       four-state reset simulation of the changed top's netlist; the RTL hides it.
     - serious
     - Open in the base since release 1.0. The integration notes require ``rst_n`` to be released only
       after the ring reset has reached the node, or CONTROL to be written after power-up. Closed in
       release 1.4 (L10 to L14).
     - ``make change-reset-netlist`` (fails in that order, listed on the pending list).

Two smaller points were fixed with L4 to L8: the crossing entry of the change names the one
ring-domain spare flip-flop that it uses (``spare_003_ff0``), so a stage placed on a ``ring_clk``
spare fails the crossing check, and the frozen layer list is set from the comparison of the base's
and the final GDS.

The copy has a check of its own in the bench of the patched copy, compiled when ``QAI_DDY_CHECK`` is
defined: whenever a beat enters a port FIFO, every stage of ``ddy_copy_q`` must equal
``ddy_active_q``, and the shortest time from a quad's acceptance to its beat 0 entering a FIFO must
exceed the number of stages. The sign-off command's runs do not define it, since they also compile the
bench against a flattened netlist whose registers have other names. ``make change-bench-rtl`` and
``make change-bench-netlist`` run all twelve runs with it.

Late change, power-up reset order
---------------------------------

Release 1.4 changes release 1.3's routed top once more in metal alone, to close L9. ``ring_rst_n``
also enters the core domain through a two-flop synchronizer on spare flip-flops, and the core holds
the acknowledge of ring accesses high while it sees the ring reset (plan, section Power-up reset
order). The plan of the change was read once before work, for faults at power-up, at resets of one
domain and in the checks that are to show the fault and its fix. Five faults were found and fixed in
the plan. The runs named below are targets of release 1.4's own make file, run as
``make -f eco2/eco2.mk`` with the target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L10
     - A free reset order cannot be delivered. A core that leaves reset before ``ring_rst_n`` falls
       cannot tell the ring node's power-up values from a real request.
     - serious
     - The interface asks for the resets to overlap at power-up and on the return from shift:
       ``ring_rst_n`` is low no later than the ``clk`` edge at which ``rst_n`` rises, and the order is
       otherwise free.
     - ``change2-reset-rtl`` and ``change2-reset-netlist``.
   * - L11
     - Register checks after reset and power-up patterns of all ones or all zeros cannot show the
       fault on the RTL, where an unknown request reads as no request.
     - serious
     - The reset runs count the accesses that the core performs from power-up, and a directed case
       starts from the worst power-up state: the node in REQUEST for a write of CONTROL, the request
       synchronizer at 1, the acknowledge at 0 and the core's reset path at 0.
     - ``change2-reset-rtl`` on release 1.4, and ``change2-reset-rtl-13``, which must fail on
       release 1.3's RTL.
   * - L12
     - A new patch in ``eco/`` would rebuild release 1.3's top with both changes, unnoticed, because
       ``eco/eco.mk`` applies every ``eco/*.patch``.
     - serious
     - Release 1.4 has its own copy and make file in ``eco2/``, and a check that the files read by
       release 1.3's build are unchanged.
     - The build of release 1.4 by ``eco2/eco2.mk`` and that check.
   * - L13
     - A fix through the ring node's own reset synchronizer loses the race. It reaches the node at the
       second or third ``ring_clk`` edge, after the fifth ``clk`` edge at which the core leaves reset.
     - serious
     - The pin has a synchronizer of its own on ``clk``, and the acknowledge is set at the third
       ``clk`` edge after the pin falls (the fourth with a metastable first stage).
     - ``change2-reset-rtl`` and ``change2-reset-netlist`` with the ring reset falling at the latest
       edge allowed (``ring_latest``).
   * - L14
     - The expected failure of release 1.3's top would pass on any failure, a broken bench included.
     - moderate
     - The run on release 1.3 passes only on the fault's own failure: a nonzero access count, or
       CONTROL's fields unknown.
     - ``change2-reset-rtl-13`` and ``change2-reset-netlist-13``.

The targets named in L1 to L14 belong to the make files of releases 1.2 to 1.4, which are built
from their own commits (README, *Rebuilding an earlier release*).

Release 2.0
-----------

Release 2.0 takes both late changes into the RTL and lays the top out again as a drop-in replacement
of release 1.4, with a spare plan from the late changes' use, a clock balance at both corners and a
study of the spine's bus layers. The plan was read once before work, for faults at limits, errors
and mode changes, and against the budgets. Five faults were found and fixed in the plan. L20, a fault
of the tile size change behind a held port, was found after release 2.0 and is fixed in release
2.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L15
     - With ``QAI_DDY_CHECK`` in the top's design description, the sign-off command compiles the
       bench on the flat top netlist, where the copy assertion's RTL names do not exist, so no release
       can pass, and the bench would reach inside the design.
     - serious
     - The define stays out of the design descriptions. The copy check runs in the project's own
       bench runs, on the RTL and on the final top netlist, with the netlist's names bound from its
       registers by ``scripts/netlist_bindings.py``. A name that cannot be bound fails the run.
     - ``make bench-ddy-rtl`` and ``make bench-ddy-netlist`` in the release run.
   * - L16
     - Once the patches are folded, release 1.3's RTL leaves, and the sign-off command's mutants run
       only the design bench, which releases the ring reset first (L11), so removing the
       acknowledge's hold or a synchronizer stage fails nothing.
     - serious
     - Three ``[[fault]]`` entries of the top's sign-off configuration, each a patch in
       ``tests/faults/``: the hold removed (caught by the deciding reset order runs with a nonzero
       access count), the first stage of ``u_ring_reset_core`` removed (caught by the crossings
       check) and a copy of 60 stages (caught by the copy check).
     - The sign-off command's ``faults`` check with ``--release``.
   * - L17
     - A drop-in comparison against the new build's own pin scripts agrees with itself whatever
       changed, and a clean checkout of an older release fails its lock check against the new frozen
       design.
     - serious
     - A table of both levels' die, core and every pin's layer, rectangle and order written from
       release 1.4's hand-off views (``tests/cases/dropin_release_1_4.txt``), against which 2.0's
       hand-off LEFs are compared. The README says that an older release's lock check fails.
     - ``make dropin-check`` in the release run.
   * - L18
     - One spare list served the groups of both levels, so a new top mix would also change the
       slice's 408 spares, its layout and its digests.
     - serious
     - The group content is a setting of each level, and the slice keeps its list.
     - The release run's comparison of the slice's DEF and GDS digests with release-6's.
   * - L19
     - The clock balance at FF and faster spine buses act on the same hold class, and in one build
       each change would hide the other.
     - serious
     - The balance was made and counted on the present layers first, and the layer change judged in
       runs of its own, each kept only where repeaters and hold cells together fall.
     - Run records *Top layout of release 2.0* and *Spine routing of the top*, and the table by class
       in the release record.
   * - L20
     - A quad at (4572, 5167) goes to ``u_slice5`` at tile size 16 while port 1 is held, and the size
       changes to 32, which maps the position to ``u_slice4`` on port 0. The quad's pixels retire when
       its last beat leaves the slice, so its beats held in port 1's path do not keep the block busy,
       and a second quad at that position leaves on port 0 before the first.
     - serious
     - The idle condition includes the port paths. Each port FIFO's busy flag is ORed in the south
       band and carried up the spine through three registers (``ports_busy_q``) to the steering, and
       STATUS[0] includes it, so a change waits until a held port has drained.
     - Directed test ``tile_held_port`` of the top testbench, and the assertion in ``qai_top`` that
       ``block_idle`` is never 1 while a port's busy flag is set.

Results
-------

The runs below are those of the sign-off command's bench check at both levels (twelve runs, every one
passing) and of the project's own checks, on the RTL frozen in the README.

.. list-table::
   :header-rows: 1

   * - Id
     - Run
     - Result
   * - R1
     - ``test=workload``, ``test=sustain_n7``
     - 2,000 and 2,000 beats per kcycle, pass
   * - R2
     - ``test=one_slice``
     - pass, no watchdog stop
   * - R3, R4, R5
     - ``test=resets``
     - pass, every beat after each reset equal to the model
   * - R6
     - ``make reset-sim`` (four-state, slice and top, three reset points each)
     - pass, window, FIFO and pipeline state cleared
   * - R7
     - ``test=folds`` and the merge-window model
     - pass, folds into an idle slice with no stall; model without error
   * - R8
     - ``test=sustain_n0``
     - 1,000 beats per kcycle, pass
   * - R9
     - synthesis by unit
     - top 16,733 cells against 12,500, merge window 6,408 against 4,500 (above the estimates)
   * - R10
     - ``test=sender_ahead`` and the slot-and-link model
     - 2,000 beats per kcycle, pass; model without error
   * - R11, R12
     - ``test=short_reset``, ``test=resets``
     - pass at the minimum widths
   * - R13
     - ``test=slot_reuse``
     - pass
   * - R14
     - ``test=slot_reuse`` (``plane_buffer_hazard``)
     - pass, the new quad accepted before the record's release and held until it, and its beats equal
       to the new plane
   * - R15
     - ``test=resets``, ``test=short_reset`` (``ring_reset_requests``), ``make reset-sim``
     - pass after the fix, every request in reset answered busy and every other word passed; the node
       as it was before fails both
   * - R16
     - ``test=resets`` (``core_reset_during_read``), ``make reset-sim``
     - pass, every read across a core reset answered with the data that the core read
   * - R17
     - top-signoff-2, ``make scan-sim-top`` on the routed top
     - pass, setup +80.2 ps at SS in ``func``, 36 chains shifted through the gates
