module pfr_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // the pin is only sampled, never used as a clear, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage_first <= reset_n_async;
    stage_second <= stage_first;
  end

  assign reset = !stage_second;

endmodule
