// Add bus pointer interpreter

module add_pointer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_valid,
  input  logic [3:0]  a_row,
  input  logic [6:0]  a_col,
  input  logic [3:0]  a_m,
  input  logic [31:0] a_data,
  output logic [47:0] just_inc,
  output logic [47:0] just_dec,
  output logic [47:0] pointer_valid,
  input  logic        scan_en
);

  localparam logic [1:0] H1_OTHER = 2'd0;
  localparam logic [1:0] H1_NORMAL = 2'd1;
  localparam logic [1:0] H1_NEW_DATA = 2'd2;
  localparam logic [1:0] H1_ALL_ONES = 2'd3;
  localparam logic [9:0] LAST_OFFSET = 10'd782;
  localparam logic [9:0] CONCATENATION = 10'h3FF;

  // Match a flag in at least three bits
  function automatic logic flag_matches(input logic [3:0] flag, input logic [3:0] pattern);
    logic [3:0] mismatch;
    mismatch = flag ^ pattern;
    return (mismatch & (mismatch - 4'd1)) == 4'd0;
  endfunction

  // Vote three of five
  function automatic logic majority(input logic [4:0] bits);
    logic [2:0] count;
    count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
    return count >= 3'd3;
  endfunction

  // Classify an H1 byte
  function automatic logic [1:0] h1_kind(input logic [7:0] h1);
    if (h1 == 8'hFF) begin
      return H1_ALL_ONES;
    end else if (flag_matches(h1[7:4], 4'b1001)) begin
      return H1_NEW_DATA;
    end else if (flag_matches(h1[7:4], 4'b0110)) begin
      return H1_NORMAL;
    end else begin
      return H1_OTHER;
    end
  endfunction

  logic              h1_word;
  logic              h2_word;
  logic              h1_clk;
  logic [3:0][3:0]   h1_info;
  logic [11:0][15:0] h1_delay;

  logic [47:0][9:0]  pointer;
  logic [47:0][9:0]  candidate;
  logic [47:0][1:0]  candidate_count;
  logic [47:0][1:0]  ais_count;
  logic [47:0][1:0]  quiet_count;

  logic [3:0][9:0]   next_pointer;
  logic [3:0]        next_valid;
  logic [3:0][9:0]   next_candidate;
  logic [3:0][1:0]   next_count;
  logic [3:0][1:0]   next_ais_count;
  logic [3:0][1:0]   next_quiet_count;
  logic [3:0]        next_inc;
  logic [3:0]        next_dec;

  // Find the pointer words
  assign h1_word = a_valid && a_row == 4'd3 && a_col == 7'd0;
  assign h2_word = a_valid && a_row == 4'd3 && a_col == 7'd1;

  // Classify each lane's H1 byte and keep its pointer bits
  for (genvar lane = 0; lane < 4; lane++) begin : g_h1
    assign h1_info[lane] = {a_data[8*lane+1 -: 2], h1_kind(a_data[8*lane+7 -: 8])};
  end

  // Delay H1 by one column of twelve words to meet H2 of the same slot. The line
  // shifts only in H1 and H2 words, and there are exactly twelve shifts between the two.
  clock_gate u_h1_gate (
    .clk    (clk),
    .enable (h1_word || h2_word),
    .scan_en(scan_en),
    .gclk   (h1_clk)
  );

  always_ff @(posedge h1_clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_delay <= '0;
    end else begin
      h1_delay <= {h1_delay[10:0], h1_info};
    end
  end

  // Decode the four slots of an H2 word
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [1:0] LANE = lane;

    logic [5:0] slot;
    logic [1:0] kind;
    logic [9:0] value;
    logic [9:0] old_pointer;
    logic       old_valid;
    logic [9:0] old_candidate;
    logic [1:0] old_count;
    logic [1:0] old_ais_count;
    logic [1:0] old_quiet_count;
    logic [9:0] inverted;
    logic       all_ones;
    logic       lapse;
    logic       concatenated;
    logic       in_range;
    logic       differs;
    logic       i_inverted;
    logic       d_inverted;
    logic       quiet;
    logic       justify;
    logic       increment;
    logic       decrement;
    logic       new_data;
    logic       offered;
    logic       repeated;
    logic       accepted;
    logic [9:0] pointer_up;
    logic [9:0] pointer_down;
    logic [9:0] pointer_next;
    logic [1:0] count_next;
    logic [1:0] ais_count_next;
    logic [1:0] quiet_count_next;

    assign slot = {a_m, LANE};
    assign kind = h1_delay[11][4*lane+1 -: 2];
    assign value = {h1_delay[11][4*lane+3 -: 2], a_data[8*lane+7 -: 8]};

    assign old_pointer = pointer[slot];
    assign old_valid = pointer_valid[slot];
    assign old_candidate = candidate[slot];
    assign old_count = candidate_count[slot];
    assign old_ais_count = ais_count[slot];
    assign old_quiet_count = quiet_count[slot];

    assign all_ones = kind == H1_ALL_ONES && value[7:0] == 8'hFF;
    assign concatenated = kind == H1_NEW_DATA && value == CONCATENATION;
    assign in_range = value <= LAST_OFFSET;
    assign inverted = value ^ old_pointer;
    assign differs = inverted != 10'd0;

    // Vote on inverted I and D bits
    assign i_inverted = majority({inverted[9], inverted[7], inverted[5], inverted[3], inverted[1]});
    assign d_inverted = majority({inverted[8], inverted[6], inverted[4], inverted[2], inverted[0]});

    // Justify only after three frames without an adjustment or NDF, as an upstream never adjusts sooner. A new
    // value sent without NDF that keeps reading as a justification then becomes a candidate like any other.
    assign quiet = old_quiet_count == 2'd3;
    assign justify = kind == H1_NORMAL && old_valid && quiet;
    assign increment = justify && i_inverted && !d_inverted;
    assign decrement = justify && d_inverted && !i_inverted;

    assign new_data = kind == H1_NEW_DATA && in_range;

    // Accept a new value after three frames running
    assign offered = kind == H1_NORMAL && in_range && !(old_valid && !differs) && !increment && !decrement;
    assign repeated = offered && old_count != 2'd0 && value == old_candidate;
    assign accepted = repeated && old_count == 2'd2;

    // Let the pointer lapse in the third frame of path AIS
    assign lapse = all_ones && old_ais_count == 2'd2;

    assign pointer_up = old_pointer == LAST_OFFSET ? 10'd0 : old_pointer + 10'd1;
    assign pointer_down = old_pointer == 10'd0 ? LAST_OFFSET : old_pointer - 10'd1;

    // Select the next pointer
    always_comb begin
      if (new_data || accepted) begin
        pointer_next = value;
      end else if (increment) begin
        pointer_next = pointer_up;
      end else if (decrement) begin
        pointer_next = pointer_down;
      end else begin
        pointer_next = old_pointer;
      end
    end

    // Count repeats of the candidate. AIS and concatenation frames leave a run intact.
    always_comb begin
      if (all_ones || concatenated) begin
        count_next = old_count;
      end else if (accepted || !offered) begin
        count_next = 2'd0;
      end else if (repeated) begin
        count_next = old_count + 2'd1;
      end else begin
        count_next = 2'd1;
      end
    end

    // Count frames of path AIS, up to the lapse
    always_comb begin
      if (!all_ones) begin
        ais_count_next = 2'd0;
      end else if (lapse) begin
        ais_count_next = old_ais_count;
      end else begin
        ais_count_next = old_ais_count + 2'd1;
      end
    end

    // Count frames since the last adjustment or NDF, up to three
    always_comb begin
      if (increment || decrement || new_data) begin
        quiet_count_next = 2'd0;
      end else if (quiet) begin
        quiet_count_next = old_quiet_count;
      end else begin
        quiet_count_next = old_quiet_count + 2'd1;
      end
    end

    assign next_pointer[lane] = pointer_next;
    assign next_count[lane] = count_next;
    assign next_valid[lane] = (old_valid && !lapse) || new_data || accepted;
    assign next_candidate[lane] = offered ? value : old_candidate;
    assign next_ais_count[lane] = ais_count_next;
    assign next_quiet_count[lane] = quiet_count_next;
    assign next_inc[lane] = increment;
    assign next_dec[lane] = decrement;
  end

  // Load each slot at its own H2 word
  for (genvar s = 0; s < 48; s++) begin : g_slot
    localparam logic [3:0] WORD = 4'(s / 4);

    logic       slot_clk;
    logic [9:0] slot_pointer;
    logic       slot_valid;
    logic [9:0] slot_candidate;
    logic [1:0] slot_count;
    logic [1:0] slot_ais_count;
    logic [1:0] slot_quiet_count;
    logic       slot_inc;
    logic       slot_dec;

    clock_gate u_gate (
      .clk    (clk),
      .enable (h2_word && a_m == WORD),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_pointer <= '0;
        slot_valid <= 1'b0;
        slot_candidate <= '0;
        slot_count <= '0;
        slot_ais_count <= '0;
        slot_quiet_count <= '0;
        slot_inc <= 1'b0;
        slot_dec <= 1'b0;
      end else begin
        slot_pointer <= next_pointer[s%4];
        slot_valid <= next_valid[s%4];
        slot_candidate <= next_candidate[s%4];
        slot_count <= next_count[s%4];
        slot_ais_count <= next_ais_count[s%4];
        slot_quiet_count <= next_quiet_count[s%4];
        slot_inc <= next_inc[s%4];
        slot_dec <= next_dec[s%4];
      end
    end

    assign pointer[s] = slot_pointer;
    assign pointer_valid[s] = slot_valid;
    assign candidate[s] = slot_candidate;
    assign candidate_count[s] = slot_count;
    assign ais_count[s] = slot_ais_count;
    assign quiet_count[s] = slot_quiet_count;
    assign just_inc[s] = slot_inc;
    assign just_dec[s] = slot_dec;
  end

endmodule
