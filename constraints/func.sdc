# HOMUX functional mode

# Core clock, 6 x 19.44 MHz
create_clock -name core_clk -period 8.5734 [get_ports core_clk]
set_clock_uncertainty -setup 0.2572 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Add clock, 77.76 MHz from the backplane
create_clock -name add_clk -period 12.8601 [get_ports add_clk]
set_clock_uncertainty -setup 0.3858 [get_clocks add_clk]
set_clock_uncertainty -hold 0.05 [get_clocks add_clk]

# Transmit clock, 77.76 MHz from the serializer
create_clock -name tx_clk -period 12.8601 [get_ports tx_clk]
set_clock_uncertainty -setup 0.3858 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# Forwarded line clock on its own pad
create_generated_clock -name line_clk -source [get_ports tx_clk] -divide_by 1 [get_ports line_clk]
set_clock_uncertainty -setup 0.3858 [get_clocks line_clk]
set_clock_uncertainty -hold 0.05 [get_clocks line_clk]

# Test pins are held inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# Add bus, against add_clk at its pad
set add_inputs [get_ports {add_data[*] add_j1[*] add_fp add_par}]
set_input_delay -clock add_clk -max 5.8 $add_inputs
set_input_delay -clock add_clk -min 1.0 $add_inputs

# Line bus, against line_clk at its pad
set line_outputs [get_ports {line_data[*] line_fp}]
set_output_delay -clock line_clk -max 8.4 $line_outputs
set_output_delay -clock line_clk -min 0.0 $line_outputs

# SPI and reset
# These inputs are asynchronous to every clock and enter through two-flop synchronizers.
# The bound keeps the pad-to-first-stage wire within one core period.
set_max_delay 8.5734 -from [get_ports {spi_sclk spi_cs_n spi_mosi}] -to [get_pins u_core.u_spi_regs.u_sync_spi.stage1_q*_reg/D]
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi}] -to [get_pins u_core.u_spi_regs.u_sync_spi.stage1_q*_reg/D]

# rst_n is asserted asynchronously and released through a reset synchronizer in each domain.
# The bound keeps its arrival at both stages within one core period.
set_max_delay 8.5734 -from [get_ports rst_n] -to [get_pins u_core.u_rst_*.stage*_q_reg/RESET_B]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core.u_rst_*.stage*_q_reg/RESET_B]

# spi_miso is launched by a core register within four core cycles of the falling SCLK edge and
# sampled by the master on the next rising edge, 50 ns later at 10 MHz. Ten nanoseconds from the
# register to the pad leaves the board and the master's setup more than 5 ns.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports spi_miso]

# Add to core
# Gray-coded write pointers of the elastic stores, one bit changing per add cycle. The bound of one
# core period keeps the skew between bits below one sampling edge.
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks add_clk] -to [get_pins u_core.g_lane*.u_es_lane.g_slot*.u_wptr_sync.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks add_clk] -to [get_pins u_core.g_lane*.u_es_lane.g_slot*.u_wptr_sync.stage1_q*_reg/D]

# Gray-coded add parity error counter, read through a snapshot
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks add_clk] -to [get_pins u_core.u_spi_regs.u_sync_par_count.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks add_clk] -to [get_pins u_core.u_spi_regs.u_sync_par_count.stage1_q*_reg/D]

# Level status bits: map acknowledge, add framing and the add domain's reset state
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks add_clk] -to [get_pins {u_core.u_spi_regs.u_sync_map_ack.stage1_q*_reg/D u_core.u_sync_add_framed.stage1_q*_reg/D u_core.u_sync_add_in_reset.stage1_q*_reg/D}]
set_false_path -hold -from [get_clocks add_clk] -to [get_pins {u_core.u_spi_regs.u_sync_map_ack.stage1_q*_reg/D u_core.u_sync_add_framed.stage1_q*_reg/D u_core.u_sync_add_in_reset.stage1_q*_reg/D}]

# Core to add
# Four-phase map request, a level held until the add side acknowledges
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_es_write.u_sync_map_req.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_es_write.u_sync_map_req.stage1_q*_reg/D]

# Concatenation map copied into the add domain under the synchronized request. The map is held
# from the request until the acknowledge, at least four add cycles, so one add period bounds it.
set_max_delay 12.8601 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_core.u_es_write.member_copy*_reg/D u_core.u_es_write.head_copy*_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_core.u_es_write.member_copy*_reg/D u_core.u_es_write.head_copy*_reg/D}]

# Soft-reset and BIST hold bits, registered in the core domain, clear the add reset synchronizer
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_rst_add.stage*_q_reg/RESET_B]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_rst_add.stage*_q_reg/RESET_B]

# Core to transmit
# Gray-coded gearbox write pointer
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_gearbox.u_sync_wr_ptr.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_gearbox.u_sync_wr_ptr.stage1_q*_reg/D]

# Gearbox words, read only after the synchronized write pointer has passed them, which takes
# at least two transmit cycles after the write. One transmit period bounds the read.
set_max_delay 12.8601 -ignore_clock_latency -from [get_cells u_core.u_gearbox.g_word*.word*_reg] -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells u_core.u_gearbox.g_word*.word*_reg] -to [get_clocks tx_clk]

# Soft-reset bit, registered in the core domain, clears the transmit reset synchronizer
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_rst_tx.stage*_q_reg/RESET_B]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_rst_tx.stage*_q_reg/RESET_B]

# Transmit to core
# Gray-coded gearbox read pointer and the transmit domain's reset state
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_pins {u_core.u_gearbox.u_sync_rd_ptr.stage1_q*_reg/D u_core.u_sync_tx_in_reset.stage1_q*_reg/D}]
set_false_path -hold -from [get_clocks tx_clk] -to [get_pins {u_core.u_gearbox.u_sync_rd_ptr.stage1_q*_reg/D u_core.u_sync_tx_in_reset.stage1_q*_reg/D}]

# Memories
# The SRAM's port A is timed by A_CLK on add_clk, port B and both BIST ports by B_CLK,
# A_BIST_CLK and B_BIST_CLK on core_clk. A_DOUT, timed from A_CLK alone, is left open.
# A_BIST_EN and B_BIST_EN have no check in the Liberty; mbist keeps a quiet cycle either side.
