// HOMUX top-level testbench
`timescale 1ns / 1ps

`include "homux_tb_pkg.sv"
`include "add_source.sv"
`include "line_checker.sv"

module homux_tb;
  import homux_tb_pkg::*;

  localparam real ADD_PERIOD_NS = 12.8601;
  localparam real TX_PERIOD_NS = 12.8601;
  localparam real SPI_HALF_NS = 50.0;
  localparam real ADD_SLOW_PERIOD_NS = 4000.0;

  // Register map
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_CONTROL = 15'h0002;
  localparam logic [14:0] REG_STATUS = 15'h0003;
  localparam logic [14:0] REG_BIST_FAIL_LO = 15'h0004;
  localparam logic [14:0] REG_BIST_FAIL_HI = 15'h0005;
  localparam logic [14:0] REG_FILL_LOW = 15'h0006;
  localparam logic [14:0] REG_FILL_HIGH = 15'h0007;
  localparam logic [14:0] REG_ADD_PARITY_COUNT = 15'h0008;
  localparam logic [14:0] REG_ALARM = 15'h000B;
  localparam logic [14:0] REG_MAP = 15'h0040;
  localparam logic [14:0] REG_SLOT_STATE = 15'h0080;
  localparam logic [14:0] REG_COUNT = 15'h1000;

  localparam logic [7:0] CONTROL_ADD_RESET = 8'h01;
  localparam logic [7:0] CONTROL_CORE_RESET = 8'h02;
  localparam logic [7:0] CONTROL_TX_RESET = 8'h04;
  localparam logic [7:0] CONTROL_BIST_START = 8'h08;
  localparam logic [7:0] CONTROL_MAP_COMMIT = 8'h10;

  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 5;
  localparam int STATUS_MAP_PENDING = 6;

  localparam int COUNT_INC = 0;
  localparam int COUNT_DEC = 1;
  localparam int COUNT_NDF = 2;
  localparam int COUNT_PARITY = 3;

  // Frames from the release of an add reset until every head carries checked traffic
  // The add side needs three equal pointers again, or six H2 bytes when the upstream justifies in the third, and
  // stores nothing before that. One frame to the first add_fp, two J1 windows, the NDF and one SPE add five more,
  // and one frame is spare.
  localparam int ADD_RELOCK_FRAMES = 12;

  localparam int FILL_LOW_DEFAULT = 56;
  localparam int FILL_HIGH_DEFAULT = 72;
  localparam int SAFE_LOW = 8;
  localparam int SAFE_HIGH = 120;
  localparam int STORE_DEPTH = 128;

  // Pads
  logic        core_clk = 1'b0;
  logic        add_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] add_data;
  logic [3:0]  add_j1;
  logic        add_fp;
  logic        add_par;
  logic [31:0] line_data;
  logic        line_fp;
  logic        line_clk;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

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

  add_source u_source (
    .clk      (add_clk),
    .add_data (add_data),
    .add_j1   (add_j1),
    .add_fp   (add_fp),
    .add_par  (add_par)
  );

  line_checker u_checker (
    .line_clk  (line_clk),
    .line_data (line_data),
    .line_fp   (line_fp)
  );

  // Run settings
  string   test_name = "workload";
  real     core_period_ns = 8.5734;
  real     add_ppm = 0.0;
  real     tx_ppm = 0.0;
  logic    tx_running = 1'b1;
  logic    tx_stopped = 1'b0;
  logic    add_slow = 1'b0;
  logic    add_stopped = 1'b0;
  int      bench_errors = 0;
  realtime watchdog_us = 4000.0;

  // Generate the clocks
  // Each edge is placed from the start time so that rounding to 1 ps never adds up to a frequency error.
  initial begin
    longint edges;
    realtime start;
    edges = 0;
    #1;
    start = $realtime;
    forever begin
      edges++;
      #(start + edges * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Hold add_clk and tx_clk high for the last third of each cycle
  // At the nominal clock ratio every edge then lands on a core_clk edge, and the simulator, which
  // evaluates all 714 clock gates at each time step, takes three steps in every 12.86 ns instead of
  // four. Without delays the duty cycle changes nothing else.
  initial begin
    longint  cycle;
    realtime start;
    real     period;
    #1;
    start = $realtime;
    period = ADD_PERIOD_NS * (1.0 + add_ppm * 1.0e-6);
    cycle = 0;
    forever begin
      #(start + cycle * period + 2.0 * period / 3.0 - $realtime);
      add_clk = 1'b1;
      cycle++;
      #(start + cycle * period - $realtime);
      add_clk = 1'b0;

      // Slow add_clk down to ADD_SLOW_PERIOD_NS while add_slow is set, then return to the cycle grid
      if (add_slow) begin
        while (add_slow) begin
          #(ADD_SLOW_PERIOD_NS / 2.0);
          add_clk = ~add_clk;
        end
        cycle = longint'($floor(($realtime - start) / period)) + 1;
        if (add_clk) begin
          #(start + cycle * period - $realtime);
          add_clk = 1'b0;
        end
      end

      // Hold add_clk low while add_stopped is set, then return to the cycle grid
      if (add_stopped) begin
        wait (!add_stopped);
        cycle = longint'($ceil(($realtime - start) / period));
      end
    end
  end

  initial begin
    longint  cycle;
    realtime start;
    real     period;
    #1;
    wait (tx_running);
    start = $realtime;
    period = TX_PERIOD_NS * (1.0 + tx_ppm * 1.0e-6);
    cycle = 0;
    forever begin
      #(start + cycle * period + 2.0 * period / 3.0 - $realtime);
      tx_clk = 1'b1;
      cycle++;
      #(start + cycle * period - $realtime);
      tx_clk = 1'b0;

      // Hold tx_clk low while tx_stopped is set, then return to the cycle grid
      if (tx_stopped) begin
        wait (!tx_stopped);
        cycle = longint'($ceil(($realtime - start) / period));
      end
    end
  end

  // Report errors
  function automatic void fail(input string message);
    bench_errors++;
    $display("BENCH FAIL %t: %s", $time, message);
  endfunction

  function automatic void check_equal(input string what, input longint value, input longint expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, value, value, expected, expected));
    end
  endfunction

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us in test %s", watchdog_us, test_name));
    finish_run();
  end

  // End a failing run soon after its first error
  initial begin
    #1;
    wait (u_checker.error_count + bench_errors > 0);
    wait_us(20.0);
    finish_run();
  end

  // Print progress once per line frame
  initial begin
    int reported;
    reported = 0;
    forever begin
      @(negedge line_clk);
      if (u_checker.frame_number != reported) begin
        reported = u_checker.frame_number;
        $display("%t: line frame %0d, %0d of 48 slots checked, %0d errors", $time, reported, ready_slots,
                 u_checker.error_count + bench_errors);
      end
    end
  end

  task automatic finish_run();
    int total;
    total = u_checker.error_count + bench_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  // SPI master, mode 0 at 10 MHz
  // One process shifts every transfer, so the tests only post requests to it.
  logic [7:0]  spi_buffer [64];
  logic        spi_request = 1'b0;
  logic        spi_done = 1'b0;
  logic        spi_request_read = 1'b0;
  logic [14:0] spi_request_address = '0;
  int          spi_request_count = 0;

  initial begin
    logic [15:0] header;
    logic [7:0]  shift_out;
    logic [7:0]  shift_in;
    forever begin
      wait (spi_request);
      spi_cs_n = 1'b0;
      #(SPI_HALF_NS);
      header = {spi_request_read, spi_request_address};
      for (int index = -2; index < spi_request_count; index++) begin
        if (index < 0) begin
          shift_out = index == -2 ? header[15:8] : header[7:0];
        end else begin
          shift_out = spi_request_read ? 8'h00 : spi_buffer[index];
        end
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          spi_mosi = shift_out[bit_index];
          #(SPI_HALF_NS);
          spi_sclk = 1'b1;
          shift_in[bit_index] = spi_miso;
          #(SPI_HALF_NS);
          spi_sclk = 1'b0;
        end
        if (index >= 0 && spi_request_read) begin
          spi_buffer[index] = shift_in;
        end
      end
      spi_mosi = 1'b0;
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      #(2.0 * SPI_HALF_NS);
      spi_done = 1'b1;
      wait (!spi_request);
      spi_done = 1'b0;
    end
  end

  task automatic spi_transfer(input logic read, input logic [14:0] address, input int count);
    spi_request_read = read;
    spi_request_address = address;
    spi_request_count = count;
    spi_request = 1'b1;
    wait (spi_done);
    spi_request = 1'b0;
    wait (!spi_done);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [7:0] value);
    spi_buffer[0] = value;
    spi_transfer(1'b0, address, 1);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [7:0] value);
    spi_transfer(1'b1, address, 1);
    value = spi_buffer[0];
  endtask

  task automatic expect_register(input logic [14:0] address, input logic [7:0] mask, input logic [7:0] expected,
                                 input string name);
    logic [7:0] value;
    spi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %02h, expected %02h under mask %02h", name, value, expected, mask));
    end
  endtask

  // Read a counter through its snapshot
  task automatic read_counter(input logic [14:0] address, output int value);
    spi_transfer(1'b1, address, 3);
    value = int'({spi_buffer[2], spi_buffer[1], spi_buffer[0]});
  endtask

  task automatic read_slot_counter(input int slot, input int kind, output int value);
    read_counter(REG_COUNT + 15'(16 * slot + 4 * kind), value);
  endtask

  // Wait for line frames or time
  task automatic wait_frames(input int count);
    int target;
    target = u_checker.frame_number + count;
    wait (u_checker.frame_number >= target);
  endtask

  task automatic wait_us(input real delay_us);
    #(delay_us * 1000.0);
  endtask

  // Count slots that carry checked traffic
  // One process counts for every waiting test, because Verilator copies a task's loops into each caller.
  int   ready_slots = 0;
  logic list_unready = 1'b0;

  initial begin
    int total;
    forever begin
      #(2000.0);
      total = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_checker.slot_ready(slot)) begin
          total++;
        end else if (list_unready) begin
          fail($sformatf("slot %0d not locked (state %0d, %0d mismatches)", slot, u_checker.state[slot],
                         u_checker.mismatch_count[slot]));
        end
      end
      ready_slots = total;
      list_unready = 1'b0;
    end
  end

  // Wait until every slot carries checked traffic
  task automatic wait_ready(input int timeout_frames);
    int limit;
    limit = u_checker.frame_number + timeout_frames;
    #(4000.0);
    while (ready_slots != SLOTS) begin
      if (u_checker.frame_number >= limit) begin
        fail($sformatf("%0d of 48 slots locked after %0d frames", ready_slots, timeout_frames));
        list_unready = 1'b1;
        wait (!list_unready);
        return;
      end
      wait_us(5.0);
    end
    $display("%t: all 48 slots locked and checked", $time);
  endtask

  task automatic check_all();
    u_checker.frame_strict = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.slot_strict[slot] = 1'b1;
      u_checker.ndf_allowed[slot] = 1'b0;
      u_checker.ais_allowed[slot] = 1'b0;
    end
  endtask

  // Expect one NDF per head in the re-lock after a reset, and clean traffic after it
  task automatic arm_relock();
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.relock_armed[slot] = u_checker.head_of[slot] == slot;
    end
  endtask

  task automatic relax_all(input logic keep_framing);
    u_checker.frame_strict = keep_framing;
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.slot_strict[slot] = 1'b0;
    end
  endtask

  // Power up and start the add bus
  task automatic power_up();
    logic [31:0] salt;
    salt = $urandom;
    u_source.salt = salt;
    u_checker.salt = salt;
    rst_n = 1'b0;
    wait_us(0.2);
    rst_n = 1'b1;
    repeat (20) @(posedge add_clk);
    u_source.enable = 1'b1;
    u_checker.enable = 1'b1;
    $display("%t: reset released, add bus running with payload salt %08h", $time, salt);
  endtask

  // Provision an STS-3c (head + 16n) or STS-12c (head + 0..3 + 16n)
  task automatic provision(input int head, input int size, input logic commit);
    int slot;
    for (int group = 0; group < 3; group++) begin
      for (int column = 0; column < size / 3; column++) begin
        slot = head + column + 16 * group;
        u_source.structure_head[slot] = head;
        u_checker.head_of[slot] = head;
        if (slot != head) begin
          spi_write(REG_MAP + 15'(slot), 8'h80 | 8'(head));
        end
      end
    end
    if (commit) begin
      spi_write(REG_CONTROL, CONTROL_MAP_COMMIT);
    end
    $display("%t: STS-%0dc provisioned on head slot %0d", $time, size, head);
  endtask

  task automatic relax_group(input int head, input int size);
    int slot;
    for (int group = 0; group < 3; group++) begin
      for (int column = 0; column < size / 3; column++) begin
        slot = head + column + 16 * group;
        u_checker.slot_strict[slot] = 1'b0;
      end
    end
  endtask

  task automatic wait_map_applied(input real timeout_us);
    logic [7:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      spi_read(REG_STATUS, status);
      if ($realtime > limit) begin
        fail("MAP_PENDING still set");
        return;
      end
    end while (status[STATUS_MAP_PENDING]);
  endtask

  // Hold one domain in reset, then access the chip at once
  int release_frame = 0;

  task automatic domain_reset(input logic [7:0] control_bit, input real hold_us, input string name);
    logic [7:0] status;
    realtime    start;
    int         active;
    start = $realtime;
    spi_write(REG_CONTROL, control_bit);
    wait_us(2.0);
    spi_read(REG_STATUS, status);
    if ((status & 8'h07) != control_bit) begin
      fail($sformatf("STATUS %02h during %s reset", status, name));
    end
    expect_register(REG_ID, 8'hFF, 8'h48, $sformatf("ID during %s reset", name));
    if (control_bit != CONTROL_ADD_RESET) begin
      wait_us(3.0);
      active = u_checker.active_words;
      wait_us(3.0);
      if (u_checker.active_words != active) begin
        fail($sformatf("line not idle during %s reset (%0d active words)", name, u_checker.active_words - active));
      end
    end
    if ($realtime < start + hold_us * 1000.0) begin
      #(start + hold_us * 1000.0 - $realtime);
    end
    release_frame = u_checker.frame_number;
    spi_write(REG_CONTROL, 8'h00);
    expect_register(REG_ID, 8'hFF, 8'h48, $sformatf("ID right after %s reset", name));
    $display("%t: %s reset held for %0.1f us and released", $time, name, ($realtime - start) / 1000.0);
  endtask

  // Move a fill threshold for one measurement
  // Every head is measured at row 2 column 45, so all 48 adjust in the frame that starts here. The
  // threshold is restored after row 3, where the line carries the adjustment.
  task automatic adjust_all(input logic [14:0] address, input logic [7:0] forced, input logic [7:0] normal,
                            output int frame);
    wait_frames(1);
    frame = u_checker.frame_number;
    wait_us(5.0);
    spi_write(address, forced);
    wait_us(55.0);
    spi_write(address, normal);
  endtask

  // Compare counters with the line and the add bus
  // Each slot is read as one burst from byte 0 of the first kind to byte 3 of the last.
  localparam int COUNTER_WIDTH = 12;
  localparam int COUNTER_MASK = (1 << COUNTER_WIDTH) - 1;

  function automatic int expected_count(input int slot, input int kind);
    case (kind)
      COUNT_INC: return u_checker.inc_count[slot] & COUNTER_MASK;
      COUNT_DEC: return u_checker.dec_count[slot] & COUNTER_MASK;
      COUNT_NDF: return u_checker.ndf_count[slot] & COUNTER_MASK;
      default: return u_source.slot_parity_errors[slot] & COUNTER_MASK;
    endcase
  endfunction

  task automatic check_counters(input int first_slot, input int last_slot, input int step, input int first_kind,
                                input int last_kind);
    string names [4] = '{"increment", "decrement", "NDF", "parity"};
    int    base;
    for (int slot = first_slot; slot <= last_slot; slot += step) begin
      if (u_checker.head_of[slot] != slot && first_kind < COUNT_PARITY) begin
        continue;
      end
      spi_transfer(1'b1, REG_COUNT + 15'(16 * slot + 4 * first_kind), 4 * (last_kind - first_kind + 1));
      for (int kind = first_kind; kind <= last_kind; kind++) begin
        base = 4 * (kind - first_kind);
        check_equal($sformatf("slot %0d %s counter", slot, names[kind]),
                    {spi_buffer[base + 2], spi_buffer[base + 1], spi_buffer[base]}, expected_count(slot, kind));
        check_equal($sformatf("slot %0d %s counter byte 3", slot, names[kind]), spi_buffer[base + 3], 0);
      end
    end
    $display("%t: %s to %s counters of every %0d slot from %0d to %0d checked", $time, names[first_kind],
             names[last_kind], step, first_slot, last_slot);
  endtask

  task automatic check_pointer_counters(input int first_slot, input int last_slot, input int step);
    check_counters(first_slot, last_slot, step, COUNT_INC, COUNT_NDF);
  endtask

  // Runs
  task automatic run_workload();
    int inc_frame;
    int dec_frame;
    int hold_frame;
    int last_ndf;
    real mbps;
    add_ppm = 4.0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_source.justify_countdown[slot] = int'($urandom_range(8, 4));
    end
    power_up();
    wait_ready(8);
    check_all();

    // Wait out the hold-off after each head's NDF
    last_ndf = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      last_ndf = u_checker.last_event_frame[slot] > last_ndf ? u_checker.last_event_frame[slot] : last_ndf;
    end
    wait (u_checker.frame_number >= last_ndf + 3);

    $display("%t: every head increments in one frame", $time);
    adjust_all(REG_FILL_LOW, 8'd100, 8'(FILL_LOW_DEFAULT), inc_frame);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("slot %0d increment frame", slot), u_checker.last_inc_frame[slot], inc_frame);
    end

    // Read the increment counters while the hold-off runs out
    hold_frame = inc_frame + 3;
    check_counters(0, SLOTS - 1, 1, COUNT_INC, COUNT_INC);
    wait (u_checker.frame_number >= hold_frame);

    $display("%t: every head decrements in one frame", $time);
    adjust_all(REG_FILL_HIGH, 8'd20, 8'(FILL_HIGH_DEFAULT), dec_frame);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("slot %0d decrement frame", slot), u_checker.last_dec_frame[slot], dec_frame);
    end

    check_counters(0, SLOTS - 1, 1, COUNT_DEC, COUNT_DEC);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (u_source.slot_justifications[slot] == 0) begin
        fail($sformatf("slot %0d carried no justification on the add bus", slot));
      end
    end
    $display("%t: %0d justifications on the add bus", $time, u_source.justifications_sent);

    mbps = real'(u_checker.rate_frames) * FRAME_BYTES * 8.0 * 1000.0
         / (u_checker.rate_last_time - u_checker.rate_first_time);
    $display("%t: %0d frames measured back to back", $time, u_checker.rate_frames);
    $display("FIGURE line_mbps %0.2f", mbps);
    if (u_checker.rate_frames < 8) begin
      fail($sformatf("only %0d frames measured", u_checker.rate_frames));
    end
  endtask

  task automatic run_concat();
    realtime start;
    int      waiting;
    int      active;
    power_up();
    wait_ready(8);
    check_all();

    $display("%t: provision an STS-3c and an STS-12c in service", $time);
    relax_group(4, 3);
    relax_group(8, 12);
    provision(4, 3, 1'b0);
    provision(8, 12, 1'b1);
    wait_map_applied(300.0);
    wait_ready(8);
    check_all();
    wait_frames(1);

    // Slow add_clk until every store runs dry
    // Each head must send good bytes until it re-centres and then path AIS, never a byte it did not store.
    $display("%t: add_clk slowed to %0.0f ns", $time, ADD_SLOW_PERIOD_NS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.drain_allowed[slot] = 1'b1;
      u_checker.ais_allowed[slot] = 1'b1;
    end
    add_slow = 1'b1;
    start = $realtime;
    do begin
      wait_us(2.0);
      waiting = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        waiting += int'(u_checker.head_of[slot] == slot && u_checker.state[slot] != 1);
      end
      if (waiting != 0 && $realtime - start > 40_000.0) begin
        fail($sformatf("%0d heads still send data 40 us after add_clk slowed down", waiting));
        break;
      end
    end while (waiting != 0);
    $display("%t: every head sends path AIS", $time);
    relax_all(1'b0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.drain_allowed[slot] = 1'b0;
    end

    // Commit an unchanged map in a transmit reset, so that the handshake starts at once
    // The add reset is written about 16 us after the request, four slow add_clk periods, when the core
    // is in the release phase of the handshake.
    $display("%t: map commit and add reset during a transmit reset", $time);
    spi_write(REG_CONTROL, CONTROL_TX_RESET);
    wait_us(2.0);
    expect_register(REG_STATUS, 8'h07, 8'h04, "STATUS during the transmit reset");
    spi_write(REG_CONTROL, CONTROL_TX_RESET | CONTROL_MAP_COMMIT);
    wait_us(13.5);
    spi_write(REG_CONTROL, CONTROL_TX_RESET | CONTROL_ADD_RESET);
    expect_register(REG_STATUS, 8'h47, 8'h45, "STATUS with an add reset during the map handshake");
    active = u_checker.active_words;
    wait_us(3.0);
    if (u_checker.active_words != active) begin
      fail($sformatf("line not idle during the transmit reset (%0d active words)", u_checker.active_words - active));
    end
    add_slow = 1'b0;
    spi_write(REG_CONTROL, 8'h00);
    arm_relock();
    expect_register(REG_ID, 8'hFF, 8'h48, "ID right after the resets");
    wait_map_applied(300.0);
    wait_ready(ADD_RELOCK_FRAMES);
    check_all();
    wait_frames(1);
    check_pointer_counters(0, 11, 1);
  endtask

  localparam int ADD_RESET_PHASE = 116;

  // Hold the add reset for twice the store's 20 us, so that a head which read on after its last
  // written entry would reach the entries of the store's previous lap
  localparam real ADD_RESET_HOLD_US = 40.0;

  task automatic run_add_reset();
    int      read_phase;
    int      waiting;
    realtime start;
    realtime drained;
    realtime every_drained;

    // Start every pointer between 552 and 557, where an add side that kept its valid flag through the
    // reset would take the first pointer after it for an increment from 0
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_source.start_pointer[slot] = int'($urandom_range(557, 552));
    end

    // Start slot 0 one frame after the other heads
    // Its store then runs 783 entries, 15 modulo 128, behind theirs, so that the reset below finds
    // slot 0's fill above the band and every other head's fill reading about 109, inside it.
    u_source.start_frame[0] = 1;
    power_up();
    wait_ready(8);
    check_all();

    // Start the reset when slot 0's read pointer will stand 1 to 7 entries past a multiple of 128
    // The write pointers restart at 0 in the reset, so the fill of such a head reads above the band, and
    // it must re-centre without setting OVERFILL. The bytes stored less those not yet on the line give
    // the read pointer, and the reset takes effect about 16 entries after the write to CONTROL starts.
    // The other heads' fills read inside the band, so each of them would read on past its last written
    // entry into the store's previous lap unless the reset itself restarts it.
    do begin
      wait_us(0.1);
      read_phase = (u_source.stored_since_ndf[0] - backlog(0)) % STORE_DEPTH;
    end while (read_phase < ADD_RESET_PHASE - 1 || read_phase > ADD_RESET_PHASE + 1);
    $display("%t: add reset with slot 0's read pointer at %0d modulo 128", $time, read_phase);

    // Keep every byte checked through the reset
    // A head may send the entries that it stored before the reset, and then only path AIS until it
    // re-locks with one NDF. An entry left from an earlier lap of the store fails as a payload mismatch.
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.drain_allowed[slot] = 1'b1;
      u_checker.ais_allowed[slot] = 1'b1;
      u_checker.ndf_allowed[slot] = 1'b1;
    end

    // Time the switch of slot 0 and of every head to path AIS
    start = $realtime;
    drained = 0.0;
    every_drained = 0.0;
    fork
      begin
        wait (u_checker.state[0] == 1);
        drained = $realtime;
      end
      begin
        do begin
          wait_us(0.1);
          waiting = 0;
          for (int slot = 0; slot < SLOTS; slot++) begin
            waiting += int'(u_checker.state[slot] != 1);
          end
        end while (waiting != 0);
        every_drained = $realtime;
      end
    join_none
    domain_reset(CONTROL_ADD_RESET, ADD_RESET_HOLD_US, "add");
    if (drained == 0.0 || drained - start > 4000.0) begin
      fail("slot 0 did not send path AIS within 4 us of the write of ADD_RESET");
    end
    if (every_drained == 0.0) begin
      fail($sformatf("%0d heads still send data when ADD_RESET is released", waiting));
    end else begin
      $display("%t: every head sent path AIS %0.2f us after the write of ADD_RESET", $time,
               (every_drained - start) / 1000.0);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.drain_allowed[slot] = 1'b0;
    end
    arm_relock();

    // Justify every head while the add side acquires its pointers again, one third in each of the next three
    // add frames. No byte may be stored by a rule that the add side cannot yet apply.
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_source.holdoff[slot] = 0;
      u_source.justify_countdown[slot] = slot % 3;
    end
    wait_ready(ADD_RELOCK_FRAMES);
    check_all();
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS after the add reset");
    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after the add reset");
    wait_frames(1);
  endtask

  task automatic run_core_reset();
    power_up();
    wait_ready(8);
    check_all();

    relax_all(1'b0);
    domain_reset(CONTROL_CORE_RESET, 15.0, "core");
    arm_relock();
    wait_ready(8);
    check_all();
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS after the core reset");
    wait_frames(1);
  endtask

  task automatic run_tx_reset();
    power_up();
    wait_ready(8);
    check_all();
    wait_frames(1);

    // Stop the frame counter at staggered core cycles so that every phase of p mod 4 is hit
    relax_all(1'b0);
    for (int trial = 0; trial < 4; trial++) begin
      wait_us(20.0 + 7.0 * trial);
      #(core_period_ns * trial);
      domain_reset(CONTROL_TX_RESET, trial == 0 ? 15.0 : 3.0, $sformatf("transmit (trial %0d)", trial));
      wait (u_checker.frame_number >= release_frame + 2);
      if (u_checker.rate_frames < 1) begin
        fail($sformatf("second frame after transmit reset trial %0d not 9720 words after the first", trial));
      end
    end
    arm_relock();
    wait_ready(8);
    check_all();
    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after the transmit resets");
    wait_frames(1);
    hold_top_thresholds();
  endtask

  task automatic run_late_tx();
    int fewest;
    int most;
    tx_ppm = -3.0;
    tx_running = 1'b0;
    power_up();
    wait_us(30.0);
    expect_register(REG_STATUS, 8'h84, 8'h84, "STATUS while tx_clk is stopped");
    wait_us(30.0);

    // Check that every store was written past the safe band with no read
    // The add side writes from the NDF that starts each path. One entry more than the band is asked for,
    // because a write pointer steps up to a column after its byte has left the bus.
    fewest = u_source.stored_since_ndf[0];
    most = fewest;
    for (int slot = 1; slot < SLOTS; slot++) begin
      fewest = u_source.stored_since_ndf[slot] < fewest ? u_source.stored_since_ndf[slot] : fewest;
      most = u_source.stored_since_ndf[slot] > most ? u_source.stored_since_ndf[slot] : most;
    end
    $display("%t: %0d to %0d entries written into each store before tx_clk starts", $time, fewest, most);
    if (fewest <= SAFE_HIGH + 1) begin
      fail($sformatf("only %0d entries written into a store before tx_clk starts, not past the safe band's %0d",
                     fewest, SAFE_HIGH));
    end

    $display("%t: tx_clk starts", $time);
    tx_running = 1'b1;
    wait_ready(8);
    check_all();
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS with every clock running");
    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after tx_clk starts late");
    wait_frames(1);
    stop_tx_in_traffic(0.0, STALL_FEWEST, STALL_MOST, 1'b0);

    $display("%t: tx_clk stops for 20 us", $time);
    stop_tx_in_traffic(20.0, WRAPPED_FEWEST, WRAPPED_MOST, 1'b1);

    $display("%t: tx_clk stops for more than two wraps of the fill", $time);
    stop_tx_in_traffic(0.0, TWO_WRAPS_FEWEST, TWO_WRAPS_MOST, 1'b1);

    stop_tx_inside_band(INSIDE_MOST - 1, INSIDE_MOST);
    wait_frames(1);
  endtask

  // Count a head's bytes sent on the add bus and not yet seen on the line
  function automatic int backlog(input int slot);
    int spes;
    spes = int'(8'(u_source.spe_number[slot] - u_checker.spe_number[slot]));
    return spes * SPE_BYTES + u_source.spe_index[slot] - u_checker.spe_index[slot];
  endfunction

  int backlog_fewest;
  int backlog_most;

  function automatic void backlog_range();
    backlog_fewest = backlog(0);
    backlog_most = backlog_fewest;
    for (int slot = 1; slot < SLOTS; slot++) begin
      backlog_fewest = backlog(slot) < backlog_fewest ? backlog(slot) : backlog_fewest;
      backlog_most = backlog(slot) > backlog_most ? backlog(slot) : backlog_most;
    end
  endfunction

  // Stop tx_clk in traffic until every store has filled past the safe band
  // Nothing is read while tx_clk is stopped, and each store fills at 6.26 bytes per us. The count of a head's
  // bytes between the add bus and the line exceeds its fill by up to two bytes read into the gearbox, and
  // falls short of the fill at the first visit by up to one byte written after the restart. Counts of
  // 123 to 126 therefore put every fill between 121 and 127, above the band with no write pointer past its
  // read pointer.
  localparam int STALL_FEWEST = SAFE_HIGH + 3;
  localparam int STALL_MOST = SAFE_HIGH + 6;

  // Stop tx_clk past one and past two wraps of the seven-bit fill
  // The counts are held where the seven-bit fill reads inside the band again, 8 to 120 entries past
  // a multiple of 128, so that a head which judged the fill only at its visits would read on through
  // entries that were written over. The second stop is restarted at 64 entries past two wraps.
  localparam int WRAPPED_FEWEST = STORE_DEPTH + SAFE_LOW + 2;
  localparam int WRAPPED_MOST = STORE_DEPTH + SAFE_HIGH - 1;
  localparam int TWO_WRAPS_FEWEST = 2 * STORE_DEPTH + 64;
  localparam int TWO_WRAPS_MOST = 2 * STORE_DEPTH + SAFE_HIGH - 1;

  // Stop tx_clk for a time, or until every count reaches the least, and check the range at the restart
  task automatic stop_tx_in_traffic(input real stop_us, input int fewest, input int most, input logic watch);
    realtime stop;
    realtime restart;
    int      ndf_before [SLOTS];
    int      ais_before [SLOTS];
    int      waiting;

    // Allow each head to drain into path AIS and re-lock with one NDF
    for (int slot = 0; slot < SLOTS; slot++) begin
      ndf_before[slot] = u_checker.ndf_count[slot];
      ais_before[slot] = u_checker.ais_frames[slot];
      u_checker.drain_allowed[slot] = 1'b1;
      u_checker.ais_allowed[slot] = 1'b1;
      u_checker.ndf_allowed[slot] = 1'b1;
    end
    arm_relock();

    // Stop tx_clk
    backlog_range();
    $display("%t: tx_clk stops in traffic, %0d to %0d bytes between the add bus and the line", $time,
             backlog_fewest, backlog_most);
    tx_stopped = 1'b1;
    stop = $realtime;
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS while tx_clk is stopped in traffic");

    // Check the registers during the stop, 11 us in, once every fill has passed the band
    if (watch) begin
      #(stop + 11_000.0 - $realtime);
      expect_register(REG_ALARM, 8'hFF, 8'h01, "ALARM while tx_clk is stopped past the band");
      spi_transfer(1'b1, REG_SLOT_STATE, 3);
      for (int slot = 0; slot < 3; slot++) begin
        check_equal($sformatf("SLOT_STATE[%0d] while tx_clk is stopped past the band", slot), spi_buffer[slot], 0);
      end
    end

    // Restart tx_clk after the stop time, or once every count has reached the least
    if (stop_us > 0.0) begin
      #(stop + stop_us * 1000.0 - $realtime);
      backlog_range();
    end else begin
      do begin
        wait_us(0.1);
        backlog_range();
      end while (backlog_fewest < fewest);
    end
    tx_stopped = 1'b0;
    restart = $realtime;
    $display("%t: tx_clk restarts after %0.2f us, %0d to %0d bytes between the add bus and the line", $time,
             (restart - stop) / 1000.0, backlog_fewest, backlog_most);
    if (backlog_fewest < fewest || backlog_most > most) begin
      fail($sformatf("%0d to %0d bytes between the add bus and the line at the restart, not inside %0d to %0d",
                     backlog_fewest, backlog_most, fewest, most));
    end

    // Check that every head stops its data at once and sends path AIS
    do begin
      wait_us(0.1);
      waiting = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        waiting += int'(u_checker.head_of[slot] == slot && u_checker.state[slot] != 1);
      end
      if (waiting != 0 && $realtime - restart > 2000.0) begin
        fail($sformatf("%0d heads still send data 2 us after tx_clk restarts", waiting));
        break;
      end
    end while (waiting != 0);
    if (waiting == 0) begin
      $display("%t: every head sends path AIS, %0.2f us after the restart", $time, ($realtime - restart) / 1000.0);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.drain_allowed[slot] = 1'b0;
    end

    // Check the re-lock
    wait_ready(8);
    check_all();
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS after tx_clk restarts");
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("slot %0d NDF events after the stop", slot), u_checker.ndf_count[slot] - ndf_before[slot],
                  1);
      if (u_checker.ais_frames[slot] == ais_before[slot]) begin
        fail($sformatf("slot %0d sent no path AIS pointer after the stop", slot));
      end
    end
    check_pointer_counters(0, SLOTS - 1, 16);

    // Check that ALARM keeps the overfill until a write of 1
    expect_register(REG_ALARM, 8'hFF, 8'h01, "ALARM after tx_clk restarts");
    spi_write(REG_ALARM, 8'h01);
    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after a write of 1");
  endtask

  // Stop tx_clk in traffic with every fill kept inside the safe band
  // A count of at most 119 at the restart keeps every fill at or below 120, so no head may re-centre.
  // The checks stay strict through the stop and the next frame. tx_clk restarts once the fullest
  // count has reached the least given, and the run fails if it has passed the most.
  localparam int INSIDE_MOST = SAFE_HIGH - 1;

  task automatic stop_tx_inside_band(input int least, input int most);
    realtime stop;
    backlog_range();
    $display("%t: tx_clk stops inside the band, %0d to %0d bytes between the add bus and the line", $time,
             backlog_fewest, backlog_most);
    tx_stopped = 1'b1;
    stop = $realtime;
    do begin
      wait_us(0.1);
      backlog_range();
    end while (backlog_most < least);
    tx_stopped = 1'b0;
    $display("%t: tx_clk restarts after %0.2f us, %0d to %0d bytes between the add bus and the line", $time,
             ($realtime - stop) / 1000.0, backlog_fewest, backlog_most);
    if (backlog_most > most) begin
      fail($sformatf("%0d bytes between the add bus and the line at the restart, above %0d", backlog_most, most));
    end
    wait_us(2.0);
    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after a stop inside the band");
  endtask

  // Set both fill thresholds
  task automatic write_thresholds(input int low, input int high);
    spi_buffer[0] = 8'(low);
    spi_buffer[1] = 8'(high);
    spi_transfer(1'b0, REG_FILL_LOW, 2);
    $display("%t: FILL_LOW %0d and FILL_HIGH %0d", $time, low, high);
  endtask

  // Justify every head upstream once in four frames, the most that the pointer rules allow
  task automatic justify_every_head(input int direction);
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_source.justify_direction[slot] = direction;
      u_source.justify_period[slot] = 4;
      u_source.justify_countdown[slot] = 0;
    end
  endtask

  // Check that thresholds inside the safe band left the traffic as it was
  // The line checks stay strict throughout, so any path AIS or NDF has already failed the run.
  task automatic check_thresholds_held(input string where);
    expect_register(REG_ALARM, 8'hFF, 8'h00, $sformatf("ALARM with the thresholds %s", where));
    spi_transfer(1'b1, REG_SLOT_STATE, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("SLOT_STATE[%0d] with the thresholds %s", slot, where), spi_buffer[slot] & 8'h03, 3);
    end
    write_thresholds(FILL_LOW_DEFAULT, FILL_HIGH_DEFAULT);
    $display("%t: traffic went on with the thresholds %s", $time, where);
  endtask

  // Hold both thresholds at the top of the safe band in steady traffic
  // While tx_clk is stopped the count never falls short of the fill, so a restart at a count of at most
  // 114 keeps every fill at or below 114, which must leave the traffic as it was. The fills are then
  // about 111 at the measurement, and each upstream decrements, which pushes them up against FILL_LOW 119
  // and FILL_HIGH 120. After the last transmit reset the measurement sees the fill near the low point of
  // its swing, which then rises up to five entries within a frame. Thirteen frames give every head three
  // adjustments of its own and three of its upstream.
  localparam int TOP_STOP_LEAST = 113;
  localparam int TOP_STOP_MOST = 114;
  localparam int THRESHOLD_FRAMES = 13;

  task automatic hold_top_thresholds();
    $display("%t: fill thresholds at the top of the safe band", $time);
    stop_tx_inside_band(TOP_STOP_LEAST, TOP_STOP_MOST);
    write_thresholds(SAFE_HIGH - 1, SAFE_HIGH);
    justify_every_head(-1);
    wait_frames(THRESHOLD_FRAMES);
    check_thresholds_held("at the top of the band");
  endtask

  // Hold both thresholds at the bottom of the safe band in steady traffic
  // An add_clk stop to a count of 17 leaves the fills at 16 or 17 at the measurement, above the lower
  // limit of 15 that the measurement applies to FILL_LOW. Each upstream then increments, which pushes
  // the fills down against FILL_LOW 8 and FILL_HIGH 9. After power-up and this stop the measurement sees
  // the fill near the high point of its swing, and a later visit finds it up to four entries lower. The
  // thresholds stay in force until the run checks them at its end, about 14 frames later.
  localparam int BOTTOM_STOP_COUNT = 17;

  task automatic hold_bottom_thresholds();
    realtime stop;
    $display("%t: fill thresholds at the bottom of the safe band", $time);
    backlog_range();
    $display("%t: add_clk stops, %0d to %0d bytes between the add bus and the line", $time, backlog_fewest,
             backlog_most);
    add_stopped = 1'b1;
    stop = $realtime;
    do begin
      wait_us(0.1);
      backlog_range();
    end while (backlog_fewest > BOTTOM_STOP_COUNT);
    add_stopped = 1'b0;
    $display("%t: add_clk restarts after %0.2f us, %0d to %0d bytes between the add bus and the line", $time,
             ($realtime - stop) / 1000.0, backlog_fewest, backlog_most);
    write_thresholds(SAFE_LOW, SAFE_LOW + 1);
    justify_every_head(1);
  endtask

  // Wait until the fullest (or the emptiest) slot has taken a number of parity errors
  task automatic wait_slot_parity(input int target, input logic every_slot);
    int    reached;
    string which;
    do begin
      wait_us(2.0);
      reached = every_slot ? 1 << 30 : 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (every_slot) begin
          reached = u_source.slot_parity_errors[slot] < reached ? u_source.slot_parity_errors[slot] : reached;
        end else begin
          reached = u_source.slot_parity_errors[slot] > reached ? u_source.slot_parity_errors[slot] : reached;
        end
      end
    end while (reached < target);
    which = every_slot ? "every slot has" : "the fullest slot has";
    $display("%t: %s taken %0d parity errors", $time, which, reached);
  endtask

  // Read every slot parity counter and the word counter, with their upper bytes
  task automatic check_parity_counters(input string when);
    int value;
    read_counter(REG_ADD_PARITY_COUNT, value);
    check_equal($sformatf("ADD_PARITY_COUNT %s", when), value, u_source.parity_errors_sent & COUNTER_MASK);
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_slot_counter(slot, COUNT_PARITY, value);
      check_equal($sformatf("slot %0d parity counter %s", slot, when), value, expected_count(slot, COUNT_PARITY));
    end
    $display("%t: parity counters checked %s, %0d word errors sent, slot 0 reads %0d", $time, when,
             u_source.parity_errors_sent, expected_count(0, COUNT_PARITY));
  endtask

  task automatic run_parity();
    logic [7:0] snapshot;
    int value;
    int sent_first;
    int sent_last;
    power_up();
    wait_ready(8);
    check_all();
    read_counter(REG_ADD_PARITY_COUNT, value);
    check_equal("ADD_PARITY_COUNT before errors", value, 0);
    hold_bottom_thresholds();

    $display("%t: parity errors and false J1 markers", $time);
    u_source.parity_error_gap = 200;
    u_source.parity_error_budget = 37;
    u_source.false_j1_parity_good = 1'b1;
    u_source.false_j1_slot = 7;
    u_source.lost_j1_slot = 20;
    wait_frames(1);
    u_source.false_j1_parity_good = 1'b0;
    u_source.false_j1_slot = 12;
    wait_frames(2);
    wait (u_source.parity_error_budget == 0);

    // Flood every word until the fullest slot parity counter is 96 short of its wrap
    $display("%t: parity error on every word", $time);
    u_source.parity_flood = 1'b1;
    wait_slot_parity(COUNTER_MASK - 95, 1'b0);
    u_source.parity_flood = 1'b0;
    wait_us(40.0);

    check_parity_counters("below the wrap");
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (u_source.slot_parity_errors[slot] < COUNTER_MASK - 255) begin
        fail($sformatf("slot %0d took only %0d parity errors, short of 0xF00", slot,
                       u_source.slot_parity_errors[slot]));
      end
    end

    // Read the word counter while it carries into its upper byte
    u_source.parity_error_gap = 0;
    u_source.parity_error_budget = (u_source.parity_errors_sent + 20) / 256 * 256 + 236 - u_source.parity_errors_sent;
    wait (u_source.parity_error_budget == 0);
    u_source.parity_error_gap = 30;
    u_source.parity_error_budget = 100;
    for (int attempt = 0; attempt < 16; attempt++) begin
      sent_first = u_source.parity_errors_sent;
      read_counter(REG_ADD_PARITY_COUNT, value);
      sent_last = u_source.parity_errors_sent;
      if (((value - sent_first + 1) & COUNTER_MASK) > sent_last - sent_first + 1) begin
        fail($sformatf("ADD_PARITY_COUNT reads %0d while %0d to %0d errors were sent", value, sent_first, sent_last));
      end
    end
    wait (u_source.parity_error_budget == 0);
    wait_us(40.0);
    read_counter(REG_ADD_PARITY_COUNT, value);
    check_equal("ADD_PARITY_COUNT after the carry", value, u_source.parity_errors_sent & COUNTER_MASK);
    for (int slot = 0; slot < SLOTS; slot += 13) begin
      read_slot_counter(slot, COUNT_PARITY, value);
      check_equal($sformatf("slot %0d parity counter after the carry", slot), value,
                  expected_count(slot, COUNT_PARITY));
    end

    // Check that bytes 1 and 2 come from the last byte 0 read, whatever was read in between
    $display("%t: counter snapshot kept across other reads", $time);
    spi_transfer(1'b1, REG_COUNT + 15'(4 * COUNT_PARITY), 3);
    snapshot = spi_buffer[1];
    if (snapshot == 8'h00) begin
      fail("slot 0 parity counter has no upper byte to test the snapshot with");
    end
    spi_transfer(1'b1, REG_COUNT + 15'(16 + 4 * COUNT_NDF + 1), 2);
    check_equal("slot 1 NDF counter byte 1 after a slot 0 snapshot", spi_buffer[0], snapshot);
    expect_register(REG_ID, 8'hFF, 8'h48, "ID between counter reads");
    spi_transfer(1'b1, REG_COUNT + 15'(16 + 4 * COUNT_NDF + 1), 1);
    check_equal("slot 1 NDF counter byte 1 after an ID read", spi_buffer[0], snapshot);

    // Flood again until every slot parity counter has wrapped
    $display("%t: slot parity counters wrap", $time);
    u_source.parity_flood = 1'b1;
    wait_slot_parity(COUNTER_MASK + 33, 1'b1);
    u_source.parity_flood = 1'b0;
    wait_us(40.0);
    check_parity_counters("after the wrap");

    wait_frames(1);
    check_pointer_counters(0, 23, 3);
    check_thresholds_held("at the bottom of the band");
  endtask

  function automatic logic [7:0] map_pattern(input int slot);
    return {slot[0], 1'b1, 6'((5 * slot + 3) % 64)};
  endfunction

  // Pulse rst_n in test mode between two rising core_clk edges
  // The pulse must not span a rising edge, or every flop that loads its reset value while in reset
  // would pass the check without its reset.
  task automatic short_reset(input logic stage_map);
    logic [7:0] state;
    realtime    start;

    // Stage a distinct entry in every MAP register
    if (stage_map) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        spi_buffer[slot] = map_pattern(slot);
      end
      spi_transfer(1'b0, REG_MAP, SLOTS);
      spi_transfer(1'b1, REG_MAP, SLOTS);
      for (int slot = 0; slot < SLOTS; slot++) begin
        check_equal($sformatf("MAP[%0d] read back in test mode", slot), spi_buffer[slot], map_pattern(slot) & 8'hBF);
      end
    end

    // Wait until slots 0 to 2 read their stores
    // The HOMUX Interface, Resets, allows the re-lock 12 frames of 125 us after rst_n.
    start = $realtime;
    do begin
      spi_transfer(1'b1, REG_SLOT_STATE, 3);
      state = spi_buffer[0] & spi_buffer[1] & spi_buffer[2];
      if ($realtime - start > real'(ADD_RELOCK_FRAMES) * 125_000.0) begin
        fail($sformatf("slots 0 to 2 not in ACQ or LOCK %0d frames after reset", ADD_RELOCK_FRAMES));
        return;
      end
    end while (!state[1]);
    $display("%t: slots 0 to 2 read their stores (SLOT_STATE %0d %0d %0d)", $time, spi_buffer[0], spi_buffer[1],
             spi_buffer[2]);

    // Store words that fail parity, and stop just before the reset
    u_source.parity_flood = 1'b1;
    wait_us(20.0);
    u_source.parity_flood = 1'b0;
    wait_us(1.0);

    // Pulse rst_n for half a core period, in the second core cycle after the wait
    // In the first cycle an idle cycle of the frame counter had left every R2 read stage empty at both
    // calls. The second finds reads in R2 of lanes 0 and 2, so a read stage that lost its reset carries
    // the parity error of a cleared read register into slot 0's counter.
    repeat (2) @(posedge core_clk);
    #(core_period_ns / 4.0);
    rst_n = 1'b0;
    #(core_period_ns / 2.0);
    rst_n = 1'b1;
    $display("%t: rst_n pulsed for %0.2f ns between two core_clk edges", $time, core_period_ns / 2.0);
    wait_us(0.2);

    // Check the reset values before anything can count or load again
    // No store is read until its fill has grown to 64 after the reset, so every counter must read 0.
    if (stage_map) begin
      spi_transfer(1'b1, REG_MAP, SLOTS);
      for (int slot = 0; slot < SLOTS; slot++) begin
        check_equal($sformatf("MAP[%0d] after a short rst_n", slot), spi_buffer[slot], 8'h00);
      end
      $display("%t: every MAP register read after the short reset", $time);
    end
    spi_transfer(1'b1, REG_COUNT, 48);
    for (int index = 0; index < 48; index++) begin
      check_equal($sformatf("slot %0d counter %0d byte %0d after a short rst_n", index / 16, index % 16 / 4,
                            index % 4), spi_buffer[index], 0);
    end
    $display("%t: counters of slots 0 to 2 read after the short reset", $time);
  endtask

  task automatic run_spi();
    logic [7:0] value;
    int         count;
    int         sent;
    int         width;

    // Stage a distinct entry in every MAP register, then check that rst_n clears them all
    $display("%t: staged map written before a chip reset", $time);
    rst_n = 1'b0;
    wait_us(0.2);
    rst_n = 1'b1;
    wait_us(0.2);
    for (int slot = 0; slot < SLOTS; slot++) begin
      spi_buffer[slot] = map_pattern(slot);
    end
    spi_transfer(1'b0, REG_MAP, SLOTS);
    spi_transfer(1'b1, REG_MAP, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("MAP[%0d] read back", slot), spi_buffer[slot], map_pattern(slot) & 8'hBF);
    end
    power_up();
    spi_transfer(1'b1, REG_MAP, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("MAP[%0d] after rst_n", slot), spi_buffer[slot], 8'h00);
    end

    $display("%t: register access", $time);
    spi_transfer(1'b1, REG_ID, 8);
    check_equal("ID", spi_buffer[0], 8'h48);
    check_equal("VERSION", spi_buffer[1], 8'h02);
    check_equal("CONTROL", spi_buffer[2], 8'h00);
    check_equal("BIST_FAIL_LO", spi_buffer[4], 8'h00);
    check_equal("BIST_FAIL_HI", spi_buffer[5], 8'h00);
    check_equal("FILL_LOW", spi_buffer[6], FILL_LOW_DEFAULT);
    check_equal("FILL_HIGH", spi_buffer[7], FILL_HIGH_DEFAULT);
    spi_buffer[0] = 8'hC1;
    spi_buffer[1] = 8'hC8;
    spi_transfer(1'b0, REG_FILL_LOW, 2);
    spi_transfer(1'b1, REG_FILL_LOW, 2);
    check_equal("FILL_LOW written as C1", spi_buffer[0], 8'h41);
    check_equal("FILL_HIGH written as C8", spi_buffer[1], 8'h48);
    spi_buffer[0] = 8'(FILL_LOW_DEFAULT);
    spi_buffer[1] = 8'(FILL_HIGH_DEFAULT);
    spi_transfer(1'b0, REG_FILL_LOW, 2);
    spi_write(REG_MAP + 15'd47, 8'hFF);
    expect_register(REG_MAP + 15'd47, 8'hFF, 8'hBF, "MAP[47] written as FF");
    spi_write(REG_MAP + 15'd47, 8'h00);
    expect_register(REG_MAP + 15'd47, 8'hFF, 8'h00, "MAP[47] written as 00");
    spi_write(REG_ID, 8'h13);
    expect_register(REG_ID, 8'hFF, 8'h48, "ID after a write");
    spi_write(15'h0010, 8'h5A);
    expect_register(15'h0010, 8'hFF, 8'h00, "unused address 0x0010");
    spi_write(15'h7FFF, 8'hA5);
    expect_register(15'h7FFF, 8'hFF, 8'h00, "unused address 0x7FFF");
    expect_register(REG_COUNT + 15'd3, 8'hFF, 8'h00, "counter byte 3");
    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after rst_n");

    wait_ready(8);
    check_all();
    spi_transfer(1'b1, REG_SLOT_STATE, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("SLOT_STATE[%0d]", slot), spi_buffer[slot] & 8'h03, 3);
    end
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS in traffic");
    check_pointer_counters(0, 7, 1);

    $display("%t: access during each domain reset", $time);
    relax_all(1'b0);
    spi_write(REG_CONTROL, CONTROL_ADD_RESET);
    expect_register(REG_CONTROL, 8'hFF, CONTROL_ADD_RESET, "CONTROL with ADD_RESET");
    spi_write(REG_CONTROL, CONTROL_ADD_RESET | CONTROL_CORE_RESET);
    expect_register(REG_STATUS, 8'h03, 8'h03, "STATUS with add and core resets");
    spi_write(REG_CONTROL, CONTROL_ADD_RESET | CONTROL_CORE_RESET | CONTROL_TX_RESET);
    wait_us(1.0);
    expect_register(REG_STATUS, 8'h07, 8'h07, "STATUS with every domain reset");
    spi_write(REG_FILL_LOW, 8'd50);
    expect_register(REG_FILL_LOW, 8'hFF, 8'd50, "FILL_LOW written during reset");
    spi_write(REG_FILL_LOW, 8'(FILL_LOW_DEFAULT));
    spi_write(REG_CONTROL, CONTROL_CORE_RESET | CONTROL_TX_RESET);
    expect_register(REG_CONTROL, 8'hFF, CONTROL_CORE_RESET | CONTROL_TX_RESET, "CONTROL after ADD_RESET cleared");
    spi_write(REG_CONTROL, CONTROL_TX_RESET);
    expect_register(REG_ID, 8'hFF, 8'h48, "ID after CORE_RESET cleared");
    spi_write(REG_CONTROL, 8'h00);
    expect_register(REG_CONTROL, 8'hFF, 8'h00, "CONTROL after TX_RESET cleared");
    arm_relock();
    wait_ready(ADD_RELOCK_FRAMES);
    check_all();
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS after the resets");

    // Wrap the word parity counter
    $display("%t: word parity counter wrap", $time);
    sent = u_source.parity_errors_sent;
    u_source.parity_flood = 1'b1;
    wait (u_source.parity_errors_sent - sent >= 4096 + 300);
    u_source.parity_flood = 1'b0;
    wait_us(2.0);
    read_counter(REG_ADD_PARITY_COUNT, count);
    width = COUNTER_WIDTH;
    if (longint'(count) != longint'(u_source.parity_errors_sent) % (longint'(1) << width)) begin
      fail($sformatf("ADD_PARITY_COUNT reads %0d after %0d errors, not the %0d-bit wrapped count", count,
                     u_source.parity_errors_sent, width));
    end else begin
      $display("%t: ADD_PARITY_COUNT wrapped to %0d after %0d errors (%0d bits)", $time, count,
               u_source.parity_errors_sent, width);
    end
    wait_frames(1);

    // Leave the line unchecked from here on, because the netlist's scan-out multiplexers drive line_data
    // while test_mode is 1.
    $display("%t: chip reset into test mode", $time);
    u_checker.enable = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    wait_us(0.2);
    rst_n = 1'b1;
    wait_us(0.2);
    short_reset(1'b1);
    short_reset(1'b0);
  endtask

  task automatic run_bist();
    logic [7:0] status;
    logic       saw_busy;
    logic       saw_hold;
    realtime    start;
    u_source.structure_head[16] = 0;
    u_source.structure_head[32] = 0;
    power_up();
    provision(0, 3, 1'b1);
    wait_ready(8);
    check_all();

    $display("%t: memory BIST in traffic", $time);
    relax_all(1'b0);
    start = $realtime;
    spi_write(REG_CONTROL, CONTROL_BIST_START);
    saw_busy = 1'b0;
    saw_hold = 1'b0;
    do begin
      spi_read(REG_STATUS, status);
      saw_busy |= status[STATUS_BIST_BUSY];
      saw_hold |= status[0] & status[1];
      if ($realtime - start > 400_000.0) begin
        fail("BIST_DONE not set after 400 us");
        break;
      end
    end while (!status[STATUS_BIST_DONE]);
    $display("%t: BIST done after %0.1f us, STATUS %02h", $time, ($realtime - start) / 1000.0, status);
    if (!saw_busy) begin
      fail("BIST_BUSY never seen");
    end
    if (!saw_hold) begin
      fail("add and core datapaths not seen in reset during BIST");
    end
    if (!status[STATUS_BIST_PASS]) begin
      fail("BIST_PASS not set");
    end

    // March C- makes 10 accesses at each of 512 addresses, and a read and a write never share a cycle
    if ($realtime - start < 5120.0 * core_period_ns) begin
      fail($sformatf("BIST done after %0.1f us, shorter than 5120 core cycles", ($realtime - start) / 1000.0));
    end
    expect_register(REG_BIST_FAIL_LO, 8'hFF, 8'h00, "BIST_FAIL_LO");
    expect_register(REG_BIST_FAIL_HI, 8'hFF, 8'h00, "BIST_FAIL_HI");
    arm_relock();
    expect_register(REG_CONTROL, 8'hFF, 8'h00, "CONTROL after BIST");
    wait_ready(ADD_RELOCK_FRAMES);
    check_all();
    wait_frames(1);
  endtask

  task automatic run_add_reset_concat();
    int justified [2];
    for (int group = 1; group < 3; group++) begin
      u_source.structure_head[16 * group] = 0;
    end
    u_source.justify_period[0] = 5;
    u_source.justify_direction[0] = 1;
    power_up();
    provision(0, 3, 1'b1);
    wait_ready(8);
    check_all();

    $display("%t: add reset with an STS-3c, a second STS-3c provisioned during it", $time);
    relax_all(1'b1);
    u_source.justify_enable = 1'b0;
    spi_write(REG_CONTROL, CONTROL_ADD_RESET);
    wait_us(2.0);
    u_source.justify_direction[1] = -1;
    u_source.justify_period[1] = 5;
    provision(1, 3, 1'b1);
    wait_us(12.0);
    spi_write(REG_CONTROL, 8'h00);
    arm_relock();
    expect_register(REG_ID, 8'hFF, 8'h48, "ID right after the add reset");
    wait_map_applied(300.0);
    wait_ready(ADD_RELOCK_FRAMES);
    check_all();

    // Justify both heads with their members checked
    // The add bus justifies both heads in its first frame after the enable, and their bytes around H3 are
    // checked on the line about 55 us after that frame starts, inside the second line frame.
    justified[0] = u_source.slot_justifications[0];
    justified[1] = u_source.slot_justifications[1];
    u_source.justify_enable = 1'b1;
    u_source.justify_countdown[0] = 0;
    u_source.justify_countdown[1] = 0;
    wait_frames(2);
    if (u_source.slot_justifications[0] == justified[0] || u_source.slot_justifications[1] == justified[1]) begin
      fail("heads 0 and 1 did not justify on the add bus");
    end
    if (u_checker.good_spes[16] < 1 || u_checker.good_spes[33] < 1) begin
      fail("members not checked through the justifications");
    end
  endtask

  task automatic run_upstream_ndf();
    int slots [5] = '{6, 9, 30, 7, 31};
    int targets [5] = '{235, 276, 10, 751, 349};
    int starts [5] = '{577, 577, 600, 782, 20};
    logic silent [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    int ndf_before [5];
    int ais_before [5];
    int start_frame;
    int value;
    for (int index = 0; index < 5; index++) begin
      u_source.start_pointer[slots[index]] = starts[index];
      u_source.justify_direction[slots[index]] = 0;
    end

    // Start slots 12 to 15 without NDF at pointer 255, whose H2 is 0xFF, and justify each in frame 4
    // The add side must take the pointer after three frames, or it misreads the justification.
    for (int slot = 12; slot < 16; slot++) begin
      u_source.start_silent[slot] = 1'b1;
      u_source.start_pointer[slot] = 255;
      u_source.justify_direction[slot] = slot % 2 == 0 ? 1 : -1;
      u_source.justify_countdown[slot] = 3;
      u_source.justify_period[slot] = 16;
    end

    // Run in test mode until every slot is locked
    // The reset synchronizers follow rst_n in both modes, so leaving test mode must not restart a domain.
    test_mode = 1'b1;
    power_up();
    expect_register(REG_ID, 8'hFF, 8'h48, "ID in test mode");
    wait_ready(8);
    check_all();
    expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS in test mode");
    $display("%t: test_mode falls in traffic", $time);
    test_mode = 1'b0;
    wait_frames(1);

    // Jump three heads with NDF and two without it
    // Sent without NDF, 751 reads as a justification of 782 and of the pointer next to it, and 349 as 22
    // decrements in a row from 20, yet each must be taken as the new pointer. Every byte is checked from the
    // head's NDF on the line.
    $display("%t: upstream pointer jumps, 3 with NDF and 2 without", $time);
    start_frame = u_checker.frame_number;
    for (int index = 0; index < 5; index++) begin
      ndf_before[index] = u_checker.ndf_count[slots[index]];
      ais_before[index] = u_checker.ais_frames[slots[index]];
      u_checker.slot_strict[slots[index]] = 1'b0;
      u_checker.relock_armed[slots[index]] = 1'b1;
      u_source.silent_jump[slots[index]] = silent[index];
      u_source.jump_value[slots[index]] = targets[index];
      u_source.jump_request[slots[index]] = 1'b1;
    end
    for (int index = 0; index < 5; index++) begin
      while (u_checker.ndf_count[slots[index]] == ndf_before[index]) begin
        if (u_checker.frame_number > start_frame + 6) begin
          fail($sformatf("slot %0d sent no NDF within 6 frames of the upstream jump", slots[index]));
          break;
        end
        wait_us(5.0);
      end
    end
    wait_ready(8);
    check_all();
    wait_frames(2);
    for (int index = 0; index < 5; index++) begin
      check_equal($sformatf("slot %0d NDF events after the jump", slots[index]),
                  u_checker.ndf_count[slots[index]] - ndf_before[index], 1);
      check_equal($sformatf("slot %0d path AIS frames after the jump", slots[index]),
                  u_checker.ais_frames[slots[index]] - ais_before[index], 0);
      read_slot_counter(slots[index], COUNT_NDF, value);
      check_equal($sformatf("slot %0d NDF counter", slots[index]), value, u_checker.ndf_count[slots[index]]);
    end
  endtask

  task automatic run_upstream_ais();
    int silent_slots [2] = '{5, 29};
    int stale [2] = '{782, 20};
    int targets [2] = '{751, 349};
    int ndf_before [SLOTS];
    int start_frame;
    int waiting;
    int value;
    for (int index = 0; index < 2; index++) begin
      u_source.start_pointer[silent_slots[index]] = stale[index];
      u_source.justify_direction[silent_slots[index]] = 0;
    end
    power_up();
    wait_ready(8);
    check_all();
    wait_frames(1);

    // Every head must lose J1 on its own while its pointer bytes stay valid
    $display("%t: J1 markers dropped on every slot", $time);
    start_frame = u_checker.frame_number;
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_checker.slot_strict[slot] = 1'b0;
      u_checker.ais_allowed[slot] = 1'b1;
      u_source.drop_j1[slot] = 1'b1;
    end

    // Read the NDF counters while the misses add up
    check_counters(0, SLOTS - 1, 1, COUNT_NDF, COUNT_NDF);
    do begin
      waiting = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        waiting += int'(u_checker.state[slot] != 1);
      end
      if (waiting != 0 && u_checker.frame_number > start_frame + 6) begin
        fail($sformatf("path AIS not sent on %0d slots within 6 frames of the lost J1", waiting));
        break;
      end
      wait_us(5.0);
    end while (waiting != 0);
    $display("%t: path AIS on the line %0d frames after the lost J1", $time, u_checker.frame_number - start_frame);
    wait_frames(1);
    spi_transfer(1'b1, REG_SLOT_STATE, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("SLOT_STATE[%0d] without J1", slot), spi_buffer[slot] & 8'h03, 2);
    end

    // The add pointers lapse in upstream path AIS, so nothing is written and every head waits in FILL
    // The lapse follows the third AIS pointer, which the add bus sends in the third frame after the request.
    $display("%t: upstream path AIS on every slot", $time);
    for (int slot = 0; slot < SLOTS; slot++) begin
      u_source.ais_request[slot] = 1'b1;
      u_source.drop_j1[slot] = 1'b0;
    end
    wait_frames(4);
    spi_transfer(1'b1, REG_SLOT_STATE, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("SLOT_STATE[%0d] in path AIS", slot), spi_buffer[slot] & 8'h03, 1);
    end

    // End the AIS with a new pointer, sent without NDF on two heads
    // From 782 to 751 and from 20 to 349 the new value reads as a justification of the old pointer.
    $display("%t: upstream AIS ends with a new pointer, without NDF on slots %0d and %0d", $time, silent_slots[0],
             silent_slots[1]);
    for (int index = 0; index < 2; index++) begin
      u_source.silent_jump[silent_slots[index]] = 1'b1;
      u_source.jump_value[silent_slots[index]] = targets[index];
      u_source.jump_request[silent_slots[index]] = 1'b1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      ndf_before[slot] = u_checker.ndf_count[slot];
      u_source.ais_request[slot] = 1'b0;
    end
    arm_relock();
    wait_ready(ADD_RELOCK_FRAMES);
    check_all();
    wait_frames(1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal($sformatf("slot %0d NDF events after the upstream AIS", slot),
                  u_checker.ndf_count[slot] - ndf_before[slot], 1);
    end
    for (int index = 0; index < 2; index++) begin
      read_slot_counter(silent_slots[index], COUNT_NDF, value);
      check_equal($sformatf("slot %0d NDF counter", silent_slots[index]), value,
                  u_checker.ndf_count[silent_slots[index]]);
    end
  endtask

  // Select the run
  initial begin
    $timeformat(-6, 2, " us", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $display("test %s, core_clk period %0.4f ns", test_name, core_period_ns);

    // Let the source and checker set their defaults first
    #0.5;
    case (test_name)
      "workload": run_workload();
      "concat": run_concat();
      "add_reset": run_add_reset();
      "core_reset": run_core_reset();
      "tx_reset": run_tx_reset();
      "late_tx": run_late_tx();
      "parity": run_parity();
      "spi": run_spi();
      "bist": run_bist();
      "add_reset_concat": run_add_reset_concat();
      "upstream_ndf": run_upstream_ndf();
      "upstream_ais": run_upstream_ais();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
