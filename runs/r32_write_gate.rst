Writes wait for the add pointer
==============================

The README listed a weakness seen while the bench was shortened: after resets, 8 to 12 slots
sent their re-lock NDF and then a second NDF one byte away, two or three frames later. The
bench passed because it relaxed its checks for the whole re-lock. This run found the cause, a
design fault, and changed the RTL for it after the RTL freeze, with the failing bench run as the
reason.

Cause
-----

An add reset clears the add side's pointer interpretation. A slot then needs three equal
pointers, or one NDF, before ``add_pointer`` holds a valid pointer for it, and until then it
decodes no justification (``justify = kind == H1_NORMAL && old_valid``). ``es_write`` wrote the
head's bytes and stepped its write pointer all the same. A decrement in that time lost the H3
data byte and an increment stored the stuff byte as payload, so the store held an SPE of 782 or
784 bytes. ``ptr_gen`` locks in about two frames and the add side needs at least three, so a
justification in the gap moved J1 by one byte after ``ptr_gen`` had confirmed it. The line then
carried one corrupted SPE and a second NDF, and the NDF counter counted two. The plan's write
rule and the reference model had the same hole, so the RTL followed the plan as written.

Resets of several domains at once were not the cause. Every run that showed it (``bist``,
``spi``, ``concat``) includes an add reset, and ``add_reset`` hid it because it switched the
source's justifications off around its reset. A probe around the unchanged bench on
``+test=bist`` (seed 1) logged, for each head, the add side's decision when the source
justified, the bytes written between J1 markers at the SRAM write port, and the NDFs:

.. code-block:: text

   PROBE 681.00 us add frame 5 slot 3 source DEC, add_pointer valid 0 inc 0 dec 0  MISSED
   PROBE 745.69 us ptr_gen slot 3 NDF, pointer 164
   PROBE 761.29 us store slot 3: SPE of 782 bytes written between J1 markers
   PROBE 995.69 us ptr_gen slot 3 NDF, pointer 163

Eleven heads sent two NDFs, and they were exactly the eleven whose justification in add frame
5 or 6 was missed and whose stored SPE had the wrong length. The probe is not part of the
repository.

Test
----

The line checker now makes a re-locked head and its members strict at its first NDF, so a later
NDF, path AIS or wrong byte fails at once (commit 10a24ae). ``+test=add_reset`` keeps the
source's justifications on and makes every head justify in one of the three add frames after
the release. Re-locks after an add reset, and after BIST, wait 12 frames.

Change
------

``add_pointer``'s validity bit is now a port, and ``es_write`` gates each lane's write and each
slot's write pointer step with it (commit 4385d0a). The bit is an add-domain register, so no
crossing is added. It rises at H2, where nothing is written, so writes start on a column
boundary. The model gets the same gate. The HOMUX Specification (Writes, Reset of one domain),
the HOMUX Interface (Resets) and the integration notes (Soft resets) give the rule and the
longer re-lock (commit 824b7d4).

.. list-table:: Bench runs, seed 1
   :header-rows: 1

   * - RTL
     - Bench of the frozen RTL
     - Bench with the re-lock check
   * - Frozen (4a0e072)
     - 12 runs pass
     - ``add_reset`` fails with 16 errors, ``bist``, ``spi`` and ``concat`` fail
   * - With the write gate
     - ``concat`` and ``spi`` fail on the old 8-frame re-lock wait only
     - 12 runs pass

On the frozen RTL the first failure reads ``slot 34 SPE 6 byte 1 is 2f, expected e7``. The
sign-off's design and bench checks agree: the frozen RTL with the new bench gave ``FAIL bench 13
of 17``, and the change ``PASS bench 17 of 17``.

What failed or went unchecked
-----------------------------

- The bench runs above used seed 1 only.
- Power-up with an upstream that starts without NDF and justifies in its first three frames was
  not run as a directed case.
- None of the model's own tests covers an add reset.
- The test and the fix were written together, so the bench change did not come from a second
  author.
