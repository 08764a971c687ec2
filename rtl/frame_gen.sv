// Outgoing frame generator

module frame_gen (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            gb_room,
  input  logic            gb_ready,
  output logic            issue,
  output logic [3:0]      row,
  output logic [6:0]      col,
  output logic [3:0]      j,
  output logic            frame_start,
  output logic [9:0]      r3_offset,
  output logic            r3_is_h3,
  input  logic [2:0]      r3_ovr_en,
  input  logic [2:0][7:0] r3_ovr_byte,
  input  logic [2:0][7:0] r3_byte,
  output logic            gb_wr_en,
  output logic [23:0]     gb_wr_data,
  output logic            gb_wr_first,
  input  logic            scan_en
);

  localparam logic [7:0] A1 = 8'hF6;
  localparam logic [7:0] A2 = 8'h28;
  localparam logic [9:0] OFFSET_ROW0 = 10'd522;
  localparam logic [9:0] OFFSET_LAST = 10'd782;

  logic            position_zero;
  logic            last_j;
  logic            last_col;
  logic            last_row;
  logic            r0_valid;
  logic            r1_valid;
  logic            r2_valid;
  logic            r3_valid;
  logic [3:0]      r3_row;
  logic [6:0]      r3_col;
  logic [3:0]      r3_j;
  logic            r3_toh;
  logic            r3_row0_toh;
  logic            r3_spe_start;
  logic [2:0][7:0] r3_merged;
  logic [2:0][7:0] b2_selected;
  logic [7:0]      b1_inserted;
  logic [6:0]      scrambler_state;
  logic [6:0]      scrambler_now;
  logic [30:0]     stream;
  logic [23:0]     keystream;
  logic            r4_valid;
  logic [2:0][7:0] r4_data;
  logic [23:0]     r4_key;
  logic [3:0]      r4_j;
  logic            r4_first;
  logic            r4_b2_include;
  logic            r4_b2_restart;
  logic [23:0]     scrambled;
  logic [7:0]      scrambled_parity;
  logic [7:0]      b1_sum;
  logic [7:0]      b1_value;
  logic            frame_seen;
  logic            bip_valid;
  logic [7:0]      b2_value [3][16];

  // Issue and frame start
  assign issue = gb_ready & gb_room;
  assign position_zero = row == 4'd0 && col == 7'd0 && j == 4'd0;
  assign frame_start = issue & position_zero;

  // Outgoing position
  assign last_j = j == 4'd15;
  assign last_col = col == 7'd89;
  assign last_row = row == 4'd8;

  // Hold at the first A1 while the gearbox is not ready, so that every restart begins a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      col <= '0;
      j <= '0;
    end else if (!gb_ready) begin
      row <= '0;
      col <= '0;
      j <= '0;
    end else if (issue) begin
      j <= j + 4'd1;
      if (last_j) begin
        col <= last_col ? 7'd0 : col + 7'd1;
        if (last_col) begin
          row <= last_row ? 4'd0 : row + 4'd1;
        end
      end
    end
  end

  // Stage valid bits
  // A fall of gb_ready drops everything in flight, because the gearbox restarts empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r0_valid <= issue;
      r1_valid <= r0_valid & gb_ready;
      r2_valid <= r1_valid & gb_ready;
      r3_valid <= r2_valid & gb_ready;
      r4_valid <= r3_valid & gb_ready;
    end
  end

  // R3 position
  // Stage items arrive in frame order from position 0, so a second counter that steps with
  // r3_valid tracks the R3 position without carrying row, col and j down the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_row <= '0;
      r3_col <= '0;
      r3_j <= '0;
      r3_offset <= OFFSET_ROW0;
    end else if (!gb_ready) begin
      r3_row <= '0;
      r3_col <= '0;
      r3_j <= '0;
      r3_offset <= OFFSET_ROW0;
    end else if (r3_valid) begin
      r3_j <= r3_j + 4'd1;
      if (r3_j == 4'd15) begin
        r3_col <= r3_col == 7'd89 ? 7'd0 : r3_col + 7'd1;
        if (r3_col == 7'd89) begin
          r3_row <= r3_row == 4'd8 ? 4'd0 : r3_row + 4'd1;
        end
        if (r3_col >= 7'd3) begin
          r3_offset <= r3_offset == OFFSET_LAST ? 10'd0 : r3_offset + 10'd1;
        end
      end
    end
  end

  // R3 position decode
  assign r3_toh = r3_col < 7'd3;
  assign r3_row0_toh = r3_row == 4'd0 && r3_toh;
  assign r3_spe_start = r3_row == 4'd0 && r3_col == 7'd3;
  assign r3_is_h3 = r3_row == 4'd3 && r3_col == 7'd2;

  // Select B1 and B2 of the previous frame
  assign b1_inserted = bip_valid ? b1_value : 8'h00;

  // Overhead merge
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      b2_selected[g] = bip_valid ? b2_value[g][r3_j] : 8'h00;
      if (r3_row == 4'd0 && r3_col == 7'd0) begin
        r3_merged[g] = A1;
      end else if (r3_row == 4'd0 && r3_col == 7'd1) begin
        r3_merged[g] = A2;
      end else if (r3_row == 4'd0 && r3_col == 7'd2) begin
        r3_merged[g] = {3'b000, r3_j, 1'b0} + {4'h0, r3_j} + 8'(g + 1);
      end else if (r3_row == 4'd1 && r3_col == 7'd0 && g == 0 && r3_j == 4'd0) begin
        r3_merged[g] = b1_inserted;
      end else if (r3_row == 4'd4 && r3_col == 7'd0) begin
        r3_merged[g] = b2_selected[g];
      end else if (r3_toh && r3_row != 4'd3) begin
        r3_merged[g] = 8'h00;
      end else if (r3_ovr_en[g]) begin
        r3_merged[g] = r3_ovr_byte[g];
      end else begin
        r3_merged[g] = r3_byte[g];
      end
    end
  end

  // Scrambler keystream
  // The state holds the next seven sequence bits, oldest in bit 6. It restarts at all ones
  // on the first byte after row 0 column 2, and row 0 columns 0 to 2 are sent clear.
  assign scrambler_now = r3_spe_start && r3_j == 4'd0 ? 7'h7F : scrambler_state;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      stream[i] = scrambler_now[6 - i];
    end
    for (int i = 7; i < 31; i++) begin
      stream[i] = stream[i - 6] ^ stream[i - 7];
    end
    for (int i = 0; i < 24; i++) begin
      keystream[(i / 8) * 8 + 7 - (i % 8)] = stream[i] & ~r3_row0_toh;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_state <= 7'h7F;
    end else if (r3_valid) begin
      for (int i = 0; i < 7; i++) begin
        scrambler_state[6 - i] <= stream[24 + i];
      end
    end
  end

  // R4 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_data <= '0;
      r4_key <= '0;
      r4_j <= '0;
      r4_first <= 1'b0;
      r4_b2_include <= 1'b0;
      r4_b2_restart <= 1'b0;
    end else begin
      r4_data <= r3_merged;
      r4_key <= keystream;
      r4_j <= r3_j;
      r4_first <= r3_row0_toh && r3_col == 7'd0 && r3_j == 4'd0;
      r4_b2_include <= !(r3_row < 4'd3 && r3_toh);
      r4_b2_restart <= r3_spe_start;
    end
  end

  // Scramble and write the gearbox
  assign scrambled = r4_data ^ r4_key;
  assign gb_wr_en = r4_valid;
  assign gb_wr_data = scrambled;
  assign gb_wr_first = r4_valid & r4_first;

  // Sum B1 over the scrambled frame
  assign scrambled_parity = scrambled[7:0] ^ scrambled[15:8] ^ scrambled[23:16];

  always_ff @(posedge clk) begin
    if (r4_valid) begin
      b1_sum <= r4_first ? scrambled_parity : b1_sum ^ scrambled_parity;
      if (r4_first) begin
        b1_value <= b1_sum;
      end
    end
  end

  // Mark parity valid from the second frame after a restart
  // The B1 and B2 sums carry no reset, because bip_valid keeps them off the line until a
  // whole frame has been summed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      bip_valid <= 1'b0;
    end else if (!gb_ready) begin
      frame_seen <= 1'b0;
      bip_valid <= 1'b0;
    end else if (r4_valid && r4_first) begin
      frame_seen <= 1'b1;
      bip_valid <= frame_seen;
    end
  end

  // B2 banks
  // Lane g owns slots 3n+g, so its bank n steps only when r4_j is n. A bank restarts on its
  // first byte of row 0 column 3 and hands the previous frame's sum to b2_value.
  for (genvar g = 0; g < 3; g++) begin : g_lane
    for (genvar n = 0; n < 16; n++) begin : g_slot
      logic       sum_enable;
      logic       value_enable;
      logic       sum_clk;
      logic       value_clk;
      logic [7:0] sum;
      logic [7:0] value;

      assign sum_enable = r4_valid && r4_b2_include && r4_j == 4'(n);
      assign value_enable = sum_enable && r4_b2_restart;

      clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (sum_enable),
        .scan_en (scan_en),
        .gclk    (sum_clk)
      );

      clock_gate u_value_gate (
        .clk     (clk),
        .enable  (value_enable),
        .scan_en (scan_en),
        .gclk    (value_clk)
      );

      always_ff @(posedge sum_clk) begin
        sum <= r4_b2_restart ? r4_data[g] : sum ^ r4_data[g];
      end

      always_ff @(posedge value_clk) begin
        value <= sum;
      end

      assign b2_value[g][n] = value;
    end
  end

endmodule
