// Reset synchronizer

module reset_sync #(
  parameter bit SAMPLE_ASSERTION = 1'b0
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  if (SAMPLE_ASSERTION) begin : g_sampled
    // Assert and release after two edges
    always_ff @(posedge clk) begin
      stage1 <= reset_in_n;
      stage2 <= stage1;
    end
  end else begin : g_immediate
    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Bypass in scan so that the pin controls every reset
  assign reset_out_n = scan_mode ? reset_in_n : stage2;

endmodule
