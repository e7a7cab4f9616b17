Platform without SLVT
=====================

The platform copy is built by ``make platform`` from the installed asap7 platform. The first build
left out every file with SLVT in its name and edited ``config.mk``, and its own check then stopped it:

.. code-block:: text

     lef/asap7sc7p5t_DFFHQNV2X.lef:393: _75t_SL
     lef/asap7sc7p5t_DFHV2X.lef:439: _75t_SL
   platform check: FAIL build/platform/.asap7_noslvt.wi9um7ty (39 findings)

The multi-bit flop LEFs (DFFHQNV2X, DFFHQNV4X, DFFHQNH2V2X, DFHV2X) hold the R, L and SL variants of
each cell in one file, so leaving out files by name was not enough. The generator now cuts the SL
macros out of those LEFs, and the SLVT implant layers out of the technology LEF and the layer
properties. The copy then passed, and was swapped into place only after that.

.. list-table::
   :header-rows: 1

   * - Platform
     - Files in ``lib/NLDM``
     - Files in ``lef``
     - Check
   * - installed
     - 106
     - 27
     - FAIL, 2,015 findings
   * - first copy
     - 82
     - 26
     - FAIL, 39 findings
   * - copy after the fix
     - 82
     - 26
     - PASS, 0 findings

The check on the installed platform is the bad input on which it was seen to fail. A second call
with unchanged inputs finds the stamp equal and rebuilds nothing.

Not checked here: that OpenROAD and the router read every file of the copy. The synthesis and the
constraint checks read the RVT and LVT Liberty and LEF files at SS only, and the layout reads the rest.
