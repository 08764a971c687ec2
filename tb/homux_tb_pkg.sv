// HOMUX testbench definitions

package homux_tb_pkg;

  localparam int SLOTS = 48;
  localparam int SPE_BYTES = 783;
  localparam int ROW_BYTES = 4320;
  localparam int FRAME_BYTES = 38880;
  localparam int FRAME_WORDS = 9720;
  localparam int ADD_ROW_WORDS = 1080;
  localparam int MAX_POINTER = 782;

  localparam logic [7:0] A1_BYTE = 8'hF6;
  localparam logic [7:0] A2_BYTE = 8'h28;

  typedef enum logic [2:0] {
    ACTION_NORMAL,
    ACTION_INC,
    ACTION_DEC,
    ACTION_NDF,
    ACTION_AIS,
    ACTION_CONCAT,
    ACTION_INVALID
  } pointer_action_t;

  // Compute an SPE byte
  // The J1 byte of a head carries the SPE number, and every other byte is a hash of where it belongs.
  function automatic logic [7:0] payload_byte(input logic [31:0] salt, input int head, input logic [7:0] spe_number,
                                              input int index, input int slot);
    logic [31:0] mix;
    mix = salt ^ (32'(head) * 32'h9E37_79B1) ^ (32'(spe_number) * 32'h85EB_CA77)
        ^ (32'(index) * 32'hC2B2_AE3D) ^ (32'(slot) * 32'h27D4_EB2F);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A_2D39;
    mix = mix ^ (mix >> 15);
    return mix[7:0];
  endfunction

  // Find the window offset of an SPE position
  function automatic int window_offset(input int row, input int column);
    return ((row + 6) % 9) * 87 + column - 3;
  endfunction

  // Build and count pointer bits
  function automatic logic [15:0] pointer_word(input logic [3:0] flag, input logic [9:0] value);
    return {flag, 2'b00, value};
  endfunction

  function automatic int count_ones(input logic [9:0] value);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      total += int'(value[bit_index]);
    end
    return total;
  endfunction

  function automatic int flag_matches(input logic [3:0] flag, input logic [3:0] pattern);
    return 4 - (int'(flag[0] ^ pattern[0]) + int'(flag[1] ^ pattern[1]) + int'(flag[2] ^ pattern[2])
              + int'(flag[3] ^ pattern[3]));
  endfunction

  // Interpret a pointer against the current one
  function automatic pointer_action_t decode_pointer(input logic [7:0] h1, input logic [7:0] h2,
                                                     input logic pointer_valid, input logic [9:0] pointer);
    logic [9:0] value;
    logic [9:0] changed;
    int inverted_i;
    int inverted_d;
    value = {h1[1:0], h2};
    if (h1 == 8'hFF && h2 == 8'hFF) begin
      return ACTION_AIS;
    end
    if (flag_matches(h1[7:4], 4'b1001) >= 3 && value == 10'h3FF) begin
      return ACTION_CONCAT;
    end
    if (flag_matches(h1[7:4], 4'b1001) >= 3 && value <= 10'(MAX_POINTER)) begin
      return ACTION_NDF;
    end
    if (flag_matches(h1[7:4], 4'b0110) < 3 || !pointer_valid) begin
      return ACTION_INVALID;
    end
    if (value == pointer) begin
      return ACTION_NORMAL;
    end
    changed = value ^ pointer;
    inverted_i = count_ones(changed & 10'h2AA);
    inverted_d = count_ones(changed & 10'h155);
    if (inverted_i >= 3 && inverted_d < 3) begin
      return ACTION_INC;
    end
    if (inverted_d >= 3 && inverted_i < 3) begin
      return ACTION_DEC;
    end
    return ACTION_INVALID;
  endfunction

  // Generate the frame-synchronous scrambler, 1 + x^6 + x^7
  function automatic logic [7:0] scrambler_byte(input int index);
    logic [6:0] state;
    logic [7:0] result;
    state = 7'h7F;
    for (int step = 0; step < (index % 127) * 8; step++) begin
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    return result;
  endfunction

endpackage
