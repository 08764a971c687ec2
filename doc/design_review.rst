====================
HOMUX Design Review
====================

The plan of HOMUX was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets, and reported the faults they could show. A second review of the
plan added five cases. The plan was changed wherever a fix is given, and the
HOMUX Specification and the HOMUX Interface state the result.

Bench runs are named by their plusargs. The rows covered by a layout or sign-off
check are confirmed on the whole sign-off run r17 in the table at the end.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - BIST compared ``A_DOUT`` in the core domain, but the SRAM Liberty times
       ``A_DOUT`` from ``A_CLK`` only. Every compared bit was an unsynchronized
       add-to-core path at about -3 ns. A start in traffic switched port A's
       clock while the add side was writing, against the datasheet's quiet
       cycle.
     - Serious
     - BIST writes through the port A BIST pins and reads through port B only.
       ``A_DOUT`` is unused. A start first holds the add and core datapaths in
       reset, waits for the add domain, and keeps a quiet cycle either side of
       the enables. The datapaths re-centre afterwards.
     - ``+test=bist``. Sign-off timing slack and crossings, first full layout
       pass.
   * - 2
     - A transmit or core reset, or ``tx_clk`` starting late, stopped every
       read while the add side kept writing 6.26 bytes per us into each FIFO.
       A centred store overran in about 10 us, fill became meaningless, and the
       two SRAM ports could meet on one address.
     - Serious
     - Reads of a slot stop outside the safe band of 8 to 120 entries, and
       the slot re-centres. The release of any domain's reset re-centres every
       slot, and each acquires a new pointer with NDF.
     - ``+test=add_reset``, ``+test=core_reset``, ``+test=tx_reset``,
       ``+test=late_tx``
   * - 3
     - The plan stored exactly 783 bytes of every slot per add frame, so it
       dropped add-side justifications. A tributary 4.6 ppm fast against the
       add frame lost its H3 data byte every 278 frames.
     - Serious
     - ``add_pointer`` reads the I and D bits of H1 and H2 (majority of five),
       writes H3 on a decrement and skips the byte after H3 on an increment.
       Members follow their head.
     - ``+test=workload``, with every STS-1 at its own rate
   * - 4
     - An STS-3c in slots 0, 16 and 32 is written in add cycles 0, 4 and 8.
       Re-centring each slot alone, or provisioning in service, left a member
       one or more columns off its head for good, with no alarm.
     - Serious
     - An STS-Nc has one write pointer and one read pointer, its head's.
       A map change takes effect at a frame boundary and re-centres the
       STS-Nc it touches.
     - ``+test=concat``
   * - 5
     - A core chain head fed from an ``add_data`` pad made an add-to-core path
       in ``func``, because the scan input's setup is checked whatever the
       scan enable. The window of 4.29 ns against 5.8 ns of input delay gave
       about -2 ns.
     - Serious
     - An AND with ``test_mode`` at every chain head, so case analysis removes
       the path in ``func``.
     - Sign-off timing slack and constrained checks in ``func``, first full
       layout pass
   * - 6
     - 25 pads of 80 um fill the 2,000 um between the corners with no gap, but
       some of the kit's supply pads break DRC where they abut another pad,
       and IHP allows no waiver.
     - Serious
     - I/O fillers between the pads. The plan's 2,700 um die grew to 2,800 um
       because the first placement needed it for 52% utilization, so the
       fillers are wider than the least that the pad ring's DRC requires.
     - Sign-off DRC, first full layout pass
   * - 7
     - A flip-flop registered the read address ahead of the SRAM's own input
       register, which made six cycles from issue to gearbox write against
       the limit of five.
     - Serious
     - The SRAM input register is stage R0. Only wire stands between the
       ``es_lane`` address register and the SRAM pins.
     - ``make check-pipeline``: a bench of ``homux_core`` checks on every lane
       that the read address reaches the SRAM pins in its issue cycle, that
       the SRAM data comes out at R1, and that each read reaches the gearbox
       exactly five core cycles after issue. ``make check-pipeline-fault``
       adds one register on the read address and must fail. Sign-off timing
       slack on the SRAM read path, first full layout pass.
   * - 8
     - Yosys can only tie a clock gate's test enable low, so gated flip-flops
       would not shift.
     - Minor
     - Clock gates are placed in the RTL through ``clock_gate``, with the test
       enable on ``scan_en``.
     - Scan shift simulation
   * - 9
     - The SPI ports had no port delay, which left the ``spi_miso`` endpoint
       unconstrained.
     - Minor
     - A ``set_max_delay`` from the ``spi_miso`` register to its pad, with its
       reason.
     - Sign-off constrained check, and the flow's unconstrained-endpoint check
       in CI
   * - 10
     - A 5 pF board load exceeds the output pad's 2.1 pF and 1.2 ns transition
       limits.
     - Minor
     - The outside pad pins are listed as macro pins with that reason. The
       load stays inside the pad's 15 pF delay tables.
     - Sign-off electrical check, first full layout pass
   * - 11
     - A transmit tree built to the general 3.5 ns cap missed the line output
       budget by about 0.25 ns.
     - Minor
     - At most 3.0 ns of insertion to the line launching flip-flops.
     - Sign-off timing slack and the insertion-delay script, first full layout
       pass
   * - 12
     - With 3.5 ns of insertion, the 1.0 ns minimum input delay needed about
       2.8 ns of hold padding per add input at the slow corner.
     - Minor
     - The add input registers sit on a short branch of the add tree.
     - Sign-off timing slack (hold), first full layout pass
   * - 13
     - Comparing J1 with the pointer sent in the same frame would turn every
       justification into an NDF.
     - Minor
     - J1 is expected at the pointer that follows the frame's adjustment.
     - ``+test=workload``, with all 48 pointers adjusting and no NDF counted
       after acquisition
   * - 14
     - With parity over the data alone, one bit error on a J1 marker caused
       two pointer jumps.
     - Minor
     - ``add_par`` and the stored parity cover the J1 marker, and a new J1
       offset must be seen in two windows running.
     - ``+test=parity``
   * - 15
     - TOH bytes are not stored, so 3.3% of add bus parity errors went
       uncounted.
     - Minor
     - An add-domain word parity counter, read through a snapshot.
     - ``+test=parity``
   * - 16
     - The gearbox storage words were missing from the crossing list.
     - Minor
     - A crossing qualified by the synchronized write pointer, with a bound.
     - Sign-off crossings
   * - 17
     - With every flip-flop in a chain, a synchronizer's first stage could end
       a chain.
     - Minor
     - A first stage is always followed by its own second stage in chain
       order.
     - Scan shift simulation. Sign-off crossings, first full layout pass.
   * - 18
     - A macro row is 4 x 402.61 + 3 x 20 = 1,670.44 um wide, not 1,670 um.
     - Minor
     - The row ends at x 1,821 um.
     - Floorplan target script
   * - 19
     - Sign-off has no power scale for the IR map at 1.25 times peak power.
     - Minor
     - The locked limit is 1.6% at peak power, and the project's script
       scales the run's voltages for the map.
     - IR script, first full layout pass
   * - 20
     - ``spi_miso`` is driven at all times, so a shared SPI bus would see
       contention.
     - Minor
     - No fix. The requirements do not share the bus, and the HOMUX
       Integration Notes require a MISO line of its own.
     - ``+test=spi``
   * - 21
     - A reviewer read the sign-off documentation as requiring a driver cell
       on pad inputs.
     - Not a fault
     - Sign-off accepts ``set_input_transition`` at a pad. The board edge is
       fixed at 1.0 ns because it moves the input pad delay.
     - Sign-off timing slack, first full layout pass
   * - 22
     - About 0.9 mm2 of cells would have exceeded 52% utilization of the
       first outline.
     - Minor
     - Resolved by the larger die of row 6.
     - Floorplan target script

