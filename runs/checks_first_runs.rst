Own checks on bad inputs
========================

Each check of synthesis and constraints was run once on an input made to fail it, before it was
trusted on the real netlists. The inputs were built from a stand-in slice netlist (real datapath
units, stand-ins for the queue and the merge window).

Vt count
--------

``scripts/vt_share.py`` on a copy of the netlist with INVx1 swapped to its SL variant and DFFHQNx1 to
its L variant:

.. code-block:: text

   bad_vt                      15292     6140     5809   3343      0    40.2  fakeregfile_128x64 2, fakeregfile_64x64 1
   vt_share: 3343 SLVT cells
   vt_share: FAIL bad_vt

A copy with every cell swapped to LVT failed on the share (``RVT share 0.0% below 30%``), and a
netlist with a statement it could not read failed on that statement. The unchanged netlist passed.

Constraints read on a netlist
-----------------------------

``scripts/sdc_log_check.py`` on the router's log for a slice SDC with a port and a cell that do not
exist, an arc on a cell that does not exist, and no scan file:

.. code-block:: text

     while reading: [WARNING STA-0366] port 'no_such_port' not found.
     while reading: [WARNING STA-0349] instance 'no_such_cell*' not found.
     while reading: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
     check_setup: Warning: There are 4 input ports missing set_input_delay.
   sdc check: FAIL build/pd1/sdc/stub_bad_slice.log

The same run showed that the layout's file needs the scan ports too: without them ``check_setup``
reported ``scan_in`` even though nothing reads it before stitching. ``qai_slice.flow.sdc`` and
``qai_top.flow.sdc`` now read the scan file as well.

Equivalence job
---------------

The slice's equivalence check, run on a copy of the netlist with one AND2 in ``u_persp_mul`` turned
into an OR2, found the two designs unequal (exit 1) after 75 s. The unchanged netlist was proved
equal in 18 s.

Not run on a bad input: the sign-off command's own checks, which the project does not test.
