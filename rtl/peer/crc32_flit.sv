// CRC-32 of one 64-bit flit as a state term and a data term, whose XOR is the next state.
module crc32_flit (
  input  logic [31:0] crc_in,
  input  logic [63:0] flit,
  output logic [31:0] state_term,
  output logic [31:0] data_term
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Bit serial reference, fed from bit 63 down to bit 0
  function automatic logic [31:0] serial_crc(logic [31:0] crc, logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 63; i >= 0; i--) begin
      if (state[31] ^ data[i]) begin
        state = {state[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return state;
  endfunction

  // The CRC is linear, so column k of the matrix is the reference run on a single one in input
  // bit k (bits 0 to 31 are the state, 32 to 95 the flit). Each output is then a flat XOR tree.
  function automatic logic [31:0][95:0] build_matrix();
    logic [31:0][95:0] matrix;
    logic [95:0]       single;
    logic [31:0]       column;
    for (int k = 0; k < 96; k++) begin
      single = 96'd1 << k;
      column = serial_crc(single[31:0], single[95:32]);
      for (int i = 0; i < 32; i++) begin
        matrix[i][k] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][95:0] MATRIX = build_matrix();

  // XOR TREES
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(crc_in & MATRIX[i][31:0]);
      data_term[i]  = ^(flit & MATRIX[i][95:32]);
    end
  end

endmodule
