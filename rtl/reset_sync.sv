// Reset synchronizer

`default_nettype none

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  // Assert at once, release after two clock edges
  // Kept, so that synthesis does not merge two synchronizers of one reset
  // in one clock domain, which are placed apart on purpose (the core's and
  // the clk ports' gates).
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Pass the raw reset in scan test so that the tester controls it
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule

`default_nettype wire
