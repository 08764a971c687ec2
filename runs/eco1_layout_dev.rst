ECO 1 layout on a development database
======================================

The layout change of ECO 1 was developed on r39's final database (commit 00aca9d, the same RTL
as release 1.1), because release 1.1's own database was still being built. Every figure below
comes from that database, and none of them is release 1.1's.

What ran
--------

``make eco1-src`` applied eco/eco1.patch, and flow/synth.tcl synthesized the copy into
build/eco1/1_synth.v (48,462 standard cells and 10,864 flip-flops against 48,362 and 10,862).
eco/eco1_layout.py then compared that netlist with r39's own synthesis and changed r39's
final.odb.

Synthesis of the patched RTL mapped much unchanged logic another way. Compared by structure
alone, 3,899 register, clock gate, macro and pad inputs differed, 1,344 of them in
``add_pointer``, which the patch does not touch. The script therefore puts the logic of both
netlists into one network over the registers, pads and macros by name, and ABC's ``fraig``
merges every pair of nodes that it proves equal. A register that synthesis merged under another
name (lane 2's ``r0_j`` in r39, ``u_ptr_gen.ev_j_q`` in the copy) is matched by its inputs first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Changed inputs (es_lane, each lane / ptr_gen / spi_regs)
     - 157 / 1,620 / 8, 2,099 in all
   * - New registers
     - 2 (``u_spi_regs.overfill_seen_q_reg``, ``overfill_q_reg``)
   * - New gates / gates of the start used again
     - 4,050 / 2,146
   * - Dead gates swept, with their antenna diodes
     - 3,689
   * - Fill cells cleared around the new cells
     - 16,898
   * - Mean legalization move of a new cell
     - 7.6 um
   * - Scan chain of the new flops
     - chain 20 (core_clk), 343 flops, between two ``g_active`` head registers

The sign-off's frozen check on the changed database, before detailed routing, gave these
figures (``signoff run`` of a scratch copy of signoff/homux_eco1.toml whose ``odb`` named
build/eco1/eco1_shift.odb, ``--only frozen,equiv``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 49 s
   PASS  frozen       6 of 6 items passed, 85 s
   cells_added 4052, cells_removed 3682, cells_resized 0, cells_moved 0, nets_rerouted 6690

On the same database scripts/scan_shift.py passed (32 chains, 10,864 flops) and
scripts/netlist_bist.py passed on all 12 SRAMs.

Global route
------------

The incremental global route (``global_route -start_incremental`` before the edits and
``-end_incremental`` after them) had not finished after 25 minutes on these nets. A whole global
route of the changed database took about 10 minutes and ended with GRT-0116 (finished with
congestion). The script now routes globally afresh, and the detailed router keeps every wire
that the script did not take off.

Timing
------

Timed in the edit session with the start's SPEF, the change read -0.387 ns setup and -2.437 ns
hold. The estimate for the new nets failed there (EST-0005, after the congested global route),
so those nets were timed with no wire. The sweep takes out the hold buffers that stood on the
changed inputs, which is the likely cause of the hold figure, but it was not examined.
eco/eco1_repair.tcl, the setup and hold repair that ``make eco1-layout`` runs in each mode, was
not run in this development run, because it uses the incremental global route.

What did not run
----------------

- The repair sessions of eco/eco1_repair.tcl.
- Detailed routing, final views, GDS and the whole sign-off, except as stated below.
- Anything on release 1.1's database (r42).
