// HOMUX core
module homux_core #(
  parameter int COUNTER_WIDTH = 12
) (
  input  logic        core_clk,
  input  logic        add_clk,
  input  logic        tx_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] add_data,
  input  logic [3:0]  add_j1,
  input  logic        add_fp,
  input  logic        add_par,
  output logic [31:0] line_data,
  output logic        line_fp,
  output logic        line_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // resets
  logic add_rst_n;
  logic core_por_rst_n;
  logic core_rst_n;
  logic tx_rst_n;
  logic add_reset_request;
  logic core_reset_request;
  logic tx_reset_request;
  logic bist_hold;
  logic add_hold;
  logic core_hold;
  logic tx_hold;
  logic add_out_of_reset;
  logic tx_out_of_reset;
  logic add_in_reset;
  logic tx_in_reset;
  logic core_in_reset;

  // register the hold requests so that no gate output drives an asynchronous reset
  always_ff @(posedge core_clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      add_hold  <= 1'b0;
      core_hold <= 1'b0;
      tx_hold   <= 1'b0;
    end else begin
      add_hold  <= add_reset_request | bist_hold;
      core_hold <= core_reset_request | bist_hold;
      tx_hold   <= tx_reset_request;
    end
  end

  reset_sync u_rst_core_por (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .scan_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_por_rst_n)
  );

  reset_sync u_rst_core (
    .clk        (core_clk),
    .arst_n     (rst_n & ~core_hold),
    .scan_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  reset_sync u_rst_add (
    .clk        (add_clk),
    .arst_n     (rst_n & ~add_hold),
    .scan_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (add_rst_n)
  );

  reset_sync u_rst_tx (
    .clk        (tx_clk),
    .arst_n     (rst_n & ~tx_hold),
    .scan_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (tx_rst_n)
  );

  // reset status into the core domain
  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_add_in_reset (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (add_rst_n),
    .q     (add_out_of_reset)
  );

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_tx_in_reset (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (tx_rst_n),
    .q     (tx_out_of_reset)
  );

  assign add_in_reset  = ~add_out_of_reset;
  assign tx_in_reset   = ~tx_out_of_reset;
  assign core_in_reset = ~core_rst_n;

  // add side
  logic                     a_valid;
  logic [3:0]               a_row;
  logic [6:0]               a_col;
  logic [3:0]               a_m;
  logic [31:0]              a_data;
  logic [3:0]               a_j1;
  logic                     a_par_err;
  logic                     add_framed;
  logic                     add_framed_sync;
  logic [COUNTER_WIDTH-1:0] add_par_count_gray;
  logic [47:0]              just_inc;
  logic [47:0]              just_dec;
  logic [47:0]              add_pointer_valid;
  logic                     map_req;
  logic                     map_ack;
  logic [47:0]              map_member;
  logic [47:0][5:0]         map_head;
  logic [11:0]              ram_wr_en;
  logic [11:0][8:0]         ram_wr_addr;
  logic [11:0][9:0]         ram_wr_data;
  logic [47:0][6:0]         wptr_gray;

  add_capture #(.COUNTER_WIDTH(COUNTER_WIDTH)) u_add_capture (
    .clk            (add_clk),
    .rst_n          (add_rst_n),
    .add_data       (add_data),
    .add_j1         (add_j1),
    .add_fp         (add_fp),
    .add_par        (add_par),
    .a_valid        (a_valid),
    .a_row          (a_row),
    .a_col          (a_col),
    .a_m            (a_m),
    .a_data         (a_data),
    .a_j1           (a_j1),
    .a_par_err      (a_par_err),
    .framed         (add_framed),
    .par_count_gray (add_par_count_gray)
  );

  add_pointer u_add_pointer (
    .clk      (add_clk),
    .rst_n    (add_rst_n),
    .a_valid  (a_valid),
    .a_row    (a_row),
    .a_col    (a_col),
    .a_m      (a_m),
    .a_data   (a_data),
    .just_inc (just_inc),
    .just_dec (just_dec),
    .pointer_valid (add_pointer_valid),
    .scan_en  (scan_en)
  );

  es_write u_es_write (
    .clk         (add_clk),
    .rst_n       (add_rst_n),
    .a_valid     (a_valid),
    .a_row       (a_row),
    .a_col       (a_col),
    .a_m         (a_m),
    .a_data      (a_data),
    .a_j1        (a_j1),
    .a_par_err   (a_par_err),
    .just_inc    (just_inc),
    .just_dec    (just_dec),
    .pointer_valid (add_pointer_valid),
    .map_req     (map_req),
    .map_member  (map_member),
    .map_head    (map_head),
    .map_ack     (map_ack),
    .ram_wr_en   (ram_wr_en),
    .ram_wr_addr (ram_wr_addr),
    .ram_wr_data (ram_wr_data),
    .wptr_gray   (wptr_gray),
    .scan_en     (scan_en)
  );

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_add_framed (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (add_framed),
    .q     (add_framed_sync)
  );

  // frame position, shared by the read lanes and the pointer generator
  logic       issue;
  logic [3:0] row;
  logic [6:0] col;
  logic [3:0] j;
  logic       frame_start;
  logic [9:0] r3_offset;
  logic       r3_is_h3;

  // read lanes and elastic stores
  logic [2:0]            fg_member;
  logic [2:0][5:0]       fg_head;
  logic [2:0][6:0]       fg_fill;
  logic [2:0]            fg_rd;
  logic [2:0]            fg_recentre;
  logic [2:0][8:0]       lane_ram_addr;
  logic [2:0][3:0]       lane_ram_rd_en;
  logic [2:0][3:0][9:0]  lane_ram_rd_data;
  logic [2:0]            r3_valid;
  logic [2:0][5:0]       r3_slot;
  logic [2:0][7:0]       r3_byte;
  logic [2:0]            r3_j1;
  logic [2:0]            r3_par_err;
  logic [47:0][6:0]      rptr_all;
  logic [2:0][15:0][6:0] rptr_lane;
  logic [2:0][15:0][6:0] wptr_gray_lane;
  logic [2:0][15:0]      lane_fill_over;
  logic [47:0]           fill_over;

  // memory test
  logic        bist_start;
  logic        bist_en;
  logic        bist_wr_en;
  logic        bist_rd_en;
  logic [8:0]  bist_addr;
  logic [15:0] bist_wdata;
  logic        bist_cmp_en;
  logic [15:0] bist_expect;
  logic        bist_clear;
  logic [11:0] bist_fail;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    for (genvar index = 0; index < 16; index++) begin : g_slot
      assign wptr_gray_lane[lane][index] = wptr_gray[3*index+lane];
      assign rptr_all[3*index+lane]      = rptr_lane[lane][index];
      assign fill_over[3*index+lane]     = lane_fill_over[lane][index];
    end

    es_lane #(.LANE(lane)) u_es_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .issue       (issue),
      .j           (j),
      .map_member  (map_member),
      .map_head    (map_head),
      .wptr_gray   (wptr_gray_lane[lane]),
      .rptr_all    (rptr_all),
      .rptr_lane   (rptr_lane[lane]),
      .fg_member   (fg_member[lane]),
      .fg_head     (fg_head[lane]),
      .fg_fill     (fg_fill[lane]),
      .fill_over   (lane_fill_over[lane]),
      .fg_rd       (fg_rd[lane]),
      .fg_recentre (fg_recentre[lane]),
      .ram_addr    (lane_ram_addr[lane]),
      .ram_rd_en   (lane_ram_rd_en[lane]),
      .ram_rd_data (lane_ram_rd_data[lane]),
      .r3_valid    (r3_valid[lane]),
      .r3_slot     (r3_slot[lane]),
      .r3_byte     (r3_byte[lane]),
      .r3_j1       (r3_j1[lane]),
      .r3_par_err  (r3_par_err[lane]),
      .scan_en     (scan_en)
    );
  end

  for (genvar macro = 0; macro < 12; macro++) begin : g_ram
    es_ram u_es_ram (
      .add_clk     (add_clk),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .wr_en       (ram_wr_en[macro]),
      .wr_addr     (ram_wr_addr[macro]),
      .wr_data     (ram_wr_data[macro]),
      .rd_en       (lane_ram_rd_en[macro/4][macro%4]),
      .rd_addr     (lane_ram_addr[macro/4]),
      .rd_data     (lane_ram_rd_data[macro/4][macro%4]),
      .bist_en     (bist_en),
      .bist_wr_en  (bist_wr_en),
      .bist_rd_en  (bist_rd_en),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_cmp_en (bist_cmp_en),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[macro])
    );
  end

  // pointer generation
  logic [6:0]       fill_low;
  logic [6:0]       fill_high;
  logic [47:0]      recentre_req;
  logic             recentre_hold;
  logic             gb_room;
  logic             gb_ready;
  logic [2:0]       r3_ovr_en;
  logic [2:0][7:0]  r3_ovr_byte;
  logic [47:0]      ev_inc;
  logic [47:0]      ev_dec;
  logic [47:0]      ev_ndf;
  logic [47:0][1:0] slot_state;
  logic             overfill;

  ptr_gen u_ptr_gen (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .issue         (issue),
    .row           (row),
    .col           (col),
    .j             (j),
    .fg_member     (fg_member),
    .fg_head       (fg_head),
    .fg_fill       (fg_fill),
    .fg_rd         (fg_rd),
    .fg_recentre   (fg_recentre),
    .fill_low      (fill_low),
    .fill_high     (fill_high),
    .recentre_req  (recentre_req),
    .fill_over     (fill_over),
    .recentre_hold (recentre_hold),
    .gb_ready      (gb_ready),
    .r3_valid      (r3_valid),
    .r3_slot       (r3_slot),
    .r3_j1         (r3_j1),
    .r3_offset     (r3_offset),
    .r3_is_h3      (r3_is_h3),
    .map_member    (map_member),
    .r3_ovr_en     (r3_ovr_en),
    .r3_ovr_byte   (r3_ovr_byte),
    .ev_inc        (ev_inc),
    .ev_dec        (ev_dec),
    .ev_ndf        (ev_ndf),
    .slot_state    (slot_state),
    .overfill      (overfill),
    .scan_en       (scan_en)
  );

  // frame generation and gearbox
  logic        gb_wr_en;
  logic [23:0] gb_wr_data;
  logic        gb_wr_first;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_fp;

  frame_gen u_frame_gen (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .gb_room     (gb_room),
    .gb_ready    (gb_ready),
    .issue       (issue),
    .row         (row),
    .col         (col),
    .j           (j),
    .frame_start (frame_start),
    .r3_offset   (r3_offset),
    .r3_is_h3    (r3_is_h3),
    .r3_ovr_en   (r3_ovr_en),
    .r3_ovr_byte (r3_ovr_byte),
    .r3_byte     (r3_byte),
    .gb_wr_en    (gb_wr_en),
    .gb_wr_data  (gb_wr_data),
    .gb_wr_first (gb_wr_first),
    .scan_en     (scan_en)
  );

  gearbox u_gearbox (
    .core_clk       (core_clk),
    .core_por_rst_n (core_por_rst_n),
    .core_rst_n     (core_rst_n),
    .tx_in_reset    (tx_in_reset),
    .issue          (issue),
    .wr_en          (gb_wr_en),
    .wr_data        (gb_wr_data),
    .wr_first       (gb_wr_first),
    .room           (gb_room),
    .ready          (gb_ready),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_fp          (rd_fp),
    .scan_en        (scan_en)
  );

  line_out u_line_out (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_fp     (rd_fp),
    .line_data (line_data),
    .line_fp   (line_fp),
    .line_clk  (line_clk)
  );

  // register port and counters
  logic       cnt_rd_stb;
  logic [7:0] cnt_rd_sel;
  logic [1:0] cnt_rd_byte;
  logic [7:0] cnt_rd_data;

  spi_regs #(.COUNTER_WIDTH(COUNTER_WIDTH)) u_spi_regs (
    .clk                (core_clk),
    .rst_n              (core_por_rst_n),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .add_reset          (add_reset_request),
    .core_reset         (core_reset_request),
    .tx_reset           (tx_reset_request),
    .bist_start         (bist_start),
    .fill_low           (fill_low),
    .fill_high          (fill_high),
    .add_in_reset       (add_in_reset),
    .core_in_reset      (core_in_reset),
    .tx_in_reset        (tx_in_reset),
    .add_framed         (add_framed_sync),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .slot_state         (slot_state),
    .overfill           (overfill),
    .add_par_count_gray (add_par_count_gray),
    .map_member         (map_member),
    .map_head           (map_head),
    .map_req            (map_req),
    .map_ack            (map_ack),
    .frame_start        (frame_start),
    .gb_ready           (gb_ready),
    .recentre_req       (recentre_req),
    .recentre_hold      (recentre_hold),
    .cnt_rd_stb         (cnt_rd_stb),
    .cnt_rd_sel         (cnt_rd_sel),
    .cnt_rd_byte        (cnt_rd_byte),
    .cnt_rd_data        (cnt_rd_data),
    .scan_en            (scan_en)
  );

  tributary_counters #(.COUNTER_WIDTH(COUNTER_WIDTH)) u_counters (
    .clk       (core_clk),
    .rst_n     (core_por_rst_n),
    .scan_en   (scan_en),
    .ev_inc    (ev_inc),
    .ev_dec    (ev_dec),
    .ev_ndf    (ev_ndf),
    .par_valid (r3_valid & r3_par_err),
    .par_slot  (r3_slot),
    .rd_stb    (cnt_rd_stb),
    .rd_sel    (cnt_rd_sel),
    .rd_byte   (cnt_rd_byte),
    .rd_data   (cnt_rd_data)
  );

  mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_por_rst_n),
    .start         (bist_start),
    .add_in_reset  (add_in_reset),
    .core_in_reset (core_in_reset),
    .hold          (bist_hold),
    .bist_en       (bist_en),
    .bist_wr_en    (bist_wr_en),
    .bist_rd_en    (bist_rd_en),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp_en   (bist_cmp_en),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .pass          (bist_pass)
  );

endmodule
