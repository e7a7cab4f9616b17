Floorplan checks on bad inputs
==============================

Each check that the layout adds was run once on an input made to fail it.

A pin on the wrong edge. ``quad_valid`` was moved to the east edge of the placed slice of
``pd2-slice-pd1stub-2`` with ``place_pin``, the layout was exported again, and
``scripts/check_floorplan.py`` failed with exit code 1:

.. code-block:: text

   FAIL 409 pins on their declared edges and layers: quad_valid on east M6
   34 passed, 1 failed

The same report with its ``[chains]`` section cut out failed before any check:

.. code-block:: text

   FAIL Failure: .../place_nochains.rpt: sections missing: chains

A constraint that matches nothing. The stand-in slice was placed with an SDC that adds
``set_false_path -from [get_ports no_such_port]``. The timer warned that the port was not found and
that the false path does nothing, and the check after global placement stopped the flow:

.. code-block:: text

   [ERROR FLW-0749] 2 constraints match nothing; see .../sdc_matches.log

The unconstrained endpoint check failed on a real input, in ``pd2_slice_scan_ports``.

Not tried on a bad input: the macro legality checks (not fixed, outside the core, off the grid,
overlapping) and the supply checks, which have only been seen passing.
