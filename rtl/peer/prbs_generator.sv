// PRBS-31 training source for the 33 transmit lanes, two bits per lane and flit.
module prbs_generator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        step,
  output logic [32:0] lane_rise,
  output logic [32:0] lane_fall
);

  logic [30:0] state;   // state[k] is the sequence bit k+1 bits back

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= 31'h1234_5678;
    end else if (step) begin
      state <= {state[28:0], state[27] ^ state[30], state[26] ^ state[29]};
    end
  end

  // Every lane sends its own phase of the one sequence. A sum of delayed copies of a PRBS-31
  // sequence is another phase of it, so each lane checks against the same recurrence.
  // Lanes 0 to 28 sum the taps {0, lane+1}, lanes 29 to 32 the taps {0, 1, lane-27}.
  for (genvar lane = 0; lane < 33; lane++) begin : g_lane
    localparam logic [29:0] TAPS = (lane < 29) ? (30'd1 | (30'd1 << (lane + 1)))
                                               : (30'd3 | (30'd1 << (lane - 27)));

    assign lane_rise[lane] = ^(state[30:1] & TAPS);
    assign lane_fall[lane] = ^(state[29:0] & TAPS);
  end

endmodule
