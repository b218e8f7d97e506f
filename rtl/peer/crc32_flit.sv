// CRC-32 of one 64-bit flit, fed from bit 63 down to bit 0.
module crc32_flit (
  input  logic [31:0] crc_in,
  input  logic [63:0] flit,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  logic [31:0] state;

  always_comb begin
    state = crc_in;
    for (int i = 63; i >= 0; i--) begin
      if (state[31] ^ flit[i]) begin
        state = {state[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
  end

  assign crc_out = state;

endmodule
