// PRBS-31 error counter for one receive lane.
module prbs_checker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        shift,
  input  logic        check,
  input  logic        bit_rise,
  input  logic        bit_fall,
  output logic [15:0] errors
);

  logic [30:0] history;   // history[k] is the bit received k+1 bits ago
  logic        error_rise;     // registered, counted a cycle after its word
  logic        error_fall;
  logic [16:0] errors_sum;

  assign errors_sum = {1'b0, errors} + {16'd0, error_rise} + {16'd0, error_fall};

  // HISTORY
  // No reset: nothing is counted until 32 bits have passed through since reset or clear.
  always_ff @(posedge clk) begin
    if (shift) begin
      history <= {history[28:0], bit_rise, bit_fall};
    end
  end

  // ERROR FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      error_rise <= 1'b0;
      error_fall <= 1'b0;
    end else begin
      error_rise <= check && (bit_rise ^ history[27] ^ history[30]);
      error_fall <= check && (bit_fall ^ history[26] ^ history[29]);
    end
  end

  // SATURATING COUNT
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      errors <= '0;
    end else if (errors_sum[16]) begin
      errors <= 16'hFFFF;
    end else begin
      errors <= errors_sum[15:0];
    end
  end

endmodule
