// Double-data-rate capture flops on the forwarded receive clock.
module rx_capture (
  input  logic        rx_clock,
  input  logic        reset_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic [65:0] word       // {valid_fall, valid_rise, falling half, rising half}
);

  logic [31:0] rise_data;
  logic        rise_valid;
  logic [31:0] fall_data;
  logic        fall_valid;

  always_ff @(posedge rx_clock) begin
    if (!reset_n) begin
      rise_data  <= '0;
      rise_valid <= 1'b0;
    end else begin
      rise_data  <= rx_data;
      rise_valid <= rx_valid;
    end
  end

  always_ff @(negedge rx_clock) begin
    if (!reset_n) begin
      fall_data  <= '0;
      fall_valid <= 1'b0;
    end else begin
      fall_data  <= rx_data;
      fall_valid <= rx_valid;
    end
  end

  assign word = {fall_valid, rise_valid, fall_data, rise_data};

endmodule
