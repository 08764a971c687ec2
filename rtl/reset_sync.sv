// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // In test mode the reset pad drives both the flops and the output, so that no
  // scan-shifting flop upstream of arst_n can reset a domain.
  assign clear_n = test_mode ? scan_rst_n : arst_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n = test_mode ? scan_rst_n : stage2_q;

endmodule
