// Line receiver and checker

module line_checker
  import homux_tb_pkg::*;
(
  input logic        line_clk,
  input logic [31:0] line_data,
  input logic        line_fp
);

  // Test controls
  logic        enable = 1'b0;
  logic [31:0] salt = 32'h0;
  int          head_of [SLOTS];
  logic        frame_strict = 1'b0;
  logic        slot_strict [SLOTS];
  logic        ndf_allowed [SLOTS];
  logic        ais_allowed [SLOTS];
  logic        drain_allowed [SLOTS];
  logic        relock_armed [SLOTS];

  // Results read by the tests
  int          error_count = 0;
  int          frame_number = 0;
  int          fp_words = 0;
  int          active_words = 0;
  int          rate_frames = 0;
  realtime     rate_first_time = 0;
  realtime     rate_last_time = 0;
  int          inc_count [SLOTS];
  int          dec_count [SLOTS];
  int          ndf_count [SLOTS];
  int          ais_frames [SLOTS];
  int          last_inc_frame [SLOTS];
  int          last_dec_frame [SLOTS];
  int          last_ais_frame [SLOTS];
  int          good_spes [SLOTS];
  int          mismatch_count [SLOTS];

  localparam int STATE_NONE = 0;
  localparam int STATE_AIS = 1;
  localparam int STATE_LOCK = 2;
  localparam int STATE_MEMBER = 3;

  localparam int KIND_NONE = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_STUFF = 2;

  // Receiver state
  logic [7:0]      scrambler [127];
  logic            in_frame = 1'b0;
  int              word_count = 0;
  realtime         last_fp_time = 0;
  logic            previous_intact = 1'b0;
  logic            restarted = 1'b0;
  logic            broken = 1'b0;
  logic [7:0]      bip1 = 8'h00;
  logic [7:0]      bip1_previous = 8'h00;
  logic [7:0]      bip2 [SLOTS];
  logic [7:0]      bip2_previous [SLOTS];
  logic [7:0]      h1_byte [SLOTS];
  int              state [SLOTS];
  int              pointer [SLOTS];
  pointer_action_t action [SLOTS];
  int              candidate [SLOTS];
  int              candidate_frames [SLOTS];
  int              last_event_frame [SLOTS];
  logic            synced [SLOTS];
  logic            clean [SLOTS];
  logic [7:0]      spe_number [SLOTS];
  int              spe_index [SLOTS];
  logic            member_ci [SLOTS];
  int              column_kind [SLOTS];
  logic [7:0]      column_spe [SLOTS];
  int              column_index [SLOTS];

  initial begin
    for (int index = 0; index < 127; index++) begin
      scrambler[index] = scrambler_byte(index);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_of[slot] = slot;
      slot_strict[slot] = 1'b0;
      ndf_allowed[slot] = 1'b0;
      ais_allowed[slot] = 1'b0;
      drain_allowed[slot] = 1'b0;
      relock_armed[slot] = 1'b0;
      inc_count[slot] = 0;
      dec_count[slot] = 0;
      ndf_count[slot] = 0;
      ais_frames[slot] = 0;
      last_inc_frame[slot] = -1;
      last_dec_frame[slot] = -1;
      last_ais_frame[slot] = -1;
      good_spes[slot] = 0;
      mismatch_count[slot] = 0;
      bip2[slot] = 8'h00;
      bip2_previous[slot] = 8'h00;
      h1_byte[slot] = 8'h00;
      state[slot] = STATE_NONE;
      pointer[slot] = 0;
      action[slot] = ACTION_INVALID;
      candidate[slot] = -1;
      candidate_frames[slot] = 0;
      last_event_frame[slot] = -100;
      synced[slot] = 1'b0;
      clean[slot] = 1'b0;
      spe_number[slot] = 8'h00;
      spe_index[slot] = 0;
      member_ci[slot] = 1'b0;
      column_kind[slot] = KIND_NONE;
      column_spe[slot] = 8'h00;
      column_index[slot] = 0;
    end
  end

  // Report an error
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL %t line frame %0d: %s", $time, frame_number, message);
    end
  endfunction

  // Record a payload mismatch
  // A mismatch is an error only on a slot that the test expects to carry clean traffic.
  function automatic void mismatch(input int slot, input string message);
    mismatch_count[slot]++;
    if (slot_strict[slot]) begin
      fail($sformatf("slot %0d %s", slot, message));
    end
    clean[slot] = 1'b0;
    good_spes[slot] = 0;
    synced[slot] = 1'b0;
  endfunction

  // Switch a draining head to path AIS at its first all-ones byte
  // A store that runs dry re-centres inside the frame, so its data stops at any byte and is followed
  // by path AIS. Any other wrong byte is still a mismatch.
  function automatic logic drain_start(input int slot, input logic [7:0] value);
    int head;
    head = head_of[slot];
    if (!drain_allowed[head] || value != 8'hFF) begin
      return 1'b0;
    end
    state[head] = STATE_AIS;
    synced[head] = 1'b0;
    clean[head] = 1'b0;
    good_spes[head] = 0;
    column_kind[head] = KIND_NONE;
    return 1'b1;
  endfunction

  function automatic void expect_byte(input int slot, input logic [7:0] value, input logic [7:0] expected,
                                      input string what);
    if (value != expected && !drain_start(slot, value)) begin
      mismatch(slot, $sformatf("%s is %02h, expected %02h", what, value, expected));
    end
  endfunction

  // Check the all-ones content of path AIS
  function automatic void ais_byte(input int slot, input logic [7:0] value, input string what);
    if (frame_strict && (slot_strict[slot] || ais_allowed[slot]) && value != 8'hFF) begin
      fail($sformatf("slot %0d %s is %02h", slot, what, value));
    end
  endfunction

  // Tell whether a slot carries checked traffic
  function automatic logic slot_ready(input int slot);
    int head;
    head = head_of[slot];
    if (state[head] != STATE_LOCK || !synced[head] || !clean[head]) begin
      return 1'b0;
    end
    return head == slot || (member_ci[slot] && clean[slot]);
  endfunction

  // Check pointer event spacing
  function automatic void pointer_event(input int slot, input string name);
    if (slot_strict[slot] && frame_number - last_event_frame[slot] < 4) begin
      fail($sformatf("slot %0d %s only %0d frames after the previous adjustment", slot, name,
                     frame_number - last_event_frame[slot]));
    end
    last_event_frame[slot] = frame_number;
  endfunction

  // Interpret H1 and H2 of a head
  task automatic head_pointer(input int slot, input logic [7:0] h2);
    pointer_action_t decoded;
    decoded = decode_pointer(h1_byte[slot], h2, state[slot] == STATE_LOCK, 10'(pointer[slot]));
    action[slot] = decoded;
    case (decoded)
      ACTION_NORMAL: begin
        candidate_frames[slot] = 0;
      end
      ACTION_INC: begin
        if (h1_byte[slot][3:2] != 2'b00 || {h1_byte[slot][1:0], h2} != (10'(pointer[slot]) ^ 10'h2AA)) begin
          mismatch(slot, $sformatf("increment sent as %02h %02h", h1_byte[slot], h2));
        end
        inc_count[slot]++;
        last_inc_frame[slot] = frame_number;
        pointer_event(slot, "increment");
        pointer[slot] = (pointer[slot] + 1) % SPE_BYTES;
      end
      ACTION_DEC: begin
        if (h1_byte[slot][3:2] != 2'b00 || {h1_byte[slot][1:0], h2} != (10'(pointer[slot]) ^ 10'h155)) begin
          mismatch(slot, $sformatf("decrement sent as %02h %02h", h1_byte[slot], h2));
        end
        dec_count[slot]++;
        last_dec_frame[slot] = frame_number;
        pointer_event(slot, "decrement");
        pointer[slot] = (pointer[slot] + MAX_POINTER) % SPE_BYTES;
      end
      ACTION_NDF: begin
        if (slot_strict[slot] && !ndf_allowed[slot]) begin
          fail($sformatf("slot %0d unexpected NDF to %0d from %0d", slot, {h1_byte[slot][1:0], h2}, pointer[slot]));
        end
        ndf_count[slot]++;
        if (state[slot] == STATE_LOCK) begin
          pointer_event(slot, "NDF");
        end else begin
          last_event_frame[slot] = frame_number;
        end
        pointer[slot] = int'({h1_byte[slot][1:0], h2});
        state[slot] = STATE_LOCK;
        synced[slot] = 1'b0;
        good_spes[slot] = 0;

        // Check every byte of a re-locked head and its members from its NDF on
        // The store holds the upstream SPE from then on, so a second NDF or an SPE of the wrong length is an error.
        if (relock_armed[slot]) begin
          relock_armed[slot] = 1'b0;
          for (int other = 0; other < SLOTS; other++) begin
            if (head_of[other] == slot) begin
              slot_strict[other] = 1'b1;
              ndf_allowed[other] = 1'b0;
              ais_allowed[other] = 1'b0;
            end
          end
        end
      end
      ACTION_AIS: begin
        if (slot_strict[slot] && !ais_allowed[slot]) begin
          fail($sformatf("slot %0d unexpected path AIS", slot));
        end
        ais_frames[slot]++;
        last_ais_frame[slot] = frame_number;
        state[slot] = STATE_AIS;
        synced[slot] = 1'b0;
        good_spes[slot] = 0;
        last_event_frame[slot] = -100;
      end
      ACTION_CONCAT: begin
        if (slot_strict[slot]) begin
          fail($sformatf("slot %0d is a head but sends concatenation indication", slot));
        end
        state[slot] = STATE_MEMBER;
        synced[slot] = 1'b0;
        good_spes[slot] = 0;
      end
      default: begin
        // Accept a new pointer seen in three frames running without NDF
        if (flag_matches(h1_byte[slot][7:4], 4'b0110) >= 3 && {h1_byte[slot][1:0], h2} <= 10'(MAX_POINTER)) begin
          if (candidate[slot] == int'({h1_byte[slot][1:0], h2})) begin
            candidate_frames[slot]++;
          end else begin
            candidate[slot] = int'({h1_byte[slot][1:0], h2});
            candidate_frames[slot] = 1;
          end
          if (candidate_frames[slot] >= 3) begin
            pointer[slot] = candidate[slot];
            state[slot] = STATE_LOCK;
            candidate_frames[slot] = 0;
          end
        end
        if (slot_strict[slot]) begin
          fail($sformatf("slot %0d pointer bytes %02h %02h against pointer %0d", slot, h1_byte[slot], h2, pointer[slot]));
        end
        synced[slot] = 1'b0;
        good_spes[slot] = 0;
        action[slot] = ACTION_INVALID;
      end
    endcase
  endtask

  // Check H1 and H2 of a member
  task automatic member_pointer(input int slot, input logic [7:0] h2);
    int head;
    head = head_of[slot];
    member_ci[slot] = h1_byte[slot] == 8'h93 && h2 == 8'hFF;
    if (h1_byte[slot] == 8'hFF && h2 == 8'hFF) begin
      if (slot_strict[slot] && state[head] != STATE_AIS) begin
        fail($sformatf("member %0d sends path AIS while head %0d does not", slot, head));
      end
      good_spes[slot] = 0;
    end else if (!member_ci[slot]) begin
      if (slot_strict[slot]) begin
        fail($sformatf("member %0d sends %02h %02h instead of concatenation indication", slot, h1_byte[slot], h2));
      end
      good_spes[slot] = 0;
    end else if (slot_strict[slot] && state[head] == STATE_AIS) begin
      fail($sformatf("member %0d sends concatenation indication while head %0d sends path AIS", slot, head));
    end
  endtask

  // Check a data byte of a locked head
  task automatic head_data(input int slot, input logic [7:0] value, input logic j1_position);
    if (j1_position && synced[slot] && value != spe_number[slot] + 8'd1 && drain_start(slot, value)) begin
      return;
    end
    if (j1_position) begin
      if (synced[slot]) begin
        if (spe_index[slot] != SPE_BYTES) begin
          mismatch(slot, $sformatf("SPE of %0d bytes before J1", spe_index[slot]));
        end else if (value != spe_number[slot] + 8'd1) begin
          mismatch(slot, $sformatf("SPE number %0d after %0d", value, spe_number[slot]));
        end else if (clean[slot]) begin
          good_spes[slot]++;
        end
      end
      spe_number[slot] = value;
      spe_index[slot] = 1;
      synced[slot] = 1'b1;
      clean[slot] = 1'b1;
      column_kind[slot] = KIND_DATA;
      column_spe[slot] = value;
      column_index[slot] = 0;
    end else if (synced[slot]) begin
      column_kind[slot] = KIND_DATA;
      column_spe[slot] = spe_number[slot];
      column_index[slot] = spe_index[slot];
      if (spe_index[slot] >= SPE_BYTES) begin
        column_kind[slot] = KIND_NONE;
        mismatch(slot, "SPE longer than 783 bytes");
      end else begin
        expect_byte(slot, value, payload_byte(salt, slot, spe_number[slot], spe_index[slot], slot),
                    $sformatf("SPE %0d byte %0d", spe_number[slot], spe_index[slot]));
        spe_index[slot]++;
      end
    end else begin
      column_kind[slot] = KIND_NONE;
    end
  endtask

  // Check a member byte against its head's column
  task automatic member_data(input int slot, input logic [7:0] value);
    int head;
    head = head_of[slot];
    if (state[head] == STATE_AIS) begin
      ais_byte(slot, value, "member path AIS byte");
      return;
    end
    case (column_kind[head])
      KIND_DATA: begin
        if (column_index[head] == 0) begin
          if (clean[slot] && member_ci[slot]) begin
            good_spes[slot]++;
          end
          clean[slot] = 1'b1;
        end
        expect_byte(slot, value, payload_byte(salt, head, column_spe[head], column_index[head], slot),
                    $sformatf("column of head %0d SPE %0d byte %0d", head, column_spe[head], column_index[head]));
      end
      KIND_STUFF: begin
        expect_byte(slot, value, 8'h00, "stuff byte");
      end
      default: begin
      end
    endcase
  endtask

  // Check one byte at its frame position
  task automatic receive_byte(input int position, input logic [7:0] raw);
    int         row;
    int         column;
    int         slot;
    int         head;
    logic [7:0] value;
    row = position / ROW_BYTES;
    column = (position % ROW_BYTES) / SLOTS;
    slot = position % SLOTS;
    head = head_of[slot];
    value = (row == 0 && column < 3) ? raw : raw ^ scrambler[(position - 144) % 127];
    bip1 ^= raw;
    if (row >= 3 || column >= 3) begin
      bip2[slot] ^= value;
    end

    // Check section and line overhead
    if (column < 3 && row != 3) begin
      if (row == 0 && column < 2) begin
        if (value != (column == 0 ? A1_BYTE : A2_BYTE)) begin
          fail($sformatf("slot %0d %s is %02h", slot, column == 0 ? "A1" : "A2", value));
        end
      end else if (restarted && ((row == 1 && column == 0 && slot == 0) || (row == 4 && column == 0))) begin
        if (value != 8'h00) begin
          fail($sformatf("slot %0d %s is %02h in the first frame after a restart", slot, row == 1 ? "B1" : "B2",
                         value));
        end
      end else if (!frame_strict) begin
        return;
      end else if (row == 0) begin
        if (value != 8'(slot + 1)) begin
          fail($sformatf("slot %0d J0/Z0 is %02h", slot, value));
        end
      end else if (row == 1 && column == 0 && slot == 0) begin
        if (previous_intact && value != bip1_previous) begin
          fail($sformatf("B1 is %02h, expected %02h", value, bip1_previous));
        end
      end else if (row == 4 && column == 0) begin
        if (previous_intact && value != bip2_previous[slot]) begin
          fail($sformatf("slot %0d B2 is %02h, expected %02h", slot, value, bip2_previous[slot]));
        end
      end else if (value != 8'h00) begin
        fail($sformatf("slot %0d overhead row %0d column %0d is %02h", slot, row, column, value));
      end
      return;
    end

    // Interpret H1 and H2
    if (row == 3 && column == 0) begin
      h1_byte[slot] = value;
      return;
    end
    if (row == 3 && column == 1) begin
      if (head == slot) begin
        head_pointer(slot, value);
      end else begin
        member_pointer(slot, value);
      end
      return;
    end

    // Check H3
    if (row == 3 && column == 2) begin
      if (head == slot) begin
        column_kind[slot] = KIND_NONE;
        if (state[slot] == STATE_LOCK && action[slot] == ACTION_DEC) begin
          head_data(slot, value, 1'b0);
        end else if (state[slot] == STATE_AIS) begin
          ais_byte(slot, value, "H3 in path AIS");
        end else if (state[slot] == STATE_LOCK && value != 8'h00 && !drain_start(slot, value)) begin
          mismatch(slot, $sformatf("H3 is %02h", value));
        end
      end else if (state[head] == STATE_LOCK && action[head] == ACTION_DEC) begin
        member_data(slot, value);
      end else if (state[head] == STATE_LOCK && value != 8'h00 && !drain_start(slot, value)) begin
        mismatch(slot, $sformatf("member H3 is %02h", value));
      end
      return;
    end

    // Check SPE positions
    if (head == slot) begin
      if (state[slot] == STATE_AIS) begin
        ais_byte(slot, value, "path AIS byte");
      end else if (state[slot] == STATE_LOCK) begin
        if (row == 3 && column == 3 && action[slot] == ACTION_INC) begin
          column_kind[slot] = KIND_STUFF;
          expect_byte(slot, value, 8'h00, "stuff byte");
        end else begin
          head_data(slot, value, window_offset(row, column) == pointer[slot]);
        end
      end else begin
        column_kind[slot] = KIND_NONE;
      end
    end else if (state[head] == STATE_LOCK || state[head] == STATE_AIS) begin
      member_data(slot, value);
    end
  endtask

  // Close a frame at line_fp
  task automatic frame_boundary();
    logic intact;
    intact = in_frame && word_count == FRAME_WORDS;
    if (in_frame && !intact && frame_strict) begin
      fail($sformatf("line_fp after %0d words", word_count));
    end
    if (intact) begin
      bip1_previous = bip1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bip2_previous[slot] = bip2[slot];
      end
      if (rate_frames == 0) begin
        rate_first_time = last_fp_time;
      end
      rate_frames++;
      rate_last_time = $realtime;
    end else begin
      rate_frames = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        synced[slot] = 1'b0;
        good_spes[slot] = 0;
      end
    end
    previous_intact = intact;
    restarted = broken || (in_frame && !intact);
    broken = 1'b0;
    bip1 = 8'h00;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bip2[slot] = 8'h00;
    end
    last_fp_time = $realtime;
    in_frame = 1'b1;
    word_count = 0;
    frame_number++;
  endtask

  // Sample each word on the falling edge of line_clk
  always @(negedge line_clk) begin
    if (enable) begin
      if (line_fp || line_data != 32'h0) begin
        active_words++;
      end
      // End the frame at an idle word, which only a reset can cause
      if (in_frame && !line_fp && line_data == 32'h0) begin
        if (frame_strict) begin
          fail($sformatf("idle word %0d words into a frame", word_count));
        end
        in_frame = 1'b0;
        broken = 1'b1;
      end
      if (line_fp) begin
        fp_words++;
        frame_boundary();
        if (line_data != {4{A1_BYTE}}) begin
          fail($sformatf("line_fp word is %08h, the frame does not start in byte 0", line_data));
        end
      end
      if (in_frame) begin
        if (word_count < FRAME_WORDS) begin
          for (int lane = 0; lane < 4; lane++) begin
            receive_byte(4 * word_count + lane, line_data[8 * lane +: 8]);
          end
        end else if (word_count == FRAME_WORDS && frame_strict) begin
          fail("no line_fp after a full frame");
        end
        word_count++;
      end
    end
  end

endmodule
