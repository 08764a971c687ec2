// HOMUX chip top with pad ring
module homux (
  input  logic        core_clk,
  input  logic        add_clk,
  input  logic        tx_clk,
  input  logic        rst_n,
  input  logic [31:0] add_data,
  input  logic [3:0]  add_j1,
  input  logic        add_fp,
  input  logic        add_par,
  output wire  [31:0] line_data,
  output wire         line_fp,
  output wire         line_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic        core_clk_in;
  logic        add_clk_in;
  logic        tx_clk_in;
  logic        rst_n_in;
  logic [31:0] add_data_in;
  logic [3:0]  add_j1_in;
  logic        add_fp_in;
  logic        add_par_in;
  logic [31:0] line_data_out;
  logic        line_fp_out;
  logic        line_clk_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        scan_en_in;
  logic        test_mode_in;

  // clock and control inputs
  sg13g2_IOPadIn u_pad_core_clk  (.pad(core_clk),  .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_add_clk   (.pad(add_clk),   .p2c(add_clk_in));
  sg13g2_IOPadIn u_pad_tx_clk    (.pad(tx_clk),    .p2c(tx_clk_in));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

  // add bus
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_pad_add_data
    sg13g2_IOPadIn u_pad (.pad(add_data[bit_index]), .p2c(add_data_in[bit_index]));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_pad_add_j1
    sg13g2_IOPadIn u_pad (.pad(add_j1[lane]), .p2c(add_j1_in[lane]));
  end

  sg13g2_IOPadIn u_pad_add_fp  (.pad(add_fp),  .p2c(add_fp_in));
  sg13g2_IOPadIn u_pad_add_par (.pad(add_par), .p2c(add_par_in));

  // line bus
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_pad_line_data
    sg13g2_IOPadOut16mA u_pad (.pad(line_data[bit_index]), .c2p(line_data_out[bit_index]));
  end

  sg13g2_IOPadOut16mA u_pad_line_fp  (.pad(line_fp),  .c2p(line_fp_out));
  sg13g2_IOPadOut16mA u_pad_line_clk (.pad(line_clk), .c2p(line_clk_out));

  // SPI
  sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));

  // core and I/O supply pads
  for (genvar pad_index = 0; pad_index < 5; pad_index++) begin : g_pad_core_supply
    (* keep *) sg13g2_IOPadVdd u_pad_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_vss ();
  end

  for (genvar pad_index = 0; pad_index < 4; pad_index++) begin : g_pad_io_supply
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss ();
  end

  homux_core u_core (
    .core_clk  (core_clk_in),
    .add_clk   (add_clk_in),
    .tx_clk    (tx_clk_in),
    .rst_n     (rst_n_in),
    .scan_en   (scan_en_in),
    .test_mode (test_mode_in),
    .add_data  (add_data_in),
    .add_j1    (add_j1_in),
    .add_fp    (add_fp_in),
    .add_par   (add_par_in),
    .line_data (line_data_out),
    .line_fp   (line_fp_out),
    .line_clk  (line_clk_out),
    .spi_sclk  (spi_sclk_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out)
  );

endmodule
