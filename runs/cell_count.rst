Cell count and counter width
============================

The requirements plan ``COUNTER_WIDTH`` at 16 bits and accept 12 to 24 once trial synthesis
gives the area. The width was chosen to come nearest the planned 31,000 cells.

Each width was synthesized with the flow's own synthesis stage (``make synth``, Yosys with
read_slang, slow-corner Liberty, flattened, before scan) on a copy of the repository at
commit 2d9adb4, whose ``homux_core`` default was changed to 16 and 24 for the trial (12 is
the committed default). Logic cells leave out
buffers and ties (four of them); pads and SRAMs are not counted.

.. list-table::
   :header-rows: 1

   * - COUNTER_WIDTH
     - Logic cells
     - Flip-flops
     - Clock gates
     - Cell area (mm2)
   * - 12
     - 47,154
     - 10,670
     - 714
     - 0.878
   * - 16
     - 50,444
     - 11,474
     - 714
     - 0.943
   * - 24
     - 58,097
     - 13,082
     - 714
     - 1.084

Every width gives more cells than planned, so the design is built with 12 bits, the width
nearest 31,000. Each further bit of counter width costs about 410 cells and 0.017 mm2, most of
it in the 192 counters of ``tributary_counters``. The function was neither padded nor cut to
approach the planned size.

At 24 bits the flip-flops would also exceed the 32 scan chains of at most 400 flops
(12,800 flops), so 24 bits would not fit the scan plan.

The rest of the excess over the plan comes from the per-slot state that the specification
needs in every unit: 48 pointer interpreters on the add side, 48 write and read pointers with
their Gray and synchronized copies, 48 pointer generators, 48 B2 accumulators with their
results, and three copies of the concatenation map (staged, active and the add domain's).
