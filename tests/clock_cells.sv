// Clock cell models

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_q <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

module sg13g2_buf_8 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
