// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD_NS = 20.0;

  logic        clock = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] line_data;
  logic        line_fp;
  logic        line_clk;
  logic        spi_miso;

  logic [31:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       response_file;
  int          cycles;
  int          response;

  // All three clocks run from one source in shift mode
  homux dut (
    .core_clk  (clock),
    .add_clk   (clock),
    .tx_clk    (clock),
    .rst_n     (1'b1),
    .add_data  (scan_in),
    .add_j1    (4'b0000),
    .add_fp    (1'b0),
    .add_par   (1'b0),
    .line_data (line_data),
    .line_fp   (line_fp),
    .line_clk  (line_clk),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end
    $display("scan_shift_tb: shifting %0d cycles at %0.0f ns", cycles, 2.0 * HALF_PERIOD_NS);

    // Record the scan outputs of the last edge, then present the next scan inputs
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%08h", line_data);
      scan_in = stimulus[cycle];
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS) clock = 1'b0;
      if ((cycle + 1) % 250 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    $fclose(response);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
