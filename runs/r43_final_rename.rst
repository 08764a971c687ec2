Final stage on r42's database
=============================

r42 stopped in sign-off because two cells of the transmit branch share their names with their
nets. This run takes r42's database through its fourth repair round, runs main's final stage
(63a9183), which renames such cells, and then the GDS, the views and ``make signoff``. Its build
spans two commits, so it is a trial, not a release. The eco stage's content stamp was set to
main's text by hand, because main's ``flow/eco.tcl`` had gained the timed rounds behind
``ECO_ROUNDS=2``, whose default path is the same as 50de344's, and make would otherwise have
rerun the four repair rounds.

.. code-block:: text

   final: cell line_clk_root renamed line_clk_root_cell, apart from its net
   final: cell line_clk_delay_0 renamed line_clk_delay_0_cell, apart from its net

Sign-off
--------

Every check that stopped on the netlist in r42 now runs. One check fails:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 248 s
           fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_core.u_add_pointer.h1_clk/X 32 (at most 8), clkbuf_2_0_0_core_clk_in_regs/X 16 (at most 8)
   PASS  slack        36 of 36 items passed, 255 s
   PASS  clocks       16 of 16 items passed, 397 s
   PASS  gatesim      24 of 24 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  lvs          21 of 21 items passed, 1745 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5099 s
   SIGNOFF FAIL homux (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r38 (d0d1fa1)
     - This run
   * - Setup and hold slack (ns)
     - 0.162 and 0.051
     - 0.055 and 0.052
   * - Power on the workload
     - 98.0 mW
     - 99.5 mW
   * - IR drop at the workload's power, VDD and VSS
     - 0.246% and 0.274%
     - 0.258% and 0.279%
   * - IR drop at 1.25 times the power (``scripts/ir_map.py``)
     - 0.308% and 0.343%
     - 0.322% and 0.349%
   * - Worst supply wire, VDD and VSS (``scripts/em_report.py``)
     - 57.0% and 54.1%
     - 35.5% and 44.8%
   * - Worst cell pin, VSS
     - 91.5%
     - 75.8%
   * - Pad straps
     - not judged
     - 7.0% to 8.3%
   * - Worst typical clock slew at a register
     - 128.8 ps
     - 111.8 ps
   * - Utilization, sign-off's figure
     - 55.7%
     - 56.5%

With ``-clk_nets`` the tree builder puts no buffer on tree levels shorter than the buffer
distance of 600 um, so the root below the H1 clock gate drives all 32 leaves of its box and each
of the four level-2 buffers of the core register tree drives 16. r28 found the same on the west
field's branch and held every clock net to 8 loads after the builder, a step that main's flow
never had, since without ``-clk_nets`` the builder kept the limit. The tree stage now has that
step (397dec2).

The project's routed trunk check also failed on the transmit trunk:

.. code-block:: text

   FAIL tx_clk_in: 971.7 um routed, 2.1 um narrower than the rule beyond 3 pin tapers of up to 1.89 um

The line branch's root and the tree's root both hung on the transmit pad's net, side by side,
and the router joined their pins with 2.1 um of default-width wire, as it did on the add trunk
in r23 and r25. The transmit trunk now ends at a root buffer too, with both behind it (9275667).

The other own checks on this database pass: clock insertion (core 2.836, add 2.150, tx 1.550 ns),
the core and add trunks, and their fault cases. The scan shift through all 32 chains, the memory BIST on all 12 SRAMs
of the final netlist, the read pipeline depth, the four-state check, the floorplan check, the
strict antenna deck (0 markers on every rule), the EM report and the IR map at 1.25 times pass,
and every fault case failed as it must. doc/images/homux_ir_map_r43.png is this run's IR map.

The worst VDD wire fell from 57.0% to 35.5% and moved from the rail beside the add clock's root
buffers in the north-west corner to a rail at (1,826, 1,433) um, in the channel below the lowest
macro row. Why the north-west rail carries less here was not examined, and the VDD strap at each
core edge proposed in runs/em_report.rst was not built.

What failed or went unchecked
-----------------------------

- Electrical fails on five clock nets over the fanout limit, and the transmit trunk fails the
  project's trunk rule. Both are fixed in the flow and judged at global route in r44 and r45, and
  neither fix has been routed.
- The build spans two commits and a hand-set stamp, so it cannot stand as release 1.1.