Second review
=============

Each of these cases held for the plan as it was written, and each is handled
by a rule of the HOMUX Specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - Slots 0, 16 and 32 form an STS-3c. An add reset alone, or a BIST run,
       cleared the add side's copy of the map while the register kept it, and
       no new update followed. Slots 16 and 32 were then heads, and the next
       increment of slot 0 left them one byte off with good parity. A map
       written during an add reset was lost the same way.
     - Serious
     - The core sends the map again after every add reset, and writes and
       re-centring wait until the add domain acknowledges it. A commit made
       during the reset stays pending (MAP_PENDING) until that acknowledge.
     - ``+test=add_reset_concat``, ``+test=bist``
   * - 24
     - A slot at pointer 0 jumped to 682 with NDF set. All five I bits
       differed, so the add side took an increment and skipped a payload byte.
       A jump to 341 wrote H3 as payload. A model built from the plan made
       the same error.
     - Serious
     - The NDF field is decoded first, and an enabled NDF loads the new
       pointer without justification. An increment or decrement needs a
       normal NDF and a valid pointer.
     - ``+test=upstream_ndf``
   * - 25
     - A transmit reset at data cycle p with p mod 4 = 1 emptied the gearbox
       but left the frame counter running. The rest of the frame was 38,880 -
       3p bytes, 1 modulo 4, so every later A1 began in byte 1 of a word and
       ``line_fp`` marked the wrong word.
     - Serious
     - After a core or transmit reset the gearbox clears its write side and
       raises ready only with an empty FIFO, and the frame restarts at the
       first A1.
     - ``+test=tx_reset``, ``+test=core_reset``
   * - 26
     - Slot 5 at pointer 100 went to path AIS upstream, with all ones and no
       J1. The pointer generator changed the pointer only on J1 at another
       offset, so the line went on sending pointer 100 with a normal NDF over
       an all-ones payload.
     - Serious
     - Three windows without J1 at the pointer count as loss of pointer. The
       head and its members send path AIS until J1 is acquired again.
     - ``+test=upstream_ais``
   * - 27
     - The add word parity counter crossed to the core bit by bit. A step
       from 0x00FF to 0x0100 sampled mid-change could read 0x01FF or 0x0000,
       a false 256 errors or 255 lost.
     - Serious
     - The counter crosses as a registered Gray code through the synchronizers
       and is converted in the core.
     - ``+test=parity``. Sign-off crossings.

