// Read pipeline depth testbench
`timescale 1ns / 1ps

`include "homux_tb_pkg.sv"
`include "add_source.sv"

module pipeline_depth_tb;
  import homux_tb_pkg::*;

  localparam real CORE_HALF_NS = 4.2867;
  localparam real ADD_HALF_NS = 6.43005;
  localparam real TX_HALF_NS = 6.43005;

  // Cycles from the read issue (F) to each stage
  localparam int PIN_STAGE = 1;
  localparam int DOUT_STAGE = 2;
  localparam int GEARBOX_STAGE = 5;

  localparam int RECORDS = 64;
  localparam int LOOK_AHEAD = 3;
  localparam int MAX_DEPTH = 15;
  localparam int REPORT_LIMIT = 8;
  localparam logic [1:0] LOCK = 2'd3;

  logic        core_clk = 1'b0;
  logic        add_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] add_data;
  logic [3:0]  add_j1;
  logic        add_fp;
  logic        add_par;
  logic [31:0] line_data;
  logic        line_fp;
  logic        line_clk;
  logic        spi_miso;

  homux_core dut (
    .core_clk  (core_clk),
    .add_clk   (add_clk),
    .tx_clk    (tx_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .add_data  (add_data),
    .add_j1    (add_j1),
    .add_fp    (add_fp),
    .add_par   (add_par),
    .line_data (line_data),
    .line_fp   (line_fp),
    .line_clk  (line_clk),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso)
  );

  add_source u_source (
    .clk      (add_clk),
    .add_data (add_data),
    .add_j1   (add_j1),
    .add_fp   (add_fp),
    .add_par  (add_par)
  );

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(ADD_HALF_NS) add_clk = ~add_clk;

  initial begin
    #3.1;
    forever #(TX_HALF_NS) tx_clk = ~tx_clk;
  end

  // Run settings
  int min_reads = 20000;
  int max_frames = 12;

  initial begin
    void'($value$plusargs("min_reads=%d", min_reads));
    void'($value$plusargs("max_frames=%d", max_frames));
  end

  // Probe the read lanes
  logic [2:0]        lane_read;
  logic [2:0][8:0]   lane_register;
  logic [2:0][3:0]   lane_enable;
  logic [2:0][8:0]   issue_address;
  logic [11:0][8:0]  macro_register;
  logic [11:0]       macro_enable;
  logic [11:0][8:0]  pin_address;
  logic [11:0][8:0]  mux_address;
  logic [11:0]       pin_read;
  logic [11:0]       bist_select;
  logic [11:0][9:0]  pin_dout;
  logic [11:0][9:0]  stored_word;

  for (genvar g = 0; g < 3; g++) begin : g_lane
    assign lane_read[g] = dut.fg_rd[g];
    assign lane_register[g] = dut.g_lane[g].u_es_lane.ram_addr;
    assign lane_enable[g] = dut.g_lane[g].u_es_lane.ram_rd_en;

    // Address of slot 3j + g, at its head's read pointer
    assign issue_address[g] = {dut.j[3:2], dut.rptr_all[dut.fg_head[g]]};
  end

  for (genvar m = 0; m < 12; m++) begin : g_macro
    assign macro_register[m] = lane_register[m / 4];
    assign macro_enable[m] = lane_enable[m / 4][m % 4];
    assign pin_address[m] = dut.g_ram[m].u_es_ram.u_sram.B_ADDR;
    assign mux_address[m] = dut.g_ram[m].u_es_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX;
    assign pin_read[m] = dut.g_ram[m].u_es_ram.u_sram.B_MEN & dut.g_ram[m].u_es_ram.u_sram.B_REN;
    assign bist_select[m] = dut.g_ram[m].u_es_ram.u_sram.B_BIST_EN;
    assign pin_dout[m] = dut.g_ram[m].u_es_ram.u_sram.B_DOUT[9:0];
    assign stored_word[m] = dut.g_ram[m].u_es_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[issue_address[m / 4]];
  end

  // Check counters
  localparam int PATH_CHECK = 0;
  localparam int PIN_CHECK = 1;
  localparam int DOUT_CHECK = 2;
  localparam int DEPTH_CHECK = 3;
  localparam int DATA_CHECK = 4;

  int errors [5] = '{0, 0, 0, 0, 0};
  int pass_count = 0;
  int fail_count = 0;
  int path_checks = 0;
  int pin_checks = 0;
  int dout_checks = 0;
  int address_moves = 0;
  int reads_issued [3];
  int reads_at_depth [3];
  int bytes_checked [3];
  int data_at_depth [3][MAX_DEPTH + 2];
  int macro_checked [12];

  initial begin
    for (int g = 0; g < 3; g++) begin
      reads_issued[g] = 0;
      reads_at_depth[g] = 0;
      bytes_checked[g] = 0;
      for (int d = 0; d <= MAX_DEPTH + 1; d++) begin
        data_at_depth[g][d] = 0;
      end
    end
    for (int m = 0; m < 12; m++) begin
      macro_checked[m] = 0;
    end
  end

  task automatic record_check(input logic good, input string message, input int kind);
    if (good) begin
      pass_count++;
    end else begin
      fail_count++;
      errors[kind]++;
      if (errors[kind] <= REPORT_LIMIT) begin
        $display("pipeline_depth_tb: FAIL at %0.3f us: %s", $realtime / 1000.0, message);
      end
    end
  endtask

  // Compare the address register with the macro pins
  // Sampled 1 ps after the rising edge and again at the falling edge, so that a register on either
  // edge between es_lane and the pins shows up as a one-cycle lag.
  logic [11:0][8:0] previous_register = '0;
  logic [11:0][8:0] previous_pin = '0;

  task automatic compare_path(input string phase);
    for (int m = 0; m < 12; m++) begin
      if (bist_select[m] !== 1'b0) begin
        continue;
      end
      path_checks++;
      record_check(pin_address[m] === macro_register[m] && mux_address[m] === macro_register[m],
                   $sformatf("%s: macro %0d B_ADDR %03h, address mux %03h, es_lane lane %0d ram_addr %03h",
                             phase, m, pin_address[m], mux_address[m], m / 4, macro_register[m]),
                   PATH_CHECK);
      record_check(pin_read[m] === macro_enable[m],
                   $sformatf("%s: macro %0d read enable %b, es_lane lane %0d ram_rd_en[%0d] %b",
                             phase, m, pin_read[m], m / 4, m % 4, macro_enable[m]),
                   PATH_CHECK);
    end
  endtask

  always @(posedge core_clk) begin
    #0.001;
    if (rst_n) begin
      compare_path("after the rising edge");

      // Count register moves that reached the pins in the same time step
      for (int m = 0; m < 12; m++) begin
        if (macro_register[m] != previous_register[m] && pin_address[m] != previous_pin[m]
            && bist_select[m] === 1'b0) begin
          address_moves++;
        end
      end
      previous_register = macro_register;
      previous_pin = pin_address;
    end
  end

  always @(negedge core_clk) begin
    if (rst_n) begin
      compare_path("at the falling edge");
    end
  end

  // Records of issued cycles, paired with gearbox writes in issue order
  longint     cycle = 0;
  longint     issue_sequence = 0;
  longint     r3_sequence = 0;
  longint     write_sequence = 0;
  longint     record_issue_cycle [RECORDS];
  longint     record_write_cycle [RECORDS];
  logic [2:0] record_read [RECORDS];
  logic [3:0] record_macro [RECORDS][3];
  logic [8:0] record_address [RECORDS][3];
  logic [9:0] record_word [RECORDS][3];
  logic [2:0] record_override [RECORDS];
  logic [7:0] record_byte [RECORDS][3];

  // Reads waiting for their pin and B_DOUT stages, by issue cycle
  logic       stage_read [RECORDS][3];
  logic [3:0] stage_macro [RECORDS][3];
  logic [8:0] stage_address [RECORDS][3];
  logic [9:0] stage_word [RECORDS][3];

  // Judge the data of one record against the writes that followed it
  task automatic judge(input longint number);
    int   slot;
    int   depth;
    int   found;
    int   index;
    int   later;
    string where;
    slot = int'(number % RECORDS);
    for (int g = 0; g < 3; g++) begin
      if (!record_read[slot][g]) begin
        continue;
      end

      // Count the cycles from issue to the paired gearbox write
      depth = int'(record_write_cycle[slot] - record_issue_cycle[slot]);
      record_check(depth == GEARBOX_STAGE,
                   $sformatf("lane %0d read issued in cycle %0d entered the gearbox after %0d cycles, not %0d",
                             g, record_issue_cycle[slot], depth, GEARBOX_STAGE),
                   DEPTH_CHECK);
      if (depth == GEARBOX_STAGE) begin
        reads_at_depth[g]++;
      end

      // Find the gearbox write that carries the stored byte
      // A byte replaced in R3 by the pointer generator carries no data, so it is skipped.
      if (record_override[slot][g]) begin
        continue;
      end
      found = -1;
      for (int ahead = 0; ahead <= LOOK_AHEAD && found < 0; ahead++) begin
        later = int'((number + ahead) % RECORDS);
        if (!record_override[later][g] && record_byte[later][g] == record_word[slot][g][7:0]) begin
          found = int'(record_write_cycle[later] - record_issue_cycle[slot]);
        end
      end
      index = found < 0 || found > MAX_DEPTH ? MAX_DEPTH + 1 : found;
      data_at_depth[g][index]++;
      bytes_checked[g]++;
      macro_checked[record_macro[slot][g]]++;
      if (found < 0) begin
        where = "not found";
      end else begin
        where = $sformatf("found after %0d cycles", found);
      end
      record_check(found == GEARBOX_STAGE && record_byte[slot][g] == record_word[slot][g][7:0],
                   $sformatf("lane %0d read of macro %0d address %03h in cycle %0d: byte %02h %s, gearbox had %02h",
                             g, record_macro[slot][g], record_address[slot][g], record_issue_cycle[slot],
                             record_word[slot][g][7:0], where, record_byte[slot][g]),
                   DATA_CHECK);
    end
  endtask

  always @(negedge core_clk) begin
    int slot;
    int earlier;
    int macro;

    if (rst_n) begin
      cycle++;

      // Check the pin stage and the B_DOUT stage of earlier reads
      earlier = int'((cycle - PIN_STAGE) % RECORDS);
      for (int g = 0; g < 3; g++) begin
        if (cycle > PIN_STAGE && stage_read[earlier][g]) begin
          macro = stage_macro[earlier][g];
          pin_checks++;
          record_check(pin_read[macro] === 1'b1 && pin_address[macro] === stage_address[earlier][g],
                       $sformatf("lane %0d read from cycle %0d: macro %0d pins hold address %03h (read %b), expected %03h",
                                 g, cycle - PIN_STAGE, macro, pin_address[macro], pin_read[macro],
                                 stage_address[earlier][g]),
                       PIN_CHECK);
        end
      end

      earlier = int'((cycle - DOUT_STAGE) % RECORDS);
      for (int g = 0; g < 3; g++) begin
        if (cycle > DOUT_STAGE && stage_read[earlier][g]) begin
          macro = stage_macro[earlier][g];
          dout_checks++;
          record_check(pin_dout[macro] === stage_word[earlier][g],
                       $sformatf("lane %0d read from cycle %0d: macro %0d B_DOUT %03h, expected %03h from address %03h",
                                 g, cycle - DOUT_STAGE, macro, pin_dout[macro], stage_word[earlier][g],
                                 stage_address[earlier][g]),
                       DOUT_CHECK);
        end
      end

      // Record this cycle's reads
      slot = int'(cycle % RECORDS);
      for (int g = 0; g < 3; g++) begin
        macro = 4 * g + int'(dut.j[1:0]);
        stage_read[slot][g] = lane_read[g] === 1'b1;
        stage_macro[slot][g] = 4'(macro);
        stage_address[slot][g] = issue_address[g];
        stage_word[slot][g] = stored_word[macro];
      end

      // Open a record for an issued position
      if (dut.issue === 1'b1) begin
        slot = int'(issue_sequence % RECORDS);
        record_issue_cycle[slot] = cycle;
        record_override[slot] = '0;
        for (int g = 0; g < 3; g++) begin
          macro = 4 * g + int'(dut.j[1:0]);
          record_read[slot][g] = lane_read[g] === 1'b1;
          record_macro[slot][g] = 4'(macro);
          record_address[slot][g] = issue_address[g];
          record_word[slot][g] = stored_word[macro];
          if (lane_read[g] === 1'b1) begin
            reads_issued[g]++;
          end
        end
        issue_sequence++;
        if (issue_sequence - write_sequence > RECORDS - LOOK_AHEAD - 1) begin
          record_check(1'b0, $sformatf("%0d issued positions without a gearbox write", issue_sequence - write_sequence),
                       DEPTH_CHECK);
          write_sequence = issue_sequence;
          r3_sequence = issue_sequence;
        end
      end

      // Note the R3 override of the next position in frame_gen
      if (dut.u_frame_gen.r3_valid === 1'b1) begin
        record_override[int'(r3_sequence % RECORDS)] = dut.r3_ovr_en;
        r3_sequence++;
      end

      // Take a gearbox write and descramble it with its own keystream
      if (dut.gb_wr_en === 1'b1) begin
        slot = int'(write_sequence % RECORDS);
        record_write_cycle[slot] = cycle;
        for (int g = 0; g < 3; g++) begin
          record_byte[slot][g] = dut.gb_wr_data[8 * g +: 8] ^ dut.u_frame_gen.r4_key[8 * g +: 8];
        end
        if (write_sequence >= LOOK_AHEAD) begin
          judge(write_sequence - LOOK_AHEAD);
        end
        write_sequence++;
      end

      // Fail on a gearbox restart, which drops the positions in flight
      if (dut.gb_ready !== 1'b1 && issue_sequence != 0) begin
        record_check(1'b0, "gb_ready fell during the run", DEPTH_CHECK);
        write_sequence = issue_sequence;
        r3_sequence = issue_sequence;
      end
    end
  end

  // Report once per frame
  int frames = 0;

  function automatic int locked_heads();
    int total;
    total = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      total += int'(dut.slot_state[slot] == LOCK);
    end
    return total;
  endfunction

  always @(negedge core_clk) begin
    if (rst_n && dut.frame_start === 1'b1) begin
      frames++;
      $display("pipeline_depth_tb: frame %0d at %0.1f us, %0d heads locked, reads %0d/%0d/%0d, bytes checked %0d/%0d/%0d, %0d failed",
               frames, $realtime / 1000.0, locked_heads(), reads_issued[0], reads_issued[1], reads_issued[2],
               bytes_checked[0], bytes_checked[1], bytes_checked[2], fail_count);
    end
  end

  // Summarize and give the verdict
  task automatic finish_run();
    string histogram;
    logic  enough;
    $display("pipeline_depth_tb: pin comparisons %0d, %0d failed, %0d moves of ram_addr reached the pins in the same time step",
             path_checks, errors[PATH_CHECK], address_moves);
    $display("pipeline_depth_tb: address at the pins in R0, %0d reads, %0d failed", pin_checks, errors[PIN_CHECK]);
    $display("pipeline_depth_tb: word on B_DOUT in R1, %0d reads, %0d failed", dout_checks, errors[DOUT_CHECK]);
    $display("pipeline_depth_tb: %0d of %0d heads locked at the end", locked_heads(), SLOTS);
    enough = 1'b1;
    for (int g = 0; g < 3; g++) begin
      histogram = "";
      for (int d = 0; d <= MAX_DEPTH + 1; d++) begin
        if (data_at_depth[g][d] != 0 && d > MAX_DEPTH) begin
          histogram = {histogram, $sformatf(" none:%0d", data_at_depth[g][d])};
        end else if (data_at_depth[g][d] != 0) begin
          histogram = {histogram, $sformatf(" %0d:%0d", d, data_at_depth[g][d])};
        end
      end
      if (histogram == "") begin
        histogram = " none";
      end
      $display("pipeline_depth_tb: lane %0d, %0d reads, %0d entered the gearbox after %0d cycles, %0d bytes checked there, data depth%s",
               g, reads_issued[g], reads_at_depth[g], GEARBOX_STAGE, bytes_checked[g], histogram);
      if (bytes_checked[g] < min_reads) begin
        $display("pipeline_depth_tb: FAIL lane %0d checked %0d reads through to the gearbox, fewer than %0d",
                 g, bytes_checked[g], min_reads);
        enough = 1'b0;
      end
    end
    for (int m = 0; m < 12; m++) begin
      if (macro_checked[m] == 0) begin
        $display("pipeline_depth_tb: FAIL no read of macro %0d was checked", m);
        enough = 1'b0;
      end
    end
    record_check(address_moves > 0, "no move of the address register reached the pins in the same time step",
                 PATH_CHECK);
    $display("pipeline_depth_tb: depth failures %0d, gearbox byte failures %0d", errors[DEPTH_CHECK], errors[DATA_CHECK]);
    if (fail_count == 0 && enough) begin
      $display("pipeline_depth_tb: PASS, %0d checks passed, 0 failed", pass_count);
    end else if (enough) begin
      $display("pipeline_depth_tb: FAIL, %0d checks passed, %0d failed", pass_count, fail_count);
    end else begin
      $display("pipeline_depth_tb: FAIL, %0d checks passed, %0d failed, too few reads checked", pass_count, fail_count);
    end
    $finish;
  endtask

  // Run until every lane has enough checked reads
  function automatic logic done();
    for (int g = 0; g < 3; g++) begin
      if (bytes_checked[g] < min_reads) begin
        return 1'b0;
      end
    end
    for (int m = 0; m < 12; m++) begin
      if (macro_checked[m] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    u_source.salt = 32'h5EED_0D47;
    #200.0;
    rst_n = 1'b1;
    $display("pipeline_depth_tb: reset released");

    repeat (20) @(posedge add_clk);
    u_source.enable = 1'b1;
    $display("pipeline_depth_tb: add bus running");

    while (!done() && frames <= max_frames) begin
      repeat (1000) @(posedge core_clk);
    end
    if (frames > max_frames) begin
      $display("pipeline_depth_tb: stopped after %0d frames", max_frames);
    end
    finish_run();
  end

endmodule
