// March C- memory BIST controller
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        add_in_reset,
  input  logic        core_in_reset,
  output logic        hold,
  output logic        bist_en,
  output logic        bist_wr_en,
  output logic        bist_rd_en,
  output logic [8:0]  bist_addr,
  output logic [15:0] bist_wdata,
  output logic        bist_cmp_en,
  output logic [15:0] bist_expect,
  output logic        bist_clear,
  input  logic [11:0] bist_fail,
  output logic        busy,
  output logic        done,
  output logic        pass
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_RESET,
    PRE_ENABLE,
    POST_ENABLE,
    MARCH,
    DRAIN,
    PRE_DISABLE,
    POST_DISABLE
  } state_t;

  state_t      state_q;
  logic [2:0]  element_q;
  logic [8:0]  addr_q;
  logic        write_phase_q;
  logic        hold_q;
  logic        enable_q;
  logic        clear_q;
  logic        done_q;
  logic        pass_q;
  logic [1:0]  compare_q;
  logic [1:0]  expect_q;

  logic        has_read;
  logic        has_write;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        read_now;
  logic        write_now;
  logic        last_addr;
  logic        element_end;
  logic        next_descending;

  // Decode the March C- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign has_read        = (element_q != 3'd0);
  assign has_write       = (element_q != 3'd5);
  assign descending      = (element_q >= 3'd3);
  assign read_value      = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value     = (element_q == 3'd1) || (element_q == 3'd3);
  assign next_descending = (element_q >= 3'd2);

  // Read and write of one address go to separate cycles, because the two
  // ports of the macro have no collision handling on one address.
  assign read_now  = (state_q == MARCH) && has_read && !write_phase_q;
  assign write_now = (state_q == MARCH) && has_write && (write_phase_q || !has_read);

  assign last_addr   = descending ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign element_end = last_addr && (write_now || !has_write);

  // Sequence and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      element_q     <= 3'd0;
      addr_q        <= 9'd0;
      write_phase_q <= 1'b0;
      hold_q        <= 1'b0;
      enable_q      <= 1'b0;
      clear_q       <= 1'b1;
      done_q        <= 1'b0;
      pass_q        <= 1'b0;
    end else begin
      clear_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q       <= WAIT_RESET;
            element_q     <= 3'd0;
            addr_q        <= 9'd0;
            write_phase_q <= 1'b0;
            hold_q        <= 1'b1;
            clear_q       <= 1'b1;
            done_q        <= 1'b0;
            pass_q        <= 1'b0;
          end
        end

        WAIT_RESET: begin
          if (add_in_reset && core_in_reset) begin
            state_q <= PRE_ENABLE;
          end
        end

        PRE_ENABLE: begin
          state_q  <= POST_ENABLE;
          enable_q <= 1'b1;
        end

        POST_ENABLE: begin
          state_q <= MARCH;
        end

        MARCH: begin
          if (read_now && has_write) begin
            write_phase_q <= 1'b1;
          end else if (element_end) begin
            write_phase_q <= 1'b0;
            if (element_q == 3'd5) begin
              state_q <= DRAIN;
            end else begin
              element_q <= element_q + 3'd1;
              addr_q    <= next_descending ? 9'd511 : 9'd0;
            end
          end else begin
            write_phase_q <= 1'b0;
            addr_q        <= descending ? addr_q - 9'd1 : addr_q + 9'd1;
          end
        end

        // Wait for the last compare before the enables drop
        DRAIN: begin
          state_q <= PRE_DISABLE;
        end

        PRE_DISABLE: begin
          state_q  <= POST_DISABLE;
          enable_q <= 1'b0;
        end

        POST_DISABLE: begin
          state_q <= IDLE;
          hold_q  <= 1'b0;
          done_q  <= 1'b1;
          pass_q  <= (bist_fail == 12'd0);
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Align the compare with the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= 2'b00;
      expect_q  <= 2'b00;
    end else begin
      compare_q <= {compare_q[0], read_now};
      expect_q  <= {expect_q[0], read_value};
    end
  end

  assign hold        = hold_q;
  assign bist_en     = enable_q;
  assign bist_wr_en  = write_now;
  assign bist_rd_en  = read_now;
  assign bist_addr   = addr_q;
  assign bist_wdata  = {16{write_value}};
  assign bist_cmp_en = compare_q[1];
  assign bist_expect = {16{expect_q[1]}};
  assign bist_clear  = clear_q;
  assign busy        = (state_q != IDLE);
  assign done        = done_q;
  assign pass        = pass_q;

endmodule
