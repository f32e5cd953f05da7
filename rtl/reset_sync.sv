// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Synchronize assertion and release of the pin
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // Pass the pin straight through in test mode
  assign reset = test_mode ? !reset_n_in : !stage2;

endmodule
