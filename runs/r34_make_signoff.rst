Rebuild with the write gate and the rail ends
=============================================

``make signoff`` ran from a fresh clone of commit 4385d0a (the write gate of r32 and the rail
ends of r31 on the flow of release 1.0) with an empty build folder, started at 04:56. It built
the filled GDS and views by 09:24 while other runs shared the machine, and its sign-off run was
still going when this record was written.

Flow
----

Global route had no overflow. The add input branch hangs on the add trunk's root buffer, so the
pad net drives one load from the tree stage on. Every repair round resized or buffered the
drivers over their capacitance limit (8 resized and 1 buffered in the first round). The final
stage met setup and hold in both modes at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - This run
   * - Add insertion, global route (ns)
     - 0.655 to 3.289
     - 0.856 to 3.557
   * - Add insertion, detailed route before repair (ns)
     - not read
     - 0.724 to 4.074
   * - Core and tx insertion, detailed route before repair (ns)
     - not read
     - 2.708 and 1.607
   * - Worst typical clock-pin slew, global route
     - 589.2 ps
     - 133.7 ps, 1 over 130 ps
   * - Routed timing after the hold round
     - met, +0.067 and +0.050 ns
     - met in every mode and corner

Sign-off, as far as it had run
------------------------------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 364 s
           fail pending/capacitance/*: nothing fails under the pending row homux:electrical:capacitance/*: remove the row
   PASS  slack        36 of 36 items passed, 375 s
   PASS  clocks       16 of 16 items passed, 634 s
   FAIL  gatesim      22 of 24 items passed, 1008 s
           fail synth/test=spi: fails from seed2, seed3: BENCH FAIL 2893.51 us: slots 0 to 2 not in ACQ or LOCK 400 us after reset

The capacitance at the SRAM read outputs is closed, and the row that kept it is removed. The
gate simulation of the spi run fails with two further seeds. The write gate lengthens the add
side's acquisition after reset, and the bench's 400 us wait there was not widened with it. The
miss stands in ``signoff/pending`` until the bench of r33 has run on a netlist. Lock, design,
size, placement, structure, antenna, bench, crossings, equivalence, coverage, macros, grid,
parasitics, slack, corners, constrained, clocks, exceptions and sdc passed.

The mutant draw on this commit left one survivor in control logic
(``rtl/add_pointer.sv:137``, ``g_lane[3].differs`` inverted). Made by hand in a copy of the RTL
of main after r33, it fails the bench's ``upstream_ndf`` run:

.. code-block:: text

   fail run/test=upstream_ndf: BENCH FAIL 1178.05 us line frame 9: slot 7 SPE 215 byte 32 is 3b, expected f2

What failed or went unchecked
-----------------------------

- The sign-off's routing, power, IR, mutants, DRC and LVS checks, its verdict and its line in
  runs/signoff.csv, and the supply checks, were not finished when this was written.
- scripts/check_trunks.py and scripts/clock_insertion.py were not run on the final database.
  The add insertion on the detailed routes fails, as in r25.
- Main has since changed the RTL again (r33), so this run does not judge main.