Review of the write gate
========================

The bench's re-lock check found case 28 after the RTL freeze. Its fix, which
changed the write rule of the HOMUX Specification, was then read by one
reviewer who had no part in it, against the changed plan and the requirements.
That review gave cases 29 to 33 and confirmed each in simulation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - After an add reset, the add side decoded no justification until it held
       a valid pointer again, yet the head's bytes were stored. A decrement in
       that time lost the H3 data byte and an increment stored the stuff byte,
       so one SPE reached the line one byte short or long and the slot sent a
       second NDF.
     - Serious
     - A head's bytes are stored, and its write pointer steps, only while the
       add side holds a valid pointer for it.
     - ``+test=add_reset``, ``+test=bist``, ``+test=spi``, ``+test=concat``
       with the re-lock check
   * - 29
     - Slot 5 at pointer 782 received three frames of path AIS and then
       pointer 751 without NDF. The add side kept its old pointer, took a
       decrement and an increment in turn, and the slot sent path AIS with no
       NDF for as long as it was watched. Of all pairs of old and new pointer,
       43,586 of 612,306 were never accepted. The frozen RTL behaves the same.
     - Serious
     - The add pointer lapses after three frames of path AIS, and a
       justification is taken only after three frames without an adjustment or
       an NDF (run r33).
     - ``+test=upstream_ais``, ``+test=upstream_ndf``, the model's
       interpreter tests
   * - 30
     - A head whose upstream sends path AIS through an add reset stays in FILL,
       where the HOMUX Interface described FILL only as a store filling.
     - Minor
     - The SLOT_STATE table and the state table say so.
     - Documents
   * - 31
     - The re-lock time was given twice and the two figures did not agree.
     - Minor
     - The HOMUX Interface gives it once (12 frames after ``rst_n``,
       ADD_RESET or BIST, 8 after CORE_RESET or TX_RESET), and the plan
       derives it.
     - The re-lock waits of ``+test=add_reset``, ``+test=bist``,
       ``+test=spi`` and ``+test=concat``
   * - 32
     - The plan's RTL freeze section and the README did not name the change.
     - Minor
     - Both name it.
     - Documents
   * - 33
     - The comment on ``es_write``'s write pointers said a member's own pointer
       steps by its own justification. Without a valid pointer it stands still.
       Nothing reads it.
     - Minor
     - The comment is corrected with the next RTL change.
     - None needed

