Slice placement stopped on unconstrained scan ports
===================================================

Run ``pd2-slice-pd1stub-1`` placed a stand-in slice netlist (real datapath, stand-ins for the queue
and the merge window) with the layout's constraints, ``qai_slice.flow.sdc``. The check after global
placement stopped the flow:

.. code-block:: text

   [INFO FLW-0734] 5084 scan flops in 4 chains of 1271 1271 1271 1271
   Warning: There are 8 unconstrained endpoints.
     scan_out[0]
     ...
     u_out_stage.beat_data[166]$_DFF_P_/SI
     u_queue.head_data[63]$_DFFE_PP_/SI
   [ERROR FLW-0740] constraints leave gaps; see .../check_setup.rpt

The scan data ports have their budgets in ``qai_slice.scan.sdc``, which the mode files read but the
layout's file does not. Before stitching, ``scan_in`` drives nothing and ``scan_out`` is tied low, so
nothing shows. Once the chains are stitched, the four ``scan_out`` ports and the SI pin of each
chain's first flop are endpoints without a budget.

The fix gives the flow both files: ``tools/pnr.mk`` writes a constraint file that sources
``qai_slice.flow.sdc`` and then ``qai_slice.scan.sdc`` in place, so their own relative paths still
hold. Run ``pd2-slice-pd1stub-2`` then passed every check through detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - Unconstrained endpoints
     - Stage reached
   * - ``pd2-slice-pd1stub-1``
     - flow file only
     - 8
     - global placement, stopped
   * - ``pd2-slice-pd1stub-2``
     - flow and scan files
     - 0
     - detailed placement, WNS +43 ps with ideal clocks

The same check is what makes the flow fail on any unconstrained endpoint, so this run is also the
check seen failing on a real input.
