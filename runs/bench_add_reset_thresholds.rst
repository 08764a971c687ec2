Bench tests for the add reset and the fill thresholds
=====================================================

Commits 752608c and a7b78fe mended two faults of release 1.2 without a bench test that failed on
either. ``spi_regs`` now sets every head's restart in each cycle of ``add_in_reset``, and
``ptr_gen`` compares the measured fill with each threshold limited to 15 to 113. This record adds
a test for each to existing runs, since the bench already has the twelve runs that sign-off
allows. Only ``tb/homux_tb.sv`` and ``tb/add_source.sv`` changed.

Each test was run against a copy of the RTL outside the repository with one mend taken out. The
copy without ``|| add_in_reset`` in the ``recentre_q`` condition is called old spi_regs below. The
copy whose measurement compares with ``fill_low`` and ``fill_high`` is called old ptr_gen. With the
unchanged bench both copies passed all twelve runs.

Add reset in traffic
--------------------

The HOMUX Interface, section Resets, says that during ADD_RESET the slots stop carrying data and
send path AIS. No entry left from an earlier lap of the store may be sent as data. The add_reset
run did not catch a head that read on after the reset, for two reasons. It relaxed the payload
checks for the length of the reset, so a wrong byte only counted as a mismatch. It also timed the
reset so that slot 0's fill reads above the band once the write pointers restart at 0. Every head
starts in the same add frame, so every fill read above the band, and the overfill check restarted
all 48 heads with or without the mend. A trial with strict checks alone still passed on old
spi_regs, with every head in path AIS 2.80 us after the write.

The run now starts slot 0 one add frame after the other heads (``start_frame`` in
``add_source``). Its store then runs 15 entries modulo 128 behind theirs. The reset still finds
slot 0's fill above the band, and every other head's fill reads about 109, inside it. Every byte
stays checked through the reset. A head may send the entries that it stored before the reset and
must then send path AIS until it re-locks with one NDF. The reset is held for 40 us, twice the
store's depth, instead of 15 us, and every head must have switched to path AIS before the release.

.. code-block:: text

   old spi_regs:
   523.14 us: add reset with slot 0's read pointer at 115 modulo 128
   BENCH FAIL 536.17 us line frame 4: slot 33 SPE 245 byte 122 is 2d, expected 7d
   BENCH FAIL 536.17 us line frame 4: slot 34 SPE 14 byte 126 is 69, expected 58
   BENCH FAIL 47 errors in test add_reset

   now:
   523.14 us: add reset with slot 0's read pointer at 115 modulo 128
   568.34 us: add reset held for 45.2 us and released
   568.34 us: every head sent path AIS 2.80 us after the write of ADD_RESET
   1647.34 us: all 48 slots locked and checked
   BENCH PASS

Fill thresholds at both ends of the band
----------------------------------------

The HOMUX Interface, section Fill thresholds, limits each threshold to 15 to 113 at the
measurement, and steady traffic must never leave the safe band of 8 to 120. Two tests hold both
thresholds at one end of the band under the strictest legal upstream. Every head's upstream
justifies once in four frames, toward that end. The line checks stay strict throughout, so any
path AIS or NDF fails the run. At the end ALARM must read 0 and every SLOT_STATE must read LOCK.

- Top, at the end of ``tx_reset``. A ``tx_clk`` stop ends at a count of 113 (109 to 113 bytes
  between the add bus and the line). While ``tx_clk`` is stopped the count never falls short of
  the fill, so every fill stays at or below the 114 of the HOMUX Interface, section Stopped
  transmit clock. FILL_LOW is then 119 and FILL_HIGH 120 for 13 frames, with upstream decrements.
- Bottom, in ``parity``, from the lock to the end of the run, about 14 frames. An ``add_clk``
  stop (``add_stopped``, new) ends at a count of 17, which leaves the fills at 16 or 17 at the
  measurement. FILL_LOW is then 8 and FILL_HIGH 9, with upstream increments, while the parity
  cases run as before.

