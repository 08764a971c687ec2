// SPI slave and register map
module spi_regs #(
  parameter int COUNTER_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     spi_sclk,
  input  logic                     spi_cs_n,
  input  logic                     spi_mosi,
  output logic                     spi_miso,
  output logic                     add_reset,
  output logic                     core_reset,
  output logic                     tx_reset,
  output logic                     bist_start,
  output logic [6:0]               fill_low,
  output logic [6:0]               fill_high,
  input  logic                     add_in_reset,
  input  logic                     core_in_reset,
  input  logic                     tx_in_reset,
  input  logic                     add_framed,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     bist_pass,
  input  logic [11:0]              bist_fail,
  input  logic [47:0][1:0]         slot_state,
  input  logic                     overfill,
  input  logic [COUNTER_WIDTH-1:0] add_par_count_gray,
  output logic [47:0]              map_member,
  output logic [47:0][5:0]         map_head,
  output logic                     map_req,
  input  logic                     map_ack,
  input  logic                     frame_start,
  input  logic                     gb_ready,
  output logic [47:0]              recentre_req,
  output logic                     recentre_hold,
  output logic                     cnt_rd_stb,
  output logic [7:0]               cnt_rd_sel,
  output logic [1:0]               cnt_rd_byte,
  input  logic [7:0]               cnt_rd_data,
  input  logic                     scan_en
);

  localparam int SLOTS = 48;

  localparam logic [14:0] ADDR_ID         = 15'h0000;
  localparam logic [14:0] ADDR_VERSION    = 15'h0001;
  localparam logic [14:0] ADDR_CONTROL    = 15'h0002;
  localparam logic [14:0] ADDR_STATUS     = 15'h0003;
  localparam logic [14:0] ADDR_BIST_LO    = 15'h0004;
  localparam logic [14:0] ADDR_BIST_HI    = 15'h0005;
  localparam logic [14:0] ADDR_FILL_LOW   = 15'h0006;
  localparam logic [14:0] ADDR_FILL_HIGH  = 15'h0007;
  localparam logic [14:0] ADDR_PARITY_B0  = 15'h0008;
  localparam logic [14:0] ADDR_PARITY_B1  = 15'h0009;
  localparam logic [14:0] ADDR_PARITY_B2  = 15'h000A;
  localparam logic [14:0] ADDR_ALARM      = 15'h000B;

  localparam logic [7:0] CHIP_ID      = 8'h48;
  localparam logic [7:0] CHIP_VERSION = 8'h02;

  // SPI input synchronizers

  logic [2:0] spi_sync;
  logic       sclk_s;
  logic       cs_n_s;
  logic       mosi_s;
  logic       sclk_prev_q;
  logic       sclk_rise;
  logic       sclk_fall;

  sync_cell #(
    .WIDTH       (3),
    .RESET_VALUE (3'b010)
  ) u_sync_spi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     (spi_sync)
  );

  assign sclk_s = spi_sync[2];
  assign cs_n_s = spi_sync[1];
  assign mosi_s = spi_sync[0];

  // Detect SCLK edges in the core clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_prev_q <= 1'b0;
    end else begin
      sclk_prev_q <= sclk_s;
    end
  end

  assign sclk_rise = sclk_s && !sclk_prev_q && !cs_n_s;
  assign sclk_fall = !sclk_s && sclk_prev_q && !cs_n_s;

  // Receive bytes and track the address

  logic [2:0]  bit_count_q;
  logic [1:0]  byte_index_q;
  logic [6:0]  shift_q;
  logic        read_mode_q;
  logic [14:0] addr_q;
  logic [7:0]  rx_byte;
  logic        byte_done;
  logic        write_stb;
  logic        fetch_start;

  assign rx_byte     = {shift_q, mosi_s};
  assign byte_done   = sclk_rise && (bit_count_q == 3'd7);
  assign write_stb   = byte_done && (byte_index_q == 2'd2) && !read_mode_q;
  assign fetch_start = byte_done && (byte_index_q != 2'd0) && read_mode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q  <= 3'd0;
      byte_index_q <= 2'd0;
      shift_q      <= 7'd0;
      read_mode_q  <= 1'b0;
      addr_q       <= 15'd0;
    end else if (cs_n_s) begin
      bit_count_q  <= 3'd0;
      byte_index_q <= 2'd0;
    end else if (sclk_rise) begin
      bit_count_q <= bit_count_q + 3'd1;
      shift_q     <= rx_byte[6:0];
      if (bit_count_q == 3'd7) begin
        case (byte_index_q)
          2'd0: begin
            read_mode_q  <= rx_byte[7];
            addr_q[14:8] <= rx_byte[6:0];
            byte_index_q <= 2'd1;
          end
          2'd1: begin
            addr_q[7:0]  <= rx_byte;
            byte_index_q <= 2'd2;
          end
          default: begin
            addr_q <= addr_q + 15'd1;
          end
        endcase
      end
    end
  end

  // Control and threshold registers

  logic [2:0] control_q;
  logic       bist_start_q;
  logic [6:0] fill_low_q;
  logic [6:0] fill_high_q;
  logic       commit_write;

  assign commit_write = write_stb && (addr_q == ADDR_CONTROL) && rx_byte[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q    <= 3'd0;
      bist_start_q <= 1'b0;
      fill_low_q   <= 7'd56;
      fill_high_q  <= 7'd72;
    end else begin
      bist_start_q <= write_stb && (addr_q == ADDR_CONTROL) && rx_byte[3];
      if (write_stb && (addr_q == ADDR_CONTROL)) begin
        control_q <= rx_byte[2:0];
      end
      if (write_stb && (addr_q == ADDR_FILL_LOW)) begin
        fill_low_q <= rx_byte[6:0];
      end
      if (write_stb && (addr_q == ADDR_FILL_HIGH)) begin
        fill_high_q <= rx_byte[6:0];
      end
    end
  end

  assign add_reset  = control_q[0];
  assign core_reset = control_q[1];
  assign tx_reset   = control_q[2];
  assign bist_start = bist_start_q;
  assign fill_low   = fill_low_q;
  assign fill_high  = fill_high_q;

  // Status synchronizers

  logic                     map_ack_s;
  logic [COUNTER_WIDTH-1:0] par_gray_s;
  logic [COUNTER_WIDTH-1:0] par_count;

  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_map_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (map_ack),
    .q     (map_ack_s)
  );

  sync_cell #(
    .WIDTH       (COUNTER_WIDTH),
    .RESET_VALUE ('0)
  ) u_sync_par_count (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (add_par_count_gray),
    .q     (par_gray_s)
  );

  // Convert the parity count from Gray code
  for (genvar bit_index = 0; bit_index < COUNTER_WIDTH; bit_index++) begin : g_gray
    assign par_count[bit_index] = ^par_gray_s[COUNTER_WIDTH-1:bit_index];
  end

  // Staged map
  // Every map gate is also open during reset, so that the reset reaches these
  // flops in simulation when rst_n starts low without a falling edge.

  logic                  map_pending;
  logic [SLOTS-1:0]      staged_member;
  logic [SLOTS-1:0][5:0] staged_head;
  logic [SLOTS-1:0]      staged_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_staged
    clock_gate u_gate (
      .clk     (clk),
      .enable  ((write_stb && !map_pending && (addr_q == 15'(64 + slot))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (staged_clk[slot])
    );

    logic       member_q;
    logic [5:0] head_q;

    always_ff @(posedge staged_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        member_q <= 1'b0;
        head_q   <= 6'd0;
      end else begin
        member_q <= rx_byte[7];
        head_q   <= rx_byte[5:0];
      end
    end

    assign staged_member[slot] = member_q;
    assign staged_head[slot]   = head_q;
  end

  // Map commit and transfer to the add domain

  typedef enum logic [1:0] {
    MAP_IDLE,
    MAP_WALK,
    MAP_SEND,
    MAP_RELEASE
  } map_state_t;

  map_state_t            map_state_q;
  logic                  commit_wait_q;
  logic                  map_dirty_q;
  logic                  resend_q;
  logic                  hold_q;
  logic                  req_q;
  logic [5:0]            walk_index_q;
  logic [SLOTS-1:0]      recentre_q;
  logic                  send_all;

  logic                  step_valid_q;
  logic [5:0]            step_slot_q;
  logic                  step_member_q;
  logic [5:0]            step_head_q;
  logic                  old_member_q;
  logic [5:0]            old_head_q;
  logic                  head_is_member;
  logic                  new_member;
  logic [5:0]            new_head;
  logic                  entry_changed;

  logic                  result_valid_q;
  logic [5:0]            result_slot_q;
  logic                  result_member_q;
  logic [5:0]            result_head_q;
  logic [5:0]            result_old_head_q;
  logic                  result_changed_q;
  logic [SLOTS-1:0]      step_marks;

  logic [SLOTS-1:0]      active_member;
  logic [SLOTS-1:0][5:0] active_head;
  logic [SLOTS-1:0]      active_clk;

  assign map_pending = commit_wait_q || map_dirty_q;
  assign send_all    = (map_state_q == MAP_IDLE) && resend_q && !add_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_state_q   <= MAP_IDLE;
      commit_wait_q <= 1'b0;
      map_dirty_q   <= 1'b0;
      resend_q      <= 1'b0;
      req_q         <= 1'b0;
      walk_index_q  <= 6'd0;
    end else begin
      if (commit_write && !map_pending) begin
        commit_wait_q <= 1'b1;
      end

      // Note every add reset, so the map is sent again after it
      if (add_in_reset) begin
        resend_q <= 1'b1;
      end

      case (map_state_q)
        MAP_IDLE: begin
          if (send_all) begin
            map_state_q <= MAP_SEND;
            resend_q    <= 1'b0;
          end else if (commit_wait_q && (frame_start || !gb_ready)) begin
            map_state_q   <= MAP_WALK;
            commit_wait_q <= 1'b0;
            map_dirty_q   <= 1'b1;
            walk_index_q  <= 6'd0;
          end
        end

        // Walk 48 entries through the three-stage compare
        MAP_WALK: begin
          walk_index_q <= walk_index_q + 6'd1;
          if (walk_index_q == 6'(SLOTS + 1)) begin
            map_state_q <= MAP_SEND;
          end
        end

        MAP_SEND: begin
          if (add_in_reset) begin
            map_state_q <= MAP_IDLE;
            req_q       <= 1'b0;
          end else if (map_ack_s) begin
            map_state_q <= MAP_RELEASE;
            req_q       <= 1'b0;
          end else begin
            req_q <= 1'b1;
          end
        end

        MAP_RELEASE: begin
          if (add_in_reset) begin
            map_state_q <= MAP_IDLE;
          end else if (!map_ack_s) begin
            map_state_q <= MAP_IDLE;
            map_dirty_q <= 1'b0;
          end
        end

        default: begin
          map_state_q <= MAP_IDLE;
        end
      endcase
    end
  end

  // Hold re-centring until the add side has the map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= (map_state_q != MAP_IDLE) || resend_q || add_in_reset;
    end
  end

  // Keep an overfill until a write of 1 clears it
  // An add reset sets the write pointers to 0, which makes fills meaningless, and the pointers and
  // the add reset state cross in separate synchronizers that may differ by a cycle. The event
  // therefore waits one cycle and is dropped under add_in_reset. A new overfill in the cycle of a
  // clearing write wins.
  logic overfill_seen_q;
  logic overfill_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overfill_seen_q <= 1'b0;
      overfill_q      <= 1'b0;
    end else begin
      overfill_seen_q <= overfill;
      if (overfill_seen_q && !add_in_reset) begin
        overfill_q <= 1'b1;
      end else if (write_stb && (addr_q == ADDR_ALARM) && rx_byte[0]) begin
        overfill_q <= 1'b0;
      end
    end
  end

  // Read one staged and one active entry per walk cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q  <= 1'b0;
      step_slot_q   <= 6'd0;
      step_member_q <= 1'b0;
      step_head_q   <= 6'd0;
      old_member_q  <= 1'b0;
      old_head_q    <= 6'd0;
    end else begin
      step_valid_q <= (map_state_q == MAP_WALK) && (walk_index_q < 6'(SLOTS));
      if ((map_state_q == MAP_WALK) && (walk_index_q < 6'(SLOTS))) begin
        step_slot_q   <= walk_index_q;
        step_member_q <= staged_member[walk_index_q];
        step_head_q   <= staged_head[walk_index_q];
        old_member_q  <= active_member[walk_index_q];
        old_head_q    <= active_head[walk_index_q];
      end
    end
  end

  // Validate the staged entry
  // A member needs a lower head whose own staged entry is not a member.
  always_comb begin
    head_is_member = 1'b0;
    if (step_head_q < 6'(SLOTS)) begin
      head_is_member = staged_member[step_head_q];
    end
  end

  assign new_member    = step_member_q && (step_head_q < step_slot_q) && !head_is_member;
  assign new_head      = new_member ? step_head_q : step_slot_q;
  assign entry_changed = (new_member != old_member_q) || (new_head != old_head_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q    <= 1'b0;
      result_slot_q     <= 6'd0;
      result_member_q   <= 1'b0;
      result_head_q     <= 6'd0;
      result_old_head_q <= 6'd0;
      result_changed_q  <= 1'b0;
    end else begin
      result_valid_q <= step_valid_q;
      if (step_valid_q) begin
        result_slot_q     <= step_slot_q;
        result_member_q   <= new_member;
        result_head_q     <= new_head;
        result_old_head_q <= old_head_q;
        result_changed_q  <= entry_changed;
      end
    end
  end

  // Mark the slot and its old and new heads
  always_comb begin
    step_marks = '0;
    if (result_valid_q && result_changed_q) begin
      step_marks[result_slot_q]     = 1'b1;
      step_marks[result_old_head_q] = 1'b1;
      step_marks[result_head_q]     = 1'b1;
    end
  end

  // Restart every head while the add domain is in reset, and once more when it leaves
  // An add reset clears the write pointers, so no fill means anything until the heads re-centre on
  // the new entries. Without this a locked head would read on past its last written entry and send
  // the store's entries of one lap earlier as data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recentre_q <= '0;
    end else if (send_all || add_in_reset) begin
      recentre_q <= '1;
    end else begin
      recentre_q <= step_marks;
    end
  end

  // Active map, validated form
  // A slot that is not a member carries its own number as head.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_active
    clock_gate u_gate (
      .clk     (clk),
      .enable  ((result_valid_q && (result_slot_q == 6'(slot))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (active_clk[slot])
    );

    logic       member_q;
    logic [5:0] head_q;

    always_ff @(posedge active_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        member_q <= 1'b0;
        head_q   <= 6'(slot);
      end else begin
        member_q <= result_member_q;
        head_q   <= result_head_q;
      end
    end

    assign active_member[slot] = member_q;
    assign active_head[slot]   = head_q;
  end

  assign map_member    = active_member;
  assign map_head      = active_head;
  assign map_req       = req_q;
  assign recentre_req  = recentre_q;
  assign recentre_hold = hold_q;

  // Register reads

  logic [2:0]               fetch_q;
  logic                     counter_space;
  logic                     counter_read_q;
  logic [7:0]               reg_rdata;
  logic [7:0]               reg_rdata_q;
  logic [7:0]               status;
  logic [COUNTER_WIDTH-1:8] par_snapshot_q;
  logic [23:8]              par_snapshot_bytes;
  logic [7:0]               tx_shift_q;
  logic                     miso_q;

  assign counter_space = (addr_q[14:10] == 5'b00100) && (addr_q[9:4] < 6'(SLOTS));

  assign cnt_rd_stb  = fetch_q[0] && counter_space;
  assign cnt_rd_sel  = addr_q[9:2];
  assign cnt_rd_byte = addr_q[1:0];

  assign status = {add_framed, map_pending, bist_pass, bist_done,
                   bist_busy, tx_in_reset, core_in_reset, add_in_reset};

  always_comb begin
    par_snapshot_bytes = '0;
    par_snapshot_bytes[COUNTER_WIDTH-1:8] = par_snapshot_q;
  end

  // Select the register at the current address
  always_comb begin
    reg_rdata = 8'h00;
    case (addr_q)
      ADDR_ID:        reg_rdata = CHIP_ID;
      ADDR_VERSION:   reg_rdata = CHIP_VERSION;
      ADDR_CONTROL:   reg_rdata = {5'd0, control_q};
      ADDR_STATUS:    reg_rdata = status;
      ADDR_BIST_LO:   reg_rdata = bist_fail[7:0];
      ADDR_BIST_HI:   reg_rdata = {4'd0, bist_fail[11:8]};
      ADDR_FILL_LOW:  reg_rdata = {1'b0, fill_low_q};
      ADDR_FILL_HIGH: reg_rdata = {1'b0, fill_high_q};
      ADDR_PARITY_B0: reg_rdata = par_count[7:0];
      ADDR_PARITY_B1: reg_rdata = par_snapshot_bytes[15:8];
      ADDR_PARITY_B2: reg_rdata = par_snapshot_bytes[23:16];
      ADDR_ALARM:     reg_rdata = {7'd0, overfill_q};
      default: begin
        if ((addr_q[14:6] == 9'h001) && (addr_q[5:0] < 6'(SLOTS))) begin
          reg_rdata = {staged_member[addr_q[5:0]], 1'b0, staged_head[addr_q[5:0]]};
        end else if ((addr_q[14:6] == 9'h002) && (addr_q[5:0] < 6'(SLOTS))) begin
          reg_rdata = {6'd0, slot_state[addr_q[5:0]]};
        end
      end
    endcase
  end

  // Fetch a read byte in three cycles
  // The counters answer two cycles after cnt_rd_stb, which is when the byte
  // is loaded. That is still at least one core cycle before the next falling
  // SCLK edge at 10 MHz.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q        <= 3'd0;
      counter_read_q <= 1'b0;
      reg_rdata_q    <= 8'h00;
      par_snapshot_q <= '0;
    end else begin
      fetch_q <= {fetch_q[1:0], fetch_start};
      if (fetch_q[0]) begin
        counter_read_q <= counter_space;
        reg_rdata_q    <= reg_rdata;
        if (addr_q == ADDR_PARITY_B0) begin
          par_snapshot_q <= par_count[COUNTER_WIDTH-1:8];
        end
      end
    end
  end

  // Shift the read byte out on falling SCLK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_shift_q <= 8'h00;
      miso_q     <= 1'b0;
    end else if (cs_n_s) begin
      tx_shift_q <= 8'h00;
      miso_q     <= 1'b0;
    end else if (fetch_q[2]) begin
      tx_shift_q <= counter_read_q ? cnt_rd_data : reg_rdata_q;
    end else if (sclk_fall) begin
      tx_shift_q <= {tx_shift_q[6:0], 1'b0};
      miso_q     <= tx_shift_q[7];
    end
  end

  assign spi_miso = miso_q;

endmodule
