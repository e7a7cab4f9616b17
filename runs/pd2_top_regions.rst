Top band regions
================

Runs ``pd2-top-stub-1`` to ``-3`` placed a stand-in top (real texture stages, port arbiters, port
FIFOs, ring node and registers, eight slices as the early abstract of a placed slice) to try the band
regions.

``pd2-top-stub-1`` gave the north band, the spine and the south band each a region, first of type
INCLUSIVE and then SUGGESTED. Global placement stopped both times, because the region of the top
level had no free row area for its instances.

With regions over the two bands and the spine, the global placer leaves the other top logic only
the channels, and it found no rows for it there. A region over the spine alone, or over both bands
alone, placed. The spine therefore has no region. The arbiters and the broadcast pipeline reach it
through their wiring to both columns.

``pd2-top-stub-2`` placed, but the bands held almost nothing:

.. code-block:: text

   [INFO FLW-0753] north_band holds 910 instances
   placed: north band 29, south band 12, spine 12,259

The regions were made right after macro placement, before the scan swap, which destroys each flop
and makes a new scan flop. Read back after the grid step, the north band's group held no instance at
all. The fix makes the regions after the swap, in the same post-grid step, and adds the members with
the region's own ``addInst`` in place of a group. Which of the two changes mattered was not tried
apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - North band cells
     - South band cells
   * - ``pd2-top-stub-2``
     - made before the swap, members by group
     - 29 of 910
     - 12 of 2,880
   * - ``pd2-top-stub-3``
     - made after the swap, members by region
     - 910 of 910
     - 2,880 of 2,880

Run ``pd2-top-trial-1`` then placed a synthesized stand-in top with the slice abstract of
``pd2-slice-partial-1``: die 257.04 x 477.36 um, channels of 10.26 um, overflow 0.098.

Real top
--------

Runs ``pd2-top-real-1`` to ``-6`` placed the top synthesized from the RTL (15,591 cells, 6,281
flops) with the early abstract of ``pd2-slice-partial-1``, and in ``-5`` and ``-6`` of ``pd2-slice-real-1``. Every one passed the flow's checks. The
worst paths come from ``scan_en``, which the layout times at the functional period (-2,495 to
-2,712 ps, to the slices' ``scan_en`` pins and the port FIFOs' clock gates). To see the functional
paths behind them, each database was also timed with ``scan_en`` cut off, in a separate session
that changes nothing in the flow. These figures are in the table.

``pd2-top-real-1`` had one region over each band. The worst path ran from ``plane_valid`` into the
slot tracker's skid entries, whose flops were spread over the whole band:

.. code-block:: text

   Startpoint: plane_valid (input port clocked by clk)
   Endpoint: u_tracker.entry_data_q[242]$_DFFE_PP_
     1   21.9  280.2 1837.7 ^ _19401_/Y (AO32x1_ASAP7_75t_R)
                     -764.6   slack (VIOLATED)

``pd2-top-real-2`` cut the bands at the spine edges and put each unit under its pins. The tracker
paths then met, but the attribute outputs missed by up to 1,029 ps. The output flop of
``attr0_data[24]`` sat 6 um from its pin, and the path ran through 27 buffers: the buffers that
repair adds may not enter a region, and the regions covered the band up to the die edge, so they
went to the spine.

``pd2-top-real-3`` stopped the regions 4.32 um short of the die edge. The outputs met, and the
worst path became steering to the slot tracker, 150 um apart across the north band:

.. code-block:: text

   Startpoint: u_steer.entry_data_q[16]$_DFFE_PP_
   Endpoint: u_tracker.slot_count_q[100]$_DFF_P_
                     -837.9   slack (VIOLATED)

``pd2-top-real-4`` put steering, the tracker, the broadcast root and the first texture stage into a
north centre region (the spine and 30 um on either side) and moved the quad and plane pins into the
30 um next to the spine. The worst functional paths are now the scan ports, timed at the functional
period with 500 ps budgets, and the 32-bit event counters in ``u_regs`` (-113 ps).

``pd2-top-real-5`` repeated ``-4`` on the abstract of the real slice (``pd2-slice-real-1``), which
made the die 270.00 x 501.12 um. The event counter then missed by 579 ps, with 406 ps of wire between
its event register and the first adder cell:

.. code-block:: text

   Startpoint: u_regs.beat_event[1]$_DFF_P_
     1  406.1  575.9 ^ _20718_/SN (FAx1_ASAP7_75t_R)
   Endpoint: u_regs.beat_count[31]$_DFF_P_
                     -579.4   slack (VIOLATED)

The top's gates carry no unit name in the flat netlist (``_20718_``), so only the registers were in
the region, and the adder was placed outside it. The regions now take in every gate whose registers
all lie in one region (6,456 gates). After that the worst functional path is in the slot tracker at
+60 ps. What remains negative runs from ``scan_en`` and through the scan ports, which the layout's
constraints time at the functional period.

``pd2-top-real-6`` is the same flow after the pins were drawn at their least size in place of being
snapped to the edge. The worst functional paths moved to -28 ps (``u_regs.plane_count[31]``) and
-24 ps (``u_tracker.slot_count_q[35]``), TNS -67 ps, with the scan paths left out as before. Nothing
else changed, so about 90 ps is the spread of placement alone here.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - WNS without scan_en (ps)
     - TNS without scan_en (ns)
     - Worst path
   * - ``pd2-top-real-1``
     - one per band
     - -765
     - -27.6
     - ``plane_valid`` to tracker entries
   * - ``pd2-top-real-2``
     - split at the spine, to the die edge
     - -1,029
     - -127.1
     - port FIFO to ``attr0_data``
   * - ``pd2-top-real-3``
     - split at the spine, 4.32 um strip
     - -838
     - -71.0
     - steering to tracker
   * - ``pd2-top-real-4``
     - north centre, 4.32 um strip
     - -207
     - -2.1
     - ``scan_out[34]``; ``u_regs`` counters at -113
   * - ``pd2-top-real-5``, before the gates joined
     - as ``-4``, real slice abstract
     - -579
     - -11.2
     - ``u_regs.beat_count``
   * - ``pd2-top-real-5``
     - gates joined to their regions
     - -313 (scan ports); +60 without them
     - -2.2
     - ``u_slice0/scan_in[2]``; ``u_tracker.slot_count_q``
   * - ``pd2-top-real-6``
     - as ``-5``, pins at their least size
     - -297 (scan ports); -28 without them
     - -2.4; -0.07 without them
     - ``u_regs.plane_count[31]``

All are at placement with ideal clocks, on an early slice abstract and the register files'
typical-only view, so the figures are estimates. Not run: clock tree, routing, hold repair.
