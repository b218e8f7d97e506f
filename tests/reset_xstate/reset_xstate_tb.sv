// Four-state check that every control output of mtr_top is known once both resets have acted.
`timescale 1ns/1ps

module reset_xstate_tb;

  localparam int CORE_PERIOD_PS    = 941;
  localparam int FAB_PERIOD_PS     = 2000;
  localparam int RX_PERIOD_PS      = 1882;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES     = 16;     // core_clk edges from release to the first check
  localparam int RUN_CYCLES        = 400;    // past bank init, so debitP_ready rises
  localparam int CONTROLS          = 36;

  // DUT PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        fab_clk = 1'b0;
  logic        fab_rst_n;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  logic        debit_valid  [2];
  wire         debit_ready  [2];
  logic [11:0] debit_meter  [2];
  logic [15:0] debit_length [2];
  logic [7:0]  debit_tag    [2];
  wire         verdict_valid  [2];
  wire  [7:0]  verdict_tag    [2];
  wire         verdict_exceed [2];

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  logic [3:0]  rx_fwd = 4'b0;
  logic [31:0] rx_data  [4];
  logic [3:0]  rx_valid;
  wire  [3:0]  tx_fwd;
  wire  [31:0] tx_data  [4];
  wire  [3:0]  tx_valid;

  mtr_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .debit0_valid    (debit_valid[0]),
    .debit0_ready    (debit_ready[0]),
    .debit0_meter    (debit_meter[0]),
    .debit0_length   (debit_length[0]),
    .debit0_tag      (debit_tag[0]),
    .debit1_valid    (debit_valid[1]),
    .debit1_ready    (debit_ready[1]),
    .debit1_meter    (debit_meter[1]),
    .debit1_length   (debit_length[1]),
    .debit1_tag      (debit_tag[1]),
    .verdict0_valid  (verdict_valid[0]),
    .verdict0_tag    (verdict_tag[0]),
    .verdict0_exceed (verdict_exceed[0]),
    .verdict1_valid  (verdict_valid[1]),
    .verdict1_tag    (verdict_tag[1]),
    .verdict1_exceed (verdict_exceed[1]),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .peer0_rx_fwd    (rx_fwd[0]),
    .peer0_rx_data   (rx_data[0]),
    .peer0_rx_valid  (rx_valid[0]),
    .peer0_tx_fwd    (tx_fwd[0]),
    .peer0_tx_data   (tx_data[0]),
    .peer0_tx_valid  (tx_valid[0]),
    .peer1_rx_fwd    (rx_fwd[1]),
    .peer1_rx_data   (rx_data[1]),
    .peer1_rx_valid  (rx_valid[1]),
    .peer1_tx_fwd    (tx_fwd[1]),
    .peer1_tx_data   (tx_data[1]),
    .peer1_tx_valid  (tx_valid[1]),
    .peer2_rx_fwd    (rx_fwd[2]),
    .peer2_rx_data   (rx_data[2]),
    .peer2_rx_valid  (rx_valid[2]),
    .peer2_tx_fwd    (tx_fwd[2]),
    .peer2_tx_data   (tx_data[2]),
    .peer2_tx_valid  (tx_valid[2]),
    .peer3_rx_fwd    (rx_fwd[3]),
    .peer3_rx_data   (rx_data[3]),
    .peer3_rx_valid  (rx_valid[3]),
    .peer3_tx_fwd    (tx_fwd[3]),
    .peer3_tx_data   (tx_data[3]),
    .peer3_tx_valid  (tx_valid[3]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {scan_out,
                                 tx_valid[3], tx_fwd[3], tx_valid[2], tx_fwd[2],
                                 tx_valid[1], tx_fwd[1], tx_valid[0], tx_fwd[0],
                                 ahb_hresp, ahb_hreadyout,
                                 verdict_exceed[1], verdict_valid[1], debit_ready[1],
                                 verdict_exceed[0], verdict_valid[0], debit_ready[0]};
  string control_name [CONTROLS];

  initial begin
    control_name[0]  = "debit0_ready";
    control_name[1]  = "verdict0_valid";
    control_name[2]  = "verdict0_exceed";
    control_name[3]  = "debit1_ready";
    control_name[4]  = "verdict1_valid";
    control_name[5]  = "verdict1_exceed";
    control_name[6]  = "ahb_hreadyout";
    control_name[7]  = "ahb_hresp";
    for (int n = 0; n < 4; n++) begin
      control_name[8 + 2 * n] = $sformatf("peer%0d_tx_fwd", n);
      control_name[9 + 2 * n] = $sformatf("peer%0d_tx_valid", n);
    end
    for (int b = 0; b < 20; b++) begin
      control_name[16 + b] = $sformatf("scan_out[%0d]", b);
    end
  end

  // CLOCKS
  always #(CORE_PERIOD_PS / 2.0 * 1ps) core_clk = !core_clk;

  initial begin
    #300ps;
    forever #(FAB_PERIOD_PS / 2 * 1ps) fab_clk = !fab_clk;
  end

  // The emulated peers only forward their clocks, each with its own phase.
  for (genvar n = 0; n < 4; n++) begin : g_peer
    initial begin
      #((137 * (n + 1)) * 1ps);
      forever #(RX_PERIOD_PS / 2 * 1ps) rx_fwd[n] = !rx_fwd[n];
    end
  end

  // SAMPLING
  bit      checking = 1'b0;
  int      unknown_samples [CONTROLS];
  longint  first_unknown_ps [CONTROLS];
  longint  last_unknown_ps [CONTROLS];
  longint  samples = 0;

  function automatic void sample();
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        last_unknown_ps[i] = longint'($realtime / 1ps);
        if (checking) begin
          if (unknown_samples[i] == 0) begin
            first_unknown_ps[i] = last_unknown_ps[i];
          end
          unknown_samples[i]++;
        end
      end
    end
    if (checking) begin
      samples++;
    end
  endfunction

  always @(negedge core_clk) sample();
  always @(negedge fab_clk) sample();

  // RUN
  longint core_release_ps;
  longint fab_release_ps;
  longint check_start_ps;
  int failures;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
      first_unknown_ps[i] = -1;
      last_unknown_ps[i] = -1;
    end

    // inputs at rest
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    for (int port = 0; port < 2; port++) begin
      debit_valid[port] = 1'b0;
      debit_meter[port] = '0;
      debit_length[port] = '0;
      debit_tag[port] = '0;
    end
    for (int n = 0; n < 4; n++) begin
      rx_data[n] = '0;
      rx_valid[n] = 1'b0;
    end

    // both resets at their minimum length from power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_ps = longint'($realtime / 1ps);
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        fab_release_ps = longint'($realtime / 1ps);
      end
    join

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1ps;
    check_start_ps = longint'($realtime / 1ps);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1ps;
    checking = 1'b0;

    // REPORT
    $display("core_rst_n low for %0d core_clk cycles, released at %0d ps", CORE_RESET_CYCLES, core_release_ps);
    $display("fab_rst_n low for %0d fab_clk cycles, released at %0d ps", FAB_RESET_CYCLES, fab_release_ps);
    $display("checked from %0d ps to %0d ps, %0d samples on both clocks", check_start_ps,
             longint'($realtime / 1ps), samples);
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] > 0) begin
        failures++;
        $display("FAIL %-16s unknown in %0d samples from %0d ps, now %b", control_name[i], unknown_samples[i],
                 first_unknown_ps[i], control[i]);
      end else if (last_unknown_ps[i] >= 0) begin
        $display("ok   %-16s %b, known after %0d ps", control_name[i], control[i], last_unknown_ps[i]);
      end else begin
        $display("ok   %-16s %b, never unknown", control_name[i], control[i]);
      end
    end
    if (failures > 0) begin
      $display("RESET XSTATE FAIL %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end else begin
      $display("RESET XSTATE PASS %0d control outputs known", CONTROLS);
    end
    $finish(0);
  end

endmodule
