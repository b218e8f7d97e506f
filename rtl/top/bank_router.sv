// Grant of one bank to the two port heads, kept identically at both ports and in the bank.
module bank_router (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       port0_request,   // head valid and in this bank
  input  logic       port0_macro,
  input  logic       port1_request,
  input  logic       port1_macro,

  input  logic       block,
  input  logic [1:0] available,       // room for a debit behind a cycle without an op on the macro
  input  logic [1:0] available_pair,  // room for a debit behind an op on the macro

  output logic [1:0] room,            // a debit on the macro may be granted
  output logic       prefer_port1,    // port 1 wins a conflict
  output logic       grant0,
  output logic       grant1
);

  // STATE
  logic last_grant;   // debit granted in the previous decision
  logic last_macro;

  // ROOM PER MACRO
  // The previous grant issues in the cycle before this one, so a debit behind it on the same
  // macro needs room for both reservations.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      room[m] = !block && ((last_grant && last_macro == 1'(m)) ? available_pair[m] : available[m]);
    end
  end

  // CONFLICT
  logic want0;
  logic want1;
  logic conflict;

  assign want0    = port0_request && room[port0_macro];
  assign want1    = port1_request && room[port1_macro];
  assign conflict = want0 && want1;
  assign grant0   = want0 && !(conflict && prefer_port1);
  assign grant1   = want1 && !(conflict && !prefer_port1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_port1 <= 1'b0;
      last_grant   <= 1'b0;
      last_macro   <= 1'b0;
    end else begin
      if (conflict) begin
        prefer_port1 <= !prefer_port1;
      end
      last_grant <= grant0 || grant1;
      last_macro <= grant1 ? port1_macro : port0_macro;
    end
  end

endmodule
