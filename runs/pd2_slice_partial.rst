First slice placement trial
===========================

Run ``pd2-slice-partial-1`` took a partial slice netlist from synthesis (real datapath units,
stand-ins for the input queue and the merge window) through floorplan, scan swap, global placement,
scan stitching and detailed placement, with ``NUM_CORES=4``. Timing is at SS with 5% OCV, 38 ps of
setup uncertainty and ideal clocks. The register files have a typical view only, so the figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells with scan at the floorplan
     - 3,777 um2, 5,535 scan flops
   * - core and die
     - 93.80 x 93.96 um, 98.12 x 98.28 um
   * - starting utilization
     - 51.9%
   * - after detailed placement
     - 3,901 um2 of cells, 53.8%
   * - global placement overflow
     - 0.099
   * - chains
     - 1,383, 1,384, 1,384, 1,384 flops
   * - WNS, TNS
     - +64 ps, 0
   * - static IR drop (20% toggle rate, 22.1 mW)
     - 0.37% VDD, 0.39% VSS
   * - run time, floorplan to detailed placement
     - about 1 minute

The worst path is a 35-stage carry chain inside ``u_plane_eval``:

.. code-block:: text

   Startpoint: u_plane_eval.total_4[0]$_DFF_P_
   Endpoint: u_plane_eval.magnitude_5[62]$_DFF_P_
                            1108.0   data arrival time
                            1172.1   data required time
                              64.1   slack (MET)

The next ones are the ``scan_en`` inputs of the clock gates (+74 ps), because the layout leaves
``scan_en`` free at the functional period, and the reciprocal's quadratic stage (+81 ps). None is
below the -62 ps (5% of the period) at which a path goes back to the RTL.

Not run: the clock tree, routing and hold repair (hold shows -2 ps with ideal clocks and no repair).
The merge window, whose one-cycle hit check is the known risk, is not in this netlist yet.
