// Reset synchronizer

module tapir_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;
  logic retime_n;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Two plain flops align the assertion to the clock too, so that no
  // synchronous logic sees the reset fall in the middle of a cycle.
  always_ff @(posedge clk) begin
    retime_n <= sync_n;
    rst_out_n <= retime_n;
  end

endmodule
