// Netlist memory BIST testbench
`timescale 1ns / 1ps

module netlist_bist_tb;

  localparam real CORE_HALF_NS = 4.2867;
  localparam real ADD_HALF_NS = 6.43005;
  localparam real TX_HALF_NS = 6.43005;
  localparam real SPI_HALF_NS = 50.0;

  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_CONTROL = 15'h0002;
  localparam logic [14:0] REG_STATUS = 15'h0003;
  localparam logic [14:0] REG_BIST_FAIL_LO = 15'h0004;
  localparam logic [7:0]  ID_VALUE = 8'h48;
  localparam logic [7:0]  CONTROL_BIST_START = 8'h08;

  localparam int STATUS_ADD_IN_RESET = 0;
  localparam int STATUS_CORE_IN_RESET = 1;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 5;

  localparam int MACROS = 12;
  localparam int MARCH_CYCLES = 5120;
  localparam real BIST_LIMIT_US = 300.0;
  localparam real WATCHDOG_US = 400.0;

  logic        core_clk = 1'b0;
  logic        add_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] line_data;
  logic        line_fp;
  logic        line_clk;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;

  int errors = 0;

  // The add bus stays idle, because a BIST run ignores it
  homux dut (
    .core_clk  (core_clk),
    .add_clk   (add_clk),
    .tx_clk    (tx_clk),
    .rst_n     (rst_n),
    .add_data  (32'h0000_0000),
    .add_j1    (4'b0000),
    .add_fp    (1'b0),
    .add_par   (1'b1),
    .line_data (line_data),
    .line_fp   (line_fp),
    .line_clk  (line_clk),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(ADD_HALF_NS) add_clk = ~add_clk;

  // Start the transmit clock out of phase with the add clock
  initial begin
    #3.1;
    forever #(TX_HALF_NS) tx_clk = ~tx_clk;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("FAIL watchdog expired after %0.0f us", WATCHDOG_US);
    $display("netlist_bist_tb: FAIL, no verdict");
    $finish;
  end

  // Count errors
  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // Shift one SPI transfer in mode 0 through spi_buffer
  logic [7:0] spi_buffer [2];

  task automatic spi_transfer(input logic read, input logic [14:0] address, input int count);
    logic [15:0] header;
    logic [7:0]  shift_out;
    logic [7:0]  shift_in;
    header = {read, address};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int index = -2; index < count; index++) begin
      if (index < 0) begin
        shift_out = index == -2 ? header[15:8] : header[7:0];
      end else begin
        shift_out = read ? 8'h00 : spi_buffer[index];
      end
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_mosi = shift_out[bit_index];
        #(SPI_HALF_NS);
        spi_sclk = 1'b1;
        shift_in[bit_index] = spi_miso;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
      if (index >= 0 && read) begin
        spi_buffer[index] = shift_in;
      end
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [7:0] value);
    spi_buffer[0] = value;
    spi_transfer(1'b0, address, 1);
  endtask

  // Read one or two registers, and count an unknown bit as an error
  task automatic spi_read(input logic [14:0] address, input int count, output logic [15:0] value,
                          input string name);
    spi_buffer[0] = 8'h00;
    spi_buffer[1] = 8'h00;
    spi_transfer(1'b1, address, count);
    value = {count > 1 ? spi_buffer[1] : 8'h00, spi_buffer[0]};
    if ($isunknown(value)) begin
      fail($sformatf("%s reads %b, with unknown bits", name, value));
    end
  endtask

  initial begin
    logic [15:0] value;
    logic [7:0]  status;
    logic [11:0] fail_flags;
    logic        saw_busy;
    logic        saw_hold;
    realtime     start;
    realtime     last_report;
    real         duration_us;
    int          polls;

    // Reset with every clock running, so that the compare flags clear
    $display("netlist_bist_tb: reset, scan_en and test_mode held low");
    #(1000.0);
    rst_n = 1'b1;
    #(1000.0);

    // Check that the SPI port answers
    spi_read(REG_ID, 1, value, "ID");
    $display("netlist_bist_tb: ID reads %02h at %0.1f us", value[7:0], $realtime / 1000.0);
    if (value[7:0] !== ID_VALUE) begin
      fail($sformatf("ID reads %02h, expected %02h", value[7:0], ID_VALUE));
    end
    spi_read(REG_STATUS, 1, value, "STATUS");
    $display("netlist_bist_tb: STATUS reads %02h before the run", value[7:0]);
    if (value[STATUS_BIST_BUSY] !== 1'b0) begin
      fail("BIST_BUSY is set before any start");
    end

    // Start the run on all twelve macros
    $display("netlist_bist_tb: BIST_START written at %0.1f us", $realtime / 1000.0);
    start = $realtime;
    spi_write(REG_CONTROL, CONTROL_BIST_START);

    // Poll STATUS until BIST_DONE
    saw_busy = 1'b0;
    saw_hold = 1'b0;
    last_report = start;
    polls = 0;
    do begin
      spi_read(REG_STATUS, 1, value, "STATUS");
      status = value[7:0];
      polls++;
      saw_busy |= status[STATUS_BIST_BUSY] === 1'b1;
      saw_hold |= status[STATUS_ADD_IN_RESET] === 1'b1 && status[STATUS_CORE_IN_RESET] === 1'b1;
      if ($realtime - last_report >= 10_000.0) begin
        last_report = $realtime;
        $display("netlist_bist_tb: %0.1f us into the run, STATUS %02h", ($realtime - start) / 1000.0, status);
      end
      if ($realtime - start > BIST_LIMIT_US * 1000.0) begin
        fail($sformatf("BIST_DONE not set after %0.0f us", BIST_LIMIT_US));
        break;
      end
    end while (status[STATUS_BIST_DONE] !== 1'b1);
    duration_us = ($realtime - start) / 1000.0;
    $display("netlist_bist_tb: BIST_DONE after %0.1f us and %0d polls, STATUS %02h", duration_us, polls, status);

    // Judge the run as a whole
    if (!saw_busy) begin
      fail("BIST_BUSY never seen");
    end
    if (!saw_hold) begin
      fail("add and core datapaths never seen in reset during the run");
    end
    if (duration_us * 1000.0 < MARCH_CYCLES * 2.0 * CORE_HALF_NS) begin
      fail($sformatf("BIST_DONE after %0.1f us, shorter than %0d core cycles", duration_us, MARCH_CYCLES));
    end

    // Judge each macro by its fail flag
    spi_read(REG_BIST_FAIL_LO, 2, value, "BIST_FAIL_LO and BIST_FAIL_HI");
    fail_flags = value[11:0];
    $display("netlist_bist_tb: BIST_FAIL_HI %02h, BIST_FAIL_LO %02h", value[15:8], value[7:0]);
    if (value[15:12] !== 4'b0000) begin
      fail($sformatf("BIST_FAIL_HI reads %02h, with bits above macro 11", value[15:8]));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (fail_flags[macro] === 1'b0) begin
        $display("macro %2d: pass", macro);
      end else begin
        fail($sformatf("macro %0d: BIST_FAIL flag set", macro));
      end
    end
    if (status[STATUS_BIST_PASS] !== 1'b1) begin
      fail("BIST_PASS not set");
    end
    if (status[STATUS_BIST_PASS] === 1'b1 && fail_flags != 12'h000) begin
      fail("BIST_PASS set beside a fail flag");
    end

    if (errors == 0) begin
      $display("netlist_bist_tb: PASS, %0d macros in %0.1f us", MACROS, duration_us);
    end else begin
      $display("netlist_bist_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
