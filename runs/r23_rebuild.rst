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

Detailed route and the first repair round
------------------------------------------

The second build went on from global route with the flow of commit 1255aaa, so its SRAM fan-out
trees are the dismantled ones above. Detailed routing at twelve threads ended with no
violations and 18 antenna nets, and the trunks were held to the pads' Metal2 pins:

.. code-block:: text

   PASS core_clk_in: 1002.3 um routed, 0.0 um narrower than the rule beyond 5 pin tapers of up to 1.89 um
   FAIL add_clk_in: 70.0 um routed, 2.1 um narrower than the rule beyond 2 pin tapers of up to 1.68 um
     narrow Metal2 from (378.72, 2420.88) to (378.72, 2422.98) um
   PASS tx_clk_in: 1017.5 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.74 um

The core trunk now meets the rule, where the trunk stage of r12 to r19 left 2.1 um. The add
trunk is now the 70 um from the pad to its root buffers, and 2.1 um of it at the default width
is a Metal2 run into those buffers' pins, 0.1 um past the check's taper allowance.

On the routed wires (nominal extraction, slow corner) the core tree reads 2.627 ns, against
3.36 in r18, and the add tree 4.065 ns, against 3.751, at ``add_pointer`` ``g_slot[18]``:

.. code-block:: text

   u_pad_add_clk/p2c                                   0.14
   add_clk_trunk_root/X (sg13g2_buf_16)                0.16
   wire28278/X (sg13g2_buf_16)                         0.21
   clkbuf_0_add_clk_in/X (sg13g2_buf_16)      0.29 pF  0.50
   clkbuf_3_5_0_add_clk_in/X (sg13g2_buf_8)   0.41 pF  0.42
   clkbuf_leaf_11_add_clk_in/X (sg13g2_buf_8) 0.28 pF  0.58
   clock_split_buffer_81/X                             0.36
   g_slot[18].u_gate.u_icg/GCLK                        0.27
   clkbuf_0_..._g_slot[18].slot_clk/X         0.54 pF  0.21
   clkbuf_2_1__f_..._g_slot[18].slot_clk/X    0.35 pF  0.54
   clock_split_buffer_576/X                            0.31
   slot_dec_reg/CLK arrival                            3.68

The slot's own subtree below its clock gate takes 1.06 ns, because the slot's registers spread
over about a millimetre, and each upper level with repeaters 600 um apart takes 0.42 to
0.58 ns. The add tree needs the slots' registers together, which the fences of r22 gave, with
the write side placed beside them.

The first repair round started from these figures (func mode, slow corner, before and after
its repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 rebuild, first round
     - Before
     - After
   * - core_clk setup (ns)
     - -1.981 on 88 endpoints
     - -2.138 on 32
     - met
   * - add_clk setup (ns)
     - -1.132 on 137 endpoints
     - met
     - -0.294 on 6
   * - Hold, slow corner (ns)
     - -0.059 on 6
     - -0.330 on 12
     - met
   * - Clock pins over 130 ps, typical
     - not measured
     - 8, worst 175.8 ps
     - not measured

The round buffered 169 groups of slow loads and 24 weak drivers, strengthened 3 clock drivers
and buffered 4, and found no SRAM input over 0.5 ns once the slow loads were buffered. It made
542 new or resized cells. The six add paths that it left failing run from the add capture
registers, clocked at 2.24 ns, to add pointer slots clocked at about 2.9 ns (``g_slot[38]`` at
15.75 - 12.86 ns). On the worst one the broadcast passes seven buf_1 and buf_2 placement
buffers of 0.4 to 1.0 ns each and four hold buffers of 0.62 to 0.72 ns each. The second round
repairs hold alone, so these paths stay unless its routing moves them.

After the first round's reroute (antennas clean, no router violations), its extraction read:

.. code-block:: text

   core_clk  WNS   -0.825 ns  TNS     -1.550 ns  failing 3
   add_clk   WNS   -1.463 ns  TNS   -101.257 ns  failing 137
   tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   hold slow WNS   -0.457 ns  failing 8
   clock_slew_typ: 10694 clock pins, worst 191.9 ps, 1 over 130 ps

The worst add path is again the broadcast from ``u_add_capture`` ``a_m[2]`` to a slot
(``g_slot[31]``), now through a buf_1 of design repair at 1.46 ns and six placement buffers of
0.53 to 1.32 ns each, and four hold buffers of the first round at 0.65 to 0.81 ns each. The
reroute lengthened those nets past what the round's estimate saw. The second round repairs hold
alone, so the flow as committed cannot recover these paths. The second round routed with no violations and no antenna
net, and the final stage's routed timing, one mode and corner per session, reads:

.. code-block:: text

   func  slow   setup core_clk  WNS   -0.825 ns  TNS     -1.551 ns  failing 3
   func  slow   setup add_clk   WNS   -1.483 ns  TNS   -103.732 ns  failing 139
   func  slow   setup tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   func  slow   setup line_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0

Hold is met in both modes at both corners, and shift-mode setup is met. The GDS was being
written when this record was closed, and no sign-off run has judged this database.

What the rebuild shows
----------------------

- The core tree and the trunks are met at the cause: 2.627 ns of core insertion and a core trunk
  at the rule's width on the routed design.
- The add domain is not: its tree reaches 4.065 ns, and its slots' spread also makes the
  broadcast from the capture registers long, weakly buffered and hold-padded. Both need the
  slots together, with the write side beside them, and a second setup round until then.

The flow then went back to three repair rounds and a fourth for hold alone, as in the
fourth-pass flow, each with the clock-net and SRAM-input strengthening of the fifth round.
That scheme has not been run on the new design.
