Whole sign-off runs
===================

``signoff run signoff/homux.toml`` was made twice on routed, filled GDS of run r10: once on the
database after the first post-route repair round (kept under ``build/flow_r1`` and judged with
``-D flow=flow_r1``), and once on the final database after round 3 and the trunk reroute. Both
runs cover both modes at the three corners, with the power workload from ``+test=workload`` and
the core supply fed only at the ten core supply pads.

Round-1 database
----------------

.. code-block:: text

   FAIL  crossings    14 of 15 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.6044 ns (at least 0), u_core.u_add_capture.a_m[0]_reg/Q
                to u_core.u_add_pointer.g_slot[35].slot_pointer[7]_reg/D; 235 of 22858 endpoints miss
   FAIL  clocks       12 of 19 items passed
   FAIL  lvs          20 of 21 items passed
           fail opens: 3 opens: core_clk_in is in 2 pieces, the smallest with u_pad_core_clk/p2c ...
   FAIL  routing      4 of 8 items passed
   FAIL  gatesim      23 of 24 items passed
           fail final/test=upstream_ndf: fails from seed1, seed2, seed3, ones: BENCH FAIL 125.41 us
                line frame 1: line_fp word is 0d090059, the frame does not start in byte 0
   FAIL  drc          3 of 10 items passed
   SIGNOFF FAIL homux (not signed off)

Each finding led to a change before the second run:

- ``crossings`` failed the shift-mode entry for ``rst_n``, because the shift mode is not
  searched for crossings. The entry was removed.
- ``parasitics``, ``lvs`` and ``routing`` failed on the three clock trunks, whose wide wire had
  landed on the pad pin's Metal3 stub (r10). ``make trunk`` routes them onto the Metal2 pin.
- ``clocks`` held the 38 add input registers to 0.5 ns of the add tree's mean. They hang on a
  short branch by design, so they are now listed under ``[[timing.offset]]`` with that reason.
- ``slack`` and ``electrical`` came from long nets around the SRAMs. Rounds 2 and 3 of the
  post-route repair were added (r10).

The ``gatesim`` miss is a fault of the scan-out multiplexers: ``flow/stitch.py`` selects them with
``test_mode``, so with ``test_mode`` at 1 and ``scan_en`` at 0 the line outputs carry scan data,
while the HOMUX Interface (Test) requires the functional logic there. ``+test=upstream_ndf``
runs part of its traffic in that state. The RTL and the synthesized netlist pass. The fix is to
select on ``scan_en``, which changes placement, and was not made in this pass.

Final database
--------------

RESULTS_FINAL

Not checked
-----------

The second run's figures rest on the platform's nominal RCX rules, which sign-off scales by
1.12 and 0.88 for its slow and fast corners. The SRAM model is the kit's, with its slow and fast
views only (the fast view is at -55 C).
