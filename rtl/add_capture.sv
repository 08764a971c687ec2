// Add bus capture

module add_capture #(
  parameter int COUNTER_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              add_data,
  input  logic [3:0]               add_j1,
  input  logic                     add_fp,
  input  logic                     add_par,
  output logic                     a_valid,
  output logic [3:0]               a_row,
  output logic [6:0]               a_col,
  output logic [3:0]               a_m,
  output logic [31:0]              a_data,
  output logic [3:0]               a_j1,
  output logic                     a_par_err,
  output logic                     framed,
  output logic [COUNTER_WIDTH-1:0] par_count_gray
);

  logic [31:0]              pad_data;
  logic [3:0]               pad_j1;
  logic                     pad_fp;
  logic                     pad_par;
  logic                     last_word;
  logic                     last_column;
  logic                     last_row;
  logic [COUNTER_WIDTH-1:0] par_count;

  // Register the pad inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_data <= '0;
      pad_j1 <= '0;
      pad_fp <= 1'b0;
      pad_par <= 1'b0;
    end else begin
      pad_data <= add_data;
      pad_j1 <= add_j1;
      pad_fp <= add_fp;
      pad_par <= add_par;
    end
  end

  // Find the ends of word, column and row
  assign last_word = a_m == 4'd11;
  assign last_column = a_col == 7'd89;
  assign last_row = a_row == 4'd8;

  // Restart the position on every add_fp. A misplaced pulse realigns the frame at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_row <= '0;
      a_col <= '0;
      a_m <= '0;
    end else if (pad_fp) begin
      a_row <= '0;
      a_col <= '0;
      a_m <= '0;
    end else if (!last_word) begin
      a_m <= a_m + 4'd1;
    end else begin
      a_m <= '0;
      if (!last_column) begin
        a_col <= a_col + 7'd1;
      end else begin
        a_col <= '0;
        a_row <= last_row ? 4'd0 : a_row + 4'd1;
      end
    end
  end

  // Check parity and hold framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      a_data <= '0;
      a_j1 <= '0;
      a_par_err <= 1'b0;
    end else begin
      framed <= framed | pad_fp;
      a_data <= pad_data;
      a_j1 <= pad_j1;
      a_par_err <= ~^{pad_data, pad_j1, pad_par};
    end
  end

  assign a_valid = framed;

  // Count failed words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_count <= '0;
    end else if (a_valid && a_par_err) begin
      par_count <= par_count + 1'b1;
    end
  end

  // Send the count as registered Gray code, because the core samples each bit
  // through its own synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_count_gray <= '0;
    end else begin
      par_count_gray <= par_count ^ (par_count >> 1);
    end
  end

endmodule
