// ----------------------------------------------------------------------------
// reset_sync.sv   Two-stage synchronizer of the block reset
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage;

  // Plain flops sample the asynchronous pin, so reset is asserted after two
  // edges and released in step with the clock.
  always_ff @(posedge clk) begin
    stage <= ~rst_n;
    rst   <= stage;
  end

endmodule