Review of the pointer lapse
===========================

The fix of case 29 changed the pointer interpretation rules of the HOMUX
Specification. One reviewer who had no part in it read the changed plan, the
RTL and the model against the requirements, and confirmed each case below in
the model. The bench was not run for these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 34
     - Every head enters upstream path AIS, phased so that a head's fill at
       its measurement is 53 to 55 while it is still in LOCK. The head sends
       and counts one increment as its store drains, before it re-centres.
       Before the lapse the store kept filling in path AIS.
     - Minor
     - Documented in the plan (Writes). Path AIS follows within a frame. The
       alternative, the 48 valid bits brought to the core through status
       synchronizers, was not taken.
     - None. The bench cannot set this phase.
   * - 35
     - The model kept the adjustment chosen at the measurement when a head
       re-centred before row 3, so it sent and counted an increment where the
       RTL sends path AIS. At add phase 25499 all 48 heads counted one.
     - Minor
     - The model's re-centre sets path AIS, and the plan states the rule.
     - The model test of a re-centre after the measurement
   * - 36
     - From 782 the upstream sends 751, 751, one frame of path AIS, then 751,
       without NDF. A frame of path AIS keeps the run of equal values but
       counts as a quiet frame, so 751 is read as a decrement and then as an
       increment, and taken only in the eighth frame.
     - Minor
     - No RTL change. The upstream already breaks the NDF rule. The plan
       limits its bound on misreads to runs without path AIS or concatenation
       indication.
     - None

Cases found in writing release 1.2
==================================

These cases came up while the handling of a stopped ``tx_clk`` in release 1.2
was written and simulated, before its review. Each was confirmed in a
simulation of the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - ADD_RESET in traffic set the write pointers to 0, but the heads stayed
       in LOCK until the map was sent again after the release. Each read on
       until its fill, taken against the reset write pointer, fell below 8,
       and the entries after the last one written before the reset held data
       128 entries old. With the reset 10 us later than in the add_reset run,
       in a scratch copy of the bench on release 1.1's RTL, every head sent
       such bytes as data under a normal pointer from 10 us into the reset,
       13 of them on slot 0. Other phases gave up to about 57 bytes. The same
       happened when ``tx_clk`` returned from a stop while an add reset that
       began in the stop was still held.
     - Serious
     - Every head is sent back to RECENTRE in every cycle in which the core
       sees the add domain in reset, and once more when it leaves reset. Each
       head and its members send path AIS at the latest from the end of the
       entries written before the reset, until the head re-locks with one NDF.
     - The add_reset run
   * - 38
     - A transmit reset in mid-column leaves the read flags of the heads
       already read in that column set. After the restart each such head
       re-centres at its visit, and its read pointer then steps once more at
       the column end, one entry past the write pointer, so its fill reads
       127 or 0. Release 1.1 re-centres the head again one or two columns
       later. An ALARM that counted heads in FILL was set in the tx_reset
       run.
     - Minor
     - OVERFILL counts heads in ACQ and LOCK only. The second re-centre is
       left as it is, because it only delays the re-lock by a few columns.
     - ``+test=tx_reset``, which reads ALARM as 0 after its four resets

Review of the stopped transmit clock
====================================

