Clock between the levels and hold buffering
===========================================

These runs took both levels from the signed-off layouts of ``slice-signoff-4`` and
``top-signoff-3`` to a slice and a top whose clocks meet across the slice edge in the flat view,
with about half the hold buffers. ``pd5-base`` rebuilt the signed-off layouts from the same commit
on a new machine, and sign-off's ``slack`` check gave the same figures as before (slice +55.7 ps
setup and +10.8 ps hold, top +80.2 ps and +10.1 ps). The slice runs ``pd5-slice-1`` to ``-5`` and
the top runs ``pd5-top-3`` to ``-6`` each changed one cause. Flat timing (``make flat-timing``) was
run on ``pd5-base`` (``flat-3``), on ``pd5-top-3`` (``flat-4``), ``pd5-top-5`` (``flat-5``) and
``pd5-top-6`` (``flat-6``). Every run is in runs/runs.csv.

Clock between the levels
------------------------

The flat view of ``pd5-base`` split each slice's clock at its pin. It put the slices' port
registers 236 ps after the pin at SS and 127 ps at FF:

.. code-block:: text

   u_slice1 clock pin 231.3 registers 6672 min 461.1 max 502.7 mean 466.7 insertion 235.4
   u_slice1 port registers 621 min 462.9 max 474.7 mean 467.0 farthest from the top mean 64.7

The top's balance had added the slice's ``max_clock_tree_path`` from its timing view to each slice
pin instead, 270 to 283 ps at the pins' slew. That figure is the late arrival at the slice's latest
register, with the slice's own BUFx2 port driver, so it counted every slice about 45 ps late, and
the top padded its own groups to match. The views session now also writes the mean arrival at the
622 port registers for pin slews of 5 to 80 ps at each corner (``qai_slice_<corner>.clock``), and
the balance reads that table. It agreed with the flat view within 3 ps (232 ps at 10 ps of slew
against 236 ps flat at SS).

With the slices counted right, the slice rows became the early groups and the top's own groups set
the target. The port FIFOs' gated groups read 35 to 45 ps later on global routes than once routed,
so the tree step now takes the latest slice row as its target. Once routed, every group came out
30 to 50 ps faster, and the routed balance's BUFx4 pads (60 ps each) left groups up to 30 ps early,
so that ``flat-5`` still had the north slice row 33.2 ps after the top's mean at SS. The routed
balance now works in rounds with BUFx2 pads (``pd5-top-6``: 37 pads in three rounds).

.. list-table:: Clock at SS and FF (ps), flow's final reports on extracted routes and flat timing
   :header-rows: 1

   * - Figure
     - ``pd5-base`` SS
     - FF
     - ``pd5-top-6`` SS
     - FF
   * - top, mean at the registers
     - 524.4
     - 301.0
     - 496.3
     - 286.8
   * - top, skew
     - 40.3
     - 34.9
     - 31.9
     - 22.8
   * - top, tap groups (means)
     - 514 to 538
     - 280 to 307
     - 492 to 507
     - 275 to 289
   * - top, port registers from the mean
     - 18.4
     - 11.0
     - 12.3
     - 10.9
   * - slice clock pins
     - 231 to 253
     - 137 to 156
     - 247 to 265
     - 151 to 157
   * - slice, mean at its flops (own sign-off driver)
     - 267.5
     - 139.9
     - 269.6
     - 140.8
   * - slice, skew
     - 14.5
     - 11.8
     - 19.6
     - 14.6
   * - flat, top's mean
     - 527.6
     - 304.5
     - 501.1
     - 291.6
   * - flat, slice insertion from the pin
     - 235.5
     - 127.0
     - 237.7 to 238.2
     - 128.1 to 128.4
   * - flat, slices' port registers, farthest from the top's mean
     - 65.2
     - 43.5
     - 12.2
     - 12.9
   * - flat, worst slack (setup at SS, hold at FF)
     - +55.7
     - -13.5
     - +92.0
     - +3.2

The top's insertion fell by 28 ps at SS and 14 ps at FF. It is now what the slices need: a slice pin
is three trunk stages from the clock pin, and the slice adds its own 232 to 236 ps. The gated
groups were also moved nearer their driver: the gates' run now ends midway between the outermost
gates instead of on the spine, since port 0's gates stand at the west edge, 130 um from the spine.

Flat shift
----------

In ``shift`` the flat session held ``scan_en`` at 1 by case analysis, and the timer passes no rising
edge through an ICG whose SE is held at 1, so 2,328 registers behind the port FIFOs' gates had no
clock. The shift session now leaves ``scan_en`` free, as the layout does, so the gates pass the
clock and every register is timed, and takes no path from ``scan_en`` itself, which is 1 for the
whole of shift. With ``scan_en`` free but its paths timed, ``flat-3`` showed ``scan_en`` to
``scan_out[19]`` 1,879 ps short at SS, a path that exists only while ``scan_en`` changes between
shift and capture, and which the layout bounds by the shift period. In ``flat-6`` the shift
sessions clock every register of both levels and give +328.2 ps of setup at SS and +3.2 ps of hold
at FF, on the same texture inputs as in ``func``.

