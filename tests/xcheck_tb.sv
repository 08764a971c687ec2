// Four-state reset testbench
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 4.2867;
  localparam real ADD_HALF_NS = 6.43005;
  localparam real TX_HALF_NS = 6.43005;
  localparam real SPI_HALF_NS = 50.0;
  localparam int ADD_FRAME_WORDS = 9720;

  // Reset sequence and check window
  localparam real RESET_ASSERT_NS = 50.0;
  localparam real BUS_START_NS = 600.0;
  localparam real RESET_RELEASE_NS = 1000.0;
  localparam real CHECK_DELAY_NS = 200.0;
  localparam real CHECK_LENGTH_NS = 12000.0;
  localparam real SPI_START_NS = 1500.0;

  logic        core_clk = 1'b0;
  logic        add_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic [31:0] add_data = 'x;
  logic [3:0]  add_j1 = 'x;
  logic        add_fp = 1'bx;
  logic        add_par = 1'bx;
  logic [31:0] line_data;
  logic        line_fp;
  logic        line_clk;
  logic        spi_sclk = 1'bx;
  logic        spi_cs_n = 1'bx;
  logic        spi_mosi = 1'bx;
  logic        spi_miso;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;

  homux dut (
    .core_clk  (core_clk),
    .add_clk   (add_clk),
    .tx_clk    (tx_clk),
    .rst_n     (rst_n),
    .add_data  (add_data),
    .add_j1    (add_j1),
    .add_fp    (add_fp),
    .add_par   (add_par),
    .line_data (line_data),
    .line_fp   (line_fp),
    .line_clk  (line_clk),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(ADD_HALF_NS) add_clk = ~add_clk;

  // Start the transmit clock out of phase with the add clock
  initial begin
    #3.1;
    forever #(TX_HALF_NS) tx_clk = ~tx_clk;
  end

  // Count words on the add bus, with odd parity and one frame pulse per frame
  int   add_word = 0;
  logic bus_running = 1'b0;

  always @(negedge add_clk) begin
    if (bus_running) begin
      add_data <= add_word;
      add_j1   <= 4'b0000;
      add_fp   <= (add_word % ADD_FRAME_WORDS) == 0;
      add_par  <= ~^{add_word[31:0], 4'b0000};
      add_word <= add_word + 1;
    end
  end

  // Read registers through the SPI port, mode 0
  task spi_bit(input logic mosi, output logic miso);
    spi_mosi = mosi;
    #(SPI_HALF_NS);
    miso = spi_miso;
    spi_sclk = 1'b1;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
  endtask

  task spi_read(input logic [14:0] address, input int count);
    logic [15:0] header;
    logic [7:0]  data;
    logic        unused;
    logic [14:0] register;
    header = {1'b1, address};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      spi_bit(header[bit_index], unused);
    end
    for (int offset = 0; offset < count; offset++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_bit(1'b0, data[bit_index]);
      end
      register = address + offset;
      $display("xcheck_tb: register 0x%04h reads %02h", register, data);
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(4.0 * SPI_HALF_NS);
  endtask

  // Read the identity, control and status, then the first slot's increment counter
  initial begin
    #(RESET_RELEASE_NS + SPI_START_NS);
    spi_read(15'h0000, 4);
    spi_read(15'h1000, 4);
  end

  // Unknown outputs
  localparam int OUTPUTS = 35;

  logic    checking = 1'b0;
  int      unknown_events = 0;
  int      samples = 0;
  logic    seen_unknown [OUTPUTS];
  realtime check_start;

  function automatic string output_name(int index);
    if (index < 32) begin
      return $sformatf("line_data[%0d]", index);
    end
    case (index)
      32:      return "line_fp";
      33:      return "line_clk";
      default: return "spi_miso";
    endcase
  endfunction

  task automatic check_outputs();
    logic [OUTPUTS-1:0] values;
    values = {spi_miso, line_clk, line_fp, line_data};
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        unknown_events++;
        if (!seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          $display("xcheck_tb: FAIL %s is %b at %0.3f ns", output_name(index), values[index], $realtime);
        end
      end
    end
  endtask

  always @(line_data or line_fp or line_clk or spi_miso) begin
    if (checking) begin
      check_outputs();
    end
  end

  initial begin
    $display("xcheck_tb: every input unknown except the clocks");

    // Assert reset in functional mode, with the SPI port idle
    #(RESET_ASSERT_NS);
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_sclk  = 1'b0;
    spi_mosi  = 1'b0;
    $display("xcheck_tb: reset asserted at %0.0f ns", $realtime);

    // Start the add bus while reset is still asserted
    #(BUS_START_NS - RESET_ASSERT_NS);
    bus_running = 1'b1;
    $display("xcheck_tb: add bus counting from %0.0f ns", $realtime);

    #(RESET_RELEASE_NS - BUS_START_NS);
    rst_n = 1'b1;
    $display("xcheck_tb: reset released at %0.0f ns", $realtime);
  end

  // Check from the start time on, and report every microsecond
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      seen_unknown[index] = 1'b0;
    end
    check_start = RESET_RELEASE_NS + CHECK_DELAY_NS;
    if ($test$plusargs("check_before_reset")) begin
      check_start = 1.0;
    end
    #(check_start);
    checking = 1'b1;
    check_outputs();
    $display("xcheck_tb: checking line_data, line_fp, line_clk and spi_miso from %0.0f ns", $realtime);
    for (int step = 1; step <= int'(CHECK_LENGTH_NS / 1000.0); step++) begin
      #1000.0;
      $display("xcheck_tb: %0d us checked, %0d samples, %0d unknown", step, samples, unknown_events);
    end
    checking = 1'b0;

    if (unknown_events == 0) begin
      $display("xcheck_tb: PASS, no output unknown in %0d samples from %0.0f ns to %0.0f ns",
               samples, check_start, $realtime);
    end else begin
      $display("xcheck_tb: FAIL, %0d unknown values in %0d samples", unknown_events, samples);
    end
    $finish;
  end

endmodule
