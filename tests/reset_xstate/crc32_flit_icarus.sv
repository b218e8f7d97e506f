// CRC-32 flit terms for Icarus, taking the place of rtl/peer/crc32_flit.sv.
//
// Icarus 13 cannot elaborate the RTL's packed two-dimensional localparam (logic [31:0][95:0]),
// so each output row is built here as its own one-dimensional localparam. The XOR trees are
// the same, so X spreads through them as in the RTL. The reset-xstate target proves this
// module equal to the RTL's with yosys before it simulates.
module crc32_flit (
  input  logic [31:0] crc_in,
  input  logic [63:0] flit,
  output logic [31:0] state_term,
  output logic [31:0] data_term
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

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

  function automatic logic [95:0] matrix_row(int row);
    logic [95:0] taps;
    logic [95:0] single;
    logic [31:0] column;
    for (int k = 0; k < 96; k++) begin
      single = 96'd1 << k;
      column = serial_crc(single[31:0], single[95:32]);
      taps[k] = column[row];
    end
    return taps;
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_row
    localparam logic [95:0] TAPS = matrix_row(i);
    assign state_term[i] = ^(crc_in & TAPS[31:0]);
    assign data_term[i]  = ^(flit & TAPS[95:32]);
  end

endmodule
