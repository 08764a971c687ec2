Fifth repair round, first trials
================================

The whole sign-off runs r17 and r18 left two sign-off items open, each on one pin: the slew of
the SRAM input ``g_ram[10]`` ``A_BIST_ADDR[2]`` at the slow corner (0.791 ns against 0.595) and
the slew of the clock pin of ``add_pointer`` ``g_slot[31].slot_pointer[5]`` at the typical
corner (179 ps against 150). Neither is reached by the four repair rounds of ``flow/eco.tcl``:
their driver strengthening skips nets that reach an SRAM, and they load no typical corner.

What was written
----------------

``make eco5`` builds a fifth round on the fourth round's database (``8_eco5.odb``):

- ``flow/clock_slew_typ.tcl`` loads the typical corner alone, as the sign-off judges clock-pin
  slew there, with the nominal extraction, and lists each clock net whose register or SRAM
  clock pins slew past 130 ps, with its driver.
- ``flow/eco_electrical.tcl`` gives each listed driver the next stronger buffer size in place,
  or a buf_16 beside it where it is a clock gate or a buf_16 already; gives the driver of each
  SRAM input that slews past 0.5 ns at the slow corner the next stronger size, or a buf_8 beside
  it where it is not a buffer; then repairs setup and hold in func mode, legalizes the new and
  resized cells alone and takes the wires off their nets.
- ``flow/eco.tcl`` repairs hold in shift mode and ``flow/eco_route.tcl`` reroutes with antenna
  repair, as in the other rounds.

The final stage still reads the fourth round's database, so ``make signoff`` builds the design
that r17 judged.

Trial on the first detailed route
---------------------------------

The round's scripts ran by hand on the detailed-route database of this session's rebuild
(``8_route.odb``, before the trunk reroute and the four rounds), at three threads. That database
has more to repair than the fourth round's:

.. code-block:: text

   clock_slew_typ: 10694 clock pins, worst 191.3 ps, 12 over 130 ps
   eco: clock driver clkbuf_2_1_0_u_core.u_add_pointer.g_slot\[31\].slot_clk sg13g2_buf_8 to sg13g2_buf_16, 4 loads up to 191.3 ps at typical
   eco: strengthened 6 clock drivers in place and buffered 2
   eco: strengthened 77 SRAM input drivers in place and buffered 25
   eco: 369 new or resized cells

The func and shift sessions took about four minutes. The reroute reached zero router markers
in its fourth iteration, found 30 nets over the antenna rule, and was stopped in the antenna
repair's reroute to give the rebuild the machine; no slew was measured after it.

The first version of the list read the clock network's every input pin and found 280 pins over
130 ps (the buffers' inputs among them) where the sign-off's 10,670 register clock pins hold 12;
it now reads the registers' and SRAMs' clock pins alone, as the sign-off does.

A second trial added a repeater on each clock net whose wire took more than 0.15 ns at the
slow corner, halfway to the centre of its far loads, and gave such nets' weaker drivers the
buf_16, aimed at the add clock's insertion (3.751 ns against 3.5). It put 36 repeaters and
resized 14 drivers, most of them inside the SRAM rows. Its reroute began with 10,040 router
markers against 3,967 without the repeaters and was stopped unfinished for time, so nothing is
known of its insertion; the repeaters are not in the committed round.

The rebuild
-----------

A fresh clone of commit 6aa33e6 rebuilt the flow with ``make eco`` through the fourth round in
an empty build folder, beside the trials. Its trunk stage's database already has the 2.1 um of
``core_clk_in`` below the trunk rule, which ``scripts/check_trunks.py`` now places:

.. code-block:: text

   FAIL core_clk_in: 1079.6 um routed, 2.1 um narrower than the rule beyond 4 pin tapers of up to 1.68 um
     narrow Metal3 from (1399.97, 321.30) to (1402.08, 321.30) um
   PASS add_clk_in: 892.2 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.68 um
   PASS tx_clk_in: 1030.0 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.74 um

The run sits beside the core_clk pad's pin (the pad's pin is at about x = 1400 um, y = 314 um),
where the reroute blocks the pin's Metal3 stub, and it is 0.1 um longer than the 2 um that the
check allows a taper into a pin. The detailed route before the reroute passes the check
(pin tapers of up to 1.86 um).

The rebuild's repair rounds ran slower than in r18 while the trials shared the machine: rounds
1 and 2 took about 87 and 79 minutes, against 47 and 39 in r18. The fourth round had not
finished when this record was written, so the fifth round has not run on the fourth round's
database and no sign-off check has judged it.

``flow/eco_electrical.tcl`` repeats the legalize-and-reroute tail of ``flow/eco.tcl`` (21
lines). Sharing it changes ``flow/eco.tcl``, an input of the four rounds, and so reruns them
(about two hours); it is left for the next full rebuild.
