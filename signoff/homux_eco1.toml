# ECO 1 sign-off at commit dda1ac0 (eco/README.rst); release 1.2 is signed off by signoff/homux.toml
include = "signoff/homux_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

# The ECO's build folder, written by make eco1-gds from release 1.1's final database
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Clock cell models
# Simulate the clock gate with the project's latch model, because the sign-off's model of the kit
# cell took about half of each bench run's time in Verilator. It latches GATE OR SCE while CLK is
# low and gives GCLK = CLK AND latch, as the kit's cell does, and the file's buffer is the kit's
# function as well.
[sim]
models = ["tests/clock_cells.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board load on the output pads
[[timing.macro_pin]]
name = ["g_pad_line_data*.u_pad/pad", "u_pad_line_fp/pad", "u_pad_line_clk/pad", "u_pad_spi_miso/pad"]
reason = "the 5 pF board load exceeds the 2.1 pF and 1.2 ns limits of sg13g2_IOPadOut16mA but lies inside its delay tables, which reach 15 pF"

# Add input registers on their own branch of the add tree
[[timing.offset]]
name = ["u_core.u_add_capture.pad_*_reg"]
reason = "the 38 add input registers hang on a short branch of the add tree and take their clock about 1.5 ns before the rest of it, so that the 1.0 ns minimum input delay meets hold without about 2.8 ns of padding on every add input; the paths from them into the add domain are timed as ordinary setup and hold"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan flops, chain-head gates and scan-out multiplexers are inserted after synthesis and are off when scan_en and test_mode are low"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins, oversampled in the core domain by two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in each domain"

# The shift mode only shifts the chains and is not searched for crossings, so the test-mode
# reset bypass has no entry of its own

# Add to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_es_write.g_slot*.slot_gray*"]
reason = "Gray-coded elastic store write pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_add_capture.par_count_gray*"]
reason = "Gray-coded add parity error counter"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_es_write.map_ack*", "u_core.u_add_capture.framed*", "u_core.u_rst_add.stage2_q*"]
reason = "level status bits: map acknowledge, add framing and the add domain's reset state"

# Core to add
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.req_q*"]
reason = "four-phase map request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.g_active*"]
reason = "concatenation map captured under the synchronized map request, held by the core until the acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core.add_hold*"]
modes = ["func"]
reason = "soft-reset and BIST hold of the add domain, registered in the core domain, asserted through the add reset synchronizer"

# Core to transmit
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_gearbox.wr_ptr_gray*"]
reason = "Gray-coded gearbox write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_gearbox.g_word*"]
reason = "gearbox words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["u_core.tx_hold*"]
modes = ["func"]
reason = "soft reset of the transmit domain, registered in the core domain, asserted through the transmit reset synchronizer"

# Transmit to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_gearbox.rd_ptr_gray*", "u_core.u_rst_tx.stage2_q*"]
reason = "Gray-coded gearbox read pointer and the transmit domain's reset state"

# Power from the peak-workload run, with the core supply fed only at the ten core supply pads.
# The feed points are printed by flow/power_sources.py from the power-grid database. Each point
# is where a core supply pad's own ring strap lies over that pad.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["TopMetal2", 1744.000, 300.750], ["TopMetal2", 1056.000, 300.750], ["TopMetal2", 2499.250, 1408.420], ["TopMetal2", 1400.000, 2499.250], ["TopMetal2", 300.750, 1408.420]]
sources.VSS = [["TopMetal1", 1824.100, 310.000], ["TopMetal1", 1143.700, 310.000], ["TopMetal2", 2490.000, 1484.020], ["TopMetal1", 1483.900, 2490.000], ["TopMetal2", 310.000, 1484.020]]

# Release 1.1's final database. The new logic leaves the pad ring, the die and every clock tree
# cell where they were, and the two ALARM flops are the only new sinks of the core tree.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_core.u_spi_regs.overfill_q_reg", "u_core.u_spi_regs.overfill_seen_q_reg"]
reason = "the two flops of ALARM are new sinks of a core clock leaf net, and the RTL change of ECO 1 adds them"

# The ECO's own targets. On the development database the change added 4,052 cells, moved none of
# the start's and left 6,690 nets to route again (runs/eco1_layout_dev.rst).
[[goal]]
figure = "cells_added"
max = 4500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7500
