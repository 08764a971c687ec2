// Elastic store read lane

module es_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue,
  input  logic [3:0]       j,
  input  logic [47:0]      map_member,
  input  logic [47:0][5:0] map_head,
  input  logic [15:0][6:0] wptr_gray,
  input  logic [47:0][6:0] rptr_all,
  output logic [15:0][6:0] rptr_lane,
  output logic             fg_member,
  output logic [5:0]       fg_head,
  output logic [6:0]       fg_fill,
  output logic [15:0]      fill_over,
  input  logic             fg_rd,
  input  logic             fg_recentre,
  output logic [8:0]       ram_addr,
  output logic [3:0]       ram_rd_en,
  input  logic [3:0][9:0]  ram_rd_data,
  output logic             r3_valid,
  output logic [5:0]       r3_slot,
  output logic [7:0]       r3_byte,
  output logic             r3_j1,
  output logic             r3_par_err,
  input  logic             scan_en
);

  localparam logic [6:0] SAFE_HIGH = 7'd120;

  logic [15:0][6:0] wptr_sync_gray;
  logic [15:0][6:0] wptr_sync;
  logic [15:0]      lane_member;
  logic [15:0][5:0] lane_head;
  logic [15:0]      rptr_clk;
  logic [15:0]      rptr_load;
  logic [15:0]      read_flag;
  logic [3:0]       next_j;
  logic [5:0]       next_slot;
  logic             column_end;
  logic [15:0][6:0] slot_fill;
  logic [6:0]       next_fill;
  logic             head_read;
  logic [3:0]       read_select;
  logic [6:0]       recentre_value;
  logic             r0_valid;
  logic [3:0]       r0_j;
  logic             r1_valid;
  logic [3:0]       r1_j;
  logic             r2_valid;
  logic [3:0]       r2_j;
  logic [9:0]       r2_word;

  // Synchronize the write pointers
  for (genvar n = 0; n < 16; n++) begin : g_slot
    sync_cell #(
      .WIDTH      (7),
      .RESET_VALUE(7'd0)
    ) u_wptr_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (wptr_gray[n]),
      .q    (wptr_sync_gray[n])
    );

    // Convert Gray to binary
    for (genvar b = 0; b < 7; b++) begin : g_bit
      assign wptr_sync[n][b] = ^wptr_sync_gray[n][6:b];
    end

    assign lane_member[n] = map_member[3*n+LANE];
    assign lane_head[n] = map_head[3*n+LANE];
  end

  // Predict the next position
  assign next_j = issue ? j + 4'd1 : j;
  assign next_slot = 6'(3 * next_j + LANE);
  assign column_end = issue & (j == 4'd15);

  // Compute the fill of every slot
  // At j = 15 the next slot is slot 0, whose pointer can step at this column end, so its fill
  // takes that step off already.
  for (genvar n = 0; n < 16; n++) begin : g_fill
    if (n == 0) begin : g_first
      assign slot_fill[n] = wptr_sync[n] - rptr_lane[n] - {6'd0, j == 4'd15 && read_flag[0]};
    end else begin : g_other
      assign slot_fill[n] = wptr_sync[n] - rptr_lane[n];
    end
  end

  // Flag every slot whose fill is above the safe band
  // This runs in every cycle, whether or not the frame moves. A stopped tx_clk stops the visits
  // while the add side writes on, and a fill that passed 127 would read as inside the band again.
  // A member's flag is harmless, because a member's own state always waits in RECENTRE.
  for (genvar n = 0; n < 16; n++) begin : g_over
    assign fill_over[n] = slot_fill[n] > SAFE_HIGH;
  end

  // Select by j and let issue choose last, to keep issue off the select lines
  assign next_fill = issue ? slot_fill[j + 4'd1] : slot_fill[j];

  // Look up the next slot one cycle ahead
  // This relies on frame_gen moving the position only on issue, or while gb_ready is low for
  // more than one cycle, so that a jump back to position 0 is followed by a cycle without issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fg_member <= 1'b0;
      fg_head <= '0;
      fg_fill <= '0;
    end else begin
      fg_member <= lane_member[next_j];
      fg_head <= lane_member[next_j] ? lane_head[next_j] : next_slot;
      fg_fill <= next_fill;
    end
  end

  // Mark heads that read in this column
  assign head_read = fg_rd & ~fg_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag <= '0;
    end else if (column_end) begin
      read_flag <= '0;
    end else if (head_read) begin
      read_flag[j] <= 1'b1;
    end
  end

  // Step or re-centre the read pointers
  // A pointer steps at the end of the column so that members read at the same address as their
  // head for the whole column.
  assign recentre_value = wptr_sync[j];

  for (genvar n = 0; n < 16; n++) begin : g_rptr
    logic [6:0] rptr_q;

    assign rptr_load[n] = (column_end & (read_flag[n] | (head_read & j == 4'(n)))) | (fg_recentre & j == 4'(n));

    clock_gate u_rptr_gate (
      .clk    (clk),
      .enable (rptr_load[n]),
      .scan_en(scan_en),
      .gclk   (rptr_clk[n])
    );

    always_ff @(posedge rptr_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        rptr_q <= '0;
      end else if (fg_recentre && j == 4'(n)) begin
        rptr_q <= recentre_value;
      end else begin
        rptr_q <= rptr_q + 7'd1;
      end
    end

    assign rptr_lane[n] = rptr_q;
  end

  // Register the address and enables for R0
  // The address only moves on a read, to keep the macro pins quiet between reads.
  assign read_select = fg_rd ? 4'b0001 << j[1:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_addr <= '0;
      ram_rd_en <= '0;
    end else begin
      ram_rd_en <= read_select;
      if (fg_rd) begin
        ram_addr <= {j[3:2], rptr_all[fg_head]};
      end
    end
  end

  // Carry the position to R2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_j <= '0;
      r1_valid <= 1'b0;
      r1_j <= '0;
      r2_valid <= 1'b0;
      r2_j <= '0;
    end else begin
      r0_valid <= fg_rd;
      r0_j <= j;
      r1_valid <= r0_valid;
      r1_j <= r0_j;
      r2_valid <= r1_valid;
      r2_j <= r1_j;
    end
  end

  // Select the macro and check parity in R2
  assign r2_word = ram_rd_data[r2_j[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_slot <= '0;
      r3_byte <= '0;
      r3_j1 <= 1'b0;
      r3_par_err <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_slot <= 6'(3 * r2_j + LANE);
      r3_byte <= r2_valid ? r2_word[7:0] : 8'd0;
      r3_j1 <= r2_valid & r2_word[8];
      r3_par_err <= r2_valid & ~(^r2_word);
    end
  end

endmodule
