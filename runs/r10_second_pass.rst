Second full pass and post-route repair
======================================

The flow was run again from synthesis on the committed scripts, with three changes from r08:
each port's pin is made on the Metal5 shape of its pad pin instead of the bond pad's TopMetal2,
a clock gate whose farthest load lies beyond 150 um gets a buffer after the tree, and the route
stage is followed by a post-route repair stage (``make eco``). Placement and repair repeated r05
exactly (47,158 cells, core, add and transmit clocks without a failing path).

Tree and global route
---------------------

No clock gate drove a load beyond 150 um (the farthest was 114 um), so the tree was unchanged
and the add clock's latest register stayed at 3.18 ns with placement parasitics. Global routing
took 16 minutes with no overflow. After its repair passes the core clock met setup, but 29 add
endpoints missed by up to 1.24 ns:

.. code-block:: text

   7_grt: core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   7_grt: add_clk   WNS   -1.240 ns  TNS    -12.245 ns  failing 29
   7_grt: hold fast WNS   -2.273 ns  failing 38

The first setup pass had met every add endpoint. The 403 hold buffers that followed it and the
incremental reroute cost the add paths their margin: three ``sg13g2_dlygate4sd3_1`` sat on one
``add_capture`` to ``add_pointer`` path at 0.7 ns each, for hold checks between ``add_pointer``
slots whose gated subtrees arrive up to 1.1 ns apart at the fast corner. The 33 line outputs in
the hold figure are judged in one-corner sessions, as in r06.

Detailed route
--------------

With eight threads the router took 25 minutes and converged in six iterations (21,865, 5,189,
4,759 markers and then 0), with 4,759 mm of wire. 23 nets broke the antenna rule. Their repair
moved to the post-route repair stage, which routes the design again anyway.

Post-route repair
-----------------

The routed wires were extracted, and the worst core path ran from a write-pointer synchronizer
through a ``sg13g2_xor2_1`` that took 3.8 ns. Its global-route guide shows why: the net runs
295 um straight down across an SRAM, but the SRAMs block Metal1 to Metal4, so the route went
720 um east on Metal5 and back, about 1.7 mm in all. The resizer cannot see this, because it
buffers by placement distance (``RSZ-0075 makeBufferedNet failed``), and it judges the nets that
it makes by wire-load models (``EST-0027``).

The repair stage therefore runs in rounds on the extracted wires. Each round reads the SPEF of
the previous database, repairs in the ``func`` mode and then hold in the ``shift`` mode, takes the
wires off every net that touches a new or resized cell, and routes again with up to three rounds
of antenna repair:

- Round 1 gives each weak driver on a failing path (output slew over 1.0 ns) a ``sg13g2_buf_8``
  beside it for its loads beyond 100 um, then runs ``repair_design`` and setup and hold repair.
- Round 2 also takes out hold buffers on failing setup paths where the fast corner keeps 0.05 ns
  beyond the hold margin without them.
- Round 3 also buffers the loads of long nets that slew past their limits (0.8 ns on an SRAM
  pin, 2.0 ns on a cell), with one ``sg13g2_buf_8`` for each 400 um square of slow loads.

The first attempt of round 1 wrote a database whose wires the router then refused
(``DRT-1010 Unsupported non-orthogonal wire`` on 58 nets), because ``extract_parasitics`` had
run in the same session and drops the router's patches. Extraction now runs in a session of
its own that writes only the SPEF. A second attempt crashed after it had put buffers on the
line outputs' pad nets, whose outside pins slew at 2 ns into the board load; nets on a pad are
now left out.

The figures below are from the flow's own extraction with the platform's RCX rules, timed in
one-corner sessions (``final_timing.tcl``) or, for the rounds, in the two-corner repair session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before repair
     - After round 1
     - After round 2
     - Final (round 3 and trunks)
   * - core_clk setup WNS, slow (ns)
     - -1.937 (46 endpoints)
     - -0.616 (3)
     - 0.000
     - 0.000
   * - add_clk setup WNS, slow (ns)
     - -1.222 (25)
     - -0.818 (27)
     - 0.000
     - 0.000
   * - add_clk hold WNS, fast (ns)
     - not separated
     - -0.008 (2)
     - met in the repair session
     - -0.208 (3)
   * - Antenna nets after routing
     - 23
     - 0
     - 0
     - 0 by the flow's check
   * - Router markers
     - 0
     - 0
     - 0
     - 0

Round 1 took 35 minutes, most of it in three rounds of routing for the antenna repair, round 2
took 23 minutes and round 3 22 minutes. Round 3 put a ``sg13g2_buf_8`` at 139 groups of slow
loads and beside 55 weak drivers.

Clock trunks
------------

The sign-off run on the round-1 database (r11) found each of the three trunk nets in two pieces
(LVS ``opens``), and the flow's extraction left their first buffers partially annotated. The
double-width trunk had landed with a taper on the 0.5 x 0.29 um Metal3 stub of the input pad's
``p2c`` pin:

.. code-block:: text

   NEW Metal3 TAPER ( 1400160 319855 0 ) ( * 321720 )

The pad's layout does not join that stub to its Metal2 pin. ``make trunk`` blocks the stub,
takes the three trunks' wires off, routes them again in 11 minutes and removes the blockage.
Afterwards ``report_parasitic_annotation`` found no partially annotated driver.

The three add hold misses of the final column are scan paths from one ``add_pointer`` slot to
the next. Round 3 buffered their long wires, which made them faster, and its hold repair ran
on the old parasitics of those nets. Another hold-only round is the fix.

Clock checks on the final database
----------------------------------

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 1.817 to 3.021 ns (limit 3.500)
   FAIL add_clk: 2811 clock pins, insertion 0.791 to 4.990 ns (limit 3.500), latest u_core.u_add_pointer.g_slot[11].slot_dec_reg/CLK
   PASS tx_clk line launch: 33 flops, insertion up to 1.831 ns (limit 3.000)
   PASS core_clk_in: 1017.6 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.68 um
   PASS add_clk_in: 929.6 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.68 um
   PASS tx_clk_in: 1020.1 um routed, 0.0 um narrower than the rule beyond 1 pin tapers of up to 1.89 um

The add clock still misses its insertion limit on the same register as in r08. Two clock gates
drive the roots of their subtrees from 257 um (``add_pointer`` slot 11) and 281 um (slot 34)
away, in the tree database too. The tree stage's reach check runs before the tree buffers are
legalized and saw at most 114 um, so it buffered no gate. The check must run after
legalization, and the root must then be moved beside its gate or the gate buffered. That
change needs a new tree and route, which this pass did not make.

Not checked
-----------

The tree stage's figures for the three clocks after legalization were not reported separately.
Utilization after repair is 54% (2.360 mm2 of cells and SRAMs), as in r08.
