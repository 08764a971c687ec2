// Line output registers

module line_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        rd_fp,
  output logic [31:0] line_data,
  output logic        line_fp,
  output logic        line_clk
);

  // Send zeros on idle words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= '0;
      line_fp <= 1'b0;
    end else begin
      line_data <= rd_valid ? rd_data : 32'h0000_0000;
      line_fp <= rd_valid & rd_fp;
    end
  end

  // Forwarded clock
  clock_forward u_clock_forward (
    .clk_in  (clk),
    .clk_out (line_clk)
  );

endmodule
