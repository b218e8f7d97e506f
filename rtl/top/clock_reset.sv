// Scan root clock muxes, reset synchronizers and the core reset tree.
module clock_reset (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  output logic core_clock,        // core root, scan_clk in shift mode
  output logic fab_clock,         // fab root, scan_clk in shift mode
  output logic peer_tree_reset_n, // feeds the partition reset flops in the boundary
  output logic bank_reset_n,
  output logic control_reset_n,
  output logic fab_reset_n
);

  logic core_sync_reset_n;
  logic core_tree_reset_n;

  // ROOT CLOCKS
  clock_mux u_core_mux (
    .select    (scan_mode),
    .clock_0   (core_clk),
    .clock_1   (scan_clk),
    .clock_out (core_clock)
  );

  clock_mux u_fab_mux (
    .select    (scan_mode),
    .clock_0   (fab_clk),
    .clock_1   (scan_clk),
    .clock_out (fab_clock)
  );

  // RESET SYNCHRONIZERS
  reset_synchronizer u_core_sync (
    .clk           (core_clock),
    .async_reset_n (core_rst_n),
    .reset_n       (core_sync_reset_n)
  );

  reset_synchronizer u_fab_sync (
    .clk           (fab_clock),
    .async_reset_n (fab_rst_n),
    .reset_n       (fab_reset_n)
  );

  // CORE RESET TREE
  always_ff @(posedge core_clock) begin
    core_tree_reset_n <= core_sync_reset_n;
  end

  // Both copies carry keep, because synthesis would otherwise merge the equal flops into one
  // driver for the bank cluster and every control unit.
  (* keep *) always_ff @(posedge core_clock) begin
    bank_reset_n <= core_tree_reset_n;
  end

  (* keep *) always_ff @(posedge core_clock) begin
    control_reset_n <= core_tree_reset_n;
  end

  assign peer_tree_reset_n = core_tree_reset_n;

endmodule
