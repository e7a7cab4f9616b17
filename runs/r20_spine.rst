Spine routing of the top
========================

The run record *Area and power recovery* found that the spine's long buses stay on the router's
layers, about 40% on M3, and took that for a shortage of M5 and M7 tracks. This study counted them on
the routed top of run ``r20-d`` (spine from x = 106.0 to 162.0 um) with ``scripts/spine_tracks.py``,
which reads the DEF's tracks, power shapes and wires and counts, at horizontal cuts through the
spine, the tracks left free by the straps and the signal nets that cross the cut on each layer. A
track counts as blocked where a power shape of its layer (strap, via or via pad) comes nearer than
the LEF spacing for that width plus half a minimum wire, within one row height of the cut. The script
fails on a cut-short or unrouted DEF.

.. list-table::
   :header-rows: 1

   * - Cut
     - M3 all / free
     - M5 all / free
     - M7 all / free
     - Nets on M3 / M5 / M7
     - Nets crossing
   * - slice row 3, middle
     - 1,555 / 1,310
     - 1,166 / 906
     - 875 / 589
     - 426 / 417 / 268
     - 1,109
   * - channel above row 3
     - 1,555 / 1,295
     - 1,166 / 906
     - 875 / 589
     - 506 / 486 / 294
     - 1,286
   * - slice row 2
     - 1,555 / 1,310
     - 1,166 / 906
     - 875 / 589
     - 481 / 428 / 267
     - 1,175
   * - slice row 0
     - 1,555 / 1,310
     - 1,166 / 906
     - 875 / 589
     - 411 / 376 / 184
     - 971

At the busiest cut the texture bus takes 512 nets, the arbiters' outputs 496, the planes 129, the
quads 63 and the slice outputs 18. The straps leave 1,495 tracks on M5 and M7 for at most 1,286
nets, and the routed top uses about half of them, so the straps are not what keeps the buses on M3.
The global router keeps a quarter of each layer in reserve (about 1,120 tracks on M5 and M7), so the
whole spine could not move up, as ``pd6-top-1`` and ``pd6-top-2`` found.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repeaters
     - Hold cells
     - Setup, hold (ps)
     - Kept
   * - ``spine-1``
     - baseline, the flow of r20-d
     - 6,608
     - 2,780
     - +70.3, +5.0 (routed)
     - 
   * - ``spine-2``
     - 1,418 nets with pins over 100 um apart along the spine limited to M5 to M7 before the
       placement's repair
     - 6,512 at global route (6,636 in spine-1)
     - 198 at global route (18), hold slack -139.1 against -97.5
     - +80.9, -139.1 (global route)
     - no: stopped before routing
   * - ``spine-3``
     - every second M5 and M7 strap pair over the spine removed, band ends kept
     - 6,492
     - 2,944
     - +59.0, +5.0 (routed)
     - no

In spine-2 setup gained 21 ps, but the repeaters fell by 124, because the placement's repair buffers
for slew, load and wire length, which hardly moved (long-wire buffers 2,114 to 2,036), and hold was
42 ps worse at global route, which the routed hold repair would have paid for. Spine-3 freed about
130 tracks on each of M5 and M7 per cut and lowered the repeaters by 116, but added 164 hold cells
and lost 11 ps of setup. The flow's IR estimate stayed at 1.30% (its worst point is not in the spine;
the spine's own worst rose from 0.38% to 0.46% on VDD); sign-off's IR check was not run on it. Neither
change was kept. The repeaters of the spine follow the repair's electrical limits on long nets, not
the routing layers; that was not tried. Straps and layers together, and a layer set without the
texture input nets, were not tried either.
