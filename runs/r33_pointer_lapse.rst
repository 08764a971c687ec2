The add pointer lapses in path AIS
==================================

The review of the write gate of r32, whose cases are in the HOMUX Design Review, found that
``add_pointer`` kept a stale pointer through upstream path AIS and through a pointer change sent
without NDF. This run added the failing
cases to the bench and changed the RTL after the RTL freeze, with the failing runs as the reason.
The fault is older than the write gate, and the frozen RTL behaves the same.

Cause
-----

``add_pointer`` cleared a slot's valid mark only at an add reset. A head whose upstream left
path AIS, or moved its pointer, with the new value sent without NDF was decoded against its old
pointer. From 782 to 751 the value reads as a decrement of 782 and then as an increment of 781,
so the add side stepped between 781 and 782 for as long as the value came. The store kept an H3
byte and lost the byte after H3 in alternate frames, the new value never gained its three equal
frames, and the head stayed in ACQ with path AIS on the line. From 20 to 349 it reads as 22
decrements in a row before the value is taken. The write gate of r32 holds the writes only
while the pointer is not valid, so it never closed for a stale one.

Test
----

Commit 79f0e97 changes two bench runs, since the bench already has the twelve runs that
sign-off allows.

- ``+test=upstream_ais`` starts slots 5 and 29 at 782 and 20 with no justification, sends path
  AIS on every head, and expects SLOT_STATE to read FILL (1) while it lasts. The AIS then ends
  with 751 and 349 sent without NDF on those two heads and with NDF on the others. Every head is
  armed for the re-lock check, so every byte from its first NDF on is checked, and each must send
  exactly one NDF and lock within 12 frames.
- ``+test=upstream_ndf`` adds the same two pairs as jumps without NDF in traffic (slots 7 and
  31) beside its three jumps with NDF. Each of the five is checked from its NDF on, with one NDF
  within 6 frames and no path AIS.
- ``add_source`` gets ``silent_jump``, which sends a jump or the end of path AIS without NDF.

On the old RTL the sign-off bench check gave ``FAIL bench 15 of 17 items passed``:

.. code-block:: text

   BENCH FAIL 1505.41 us: slot 7 sent no NDF within 6 frames of the upstream jump
   BENCH FAIL 1505.41 us: slot 31 sent no NDF within 6 frames of the upstream jump
   BENCH FAIL 1165.62 us: SLOT_STATE[0] in path AIS is 2 (0x2), expected 1 (0x1)

The SLOT_STATE check stops ``upstream_ais`` before the end of the AIS. In a copy of the bench
that expected ACQ (2) there, the run went on and failed on the two heads:

.. code-block:: text

   BENCH FAIL 2629.62 us: 46 of 48 slots locked after 12 frames
   BENCH FAIL 2630.00 us: slot 5 not locked (state 1, 5 mismatches)
   BENCH FAIL 2630.00 us: slot 29 not locked (state 1, 5 mismatches)

Change
------

Commit dfca52c adds two 2-bit counters to each slot of ``add_pointer``, 192 add-domain
flip-flops in all, loaded at H2 with the other slot registers.

- The path AIS count lets the pointer lapse in the third frame of path AIS in a row. The valid
  mark falls at H2, where nothing is written, so the writes stop on a column boundary. The store
  runs dry, the head re-centres and waits in FILL, and the exit from path AIS is an acquisition
  by one NDF or three equal values.
- The quiet count holds the frames since the last increment, decrement or NDF. A justification
  is taken only at three, so a new value that reads as a justification is misread at most once
  and then counts as a candidate, taken by the fourth frame. Accepting a new value does not clear
  the count, because an upstream that starts without NDF may justify in its fourth frame
  (``upstream_ndf``, slots 12 to 15).

Loss of pointer does not lapse the pointer. An enabled NDF always loads its value, and the
line side already declares loss of pointer from J1, which arrives on ``add_j1`` whatever the
pointer bytes carry. The HOMUX Specification (Pointer interpretation, Writes) gives the rules
and this decision, and the HOMUX Interface (Add bus, SLOT_STATE) the behaviour at the ports. The
model's interpreter follows, with tests of both rules on the interpreter and of both pairs,
with and without path AIS, through the whole model. On the old interpreter those tests fail
(the four whole-model cases with ``assert len(jumps) == 1``, where no NDF was sent).

.. list-table:: Bench runs, seed 1
   :header-rows: 1

   * - RTL
     - Bench before (4fa28d3)
     - Bench with the new cases (79f0e97)
   * - Before (4fa28d3)
     - 17 of 17 pass
     - 15 of 17, ``upstream_ais`` and ``upstream_ndf`` fail
   * - With the lapse (dfca52c)
     - 16 of 17, ``upstream_ais`` fails on SLOT_STATE 1, expected 2
     - 17 of 17 pass

After the change every head was locked and checked again 6.1 frames after the end of the
upstream AIS (1,790.62 us to 2,549.62 us in the bench of fd642b0), and every slot of
``upstream_ndf`` 3.4 frames after its jumps.

The first mutant run after the change passed 29 of 30 and 20 of 20, with one survivor:

.. code-block:: text

   note: survivor 8 (all): rtl/ptr_gen.sv:477: u_core.u_ptr_gen.g_head[36].miss_q[0] stuck at 0

With the lapse, every store in ``upstream_ais`` runs dry and re-centres, so path AIS reaches
the line whether or not the pointer generator counts its windows without J1. Commit fd642b0
therefore drops every J1 marker first, with the pointer bytes still valid, and expects path AIS
within 6 frames and SLOT_STATE ACQ (2) before the upstream path AIS starts. That mutant, made
by hand in a copy of the RTL, then fails ``upstream_ais``:

.. code-block:: text

   BENCH FAIL 1380.42 us: path AIS not sent on 1 slots within 6 frames of the lost J1

The CI part of sign-off on fd642b0 gave the lines below, with 30 of 30 mutants caught over all
modules and 20 of 20 in control logic (one of each by a hang), and no survivor. It took 33
minutes at three jobs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 2004 s
   SIGNOFF PARTIAL homux (not signed off): 5 passed

Commit ec96e2c makes the model keep a run of equal values through path AIS and concatenation
indication, as the RTL does and the specification now states. ``python3 -m pytest -q tests``
passed 22 tests, and ``make xcheck`` passed with no output unknown in 2,784 samples.

What failed or went unchecked
-----------------------------

- No flow stage was run. The new counters were not synthesized or placed, so their area, the
  utilization (55% in the final database of r25) and the add-domain timing of the longer
  justification decision are not measured. Gate-level simulation was not run either.
- No directed case sends a run of invalid pointers or NDFs, because loss of pointer changes
  nothing on the add side.
- The re-lock after upstream path AIS was measured in one run. The 12-frame limit of the
  interface was not derived for it separately from the add reset's.
- The bench runs used seed 1 only.
- The test and the fix were written together, so the bench change did not come from a second
  author.
