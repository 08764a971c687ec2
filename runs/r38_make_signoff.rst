BIST write data tree
====================

r36 failed sign-off on slew alone, at four BIST data inputs of ``g_ram[9]`` (``A_BIST_DIN[0]``,
``[10]``, ``[11]`` and ``[12]``, 0.7675 ns against 0.5952 at the slow corner). The BIST write data
is one net, since ``mbist`` drives ``bist_wdata`` as sixteen copies of one bit, and it reaches all
sixteen ``A_BIST_DIN`` pins of every macro. The placement step gave it the same tree as the BIST
address: a buf_8 per macro row, then a buf_4 for each run of four pins. For the write data that
made one row buffer drive sixteen run buffers across a macro row, twice the kit's fanout limit.
The runs also took the pins in the macro's pin order, so the four failing pins (0, 10, 11, 12)
formed one run, with pin 0 at the far end of the macro from the other three.

Change
------

Commit b2cee57 sorts each macro's pins from west to east before cutting them into runs of four,
and gives a macro with more than four pins a buf_8 of its own between the row buffer and its run
buffers. Every fan-out in the tree is now four. The address, enable and select nets have two pins
on each macro and keep their old tree.

.. code-block:: text

   place: 243 buffers on 13 nets that reach SRAMs in more than one macro row

Commit a8007b1 adds a guard after the clock trees that moves an SRAM's read clock pins up one tree
level when they are not 0.15 ns ahead of its earliest read register, for the 88 ps miss of
``g_ram[10]`` in r36. On placement parasitics every SRAM was 0.29 to 0.93 ns ahead, so it moved
nothing in this run (``cts: 0 SRAM read clock moves``).

Run
---