The handling of a stopped ``tx_clk`` in release 1.2 was reviewed against the requirements by working
cases through the HOMUX Specification (sections Stopped transmit clock, Pointers and fill, Pointer
generator, Elastic store depth and Reset of one domain), the HOMUX Interface (sections Stopped
transmit clock, Where requests meet and ALARM) and the changed ``es_lane``, ``ptr_gen`` and
``spi_regs``. The reviewer had no part in writing the change. Cases 39 to 41 were confirmed on
commit 542e50f in a scratch copy of the bench with seed 1, which added probes of the fills and
pointer states and is not kept. A frame position is that of ``frame_gen`` in the core, as row,
column and step j.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 39
     - ``tx_clk`` stopped with the core at row 0, column 88 and restarted 8.58 us later, when the
       highest fill of any head had reached 118, so no fill passed 120 during the stop. The core
       then read columns 88 and 89 and passed the three overhead columns of row 1 while the add
       side wrote its columns 52 to 57. The first fills reached 121 at row 1, column 2, 0.77 us
       after the restart, and all 48 within 3 us. Every head sent path AIS, and OVERFILL was set.
       A restart at 117 sent 30 heads past 120. At 116 the fills peaked at 120, and a frame later
       slots 3 and 29 passed 120 after an upstream decrement, while the hold-off of their last NDF
       kept them from decrementing. Restarts at 115 and 114 re-centred no head in the two frames
       watched.
       Both documents said, in their sections Stopped transmit clock, that a stop which kept
       every fill at or below 120 changed nothing. ``+test=late_tx`` restarts its stop inside
       the band at counts of up to 118, and passes at its own frame phase.
     - Minor
     - No RTL change, because the outcome is a safe re-centre. In these runs the overhead
       columns of a row and the heads already read in a column raised a fill by up to 4 entries
       within a microsecond of the restart, and an upstream decrement added one more before the
       head could decrement. Both documents make the claim only for fills of 114 or less,
       because the fill can rise by up to four entries within a frame and by up to two more
       before the head's first decrement. The stop inside the band of ``+test=late_tx`` should
       restart with that margin.
     - The tx_reset run, whose last stop ends with every fill at or below 114
   * - 40
     - ``tx_clk`` stopped for 20 us with the core held at row 3, column 1, step 12, where heads 36 to
       47 had sent H1 (0x62) but not H2. Every head went to RECENTRE during the stop, and after
       the restart those twelve sent H2 as 0xFF behind a normal H1. The line carried the pointer
       word 0x62FF (767), which the pointer rules of the HOMUX Specification read as a decrement
       for slots 37, 38, 42 and 47, as an increment for slots 43 and 46, and as an invalid value
       for the rest. With FILL_HIGH at 10 for one measurement and the stop at row 3, column 2,
       step 12, heads 36 to 47 sent a decrement in H1 and H2 and then 0xFF in H3, and their
       decrement counters stayed at 0 against one decrement on the line. Release 1.1 does the
       same for a stop of 9.1 to 11.5 us.
     - Minor
     - The payload is all ones either way, and each head re-locks with one NDF. Take a head's
       row 3 bytes from one decision: once its H1 has gone out, send H2 from the same
       adjustment, count that adjustment, and send all ones from H3 on. Otherwise the HOMUX
       Interface, section Stopped transmit clock, should state the case.
     - None yet
   * - 41
     - ``tx_clk`` stopped with the core held at row 0, column 4, step 15, after slots 0 to 2 had
       been read in that column. Slots 3 to 5 were flagged when their write pointer less read
       pointer reached 121, but slots 0 to 2 only at 122, 0.15 us later. The fill of each lane's
       first slot in step 15 already leaves out the step that the column end will take, and
       ``fill_over`` compares that fill. The HOMUX Specification flags a head whose write
       pointer less read pointer is above 120, whatever the step.
     - Minor
     - No data is at risk, because slots 0 to 2 hold 121 unread entries when flagged, as does a
       head not yet read in its column. Compare the fill without that step in ``fill_over``, or
       state the exception in the specification.
     - None yet

These cases showed no fault. They were simulated in the same scratch copy, each with the
bench's strict checks and exactly one NDF per head in the re-lock:

