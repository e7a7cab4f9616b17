Clock tree and routing of the slice
===================================

Runs ``pd3-slice-route-1`` to ``-4`` took the placed slice of ``pd2-slice-real-1`` through the clock
tree, global and detailed routing, filler cells, the final report and the GDS, with 4 threads.
Timing is at SS and FF together from the tree on, with extracted parasitics after routing. The
register files have a typical view only, so figures on paths through them are estimates.

Register files on the tree
--------------------------

The register files' clock pins are taken off the clock net before the tree is built and joined to
the register tree afterwards. The first two attempts hung them on the tree in ways that cost hold
buffers or port skew. Each pin pair loads 50 fF, as much as a hundred flops:

- Joined to the nearest leaf net, the register files and the flops of those leaves came out up to
  190 ps late at SS. Hold repair then needed 4,492 buffers.
- With a BUFx12f of its own beside each register file, fed from the net above the nearest leaf, the
  buffer's input wire (up to 100 um) slowed that branch. Its flops include the plane store's input
  registers, which sign-off measured 27.3 ps behind the mean arrival in run ``-3``, against the 30 ps
  allowed. The tree step's own report of that run:

.. code-block:: text

   slow   port registers  622  farthest from the mean  37.4 ps (u_plane_store.write_data_q\[109\]$_DFF_P_)
   slow   u_plane_store.u_ram_high.u_ram/rclk   355.3 ps,  +61.7 from the mean

- In run ``-4`` the buffer stands beside the driver of its feed net, so the long wire is on the
  buffer's own output. The flops then spread over 14.5 ps at SS and the port registers lie within
  8.4 ps of the mean.

Pins of the plane store
-----------------------

Run ``-1`` left 648 router violations, every one at x = 93.3 um, the pin edge of the two plane-store
register files. The payload register file had none:

.. code-block:: text

   [WARNING DRT-9910] 648 violations are left after 5 rounds; this layout does not close.
   ('Metal Spacing', 'M4') 317, ('Short', 'M4') 129, ('Lef58EolKeepOut', 'M4') 124, ...

The plane-store macros stood at x = 93.366 um, off the M5 track grid, so run ``-2`` put every
register file on a 0.432 um grid (site and M5 pitch). That left 638 violations, so the position was
not the cause, though we kept the grid. The violations clustered at the y positions of the M4 supply
bars. In fakeregfile_128x64 the bars start 48 nm inside the macro, 24 nm from the end of any signal
pin on the same track, where fakeregfile_64x64 leaves 72 nm. Run ``-3`` read a run-time copy of the
LEF with the bars 96 nm from both edges, made by ``flow/macro_lef.py``, and routed with no violation.
The script stops when it finds nothing to trim, as it did on fakeregfile_64x64.

Global route overflow
---------------------

Runs ``-1`` to ``-3`` ended global routing with one to four tracks of overflow on M6, over the payload
register file, where plane broadcast bits cross between the M6 straps. Detailed routing cleared it.
Run ``-4`` lowers the global router's adjustment on M5 and M6 from 0.25 to 0.15, tried first on a copy
at global route:

.. code-block:: text

   before  M6   162719   31465   19.34%   1 / 0 / 4
   after   M6   185163   31407   16.96%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (19.4, 84.4) (21.7, 86.6) um: 106% of what detailed routing can fill

The tightest area is then over 100% of what detailed routing can fill, yet the route closed with no
violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``-3``, sign-off
     - ``-4``, flow's report
     - ``-4``, sign-off
   * - setup WNS at SS
     - +64.8 ps
     - +50.7 ps
     - +55.7 ps
   * - hold WNS at FF
     - +6.8 ps
     - +10.2 ps
     - +10.8 ps
   * - skew over the flops at SS
     - 33.0 ps
     - 14.5 ps
     - 13.6 ps
   * - port registers from the mean
     - 27.3 ps
     - 8.4 ps
     - 8.0 ps
   * - clock pin slew at TT
     - 42.7 ps
     -
     - 42.8 ps
   * - insertion delay at SS
     - 271 ps
     - 268 ps
     - 269 ps
   * - global route overflow
     - 4
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - static IR drop
     - 0.48%
     -
     - 0.48%
   * - cell area, utilization
     - 4,794 um2, 56.8%
     -
     - 4,899 um2, 57.9%
   * - repair buffers (nearly all for hold)
     - 3,585
     - 4,906
     - 4,906

Sign-off of ``-4`` passed every layout, timing and deck check and failed ``gatesim`` and ``mutants``,
as ``-3`` did:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 156 s
   PASS  clocks       10 of 10 items passed, 412 s
   PASS  routing      5 of 5 items passed, 381 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  ir           2 of 2 items passed, 704 s
   SIGNOFF FAIL qai_slice (not signed off): 25 passed; failed: mutants, gatesim

``gatesim`` stopped at 1 ns in every test on an assertion in the top's RTL (``qai_steer.sv`` line
306), while the top's reset tree still held its random or all-ones start state. The RTL alone, built
as sign-off builds it, failed the same way with ``+verilator+rand+reset+2`` (``qai_port_arb.sv``
line 79) and passed from zeros. Once those assertions waited for the reset, a whole run on the same
database rebuilt from the final scripts gave the same figures and passed it:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL qai_slice (not signed off): 26 passed; failed: gatesim; open: mutants
           fail pending/*: nothing fails under the pending row qai_slice:gatesim: remove the row

The row is removed. ``--only gatesim,mutants`` then gave ``gatesim`` 24 of 24 and left ``mutants``
open, the one item that stands between the slice and an OPEN verdict.

The routed netlist of ``-4`` was proved equal to the RTL (``make equiv-slice`` on ``6_final.v``,
exit 0, 31 s).

Run ``-4`` also raised the hold margin from 10 to 15 ps, which cost about 1,300 buffers, so that hold
keeps some picoseconds for the top's flat timing. No violation was left after routing, so no ECO
stage was needed.

Failed or not checked
---------------------

- ``mutants`` caught 23 of 30 (76.7%, at least 85% needed). The survivors are in the merge window,
  the pipeline gate enables and the w store's reset gate, which the bench does not observe.
- The run-time copy of the plane store's LEF hides a fault of the platform's abstract. A real
  register file in its place needs its own clearance checked.
- The top was not placed again on the routed slice's views.
