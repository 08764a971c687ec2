// Forwarded clock buffer

module clock_forward (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_8 u_buf (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
