Release 2.1: tile size changes behind a held port
==================================================

A tile size change could apply while a beat of an older quad waited on a held attribute port. The
steering took the change in the first idle cycle, and idle meant an empty skid buffer, empty steering
stages and every slot count at zero. A quad's pixels retire when its last beat leaves the slice, so a
beat in an arbiter's output register, a port FIFO entry or a port's output register no longer kept the
block busy. A quad at the same position sent after the change went to a slice on another port and left
first. With port 1 held, the quad at (4572, 5167) goes to ``u_slice5`` at tile size 16 and to
``u_slice4`` (port 0) at 32, and the second copy left on ``attr0`` 200 cycles before the first left on
``attr1``.

Fix
---

- Each port FIFO keeps a registered ``path_busy``: a beat is in the arbiter's output register, an entry
  or the output register. The four flags are ORed in the south band and carried north through three
  registers (``ports_busy_q``) in the strips of the spine that hold the ddy copy.
- The steering's idle condition also needs ``ports_busy`` low. A beat taken from a slice in cycle t
  shows there from t+5, and its quad's last pixel clears ``counts_zero`` no sooner than t+7.
- An assertion in ``qai_top`` fails if ``block_idle`` is 1 while a FIFO's flag is set. STATUS[0] now
  includes the port paths, and a pending change waits until every held port has drained.

Tests
-----

``tile_held_port`` (top testbench) holds a port, changes the tile size so that the position moves to a
slice of another port, sends the same quad again and checks the order at the pins and STATUS. On the
previous RTL it fails with::

    BENCH FAIL: cycle 556: tile size 32 written with a beat held: STATUS 00000ff9, expected idle 0, change pending 1, tile_size code 1, ddy convention 0
    BENCH FAIL: cycle 965: pixels at (1949, 2136) left out of arrival order: the second quad on port 3 at cycle 599, the first, waiting on port 2 from cycle 146 until its release at cycle 829, on port 2 at cycle 831

and passes on the new one, in both simulators. The ddy switch test's held-beat rounds expected the
convention to change with a beat held on its port, which the new rule forbids. They now expect the
change to wait for that beat and apply once it has left (8 of 8 rounds), and fail on the previous RTL
in every round.

The twelfth run of the sign-off bench now holds the register test, the five ddy tests and
``tile_held_port``, so the bench on the RTL and the netlist, coverage, mutants and CI run the port
FIFOs under the y-up convention. A probe with the near slice's beat-0 flag of the port FIFO stuck at 1
(a fault seen only under y-up) failed that run::

    BENCH FAIL: cycle 9523: quad (5048, 1788) attribute 1: ddx bea02000 ddy bcb70000, expected bea02000 3cb70000 (ddy convention 1)

Run s10-func (``signoff run signoff/qai_top.toml --only lock,design,bench,coverage,mutants``): 16 of 16
bench items, 2,000 beats per kcycle on the workload against the goal of 2,000, lines 100% (1,224 of
1,224), branches 99.8% (520 of 521), mutants 30 of 30 and 17 of 20 in control logic (survivors 98,
103 and 108, as in release 2.0).

Layout
------

The slice is release-6's, its DEF and GDS unchanged. The top was laid out again from the new netlist
with the flow of release 2.0 (run r21-a). Sign-off's timer passed it, but flat timing found hold
missed at FF on the held port's ready input::

    FF func hold: WNS -1.0 ps, TNS -1.8 ps
          -1.0  attr1_ready -> u_port1.attr_last$_DFFE_PP_/D
          -0.8  attr1_ready -> u_port1.attr_slice$_DFFE_PP_/D

Sign-off read the same path at +3.2 ps, and the router had repaired hold to its margin of 5 ps. The
path has no hold cell, and its capture clock comes through the port's output clock gate 55 ps after
the budget's reference register. The margin was meant to keep 0.7 ps for the router against sign-off
and about 4 ps for the flat view, and this path took 1.8 ps and 4.2 ps. Run r21-b raises the margin
to 10 ps, which keeps both and about 4 ps more.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Flow setup, hold (ps)
     - Sign-off setup, hold (ps)
     - Flat setup, hold (ps)
     - Hold cells
   * - release-8 (2.0)
     - 5 ps
     -
     - +93.5, +6.2
     - +59.7, +5.9
     - 2,678
   * - r21-a
     - 5 ps
     - +94.7, +5.7
     - +104.3, +3.2
     - +59.7, -1.0
     - 2,419
   * - r21-b
     - 10 ps
     - +94.7, +10.1
     - +103.5, +8.1
     - +59.7, +8.1
     - 3,097

Hold cells are the routed top's hold repair instances (``hold*``, the cell classes' rule); of them,
2,388 and 3,060 are the kit's delay cells (HB1 to HB4). The flat setup figure is the slice's own path
in every run. The 678 cells that r21-b adds were not traced by path class, and make hold-slack was
not run on either layout.
