Rebuild with the pre-route changes
==================================

The flow of r22's conclusions was cloned into an empty folder and built with ``make gds
views`` at four threads (twelve for detailed routing), to be judged stage by stage before a
sign-off run. It was built twice.

First build (commit b5abaab)
----------------------------

Synthesis, the new power grid, placement and the clock trees ran clean. Global routing
stopped on overflow after its 50 extra iterations:

.. code-block:: text

   Metal3          714619        216795           30.34%             1 /  0 /  7
   Metal4         1174618        160227           13.64%             1 /  1 /  4
   Metal5         1502467        154818           10.30%             1 /  0 /  8
   Total          3774395        652294           17.28%             3 /  1 / 19

All 19 gcells lie at the two ends of the channel between macro rows 1 and 2 (x 554 to 597 um
and 2,102 to 2,160 um of the die, y 1,656 to 1,757 um), where the placer had packed logic into
the channel's mouths. Soft blockages now cover 120 um either side of each end of each channel
(commit 1255aaa), as a stock remedy for channels between SRAMs.

Second build (commit 1255aaa)
-----------------------------

Global routing converged after 6 extra iterations with no overflow (15 in the r19 rebuild).

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 rebuild
     - This build
   * - Core insertion, tree stage (ns)
     - 3.292
     - 2.769
   * - Add insertion, tree stage (ns)
     - 3.326
     - 3.125
   * - Core insertion, global route (ns)
     - 3.528
     - 2.668
   * - Add insertion, global route (ns)
     - 3.570
     - 3.618, at ``add_pointer`` ``g_slot[6]``
   * - Worst clock-pin slew, typical, global route
     - 238.8 ps, 5 pins over 130 ps
     - 370.6 ps, 1 pin over 130 ps
   * - Setup after global-route repair, core, add and tx
     - core -0.006 ns on one endpoint, add and tx met
     - met

The core tree is 0.86 ns faster at global route, mostly from the repeaters 600 um apart
(r22). The add tree gained nothing at global
route. Its latest sink is still a slot of the add pointer, whose slots spread over a median of
1,025 um once the fences were lifted. The one clock pin over 130 ps is on
``add_clk_branch_2``, a leaf of the add input registers' short branch, which the clock split
step leaves alone so that those registers keep their early clock.

The global-route stage's electrical report judged the 1.0 ns that the flow sets, so it listed
493 slew violators, most of them scan-enable pins, whose nets the repair skips under case
analysis, and output pads. Against the Liberty limits it found 47 SRAM BIST pins over (up to
1.62 ns against 0.60), 10 fanout violators (up to 33 loads against 8, on ``place16493``), and
capacitance on the output pads alone, which the board load explains and the sign-off
configuration covers. The SRAM fan-out trees were gone:

.. code-block:: text

   u_core.g_ram\[6\].u_es_ram.u_sram/A_BIST_ADDR[5] net net29365 pin at 1556.215 1755.45
      fanout29366 sg13g2_buf_1 at 1542.24 1421.28 loads 8

The timing-driven placer and the design repair had removed the planned buffers and buffered the
nets again, so that a buf_1 in the channel below macro row 2 drove pins of row 1 across the
row. The trees are now kept from the resizer until the end of global route (r24).
