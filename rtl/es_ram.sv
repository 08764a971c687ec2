// Elastic store SRAM wrapper
module es_ram (
  input  logic        add_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [9:0]  wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [9:0]  rd_data,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_wdata,
  input  logic        bist_cmp_en,
  input  logic [15:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [15:0] ram_dout;
  logic        read_pending_q;
  logic        read_clk;
  logic [15:0] read_q;
  logic        fail_q;

  // Port A writes on add_clk and port B reads on core_clk. During BIST the
  // macro switches both ports to the BIST pins, which are all on core_clk.
  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
    .A_CLK       (add_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       ({6'b0, wr_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'h03FF),
    .A_BIST_CLK  (core_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_wr_en),
    .A_BIST_WEN  (bist_wr_en),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (16'hFFFF),
    .B_CLK       (core_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (ram_dout),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (core_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_rd_en),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_rd_en),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

  // Track a read in flight
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= rd_en;
    end
  end

  // Gate the read register clock
  // BIST holds core_rst_n low, so the gate is also opened by bist_en.
  clock_gate u_read_gate (
    .clk     (core_clk),
    .enable  (read_pending_q | bist_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Capture B_DOUT at the end of R1
  // No reset and no logic in front of this register: B_DOUT arrives late in
  // the cycle, and a reset would also clear it while BIST holds the datapath.
  always_ff @(posedge read_clk) begin
    read_q <= ram_dout;
  end

  assign rd_data = read_q[9:0];

  // Compare against the BIST expectation
  // bist_clear is asserted by mbist throughout its own reset, so this flag
  // starts cleared even though core_rst_n cannot be used here.
  always_ff @(posedge core_clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_cmp_en && (read_q != bist_expect)) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
