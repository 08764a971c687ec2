Release 1.2 trial
=================

r49 is ``make signoff`` of commit a7b78fe from a fresh clone with an empty build folder, started
at 06:42 and ended at 09:37. It is the first layout of release 1.2: release 1.1's RTL with the
change of ECO 1 (the fill watched above 120 in every cycle, ALARM, VERSION 0x02), the restart of
every head while the add domain is in reset, and the fill thresholds limited to 15 to 113. The
flow is main's, unchanged since release 1.1. The bench of this commit had not yet gained the
tests of the two mends (runs/bench_add_reset_thresholds.rst), so r49 is a trial and not a
release build.

Flow
----

Synthesis gave 48,539 standard cells, 95 more than release 1.1. Placement met every clock with
ideal clocks, and global route ended with no overflow and setup and hold met. The detailed route
took 125 violations to 0. The repair rounds started from these figures:

.. code-block:: text

   8_eco   core_clk  WNS   -0.695 ns  failing 139
   8_eco2  core_clk  WNS   -0.254 ns  failing 2
   8_eco3  core_clk  WNS    0.000 ns  failing 0
   8_eco4  core_clk  WNS    0.000 ns  failing 0

The line_clk rows of the repair sessions (-0.749 ns on 33 endpoints) are the line outputs, which
the flow times with one corner loaded at its final stage, where they met. The final stage met
setup and hold in both modes at both corners.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 815 s
   PASS  lvs          21 of 21 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 4581 s
   SIGNOFF PASS homux: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack was 0.117 ns and hold slack 0.050 ns, power 99.91 mW, static IR drop 0.282%. The
supply checks passed (worst VSS Metal1 segment at 67.3% of the derated limit, on a cell pin;
worst real wire 46.9%).

Own checks that failed
----------------------

.. code-block:: text

   FAIL u_core.g_ram[10].u_es_ram.u_sram/A_BIST_CLK at 2.293852 ns, after its earliest read register at 2.280 ns
   FAIL core_clk_in: 1227.1 um routed, 4.2 um narrower than the rule beyond 4 pin tapers of up to 1.56 um
     narrow Metal3 from (1399.97, 321.30) to (1402.08, 321.30) um
     narrow Metal2 from (1549.92, 1109.64) to (1549.92, 1111.74) um

The tree stage had refused to move g_ram[10]'s A_BIST_CLK up one level, since the parent net's
driver lay 356 um away, past the guard's bound of 350 um. Commit a0cd62b sets the bound to
400 um, which still refuses r46's nearest move (428 um) and r45's harmful ones (455 and 631 um).

The two narrow runs of the core trunk are default-width wire of 2.10 um each, where the check
allows 2.0 um at a pin. One leaves the via on the core clock pad's ``p2c`` pin, the other enters
``clkbuf_regs_0_/A``. Every routed database of the run, from 8_route to 8_eco4, has the same two
runs, so the repair rounds did not make them. They are the router's tapers into a pin, and the
router has no setting for their length. Commit a0cd62b lists the miss in signoff/pending; the
check itself is unchanged.

Every other own check and every fault case passed.
