// Reset synchronizer with asynchronous assertion and synchronous release.
(* keep_hierarchy *)
module reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign reset_n = stage[2];

endmodule
