// Elastic store write steering

module es_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              a_valid,
  input  logic [3:0]        a_row,
  input  logic [6:0]        a_col,
  input  logic [3:0]        a_m,
  input  logic [31:0]       a_data,
  input  logic [3:0]        a_j1,
  input  logic              a_par_err,
  input  logic [47:0]       just_inc,
  input  logic [47:0]       just_dec,
  input  logic [47:0]       pointer_valid,
  input  logic              map_req,
  input  logic [47:0]       map_member,
  input  logic [47:0][5:0]  map_head,
  output logic              map_ack,
  output logic [11:0]       ram_wr_en,
  output logic [11:0][8:0]  ram_wr_addr,
  output logic [11:0][9:0]  ram_wr_data,
  output logic [47:0][6:0]  wptr_gray,
  input  logic              scan_en
);

  logic             map_req_sync;
  logic             map_capture;
  logic             map_clk;
  logic             map_valid;
  logic [47:0]      member_copy;
  logic [47:0][5:0] head_copy;
  logic             write_allowed;

  logic             w1_valid;
  logic             w1_spe;
  logic             w1_h3;
  logic             w1_after_h3;
  logic [1:0]       w1_fifo;
  logic [1:0]       w1_phase;
  logic             w1_column_end;
  logic [3:0][5:0]  w1_head;
  logic [3:0][9:0]  w1_data;

  logic [47:0][6:0] wptr;
  logic [3:0][6:0]  lane_wptr;
  logic [3:0]       lane_write;

  // Synchronize the map request
  sync_cell #(
    .WIDTH(1)
  ) u_sync_map_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (map_req),
    .q    (map_req_sync)
  );

  assign map_capture = map_req_sync && !map_ack;

  // Acknowledge at the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ack <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      map_ack <= map_req_sync;
      map_valid <= map_valid || map_capture;
    end
  end

  // Capture the map on the rising request only. The raw core-domain bits go straight
  // to D, because the core holds them stable until it sees map_ack.
  clock_gate u_map_gate (
    .clk    (clk),
    .enable (map_capture),
    .scan_en(scan_en),
    .gclk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      member_copy <= '0;
      head_copy <= '0;
    end else begin
      member_copy <= map_member;
      head_copy <= map_head;
    end
  end

  // Allow writes from a column boundary. A write pointer then only advances for a
  // column that was written from its first word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
    end else if (a_m == 4'd11) begin
      write_allowed <= map_valid;
    end
  end

  // Classify the position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_spe <= 1'b0;
      w1_h3 <= 1'b0;
      w1_after_h3 <= 1'b0;
      w1_fifo <= '0;
      w1_phase <= '0;
      w1_column_end <= 1'b0;
    end else begin
      w1_valid <= a_valid && write_allowed;
      w1_spe <= a_col >= 7'd3 && !(a_row == 4'd3 && a_col == 7'd3);
      w1_h3 <= a_row == 4'd3 && a_col == 7'd2;
      w1_after_h3 <= a_row == 4'd3 && a_col == 7'd3;
      w1_fifo <= 2'(a_m / 4'd3);
      w1_phase <= 2'(a_m % 4'd3);
      w1_column_end <= a_m == 4'd11;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [1:0] LANE = lane;

    logic [5:0] slot;
    logic [7:0] data_byte;
    logic [5:0] head;
    logic [9:0] data;

    assign slot = {a_m, LANE};
    assign data_byte = a_data[8*lane+7 -: 8];

    // Look up the head and form the stored word. The parity bit is inverted when
    // the bus word failed add_par.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        data <= '0;
      end else begin
        head <= member_copy[slot] ? head_copy[slot] : slot;
        data <= {~^{a_j1[lane], data_byte} ^ a_par_err, a_j1[lane], data_byte};
      end
    end

    assign w1_head[lane] = head;
    assign w1_data[lane] = data;

    // Read the head's pointer and justification
    // A head without a valid pointer stores nothing, because a justification would go unseen.
    assign lane_wptr[lane] = wptr[w1_head[lane]];
    assign lane_write[lane] = w1_valid
                              && pointer_valid[w1_head[lane]]
                              && (w1_spe
                                  || (w1_h3 && just_dec[w1_head[lane]])
                                  || (w1_after_h3 && !just_inc[w1_head[lane]]));
  end

  // Steer lanes to macros. Macro 4g+r holds slots 12q+3r+g, which all arrive on
  // lane (3r+g)%4 in word 3q+(3r+g)/4, so each macro is fed by one fixed lane.
  for (genvar g = 0; g < 3; g++) begin : g_row
    for (genvar r = 0; r < 4; r++) begin : g_macro
      localparam int         MACRO = 4 * g + r;
      localparam int         LANE = (3 * r + g) % 4;
      localparam logic [1:0] PHASE = 2'((3 * r + g) / 4);

      logic       macro_write;
      logic       macro_enable;
      logic       macro_clk;
      logic [8:0] macro_addr;
      logic [9:0] macro_data;

      assign macro_write = lane_write[LANE] && w1_phase == PHASE;

      // Register the write enable
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          macro_enable <= 1'b0;
        end else begin
          macro_enable <= macro_write;
        end
      end

      // Hold address and data for the macro pins
      clock_gate u_gate (
        .clk    (clk),
        .enable (macro_write),
        .scan_en(scan_en),
        .gclk   (macro_clk)
      );

      always_ff @(posedge macro_clk or negedge rst_n) begin
        if (!rst_n) begin
          macro_addr <= '0;
          macro_data <= '0;
        end else begin
          macro_addr <= {w1_fifo, lane_wptr[LANE]};
          macro_data <= w1_data[LANE];
        end
      end

      assign ram_wr_en[MACRO] = macro_enable;
      assign ram_wr_addr[MACRO] = macro_addr;
      assign ram_wr_data[MACRO] = macro_data;
    end
  end

  // Advance the write pointers at the column end. A member's own pointer also
  // advances, by its own justification, but nothing reads it.
  for (genvar s = 0; s < 48; s++) begin : g_slot
    logic       advance;
    logic       slot_clk;
    logic [6:0] slot_wptr;
    logic [6:0] slot_gray;
    logic [6:0] wptr_next;

    assign advance = w1_valid
                     && pointer_valid[s]
                     && w1_column_end
                     && (w1_spe || (w1_h3 && just_dec[s]) || (w1_after_h3 && !just_inc[s]));

    clock_gate u_gate (
      .clk    (clk),
      .enable (advance),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    // Count in binary and Gray together
    assign wptr_next = slot_wptr + 7'd1;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_wptr <= '0;
        slot_gray <= '0;
      end else begin
        slot_wptr <= wptr_next;
        slot_gray <= wptr_next ^ (wptr_next >> 1);
      end
    end

    assign wptr[s] = slot_wptr;
    assign wptr_gray[s] = slot_gray;
  end

endmodule