Hold buffers
------------

``make cell-classes`` counts the hold buffers of a routed level by the path they sit on.

.. list-table:: Hold buffers by path class
   :header-rows: 1

   * - Class
     - slice, ``pd5-base``
     - slice, ``pd5-slice-5``
     - top, ``pd5-base``
     - top, ``pd5-top-6``
   * - register-file inputs
     - 432
     - 78
     - 0
     - 0
   * - scan data
     - 2,788
     - 1,581
     - 2,561
     - 2,365
   * - input ports
     - 311
     - 173
     - 3,392
     - 1,506
   * - slice pins
     - 0
     - 0
     - 0
     - 1
   * - other (flop D pins, output ports, logic)
     - 779
     - 134
     - 4,315
     - 2,502
   * - all
     - 4,310
     - 1,966
     - 10,268
     - 6,374

Each cause got its own fix:

- The platform's don't-use list bars the kit's delay cells HB1xp67 to HB4xp67 with every ``*xp*``
  cell, so hold repair strung BUFx2 cells. Every repair now runs setup first with the list as it
  stands, and then hold with the delay cells allowed (``flow/repair.tcl``). ``pd5-slice-5`` holds
  2,048 of them, 1,941 as hold buffers and 107 as port buffers that hold repair resized.
- The register files were clocked 29 to 36 ps after the slice's mean, and ask 50 ps of hold. Their
  inputs have over 600 ps of setup slack at SS, so their clocks now lead the mean by design: 58 to
  68 ps at SS and 20 to 32 ps at FF. Their hold buffers fell from 432 to 78, and the slice's setup
  slack rose by 30 ps at sign-off, because the read paths were the slice's worst.
- Hold was padded to the full margin three times, after the tree, on global routes and on the
  routed top. On global routes the top's repair put in 3,663 buffers for ends at +0.9 to +5 ps.
  Global routes now repair only ends that miss, with a margin just under 0, since the repair pads
  ends that meet narrowly even at 0 (RSZ-9495). Both levels repair once more on the extracted
  routes, the slice with a routed step of its own.
- The margins are now set from measurements. The slice's final report read hold 0.6 ps better than
  sign-off, and flat timing takes 4 to 6 ps from hold inside a block, so its margin is 8 ps (it was
  15). The top's report read hold 0.7 ps better than sign-off, so its margin is 5 ps (it was 10).
- The top's lower insertion shortens the clock path that an input's reference register and its
  capture register do not share, and so the hold delay that every input needs. Its input-port
  buffers fell from 3,392 to 1,506.

.. list-table:: Placed instances by class (``make cell-classes``; tap and end cells apart)
   :header-rows: 1

   * - Class
     - slice, ``pd5-base``
     - slice, ``pd5-slice-5``
     - top, ``pd5-base``
     - top, ``pd5-top-6``
   * - synthesized logic
     - 24,548
     - 24,540
     - 15,457
     - 15,457
   * - scan (``scan_en`` trees, scan outputs)
     - 294
     - 294
     - 277
     - 277
   * - clock tree
     - 609
     - 609
     - 392
     - 363
   * - hold repair
     - 4,310
     - 1,966
     - 10,268
     - 6,374
   * - setup and electrical repair
     - 825
     - 831
     - 11,265
     - 11,304
   * - port buffers
     - 400
     - 400
     - 2,116
     - 2,114
   * - tie cells
     - 269
     - 269
     - 0
     - 0
   * - placed standard cells, tap and end cells apart
     - 31,255
     - 28,909
     - 39,775
     - 35,889
   * - tap and end cells
     - 1,462
     - 1,462
     - 9,778
     - 9,778

The register files (three a slice) and the eight slice instances at the top are counted apart.
Over the eight slices and the top, the placed standard cells without tap and end cells fall from
289,815 to 267,161, against about 219,000 in the plan (214,769 synthesized, sign-off's
``all_levels_cells``). Of the rest, 11,000 are the top's setup repair buffers, which drive the
long wires of the texture bus and the attribute ports across the die, and the hold buffers.

Failed or not checked
---------------------

- The top's scan-data hold buffers fell only from 2,561 to 2,365. A chain is stitched by location
  before the tree exists, so neighbours often sit on different tap or gate groups, and a shift path
  between two groups shares little of the clock. Ordering the chains by clock group was not tried.
- The port registers were not clocked against the budgets' reference by design. Input-capture
  registers ahead of the mean and output-launch registers behind it would save hold at the ports,
  at the cost of setup on the same paths; no run tried it.
- The placed-instance count stays above the plan.
