// Pointer generator

module ptr_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue,
  input  logic [3:0]       row,
  input  logic [6:0]       col,
  input  logic [3:0]       j,
  input  logic [2:0]       fg_member,
  input  logic [2:0][5:0]  fg_head,
  input  logic [2:0][6:0]  fg_fill,
  output logic [2:0]       fg_rd,
  output logic [2:0]       fg_recentre,
  input  logic [6:0]       fill_low,
  input  logic [6:0]       fill_high,
  input  logic [47:0]      recentre_req,
  input  logic [47:0]      fill_over,
  input  logic             recentre_hold,
  input  logic             gb_ready,
  input  logic [2:0]       r3_valid,
  input  logic [2:0][5:0]  r3_slot,
  input  logic [2:0]       r3_j1,
  input  logic [9:0]       r3_offset,
  input  logic             r3_is_h3,
  input  logic [47:0]      map_member,
  output logic [2:0]       r3_ovr_en,
  output logic [2:0][7:0]  r3_ovr_byte,
  output logic [47:0]      ev_inc,
  output logic [47:0]      ev_dec,
  output logic [47:0]      ev_ndf,
  output logic [47:0][1:0] slot_state,
  output logic             overfill,
  input  logic             scan_en
);

  // Slot states, as SLOT_STATE reads them
  localparam logic [1:0] RECENTRE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] ACQ = 2'd2;
  localparam logic [1:0] LOCK = 2'd3;

  // Adjustments, with AIS at zero so that a reset head sends path AIS
  localparam logic [2:0] ADJ_AIS = 3'd0;
  localparam logic [2:0] ADJ_NONE = 3'd1;
  localparam logic [2:0] ADJ_INC = 3'd2;
  localparam logic [2:0] ADJ_DEC = 3'd3;
  localparam logic [2:0] ADJ_NDF = 3'd4;

  // A candidate of 0x3FF stands for no candidate, because no window offset reaches it.
  localparam logic [9:0] NO_CANDIDATE = 10'h3FF;

  localparam logic [9:0] LAST_OFFSET = 10'd782;
  localparam logic [6:0] SAFE_LOW = 7'd8;
  localparam logic [6:0] RESUME_FILL = 7'd64;

  // Thresholds as the measurement uses them
  // Within a frame the fill swings by up to four entries, since the add side writes nothing in its
  // overhead columns and the line reads nothing in its own, at unrelated phases. The clock offset and
  // an upstream adjustment during the hold-off can move it by up to two more before the head's own
  // adjustment takes effect. A measured fill one step past a threshold must keep those six entries
  // inside the safe band of 8 to 120, so each threshold is limited to 15 to 113.
  localparam logic [6:0] THRESHOLD_LEAST = 7'd15;
  localparam logic [6:0] THRESHOLD_MOST = 7'd113;

  logic [6:0] low_used;
  logic [6:0] high_used;

  assign low_used = fill_low < THRESHOLD_LEAST ? THRESHOLD_LEAST :
                    fill_low > THRESHOLD_MOST ? THRESHOLD_MOST : fill_low;
  assign high_used = fill_high < THRESHOLD_LEAST ? THRESHOLD_LEAST :
                     fill_high > THRESHOLD_MOST ? THRESHOLD_MOST : fill_high;

  // Per-head state
  logic [47:0][1:0]  head_state;
  logic [47:0][9:0]  head_pointer;
  logic [47:0][2:0]  head_adjust;
  logic [47:0][1:0]  head_holdoff;
  logic [47:0][9:0]  head_candidate;
  logic [47:0]       head_jump;
  logic [47:0]       head_window_j1;
  logic [47:0]       head_pointer_j1;
  logic [47:0][1:0]  head_miss;
  logic [47:0]       head_visit;
  logic [47:0]       head_event;
  logic [47:0]       head_restart;

  // Position in F
  logic              is_h1;
  logic              is_h2;
  logic              is_h3;
  logic              is_stuff;
  logic              is_spe;
  logic              is_measure;
  logic              gb_ready_q;
  logic              gb_rise;
  logic [3:0]        ev_j_q;

  // Decode the F position
  assign is_h1 = row == 4'd3 && col == 7'd0;
  assign is_h2 = row == 4'd3 && col == 7'd1;
  assign is_h3 = row == 4'd3 && col == 7'd2;
  assign is_stuff = row == 4'd3 && col == 7'd3;
  assign is_spe = col >= 7'd3;
  assign is_measure = row == 4'd2 && col == 7'd45;

  // Detect the rise of gb_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gb_ready_q <= 1'b0;
    end else begin
      gb_ready_q <= gb_ready;
    end
  end

  assign gb_rise = gb_ready & ~gb_ready_q;

  // Decide visits and reads per lane
  for (genvar g = 0; g < 3; g++) begin : g_lane
    logic [15:0][1:0] lane_state;
    logic [15:0][9:0] lane_pointer;
    logic [15:0][2:0] lane_adjust;
    logic [15:0][1:0] lane_holdoff;
    logic [15:0][9:0] lane_candidate;
    logic [15:0]      lane_jump;
    logic [15:0]      lane_window_j1;
    logic [15:0]      lane_pointer_j1;
    logic [15:0][1:0] lane_miss;
    logic [15:0]      lane_member;
    logic             member;
    logic [5:0]       head;
    logic [6:0]       fill;

    // Visit in F
    logic             visit;
    logic [1:0]       visit_state;
    logic [9:0]       visit_pointer;
    logic [2:0]       visit_adjust;
    logic [1:0]       visit_holdoff;
    logic [9:0]       visit_candidate;
    logic             visit_jump;
    logic             visit_window_j1;
    logic             visit_pointer_j1;
    logic [1:0]       visit_miss;
    logic             visit_reads;
    logic             below_band;
    logic             recentre;
    logic [1:0]       next_state;
    logic [9:0]       next_pointer;
    logic [2:0]       next_adjust;
    logic [1:0]       next_holdoff;
    logic [9:0]       next_candidate;
    logic             next_jump;
    logic             next_window_j1;
    logic             next_pointer_j1;
    logic [1:0]       next_miss;
    logic             window_inc;
    logic             window_dec;
    logic             window_ndf;

    // Read and line byte in F
    logic [1:0]       read_state;
    logic [2:0]       read_adjust;
    logic             read_enabled;
    logic [9:0]       sent_pointer;
    logic [3:0]       h1_pointer;
    logic [7:0]       h2_pointer;
    logic             override_en;
    logic [7:0]       override_byte;
    logic [3:0]       ovr_en_q;
    logic [3:0][7:0]  ovr_byte_q;
    logic             ev_inc_q;
    logic             ev_dec_q;
    logic             ev_ndf_q;

    // J1 event in R3
    logic [15:0]      event_select;
    logic             event_valid;
    logic             event_member;
    logic [1:0]       event_state;
    logic [9:0]       event_pointer;
    logic [9:0]       event_candidate;
    logic             event_jump;
    logic             event_at_pointer;
    logic [9:0]       event_next_candidate;
    logic             event_next_jump;

    for (genvar n = 0; n < 16; n++) begin : g_view
      assign lane_state[n] = head_state[3*n+g];
      assign lane_pointer[n] = head_pointer[3*n+g];
      assign lane_adjust[n] = head_adjust[3*n+g];
      assign lane_holdoff[n] = head_holdoff[3*n+g];
      assign lane_candidate[n] = head_candidate[3*n+g];
      assign lane_jump[n] = head_jump[3*n+g];
      assign lane_window_j1[n] = head_window_j1[3*n+g];
      assign lane_pointer_j1[n] = head_pointer_j1[3*n+g];
      assign lane_miss[n] = head_miss[3*n+g];
      assign lane_member[n] = map_member[3*n+g];
    end

    assign member = fg_member[g];
    assign head = fg_head[g];
    assign fill = fg_fill[g];

    // Select the visited slot's own state
    assign visit = issue & ~member;
    assign visit_state = lane_state[j];
    assign visit_pointer = lane_pointer[j];
    assign visit_adjust = lane_adjust[j];
    assign visit_holdoff = lane_holdoff[j];
    assign visit_candidate = lane_candidate[j];
    assign visit_jump = lane_jump[j];
    assign visit_window_j1 = lane_window_j1[j];
    assign visit_pointer_j1 = lane_pointer_j1[j];
    assign visit_miss = lane_miss[j];

    // Re-centre a waiting head, or one whose fill fell below the safe band
    // The top of the band is watched in every cycle instead, and a head above it is already waiting.
    assign below_band = fill < SAFE_LOW;
    assign visit_reads = visit_state == ACQ || visit_state == LOCK;
    assign recentre = visit & ((visit_state == RECENTRE & ~recentre_hold) | (visit_reads & below_band));
    assign fg_recentre[g] = recentre;

    // Take the head's state for a member, and path AIS for a head that re-centres now
    always_comb begin
      if (member) begin
        read_state = head_state[head];
        read_adjust = head_adjust[head];
      end else if (recentre) begin
        read_state = FILL;
        read_adjust = ADJ_AIS;
      end else begin
        read_state = visit_state;
        read_adjust = visit_adjust;
      end
    end

    // Decide the read
    assign read_enabled = read_state == ACQ || read_state == LOCK;
    assign fg_rd[g] = issue & read_enabled & ((is_spe & ~(is_stuff & read_adjust == ADJ_INC)) | (is_h3 & read_adjust == ADJ_DEC));

    // Encode the pointer with its I or D bits inverted, or the new pointer
    always_comb begin
      case (visit_adjust)
        ADJ_INC: sent_pointer = visit_pointer ^ 10'h2AA;
        ADJ_DEC: sent_pointer = visit_pointer ^ 10'h155;
        ADJ_NDF: sent_pointer = visit_candidate;
        default: sent_pointer = visit_pointer;
      endcase
    end

    assign h1_pointer = {2'b00, sent_pointer[9:8]};
    assign h2_pointer = sent_pointer[7:0];

    // Choose the line byte that replaces the lane byte
    always_comb begin
      override_en = 1'b0;
      override_byte = 8'hFF;
      if (is_h1) begin
        override_en = 1'b1;
        if (member) begin
          override_byte = read_adjust == ADJ_AIS ? 8'hFF : 8'h93;
        end else if (read_adjust == ADJ_NDF) begin
          override_byte = {4'b1001, h1_pointer};
        end else if (read_adjust != ADJ_AIS) begin
          override_byte = {4'b0110, h1_pointer};
        end
      end else if (is_h2) begin
        override_en = 1'b1;
        if (!member && read_adjust != ADJ_AIS) begin
          override_byte = h2_pointer;
        end
      end else if (is_h3) begin
        override_en = !(read_adjust == ADJ_DEC && read_state == LOCK);
        if (read_adjust != ADJ_AIS && read_adjust != ADJ_DEC) begin
          override_byte = 8'h00;
        end
      end else if (is_stuff && read_adjust == ADJ_INC) begin
        override_en = 1'b1;
        override_byte = 8'h00;
      end else if (is_spe) begin
        override_en = read_state != LOCK;
      end
    end

    // Update the visited head
    always_comb begin
      next_state = visit_state;
      next_pointer = visit_pointer;
      next_adjust = visit_adjust;
      next_holdoff = visit_holdoff;
      next_candidate = visit_candidate;
      next_jump = visit_jump;
      next_window_j1 = visit_window_j1;
      next_pointer_j1 = visit_pointer_j1;
      next_miss = visit_miss;
      window_inc = 1'b0;
      window_dec = 1'b0;
      window_ndf = 1'b0;

      if (recentre) begin
        // Start a new acquisition
        next_state = FILL;
        next_adjust = ADJ_AIS;
        next_holdoff = 2'd0;
        next_candidate = NO_CANDIDATE;
        next_jump = 1'b0;
        next_window_j1 = 1'b0;
        next_pointer_j1 = 1'b0;
        next_miss = 2'd0;
      end else if (visit_state == FILL) begin
        if (fill >= RESUME_FILL) begin
          next_state = ACQ;
        end
      end else if (visit_reads) begin
        // Measure the fill
        if (is_measure) begin
          if (visit_jump) begin
            next_adjust = ADJ_NDF;
          end else if (visit_state == ACQ) begin
            next_adjust = ADJ_AIS;
          end else if (visit_holdoff == 2'd0 && fill > high_used) begin
            next_adjust = ADJ_DEC;
          end else if (visit_holdoff == 2'd0 && fill < low_used) begin
            next_adjust = ADJ_INC;
          end else begin
            next_adjust = ADJ_NONE;
          end
        end

        // Close the window at H3
        if (is_h3) begin
          next_holdoff = visit_holdoff == 2'd0 ? 2'd0 : visit_holdoff - 2'd1;
          if (!visit_window_j1) begin
            next_candidate = NO_CANDIDATE;
          end
          next_window_j1 = 1'b0;
          next_pointer_j1 = 1'b0;

          if (visit_adjust == ADJ_INC) begin
            next_pointer = visit_pointer == LAST_OFFSET ? 10'd0 : visit_pointer + 10'd1;
            next_holdoff = 2'd3;
            window_inc = visit;
          end else if (visit_adjust == ADJ_DEC) begin
            next_pointer = visit_pointer == 10'd0 ? LAST_OFFSET : visit_pointer - 10'd1;
            next_holdoff = 2'd3;
            window_dec = visit;
          end

          // Take the new pointer, or count a window without J1 at the pointer
          if (visit_adjust == ADJ_NDF) begin
            next_pointer = visit_candidate;
            next_state = LOCK;
            next_holdoff = 2'd3;
            next_candidate = NO_CANDIDATE;
            next_jump = 1'b0;
            next_miss = 2'd0;
            window_ndf = visit;
          end else if (visit_state == LOCK) begin
            if (visit_pointer_j1) begin
              next_miss = 2'd0;
            end else if (visit_miss == 2'd2) begin
              next_state = ACQ;
              next_miss = 2'd0;
            end else begin
              next_miss = visit_miss + 2'd1;
            end
          end
        end
      end
    end

    // Find the head of a J1 byte in R3
    for (genvar n = 0; n < 16; n++) begin : g_event
      assign event_select[n] = r3_slot[g] == 6'(3*n+g);
    end

    always_comb begin
      event_member = 1'b0;
      event_state = '0;
      event_pointer = '0;
      event_candidate = '0;
      event_jump = 1'b0;
      for (int n = 0; n < 16; n++) begin
        if (event_select[n]) begin
          event_member = event_member | lane_member[n];
          event_state = event_state | lane_state[n];
          event_pointer = event_pointer | lane_pointer[n];
          event_candidate = event_candidate | lane_candidate[n];
          event_jump = event_jump | lane_jump[n];
        end
      end
    end

    assign event_valid = r3_valid[g] & r3_j1[g] & ~r3_is_h3 & ~event_member;

    // Keep a J1 at the pointer, or track a J1 elsewhere as the candidate
    assign event_at_pointer = event_state == LOCK && r3_offset == event_pointer;

    always_comb begin
      event_next_candidate = event_candidate;
      event_next_jump = event_jump;
      if (event_at_pointer) begin
        event_next_candidate = NO_CANDIDATE;
        event_next_jump = 1'b0;
      end else if (r3_offset == event_candidate) begin
        event_next_jump = 1'b1;
      end else begin
        event_next_candidate = r3_offset;
        event_next_jump = 1'b0;
      end
    end

    // Carry the override through R0, R1 and R2
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ovr_en_q <= '0;
        ovr_byte_q <= '0;
      end else begin
        ovr_en_q <= {ovr_en_q[2:0], issue & override_en};
        ovr_byte_q <= {ovr_byte_q[2:0], override_byte};
      end
    end

    assign r3_ovr_en[g] = ovr_en_q[3];
    assign r3_ovr_byte[g] = ovr_byte_q[3];

    // Pulse the pointer events one cycle after the window end
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ev_inc_q <= 1'b0;
        ev_dec_q <= 1'b0;
        ev_ndf_q <= 1'b0;
      end else begin
        ev_inc_q <= window_inc;
        ev_dec_q <= window_dec;
        ev_ndf_q <= window_ndf;
      end
    end
  end

  // Store the per-head state
  // A head is written by its own lane only, by its visit in F or by its J1 byte in R3, and the
  // two never fall in the same cycle. A restart sets only the state and the adjustment, because
  // the visit that leaves RECENTRE clears the rest.
  for (genvar h = 0; h < 48; h++) begin : g_head
    localparam int G = h % 3;
    localparam int N = h / 3;

    logic       status_clk;
    logic       pointer_clk;
    logic       track_clk;
    logic [1:0] state_q;
    logic [2:0] adjust_q;
    logic [9:0] pointer_q;
    logic [1:0] holdoff_q;
    logic [1:0] miss_q;
    logic [9:0] candidate_inv_q;
    logic       jump_q;
    logic       window_j1_q;
    logic       pointer_j1_q;

    assign head_visit[h] = g_lane[G].visit & j == 4'(N);
    assign head_event[h] = g_lane[G].event_valid & g_lane[G].event_select[N];
    assign head_restart[h] = recentre_req[h] | gb_rise | fill_over[h];

    // Update the state and adjustment
    clock_gate u_status_gate (
      .clk    (clk),
      .enable (head_visit[h] | head_restart[h]),
      .scan_en(scan_en),
      .gclk   (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= RECENTRE;
        adjust_q <= ADJ_AIS;
      end else if (head_restart[h]) begin
        state_q <= RECENTRE;
        adjust_q <= ADJ_AIS;
      end else begin
        state_q <= g_lane[G].next_state;
        adjust_q <= g_lane[G].next_adjust;
      end
    end

    // Update the pointer and its counters
    clock_gate u_pointer_gate (
      .clk    (clk),
      .enable (head_visit[h]),
      .scan_en(scan_en),
      .gclk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_q <= '0;
        holdoff_q <= '0;
        miss_q <= '0;
      end else begin
        pointer_q <= g_lane[G].next_pointer;
        holdoff_q <= g_lane[G].next_holdoff;
        miss_q <= g_lane[G].next_miss;
      end
    end

    // Update the J1 tracking
    clock_gate u_track_gate (
      .clk    (clk),
      .enable (head_visit[h] | head_event[h]),
      .scan_en(scan_en),
      .gclk   (track_clk)
    );

    // Store the candidate inverted, so that the reset value of zero reads as no candidate.
    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_inv_q <= '0;
        jump_q <= 1'b0;
        window_j1_q <= 1'b0;
        pointer_j1_q <= 1'b0;
      end else if (head_visit[h]) begin
        candidate_inv_q <= ~g_lane[G].next_candidate;
        jump_q <= g_lane[G].next_jump;
        window_j1_q <= g_lane[G].next_window_j1;
        pointer_j1_q <= g_lane[G].next_pointer_j1;
      end else begin
        candidate_inv_q <= ~g_lane[G].event_next_candidate;
        jump_q <= g_lane[G].event_next_jump;
        window_j1_q <= 1'b1;
        pointer_j1_q <= pointer_j1_q | g_lane[G].event_at_pointer;
      end
    end

    assign slot_state[h] = state_q;
    assign head_state[h] = state_q;
    assign head_pointer[h] = pointer_q;
    assign head_adjust[h] = adjust_q;
    assign head_holdoff[h] = holdoff_q;
    assign head_candidate[h] = ~candidate_inv_q;
    assign head_jump[h] = jump_q;
    assign head_window_j1[h] = window_j1_q;
    assign head_pointer_j1[h] = pointer_j1_q;
    assign head_miss[h] = miss_q;
  end

  // Report an overfill of a head that reads
  // A transmit or core reset leaves the fill meaningless until the head re-centres, so none is
  // reported until the cycle after gb_ready rises, when every head is already waiting. A head in
  // FILL is left out, because after a transmit reset in mid-column its read pointer can step once
  // past the write pointer at the end of the re-centring column.
  logic [47:0] over_reading;

  for (genvar h = 0; h < 48; h++) begin : g_overfill
    assign over_reading[h] = fill_over[h] & (head_state[h] == ACQ || head_state[h] == LOCK);
  end

  assign overfill = |over_reading & gb_ready_q;

  // Decode the pointer events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_j_q <= '0;
    end else begin
      ev_j_q <= j;
    end
  end

  for (genvar h = 0; h < 48; h++) begin : g_event_out
    localparam int G = h % 3;
    localparam int N = h / 3;

    assign ev_inc[h] = g_lane[G].ev_inc_q & ev_j_q == 4'(N);
    assign ev_dec[h] = g_lane[G].ev_dec_q & ev_j_q == 4'(N);
    assign ev_ndf[h] = g_lane[G].ev_ndf_q & ev_j_q == 4'(N);
  end

endmodule
