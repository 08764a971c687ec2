# HOMUX scan shift mode

# All three clocks at 25 MHz from their pads
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name add_clk -period 40.0 [get_ports add_clk]
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
create_generated_clock -name line_clk -source [get_ports tx_clk] -divide_by 1 [get_ports line_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable and test mode are held high by the tester throughout the shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n released while it shifts, and test_mode routes it straight to every
# register's reset, so a shift never sees it change.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# Scan ports at a quarter of the period. Chain k enters at add_data[k] and leaves at
# line_data[k]: chains 0 to 7 shift on add_clk, 8 to 30 on core_clk and 31 on tx_clk.
foreach {clock first last} {add_clk 0 7 core_clk 8 30 tx_clk 31 31} {
  set scan_inputs {}
  set scan_outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_inputs [get_ports "add_data\[$bit\]"]
    lappend scan_outputs [get_ports "line_data\[$bit\]"]
  }
  set_input_delay -clock $clock -max 10.0 $scan_inputs
  set_input_delay -clock $clock -min 0.0 $scan_inputs
  set_output_delay -clock $clock -max 10.0 $scan_outputs
  set_output_delay -clock $clock -min 0.0 $scan_outputs
}

# Other add bus pins, which reach no scan path
set add_inputs [get_ports {add_j1[*] add_fp add_par}]
set_input_delay -clock add_clk -max 10.0 $add_inputs
set_input_delay -clock add_clk -min 0.0 $add_inputs
set_output_delay -clock line_clk -max 10.0 [get_ports line_fp]
set_output_delay -clock line_clk -min 0.0 [get_ports line_fp]

# SPI
# These inputs are asynchronous to every clock and enter through two-flop synchronizers.
# The bound keeps the pad-to-first-stage wire within one core period.
set_max_delay 8.5734 -from [get_ports {spi_sclk spi_cs_n spi_mosi}] -to [get_pins u_core.u_spi_regs.u_sync_spi.stage1_q*_reg/D]
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi}] -to [get_pins u_core.u_spi_regs.u_sync_spi.stage1_q*_reg/D]

# spi_miso is sampled by an SPI master, not by the tester. Ten nanoseconds from its register
# to the pad, as in functional mode.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports spi_miso]

# Add to core
# Gray-coded write pointers of the elastic stores. The clocks are asynchronous in functional
# mode, so these stay bounded by one core period in shift as well.
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks add_clk] -to [get_pins u_core.g_lane*.u_es_lane.g_slot*.u_wptr_sync.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks add_clk] -to [get_pins u_core.g_lane*.u_es_lane.g_slot*.u_wptr_sync.stage1_q*_reg/D]

# Gray-coded add parity error counter
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks add_clk] -to [get_pins u_core.u_spi_regs.u_sync_par_count.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks add_clk] -to [get_pins u_core.u_spi_regs.u_sync_par_count.stage1_q*_reg/D]

# Level status bits: map acknowledge, add framing and the add domain's reset state
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks add_clk] -to [get_pins {u_core.u_spi_regs.u_sync_map_ack.stage1_q*_reg/D u_core.u_sync_add_framed.stage1_q*_reg/D u_core.u_sync_add_in_reset.stage1_q*_reg/D}]
set_false_path -hold -from [get_clocks add_clk] -to [get_pins {u_core.u_spi_regs.u_sync_map_ack.stage1_q*_reg/D u_core.u_sync_add_framed.stage1_q*_reg/D u_core.u_sync_add_in_reset.stage1_q*_reg/D}]

# Core to add
# Four-phase map request
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_es_write.u_sync_map_req.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_es_write.u_sync_map_req.stage1_q*_reg/D]

# Concatenation map copied under the synchronized request, held for at least four add cycles
set_max_delay 12.8601 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_core.u_es_write.member_copy*_reg/D u_core.u_es_write.head_copy*_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_core.u_es_write.member_copy*_reg/D u_core.u_es_write.head_copy*_reg/D}]

# Core to transmit
# Gray-coded gearbox write pointer
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_gearbox.u_sync_wr_ptr.stage1_q*_reg/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_gearbox.u_sync_wr_ptr.stage1_q*_reg/D]

# Gearbox words, read only after the synchronized write pointer has passed them
set_max_delay 12.8601 -ignore_clock_latency -from [get_cells u_core.u_gearbox.g_word*.word*_reg] -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells u_core.u_gearbox.g_word*.word*_reg] -to [get_clocks tx_clk]

# Transmit to core
# Gray-coded gearbox read pointer and the transmit domain's reset state
set_max_delay 8.5734 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_pins {u_core.u_gearbox.u_sync_rd_ptr.stage1_q*_reg/D u_core.u_sync_tx_in_reset.stage1_q*_reg/D}]
set_false_path -hold -from [get_clocks tx_clk] -to [get_pins {u_core.u_gearbox.u_sync_rd_ptr.stage1_q*_reg/D u_core.u_sync_tx_in_reset.stage1_q*_reg/D}]