.. code-block:: text

   old ptr_gen, tx_reset:
   1461.63 us: FILL_LOW 119 and FILL_HIGH 120
   BENCH FAIL 2871.07 us line frame 25: slot 0 SPE 220 byte 538 is ff, expected c2
   BENCH FAIL 2 errors in test tx_reset

   old ptr_gen, parity:
   424.94 us: FILL_LOW 8 and FILL_HIGH 9
   BENCH FAIL 1800.83 us line frame 14: slot 33 SPE 75 byte 134 is ff, expected 42
   BENCH FAIL 6 errors in test parity

   now:
   3124.83 us: traffic went on with the thresholds at the top of the band
   2262.82 us: traffic went on with the thresholds at the bottom of the band

On old ptr_gen the top test fails 11.3 frames after the write, when a head that kept
incrementing toward 119 passes 120 within a frame and re-centres. The bottom test fails 11 frames
after the write, when heads that kept decrementing toward 9 read below 8 at a visit. A temporary
probe of ``ptr_gen`` and ``es_lane``, not kept, read the fills. On the mended RTL the top test's
fills climbed to 113 or 114 at the measurement and never passed 118. The bottom test's fills
settled at 14 or 15 at the measurement and never read below 11 at a visit.

Both tests depend on where the measurement falls in the fill's swing within a row, and the add
and line frame phase sets that. After the last transmit reset the measurement sees the fill near
its low point, and it then rises up to five entries within a frame. At the phase that power-up
gives, the same top test with a stop to a count of 116 took 13 frames to fail on old ptr_gen. A change to the runs before
either test can move the phase and slow the failure on an old design, while the mended RTL
still passes. The add_clk stop has no rule in the specification. Its count of 17 was chosen from
the probe so that every fill starts above the lower limit of 15 at its first measurement.

Mutant survivor
---------------

The first mutant check on the new bench left one control mutant alive, ``r2_valid`` of read lane
0 without its reset (``rtl/es_lane.sv:180``). The unchanged bench leaves it as well, because only
the spi run's short ``rst_n`` pulses can show it, and that run printed the same lines on both
benches. A probe showed
that an idle cycle of the frame counter had left every R2 read stage empty at both pulses. The
pulses now come one core cycle later, where lanes 0 and 2 hold a read in R2. In a copy of the RTL
with that reset removed the spi run then failed, and it passes on the RTL as it is:

.. code-block:: text

   BENCH FAIL 2362.73 us: slot 0 counter 3 byte 0 after a short rst_n is 1 (0x1), expected 0 (0x0)

Results
-------

Sign-off's bench check ran twice on each bench, in alternating order, at six jobs on a machine
shared with a layout flow. The runs took 53 s in all both times before and 59 s both times after.
The table gives the last time each run printed and the mean of the two run times.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - Before (s)
     - After (s)
   * - add_reset
     - 1522
     - 1647
     - 3.8
     - 4.1
   * - tx_reset
     - 1410
     - 3125
     - 3.4
     - 8.1
   * - parity
     - 2217
     - 2263
     - 5.6
     - 6.0
   * - other nine runs
     - 15432
     - 15432
     - 40.1
     - 41.6
   * - all runs
     - 20581
     - 22467
     - 52.9
     - 59.7

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench
     - pass, 17 of 17 items
     - pass, 17 of 17 items
   * - coverage, lines
     - 99.393% (983 of 989)
     - 99.393% (983 of 989)
   * - coverage, branches
     - 97.882% (416 of 425)
     - 98.353% (418 of 425), the threshold limits at ``rtl/ptr_gen.sv`` lines 70 and 72 now reached
   * - mutants, all
     - not run
     - 30 of 30
   * - mutants, control
     - not run
     - 20 of 20 (19 of 20 before the spi pulse change)

The bench stays above sign-off's 40 s aim, and the top test's 13 frames take most of the added
time. Gate simulation and the mutant check on the unchanged bench were not run. The ``tx_clk`` stop
in late_tx that stays inside the band restarts at counts of up to 119. That run passes, but the
HOMUX Interface now promises an unchanged traffic only up to a fill of 114. The stop was left as
it is.
