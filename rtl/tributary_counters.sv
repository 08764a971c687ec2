// Per-tributary event counters
module tributary_counters #(
  parameter int COUNTER_WIDTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [47:0]     ev_inc,
  input  logic [47:0]     ev_dec,
  input  logic [47:0]     ev_ndf,
  input  logic [2:0]      par_valid,
  input  logic [2:0][5:0] par_slot,
  input  logic            rd_stb,
  input  logic [7:0]      rd_sel,
  input  logic [1:0]      rd_byte,
  output logic [7:0]      rd_data
);

  localparam int COUNTERS = 192;
  localparam int GROUPS   = 3;

  logic [COUNTERS-1:0]                    count_event;
  logic [COUNTERS-1:0]                    count_clk;
  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0] count;
  logic [GROUPS-1:0][COUNTER_WIDTH-1:0]   group_value;
  logic [GROUPS-1:0][COUNTER_WIDTH-1:0]   group_q;
  logic [1:0]                             group_sel_q;
  logic                                   read_q;
  logic [1:0]                             byte_q;
  logic [COUNTER_WIDTH-1:0]               selected;
  logic [COUNTER_WIDTH-1:8]               snapshot_q;
  logic [23:8]                            snapshot_bytes;
  logic [7:0]                             rd_data_q;

  // Map events to counters
  // Counter 4*slot + k: k = 0 increments, 1 decrements, 2 NDF, 3 parity errors
  for (genvar slot = 0; slot < 48; slot++) begin : g_event
    assign count_event[4*slot]     = ev_inc[slot];
    assign count_event[4*slot + 1] = ev_dec[slot];
    assign count_event[4*slot + 2] = ev_ndf[slot];
    assign count_event[4*slot + 3] = (par_valid[0] && (par_slot[0] == 6'(slot)))
                                   || (par_valid[1] && (par_slot[1] == 6'(slot)))
                                   || (par_valid[2] && (par_slot[2] == 6'(slot)));
  end

  // Count on a gated clock
  // The gate enable is the event itself, so the counters carry no load mux.
  // The gate is also open during reset, because a simulator applies the
  // asynchronous reset only on a falling rst_n edge or a clock edge, and
  // rst_n may start low without a falling edge.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    clock_gate u_gate (
      .clk     (clk),
      .enable  (count_event[index] || !rst_n),
      .scan_en (scan_en),
      .gclk    (count_clk[index])
    );

    logic [COUNTER_WIDTH-1:0] count_q;

    always_ff @(posedge count_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign count[index] = count_q;
  end

  // Select within each group of 16 slots
  // The 192:1 read mux is split over two cycles to keep the rd_sel fanout
  // out of a single path. The first stage samples the counters at the end of
  // the rd_stb cycle, so an increment in that cycle is not in the snapshot.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_value[group] = count[{2'(group), rd_sel[5:0]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q     <= '0;
      group_sel_q <= 2'd0;
      read_q      <= 1'b0;
      byte_q      <= 2'd0;
    end else begin
      read_q <= rd_stb;
      byte_q <= rd_byte;
      if (rd_stb) begin
        group_q     <= group_value;
        group_sel_q <= rd_sel[7:6];
      end
    end
  end

  // Pick the group
  always_comb begin
    case (group_sel_q)
      2'd0:    selected = group_q[0];
      2'd1:    selected = group_q[1];
      2'd2:    selected = group_q[2];
      default: selected = '0;
    endcase
  end

  // Take the snapshot on a byte 0 read
  // Byte 0 goes straight to rd_data, so only the upper bytes are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q <= '0;
    end else if (read_q && (byte_q == 2'd0)) begin
      snapshot_q <= selected[COUNTER_WIDTH-1:8];
    end
  end

  always_comb begin
    snapshot_bytes = '0;
    snapshot_bytes[COUNTER_WIDTH-1:8] = snapshot_q;
  end

  // Register the read byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_q <= 8'h00;
    end else if (read_q) begin
      case (byte_q)
        2'd0:    rd_data_q <= selected[7:0];
        2'd1:    rd_data_q <= snapshot_bytes[15:8];
        2'd2:    rd_data_q <= snapshot_bytes[23:16];
        default: rd_data_q <= 8'h00;
      endcase
    end
  end

  assign rd_data = rd_data_q;

endmodule
