// Steers the two debit ports to the eight banks.
module bank_router (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        port0_valid,
  input  logic [3:0]  port0_target,     // meter[3:0]: macro and bank
  output logic        port0_pop,
  input  logic        port1_valid,
  input  logic [3:0]  port1_target,
  output logic        port1_pop,

  input  logic [7:0]  bank_block,
  input  logic [15:0] bank_available,   // bank b macro m at bit 2b+m

  output logic [7:0]  debit_valid,
  output logic [7:0]  debit_port
);

  // BANK READINESS PER PORT
  logic [7:0] want0;
  logic [7:0] want1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      want0[b] = port0_valid && port0_target[2:0] == 3'(b) && !bank_block[b]
              && bank_available[2*b + int'(port0_target[3])];
      want1[b] = port1_valid && port1_target[2:0] == 3'(b) && !bank_block[b]
              && bank_available[2*b + int'(port1_target[3])];
    end
  end

  // CONFLICT
  logic prefer_port1;
  logic [7:0] conflict;

  assign conflict    = want0 & want1;
  assign debit_valid = want0 | want1;
  assign debit_port  = want1 & ~(want0 & {8{!prefer_port1}});
  assign port0_pop   = |(want0 & ~(conflict & {8{prefer_port1}}));
  assign port1_pop   = |(want1 & ~(conflict & {8{!prefer_port1}}));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_port1 <= 1'b0;
    end else if (|conflict) begin
      prefer_port1 <= !prefer_port1;
    end
  end

endmodule
