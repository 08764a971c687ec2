// Add bus source

module add_source
  import homux_tb_pkg::*;
(
  input  logic        clk,
  output logic [31:0] add_data,
  output logic [3:0]  add_j1,
  output logic        add_fp,
  output logic        add_par
);

  // Test controls
  logic        enable = 1'b0;
  logic [31:0] salt = 32'h0;
  int          structure_head [SLOTS];
  int          start_pointer [SLOTS];
  logic        justify_enable = 1'b1;
  int          justify_period [SLOTS];
  int          justify_direction [SLOTS];
  int          justify_countdown [SLOTS];
  logic        ais_request [SLOTS];
  logic        jump_request [SLOTS];
  int          jump_value [SLOTS];
  int          parity_error_budget = 0;
  int          parity_error_gap = 0;
  logic        parity_flood = 1'b0;
  int          false_j1_slot = -1;
  logic        false_j1_parity_good = 1'b1;
  int          lost_j1_slot = -1;
  logic        start_silent [SLOTS];
  int          start_frame [SLOTS];
  logic        silent_jump [SLOTS];
  logic        drop_j1 [SLOTS];

  // Statistics read by the tests
  int          frame_count = 0;
  int          parity_errors_sent = 0;
  int          slot_parity_errors [SLOTS];
  int          justifications_sent = 0;
  int          slot_justifications [SLOTS];
  int          jumps_sent = 0;
  int          stored_since_ndf [SLOTS];

  // Frame state
  int              word_index = 0;
  int              head_of [SLOTS];
  logic            is_head [SLOTS];
  pointer_action_t action [SLOTS];
  int              pointer [SLOTS];
  int              next_pointer [SLOTS];
  logic            restart_spe [SLOTS];
  logic [7:0]      spe_number [SLOTS];
  int              spe_index [SLOTS];
  int              holdoff [SLOTS];
  logic            in_ais [SLOTS];
  logic            started [SLOTS];
  logic            counting_stored [SLOTS];
  int              column_kind [SLOTS];
  logic [7:0]      column_spe [SLOTS];
  int              column_index [SLOTS];
  int              gap_count = 0;
  int              false_j1_column = 0;
  int              false_j1_pending = -1;
  logic            false_j1_pending_good = 1'b1;

  localparam int KIND_NONE = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_STUFF = 2;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      structure_head[slot] = slot;
      start_pointer[slot] = int'($urandom_range(640, 540));
      justify_period[slot] = int'($urandom_range(16, 6));
      justify_direction[slot] = ($urandom_range(1, 0) == 0) ? 1 : -1;
      justify_countdown[slot] = int'($urandom_range(12, 4));
      ais_request[slot] = 1'b0;
      jump_request[slot] = 1'b0;
      jump_value[slot] = 0;
      start_silent[slot] = 1'b0;
      start_frame[slot] = 0;
      silent_jump[slot] = 1'b0;
      drop_j1[slot] = 1'b0;
      slot_parity_errors[slot] = 0;
      slot_justifications[slot] = 0;
      stored_since_ndf[slot] = 0;
      counting_stored[slot] = 1'b0;
      head_of[slot] = slot;
      is_head[slot] = 1'b0;
      action[slot] = ACTION_NORMAL;
      pointer[slot] = 0;
      next_pointer[slot] = 0;
      restart_spe[slot] = 1'b0;
      spe_number[slot] = 8'h00;
      spe_index[slot] = 0;
      holdoff[slot] = 0;
      in_ais[slot] = 1'b0;
      started[slot] = 1'b0;
      column_kind[slot] = KIND_NONE;
      column_spe[slot] = 8'h00;
      column_index[slot] = 0;
    end
    add_data = '0;
    add_j1 = '0;
    add_fp = 1'b0;
    add_par = 1'b1;
  end

  // Plan each head's frame
  task automatic plan_frame();
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_of[slot] = structure_head[slot];
      is_head[slot] = structure_head[slot] == slot;
      if (!is_head[slot]) begin
        started[slot] = 1'b0;
        continue;
      end

      // Send path AIS until the head's start frame
      if (!started[slot] && frame_count < start_frame[slot]) begin
        action[slot] = ACTION_AIS;
        continue;
      end

      // Start a new path with NDF, or silently so that the pointer is taken after three frames
      if (!started[slot]) begin
        started[slot] = 1'b1;
        pointer[slot] = start_pointer[slot];
        spe_index[slot] = (522 - start_pointer[slot] + SPE_BYTES) % SPE_BYTES;
        spe_number[slot] = 8'($urandom_range(255, 0));
        action[slot] = start_silent[slot] ? ACTION_NORMAL : ACTION_NDF;
        next_pointer[slot] = start_pointer[slot];
        restart_spe[slot] = 1'b0;
        holdoff[slot] = 3;
        continue;
      end

      restart_spe[slot] = 1'b0;
      next_pointer[slot] = pointer[slot];
      if (ais_request[slot]) begin
        action[slot] = ACTION_AIS;
        in_ais[slot] = 1'b1;
      end else if (in_ais[slot] || jump_request[slot]) begin
        action[slot] = ACTION_NDF;
        next_pointer[slot] = jump_request[slot] ? jump_value[slot] : int'($urandom_range(640, 540));
        restart_spe[slot] = 1'b1;
        jump_request[slot] = 1'b0;
        in_ais[slot] = 1'b0;
        holdoff[slot] = 3;
        jumps_sent++;
      end else if (justify_enable && holdoff[slot] == 0 && justify_direction[slot] != 0
                   && justify_countdown[slot] <= 0) begin
        action[slot] = justify_direction[slot] > 0 ? ACTION_INC : ACTION_DEC;
        next_pointer[slot] = justify_direction[slot] > 0 ? (pointer[slot] + 1) % SPE_BYTES
                                                         : (pointer[slot] + MAX_POINTER) % SPE_BYTES;
        justify_countdown[slot] = justify_period[slot];
        holdoff[slot] = 3;
        justifications_sent++;
        slot_justifications[slot]++;
      end else begin
        action[slot] = ACTION_NORMAL;
        if (holdoff[slot] > 0) begin
          holdoff[slot]--;
        end
      end
      justify_countdown[slot]--;
    end
  endtask

  // Emit the next SPE byte of a head
  function automatic logic [8:0] head_data(input int slot);
    logic [7:0] value;
    logic       marker;
    marker = spe_index[slot] == 0;
    value = marker ? spe_number[slot] : payload_byte(salt, slot, spe_number[slot], spe_index[slot], slot);
    column_kind[slot] = KIND_DATA;
    column_spe[slot] = spe_number[slot];
    column_index[slot] = spe_index[slot];
    spe_index[slot]++;
    if (spe_index[slot] == SPE_BYTES) begin
      spe_index[slot] = 0;
      spe_number[slot]++;
    end
    if (marker && lost_j1_slot == slot) begin
      marker = 1'b0;
      lost_j1_slot = -1;
    end
    if (drop_j1[slot]) begin
      marker = 1'b0;
    end
    return {marker, value};
  endfunction

  // Copy a member byte from its head's column
  function automatic logic [8:0] member_data(input int slot, input int head);
    if (column_kind[head] == KIND_DATA) begin
      return {1'b0, payload_byte(salt, head, column_spe[head], column_index[head], slot)};
    end
    return 9'h000;
  endfunction

  // Tell whether a byte is written into its elastic store
  function automatic logic stored(input int row, input int column, input int slot);
    pointer_action_t head_action;
    head_action = action[head_of[slot]];
    if (row == 3 && column == 2) begin
      return head_action == ACTION_DEC;
    end
    if (row == 3 && column == 3) begin
      return head_action != ACTION_INC;
    end
    return column >= 3;
  endfunction

  // Count a head's stored bytes from the H2 of its last NDF, where the add side takes the pointer
  // Path AIS stops the count early, because the add side's pointer lapses during it.
  function automatic void count_stored(input int row, input int column, input int slot);
    if (!is_head[slot]) begin
      return;
    end
    if (row == 3 && column == 1) begin
      if (action[slot] == ACTION_NDF && !silent_jump[slot]) begin
        counting_stored[slot] = 1'b1;
        stored_since_ndf[slot] = 0;
      end else if (action[slot] == ACTION_AIS) begin
        counting_stored[slot] = 1'b0;
      end
    end else if (counting_stored[slot] && stored(row, column, slot)) begin
      stored_since_ndf[slot]++;
    end
  endfunction

  // Build one byte and its J1 marker
  function automatic logic [8:0] slot_byte(input int row, input int column, input int slot);
    int              head;
    pointer_action_t head_action;
    logic [15:0]     pointer_bytes;
    head = head_of[slot];
    head_action = action[head];

    // Fill section and line overhead
    if (column < 3 && row != 3) begin
      if (row == 0) begin
        case (column)
          0: return {1'b0, A1_BYTE};
          1: return {1'b0, A2_BYTE};
          default: return {1'b0, 8'(slot + 1)};
        endcase
      end
      return {1'b0, 8'(slot * 7 + row * 3 + column)};
    end

    // Send H1 and H2
    if (row == 3 && column < 2) begin
      if (head_action == ACTION_AIS) begin
        pointer_bytes = 16'hFFFF;
      end else if (head != slot) begin
        pointer_bytes = 16'h93FF;
      end else begin
        case (head_action)
          ACTION_INC: pointer_bytes = pointer_word(4'b0110, 10'(pointer[slot]) ^ 10'h2AA);
          ACTION_DEC: pointer_bytes = pointer_word(4'b0110, 10'(pointer[slot]) ^ 10'h155);
          ACTION_NDF: pointer_bytes = pointer_word(silent_jump[slot] ? 4'b0110 : 4'b1001, 10'(next_pointer[slot]));
          default: pointer_bytes = pointer_word(4'b0110, 10'(pointer[slot]));
        endcase
      end
      return {1'b0, column == 0 ? pointer_bytes[15:8] : pointer_bytes[7:0]};
    end

    // Send path AIS
    if (head_action == ACTION_AIS) begin
      return 9'h0FF;
    end

    // Send H3, data only on a decrement
    if (row == 3 && column == 2) begin
      if (head_action != ACTION_DEC) begin
        if (head == slot) begin
          column_kind[slot] = KIND_NONE;
        end
        return 9'h000;
      end
      return head == slot ? head_data(slot) : member_data(slot, head);
    end

    // Start the window, stuff on an increment
    if (row == 3 && column == 3) begin
      if (head == slot) begin
        pointer[slot] = next_pointer[slot];
        if (restart_spe[slot]) begin
          spe_index[slot] = (SPE_BYTES - next_pointer[slot]) % SPE_BYTES;
          spe_number[slot]++;
        end
      end
      if (head_action == ACTION_INC) begin
        if (head == slot) begin
          column_kind[slot] = KIND_STUFF;
        end
        return 9'h000;
      end
    end

    return head == slot ? head_data(slot) : member_data(slot, head);
  endfunction

  // Drive one word per add cycle on the falling edge
  always @(negedge clk) begin
    int         row;
    int         column;
    int         word;
    logic [8:0] lane_byte;
    logic [31:0] data;
    logic [3:0] markers;
    logic       corrupt;
    logic       eligible;

    if (!enable) begin
      add_data <= '0;
      add_j1 <= '0;
      add_fp <= 1'b0;
      add_par <= 1'b1;
    end else begin
      if (word_index == 0) begin
        plan_frame();
        if (false_j1_slot >= 0) begin
          false_j1_pending = false_j1_slot;
          false_j1_pending_good = false_j1_parity_good;
          false_j1_column = window_offset(5, 40) == next_pointer[false_j1_slot] ? 41 : 40;
          false_j1_slot = -1;
        end
      end

      row = word_index / ADD_ROW_WORDS;
      column = (word_index % ADD_ROW_WORDS) / 12;
      word = word_index % 12;
      for (int lane = 0; lane < 4; lane++) begin
        lane_byte = slot_byte(row, column, 4 * word + lane);
        data[8 * lane +: 8] = lane_byte[7:0];
        markers[lane] = lane_byte[8];
        count_stored(row, column, 4 * word + lane);
      end

      // Inject a false J1 marker away from the true one
      corrupt = 1'b0;
      if (false_j1_pending >= 0 && row == 5 && column == false_j1_column && word == false_j1_pending / 4) begin
        markers[false_j1_pending % 4] = 1'b1;
        corrupt = !false_j1_pending_good;
        false_j1_pending = -1;
      end

      // Inject parity errors
      eligible = column >= 4 && row != 3;
      if (parity_flood) begin
        corrupt = 1'b1;
      end else if (parity_error_budget > 0 && eligible) begin
        if (gap_count >= parity_error_gap) begin
          corrupt = 1'b1;
          parity_error_budget--;
          gap_count = 0;
        end else begin
          gap_count++;
        end
      end
      // Count the errors that each store will report when the byte is read
      if (corrupt) begin
        parity_errors_sent++;
        for (int lane = 0; lane < 4; lane++) begin
          if (stored(row, column, 4 * word + lane)) begin
            slot_parity_errors[4 * word + lane]++;
          end
        end
      end

      add_data <= data;
      add_j1 <= markers;
      add_fp <= word_index == 0;
      add_par <= ~^{data, markers} ^ corrupt;

      word_index++;
      if (word_index == FRAME_WORDS) begin
        word_index = 0;
        frame_count++;
      end
    end
  end

endmodule