* Stops of 11.5 us and 1 ms, with the increment, decrement and NDF counters of every head
  matched against the line.
* ADD_RESET, CORE_RESET and TX_RESET, each written 4 us into a 30 us stop, before any fill
  passed 120 (ALARM 0), and 12 us into a 40 us stop, with every head already in RECENTRE
  (ALARM 1). Each reset was held 10 us and released during the stop.
* ``tx_clk`` restarted within one of its periods of the rise of ``add_rst_n`` or ``core_rst_n``
  after an ADD_RESET or CORE_RESET written during a stop.
* A second stop 2 us after the restart of a 20 us stop, with every head in FILL. A second stop
  of 20 us sent every head back to RECENTRE, and one of 12 us left them in FILL. ALARM read 1
  from the first stop.
* An STS-3c on slot 4 and an STS-12c on slot 8 provisioned in service. In 250 us of traffic
  the members' own fills passed 120 169 times (member 9 at 121 while head 8 read 66) with no
  re-centre and ALARM at 0. A 20 us stop at row 5, column 40 then re-centred every head with its
  members, and every head's counters matched the line.

Sign-off's bench check of the changed RTL and bench, run for this review, passed 17 of 17 items in
97 s, with the stops of 9.3, 20 and 41.1 us in ``+test=late_tx``.

These were worked through without simulation. A head flagged at a fill of 121 reads at most once
more, in the cycle of the flag, with 7 entries to spare, and only a visit takes it out of
RECENTRE, so no wrap of the fill during a stop can start its reads again. A member reads only
while its head is in ACQ or LOCK. OVERFILL is set one cycle after the report and the set wins
over a clearing write, so an overfill in the cycle of the write or the cycle before stays set.
The write pointers and the add reset state cross in two-flop synchronizers that can differ by a
cycle, which that one cycle covers, and a head whose fill reads above the band against the reset
write pointers has already returned to RECENTRE when the add reset ends. A transmit reset cannot
end while ``tx_clk`` is stopped. The only path found by which an overwritten or stale entry
still reached the line as data was case 37, an add reset held past the restart, which the fix of
that case closes.

Not examined: the layout of release 1.2, the timing of the new comparators after layout, the
reference model's changes, coverage and mutants of the changed bench, and gate simulation. The
one-cycle skew between the write pointer and add reset synchronizers was taken from the RTL and not
checked against routed delays.

Layout and sign-off rows on run r17
===================================

The whole sign-off run r17 on the final database of the fourth pass (r16), and the project's
own checks on the same design (runs r16 and r18), give these results for the rows that name
them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Row
     - Check
     - Result
   * - 1, 16, 17, 27
     - Sign-off crossings, with the gearbox and map crossings listed
     - Pass. No chain ends on a synchronizer's first stage.
   * - 1
     - Sign-off timing slack
     - Pass. Setup is met with 0.032 ns to spare at the slow corner, and hold
       with 0.052 ns at the fast corner, in both modes.
   * - 5
     - The ``test_mode`` gate at every chain head, in ``func``
     - Pass. The constrained and exception checks are clean.
   * - 6
     - Pad fillers and full-chip DRC
     - Every pad has at least 6 um of I/O filler on each side. Full-chip
       DRC is clean; the 1,130 ``Pad.fR`` markers where bond pads meet their
       I/O cells are not counted by sign-off.
   * - 9
     - ``spi_miso`` bound by ``set_max_delay``
     - Pass, with 5.1 ns of slack at the slow corner.
   * - 10
     - The pads' outside pins under ``[[timing.macro_pin]]``
     - Pass. The 35 listed pad pins are held to their tables' range.
   * - 11
     - Transmit insertion to the line launching flip-flops
     - 2.01 ns against 3.0 ns. The line bus meets setup and hold at every
       corner.
   * - 12
     - Add input hold
     - Met at every corner. The add input registers' offset from the rest of
       the add tree is declared under ``[[timing.offset]]``.
   * - 19
     - IR script at 1.25 times the workload's power
     - VDD 0.42% and VSS 0.32% against 2%.