The build ran in a fresh clone of main with an empty build folder, as ``make pdn``, ``make
grt``, ``make gds views`` and ``make signoff`` in turn, so that each stage could be read before
the next. Synthesis to the power grid ran from 4d0bb7d. The clone then moved to a8007b1 for
placement to the GDS and views, and the later commits change no input of those stages, as the
content stamps showed when ``make signoff`` reran none of them. Synthesis started at 18:00 and
the GDS and views were written at 20:02, with bench simulations sharing the machine. The
sign-off step ran from d0d1fa1, which adds the bench's late_tx checks and this pending list. A
first sign-off from da8b982 was stopped during DRC, once every other check had passed and
electrical had failed only on the stale slew row:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 224 s
           fail pending/slew/*: nothing fails under the pending row homux:electrical:slew/*: remove the row

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (b5b1e15)
     - This run
   * - Synthesized cells, as sign-off counts them
     - 48,444
     - 48,444
   * - Utilization, placed
     - 50.3%
     - 50.3%
   * - Overflow at global route
     - 0
     - 0
   * - Setup at global route, after its repair
     - add_clk -0.296 ns, 7 endpoints
     - core_clk -0.001 ns, 1 endpoint
   * - Add insertion, global route (ns)
     - 0.975 to 3.646
     - 0.925 to 3.733
   * - Add insertion, final database (ns)
     - 0.770 to 4.114
     - 0.834 to 4.005
   * - Core and tx insertion, final database (ns)
     - 2.744 and 1.714
     - 2.711 and 1.686
   * - SRAM read clocks after their read registers
     - 1 (``g_ram[10]``, 88 ps)
     - 0 (least margin 0.317 ns, ``g_ram[5]``)
   * - Routed timing, flow's own check
     - met in every mode and corner
     - met in every mode and corner

The repair rounds started from these figures:

.. code-block:: text

   8_eco   core_clk  WNS   -0.219 ns  failing 1    add_clk   WNS    0.000 ns  failing 0
   8_eco2  core_clk  WNS   -0.051 ns  failing 1    add_clk   WNS   -1.386 ns  failing 51
   8_eco3  core_clk  WNS   -1.045 ns  failing 90   add_clk   WNS   -4.112 ns  failing 82
   8_eco4  core_clk  WNS    0.000 ns  failing 0    add_clk   WNS    0.000 ns  failing 0

Each reroute after a repair left the next round with new setup misses, up to 4.1 ns on the add
paths before the third round. The third round closed them and the fourth, for hold alone, began
clean. Why the second reroute moved the add paths so far was not examined.

Sign-off
--------

The sign-off ran from 20:52 to 22:10, 78 minutes, most of it in DRC (4,713 s). Every check
passed, and the run wrote its figures to runs/signoff.csv:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 214 s
           note: the runs took 181 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 321 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 1398 s
   PASS  lvs          21 of 21 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 4713 s
   SIGNOFF PASS homux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (b5b1e15)
     - This run (d0d1fa1)
   * - Verdict
     - SIGNOFF FAIL, slew at four ``A_BIST_DIN`` pins
     - SIGNOFF PASS
   * - Setup and hold slack (ns)
     - 0.155 and 0.050
     - 0.162 and 0.051
   * - Power on the workload
     - 97.1 mW
     - 98.0 mW
   * - IR drop at the workload's power, VDD and VSS
     - 0.227% and 0.241%
     - 0.246% and 0.274%
   * - Bench run time
     - 105 to 134 s
     - 181 s, with the longer late_tx run

Own checks
----------

``make signoff`` ran the project's checks beside and after the sign-off. All pass except the
add insertion, which stays on the pending list:

.. code-block:: text

   FAIL add_clk: 3003 clock pins, insertion 0.834 to 4.005 ns (limit 3.500), latest u_core.u_add_pointer.g_slot[7].slot_valid_reg/CLK
   PASS core_clk: 7852 clock pins, insertion 1.303 to 2.711 ns (limit 3.500), latest u_core.g_ram[7].u_es_ram.read_q[14]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.266 to 1.686 ns (limit 3.500), latest u_core.u_line_out.line_data[23]_reg/CLK
   checked u_core.g_ram[10].u_es_ram.u_sram: read clocks 2.017 ns, 16 read registers from 2.359 ns
   PASS add_clk_in: 70.0 um routed, 0.0 um narrower than the rule beyond 1 pin tapers of up to 1.68 um
   scan_shift: PASS, 32 chains and 10862 flops of final.v in 3 s
   netlist_bist: PASS, 12 SRAMs of final.v in 46 s
   PASS VDD worst segment: 57.0% of the derated limit on Metal1 at (379.900, 2422.980)-(382.080, 2422.980) um
   PASS VSS worst pin: 91.5% of the derated limit on Metal1 at (1524.740, 1428.840)-(1524.800, 1429.335) um, 0.3203 of 0.3500 mA/um, 0.0833 mA over 0.260 um (pin VSS of clkbuf_6_55__f_core_clk_in_regs)
   PASS VDD: worst drop 3.696 mV, 0.308% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VSS: worst drop 4.115 mV, 0.343% of 1.200 V at 1.25 times the run's power, limit 2%

The floorplan check, the core, add and tx trunks, the pipeline depth, the four-state check and
the strict antenna deck (0 markers on every rule) pass too, and each fault case failed as it
must. The worst VSS pin is at 91.5% of the derated EM limit, a clock buffer's Metal1 pin beside
a hold buffer, against 44.3% in r36. It passes, but with little margin, and the spread between
runs (97.0% in r31, 44.3% in r36) was not examined.

doc/images/homux_routed_r38.png is this run's GDS drawn by flow/image.py, and
doc/images/homux_ir_map_r38.png its IR map at 1.25 times the workload's power, drawn by
scripts/ir_map.py.

Not run or not read
-------------------

- The r36 miss of ``g_ram[10]``'s read clock was not reproduced, and its cause was not found.
  The guard did not act here, so this run does not show that it would close it.
- The rounds' large setup swings after each reroute were not examined.
- The add insertion (4.005 ns against 3.5) is still missed. It stays on the pending list with the
  earlier attempts, and SIGNOFF PASS does not cover it, since it is the project's own limit.
