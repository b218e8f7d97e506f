// Self-checking top-level testbench of the meter mirror with four emulated peer dies.
module mtr_tb;
  import mtr_model::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_DIE_ID        = 16'h0004;
  localparam logic [15:0] REG_EPOCH_LENGTH  = 16'h0008;
  localparam logic [15:0] REG_EPOCH_STATUS  = 16'h000C;
  localparam logic [15:0] REG_FRAME_MASK    = 16'h0010;
  localparam logic [15:0] REG_METER_INDEX   = 16'h0020;
  localparam logic [15:0] REG_METER_TOKENS  = 16'h0024;
  localparam logic [15:0] REG_METER_CONFIG  = 16'h0028;
  localparam logic [15:0] REG_METER_DELTA   = 16'h002C;
  localparam logic [15:0] REG_METER_COMMAND = 16'h0030;
  localparam logic [15:0] REG_PARITY_STATUS = 16'h0034;
  localparam logic [15:0] PEER_BASE         = 16'h1000;
  localparam logic [15:0] LINK_CONTROL      = 16'h0000;
  localparam logic [15:0] LINK_STATUS       = 16'h0004;
  localparam logic [15:0] FRAMES_GOOD       = 16'h0008;
  localparam logic [15:0] FRAMES_CRC_BAD    = 16'h000C;
  localparam logic [15:0] FRAMES_LOST       = 16'h0010;
  localparam logic [15:0] LAST_HEADER       = 16'h0014;
  localparam logic [15:0] LANE_ERRORS       = 16'h0080;
  localparam logic [31:0] ID_VALUE          = 32'h4D54_5231;

  // BENCH CONSTANTS
  localparam int DUT_DIE          = 2;
  localparam int PEER_HEADER_WAIT = 24;             // peer cycles from sweep start to header
  localparam int PEER_RX_WAIT     = 8;              // peer cycles to act on a received header
  localparam int PEER_PEER_CYCLES = 40;             // link latency between two emulated peers
  localparam int FAB_PERIOD_PS    = 2000;
  localparam int VERDICT_LATENCY  = 6;
  localparam int SWEEP_END        = 2068;           // cycles from a sweep's start to its last cycle
  localparam int FOLLOW_CYCLES    = 46;             // from a peer header leaving to the DUT header it starts

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  int core_period_ps;
  bit running = 1'b0;
  longint watchdog_ns;

  // DUT PINS
  logic        core_clk;
  logic        core_rst_n;
  logic        fab_clk;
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
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  logic [3:0]  rx_fwd;
  logic [31:0] rx_data  [4];
  logic [3:0]  rx_valid;
  wire  [3:0]  tx_fwd;
  wire  [31:0] tx_data  [4];
  wire  [3:0]  tx_valid;

  // Single slave on the bus, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready      (ahb_hready),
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

  // TIME AND RANDOM NUMBERS
  longint cycle;
  longint fab_cycle;
  longint unsigned random_state [8];

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic longint cycles_ps(longint cycles);
    return cycles * core_period_ps;
  endfunction

  function automatic longint ps_cycles(longint span);
    return (span + core_period_ps / 2) / core_period_ps;
  endfunction

  function automatic int unsigned random_word(int stream);
    longint unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state[stream] = value;
    return value[47:16];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_word(stream) % limit);
  endfunction

  function automatic int random_length(int stream);
    int pick;
    pick = random_below(stream, 100);
    if (pick < 35) begin
      return random_below(stream, 256);
    end
    if (pick < 80) begin
      return 256 + random_below(stream, 1792);
    end
    if (pick < 95) begin
      return 2048 + random_below(stream, 14336);
    end
    return random_below(stream, 65536);
  endfunction

  // FAILURES
  int failure_count;
  string first_failure;

  function automatic void fail(string text);
    failure_count++;
    if (failure_count == 1) begin
      first_failure = text;
    end
    if (failure_count <= 40) begin
      $display("ERROR at %0d ps (core cycle %0d): %s", now_ps(), cycle, text);
    end
  endfunction

  bit verbose;

  function automatic void trace(string text);
    if (verbose) begin
      $display("TRACE cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE at core cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", failure_count, first_failure);
    end
    $finish;
  endtask

  // CLOCKS
  bit core_clock_held;                              // core_clk stopped low

  task automatic drive_core_clock();
    int low_ps;
    int high_ps;
    low_ps = core_period_ps / 2;
    high_ps = core_period_ps - low_ps;
    forever begin
      wait (!core_clock_held);
      #(low_ps * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  endtask

  task automatic drive_fab_clock();
    #(300ps);
    forever begin
      #((FAB_PERIOD_PS / 2) * 1ps);
      fab_clk = 1'b1;
      #((FAB_PERIOD_PS / 2) * 1ps);
      fab_clk = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  longint fab_rise_ps;

  always @(posedge fab_clk) begin
    fab_cycle = fab_cycle + 1;
    fab_rise_ps = now_ps();
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  // AHB MASTER
  bit ahb_taken;
  longint ahb_address_fab_cycle;
  longint ahb_done_cycle;

  task automatic ahb_acquire();
    while (ahb_taken) @(negedge fab_clk);
    ahb_taken = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_taken = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                              input logic [2:0] burst = 3'd0);
    int waited;
    bit waited_once;
    bit wait_error;

    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = burst;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 4000) begin
      @(negedge fab_clk);
      waited++;
    end
    ahb_address_fab_cycle = fab_cycle + 1;

    // data phase
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write_data;
    waited_once = 0;
    wait_error = 0;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 4000) begin
      waited_once = 1;
      wait_error = ahb_hresp;
      @(negedge fab_clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("AHB transfer to 0x%04h never completed", address));
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    ahb_done_cycle = cycle;
    if (error && !(waited_once && wait_error)) begin
      fail($sformatf("AHB ERROR response to 0x%04h without its first cycle", address));
    end
    if (!error && waited_once && wait_error) begin
      fail($sformatf("AHB ERROR first cycle to 0x%04h ended as OKAY", address));
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    ahb_acquire();
    ahb_transfer(write, address, write_data, read_data, error);
    ahb_release();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    reg_access(1'b1, address, value, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", value, address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error) begin
      fail($sformatf("read of 0x%04h got ERROR", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     value, expected, mask));
    end
  endtask

  function automatic logic [15:0] peer_reg(int link, logic [15:0] offset);
    return PEER_BASE + 16'(link * 16'h0400) + offset;
  endfunction

  // DEBIT PORTS
  typedef struct {
    int meter;
    int length;
    int tag;
    longint accepted;
  } debit_t;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_SPREAD,
    TRAFFIC_RANDOM,
    TRAFFIC_STREAM,
    TRAFFIC_HOT,
    TRAFFIC_BANK
  } traffic_t;

  traffic_t traffic [2];
  debit_t outstanding [2][$];
  bit ready_seen [2];
  int next_tag [2];
  int stream_row [2];
  int stream_macro [2];                             // meter[3:0] of a stream
  int duty_percent;
  int hot_meter;
  int avoid_bank [2];                               // spread traffic leaves this bank alone, or -1
  int hot_length;
  int stream_length;                                // of every stream debit, or -1 for random lengths
  int busy_bank;                                    // both ports load this bank, one macro each
  int spread_reads;                                 // meters over every bank and step read at the end
  longint accepted_total;
  longint accepted_port [2];
  longint accepted_ring [4096];
  longint ready_low_until;                          // ready must stay low until this cycle
  bit core_in_reset;
  bit core_reset_released;   // set once the first core reset has been released
  longint core_reset_cycle;
  bit meter_busy [METERS];                          // a meter command is in flight
  int favoured_rows [$];
  int favoured_meters [$];
  int extra_reads [$];                              // meters read at the end besides the favoured ones
  int verdict_latency_limit;
  int verdict_latency_max;
  int verdicts_seen;

  dut_mirror model;
  bit model_frozen;                                 // verdicts are not logged around a core reset

  function automatic int pick_row(int stream);
    if (favoured_rows.size() > 0 && random_below(stream, 2) == 0) begin
      return favoured_rows[random_below(stream, favoured_rows.size())];
    end
    return random_below(stream, 256);
  endfunction

  function automatic int pick_meter(int stream);
    if (favoured_meters.size() > 0 && random_below(stream, 3) == 0) begin
      return favoured_meters[random_below(stream, favoured_meters.size())];
    end
    return random_below(stream, METERS);
  endfunction

  // The bank and macro follow the cycle of the edge that samples the debit, so the two ports never meet.
  function automatic void next_debit(int port);
    int meter;
    int length;
    int bank;
    int macro;
    int row;
    int stream;
    longint sample_edge;

    stream = 1 + port;
    meter = -1;
    length = random_length(stream);
    sample_edge = cycle + 1;
    case (traffic[port])
      TRAFFIC_SPREAD: begin
        bank = int'((sample_edge + 4 * port) % 8);
        macro = int'((sample_edge / 8 + port) % 2);
        if (bank == avoid_bank[port]) begin
          bank = 1 + int'((sample_edge / 8) % 7);
        end
        meter = (pick_row(stream) << 4) | (macro << 3) | bank;
      end
      TRAFFIC_RANDOM: begin
        if (random_below(stream, 100) < duty_percent) begin
          meter = pick_meter(stream);
        end
      end
      TRAFFIC_STREAM: begin
        meter = (stream_row[port] << 4) | stream_macro[port];
        if (stream_length >= 0) begin
          length = stream_length;
        end
        stream_row[port] = (stream_row[port] + 1) % 256;
      end
      TRAFFIC_HOT: begin
        meter = hot_meter;
        length = hot_length;
      end
      TRAFFIC_BANK: begin
        row = random_below(stream, 256);

        // last rows of the sweep
        if (random_below(stream, 4) == 0) begin
          row = 252 + random_below(stream, 4);
        end
        meter = (row << 4) | (port << 3) | busy_bank;
      end
      default: begin
        meter = -1;
      end
    endcase
    if (meter >= 0 && meter_busy[meter]) begin
      meter = -1;
    end
    if (meter >= 0) begin
      debit_valid[port] = 1'b1;
      debit_meter[port] = 12'(meter);
      debit_length[port] = 16'(length);
      debit_tag[port] = 8'(next_tag[port]);
      next_tag[port] = (next_tag[port] + 1) % 256;
    end else begin
      debit_valid[port] = 1'b0;
    end
  endfunction

  function automatic void check_verdicts();
    debit_t debit;
    meter_event_t item;
    longint latency;
    // A gate-level run starts from random register values: verdicts count only once the
    // first core reset has been released.
    if (!core_reset_released) return;
    for (int port = 0; port < 2; port++) begin
      if (verdict_valid[port] === 1'b1) begin
        verdicts_seen++;
        if (outstanding[port].size() == 0) begin
          fail($sformatf("verdict on port %0d (tag %0d) with no debit outstanding", port, verdict_tag[port]));
        end else begin
          debit = outstanding[port].pop_front();
          latency = cycle + 1 - debit.accepted;
          if (verdict_tag[port] !== 8'(debit.tag)) begin
            fail($sformatf("port %0d verdict tag %0d, expected %0d (meter %0d accepted at cycle %0d)",
                           port, verdict_tag[port], debit.tag, debit.meter, debit.accepted));
          end
          if (latency < VERDICT_LATENCY || latency > verdict_latency_limit) begin
            fail($sformatf("port %0d verdict for tag %0d after %0d cycles", port, debit.tag, latency));
          end
          if (latency > verdict_latency_max) begin
            verdict_latency_max = int'(latency);
          end
          if (!model_frozen) begin
            item.kind = EVENT_DEBIT;
            item.cost = debit_cost(debit.length);
            item.exceed = verdict_exceed[port];
            item.cycle = cycle;
            item.port = port;
            item.tag = debit.tag;
            item.value = '{tokens: 0, delta: 0, refill: 0, cap: 0};
            model.add(debit.meter, item);
          end
        end
      end else if (verdict_valid[port] !== 1'b0 && !core_in_reset && cycle > 64) begin
        fail($sformatf("verdict%0d_valid is unknown", port));
      end
    end
  endfunction

  function automatic void drive_ports();
    debit_t debit;
    for (int port = 0; port < 2; port++) begin
      if (debit_valid[port] && ready_seen[port]) begin
        debit.meter = debit_meter[port];
        debit.length = debit_length[port];
        debit.tag = debit_tag[port];
        debit.accepted = cycle;
        outstanding[port].push_back(debit);
        accepted_total++;
        accepted_port[port]++;
        debit_valid[port] = 1'b0;
      end
      ready_seen[port] = (debit_ready[port] === 1'b1);
      if (((core_in_reset && cycle >= core_reset_cycle + 6) || (!core_in_reset && cycle < ready_low_until))
          && ready_seen[port]) begin
        fail($sformatf("debit%0d_ready is high while the banks are in reset or zeroing", port));
        ready_seen[port] = 1'b0;
      end
      if (!debit_valid[port]) begin
        next_debit(port);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (running) begin
      check_verdicts();
      drive_ports();
      accepted_ring[cycle % 4096] = accepted_total;
    end
  end

  task automatic stop_traffic();
    traffic[0] = TRAFFIC_IDLE;
    traffic[1] = TRAFFIC_IDLE;
    wait_cycles(2);
    for (int i = 0; i < 400 && (debit_valid[0] || debit_valid[1]); i++) begin
      wait_cycles(1);
    end
    for (int i = 0; i < 200 && (outstanding[0].size() + outstanding[1].size() > 0); i++) begin
      wait_cycles(1);
    end
    if (outstanding[0].size() + outstanding[1].size() > 0) begin
      fail($sformatf("%0d verdicts never arrived", outstanding[0].size() + outstanding[1].size()));
    end
  endtask

  // METER COMMANDS
  task automatic meter_write(int index, int tokens, int refill, int cap, bit direct);
    logic [31:0] unused;
    bit error;
    meter_event_t item;
    meter_busy[index] = 1'b1;
    wait_cycles(10);
    ahb_acquire();
    ahb_transfer(1'b1, REG_METER_INDEX, 32'(index), unused, error);
    ahb_transfer(1'b1, REG_METER_TOKENS, 32'(tokens), unused, error);
    ahb_transfer(1'b1, REG_METER_CONFIG, {3'b0, 13'(cap), 4'b0, 12'(refill)}, unused, error);
    ahb_transfer(1'b1, REG_METER_COMMAND, 32'd2, unused, error);
    ahb_release();
    if (error) begin
      fail($sformatf("meter write command for meter %0d got ERROR", index));
    end
    if (direct) begin
      if (sweeps.size() > sweep_base) begin
        fail($sformatf("meter %0d was still being set up after the first sweep started", index));
      end
      model.committed[index].tokens = tokens;
      model.committed[index].refill = refill;
      model.committed[index].cap = cap;
    end else begin
      item.kind = EVENT_WRITE;
      item.cycle = ahb_done_cycle;
      item.value = '{tokens: tokens, delta: 0, refill: refill, cap: cap};
      model.add(index, item);
    end
    meter_busy[index] = 1'b0;
  endtask

  task automatic meter_read(int index, output meter_t value);
    logic [31:0] tokens;
    logic [31:0] config_word;
    logic [31:0] delta;
    logic [31:0] unused;
    bit error;
    bit any_error;
    meter_event_t item;
    meter_busy[index] = 1'b1;
    wait_cycles(10);
    ahb_acquire();
    ahb_transfer(1'b1, REG_METER_INDEX, 32'(index), unused, error);
    any_error = error;
    ahb_transfer(1'b1, REG_METER_COMMAND, 32'd1, unused, error);
    any_error |= error;
    item.cycle = ahb_done_cycle;
    ahb_transfer(1'b0, REG_METER_TOKENS, '0, tokens, error);
    any_error |= error;
    ahb_transfer(1'b0, REG_METER_CONFIG, '0, config_word, error);
    any_error |= error;
    ahb_transfer(1'b0, REG_METER_DELTA, '0, delta, error);
    any_error |= error;
    ahb_release();
    if (any_error) begin
      fail($sformatf("meter read of meter %0d got ERROR", index));
    end
    if (tokens[31:21] != {11{tokens[21]}}) begin
      fail($sformatf("METER_TOKENS 0x%08h is not sign-extended", tokens));
    end
    if (config_word[15:12] != 0 || config_word[31:29] != 0 || delta[31:16] != 0) begin
      fail($sformatf("meter %0d read has bits set outside its fields", index));
    end
    value.tokens = sign_extend_tokens(tokens);
    value.refill = int'(config_word[11:0]);
    value.cap = int'(config_word[28:16]);
    value.delta = int'(delta[15:0]);
    item.kind = EVENT_READ;
    item.value = value;
    model.add(index, item);
    meter_busy[index] = 1'b0;
  endtask

  // PEER DIES
  typedef enum int { LINK_OFF, LINK_PRBS, LINK_FRAMES } link_mode_t;

  typedef struct {
    longint at_ps;
    int epoch;
  } header_event_t;

  typedef struct {
    longint flit;
    int lane;
    bit falling;
  } lane_error_t;

  int peer_die [4];
  int peer_period_fs [4];                           // rx_fwd period, half of it is one peer core cycle
  // No peer runs at exactly twice the core period, so every link's write phase drifts past the sweep reads.
  localparam int PEER_PERIOD_FS [4] = '{1880100, 1883900, 1879700, 1883000};
  longint flit_slot_ps [4];                         // when each peer last put a flit on its lanes
  longint link_latency_ps [4];
  link_mode_t peer_mode [4];
  bit peer_joined [4];                              // frames with the other emulated peers
  bit peer_quiet [4];                               // starts no further sweep
  bit peer_ticking [4];
  bit rx_stopped [4];
  int rx_hold_cycles [4];                           // core cycles to stretch the next high phase of rx_fwd
  start_rule peer_rule [4];
  die_mirror peer_mirror [4];
  frame_record peer_frame [4][int];
  frame_record dut_frame_at_peer [4][int];
  longint peer_start_ps [4][int];
  header_event_t peer_inbox [4][$];
  frame_record tx_pending [4][$];
  longint tx_due_ps [4][$];
  frame_record tx_current [4];
  int tx_index [4];
  int frame_fault [4][int];                         // epoch -> fault kind for the frame sent to the DUT
  prbs_lane peer_lane [4][LANES];
  prbs_lane sent_lane [4][LANES];                   // rule breaks in what was sent, as the DUT should count
  longint prbs_flits [4];
  lane_error_t lane_errors [4][$];
  longint fake_header_flit [4];
  int fake_header_epoch [4];
  int peer_appetite [METERS];
  int peer_missed [4];                              // frames a peer could not apply in time
  header_event_t heard_by_dut [$];                  // frame headers sent to the DUT
  longint last_header_ps [4];
  int last_header_epoch [4];                        // -1 while the last header sent was a training one

  localparam int FAULT_NONE     = 0;
  localparam int FAULT_CRC      = 1;
  localparam int FAULT_VALID    = 2;
  localparam int FAULT_TRUNCATE = 3;
  localparam int FAULT_SKIP     = 4;

  // DUT link control as written
  logic [1:0] dut_link_control [4];
  longint link_settled_ps [4];
  longint link_disturbed_ps [4];
  int dut_die;
  int dut_epoch_length;

  function automatic void peer_consume(int n);
    int stream;
    int count;
    int cost;
    bit exceed;
    stream = 3 + n;
    for (int m = 0; m < METERS; m++) begin
      case (peer_appetite[m])
        1: begin
          count = random_below(stream, 4);
          for (int i = 0; i < count; i++) begin
            exceed = apply_debit(peer_mirror[n].meter[m], debit_cost(random_length(stream)));
          end
        end
        2: begin
          while (apply_debit(peer_mirror[n].meter[m], 2048) == 1'b0) begin
          end
          cost = peer_mirror[n].meter[m].tokens;
          if (cost > DELTA_HIGH - peer_mirror[n].meter[m].delta) begin
            cost = DELTA_HIGH - peer_mirror[n].meter[m].delta;
          end
          if (cost > 0) begin
            exceed = apply_debit(peer_mirror[n].meter[m], cost);
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic void peer_begin_sweep(int n, int epoch);
    frame_record frame;
    frame_record sources [$];
    longint sum;
    longint now;
    longint half_ps;
    int fault;
    int expected_sources;
    int previous;

    now = now_ps();
    previous = preceding_epoch(epoch);
    half_ps = peer_period_fs[n] / 2000;
    peer_start_ps[n][epoch] = now;
    trace($sformatf("peer %0d starts epoch %0d", n, epoch));
    if (dut_frame_at_peer[n].exists(previous) && dut_frame_at_peer[n][previous].available_ps <= now
        && peer_mode[n] == LINK_FRAMES) begin
      sources.push_back(dut_frame_at_peer[n][previous]);
    end
    for (int b = 0; b < 4; b++) begin
      if (b != n && peer_joined[b] && peer_joined[n] && peer_frame[b].exists(previous)) begin
        if (peer_frame[b][previous].available_ps <= now) begin
          sources.push_back(peer_frame[b][previous]);
        end
      end
    end

    expected_sources = 0;
    for (int s = sweep_base; s < sweeps.size(); s++) begin
      if (sweeps[s].epoch == previous) begin
        expected_sources = 1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (b != n && peer_joined[b] && peer_joined[n] && peer_frame[b].exists(previous)) begin
        expected_sources++;
      end
    end
    if (sources.size() < expected_sources) begin
      peer_missed[n]++;
      trace($sformatf("peer %0d applies %0d of %0d frames at epoch %0d", n, sources.size(), expected_sources, epoch));
    end

    peer_consume(n);
    frame = new(epoch, peer_die[n]);
    for (int m = 0; m < METERS; m++) begin
      sum = 0;
      foreach (sources[i]) begin
        sum += sources[i].delta[m];
      end
      frame.delta[m] = 16'(apply_merge(peer_mirror[n].meter[m], sum));
    end

    fault = frame_fault[n].exists(epoch) ? frame_fault[n][epoch] : FAULT_NONE;
    frame.corrupt_crc = (fault == FAULT_CRC);
    if (fault == FAULT_VALID) begin
      frame.drop_valid_at = 300 + random_below(3 + n, 400);
    end
    if (fault == FAULT_TRUNCATE) begin
      frame.truncate_at = 200 + random_below(3 + n, 600);
    end
    frame.seal();
    frame.first_ps = now + PEER_HEADER_WAIT * half_ps + link_latency_ps[n];
    frame.available_ps = frame.first_ps + FRAME_FLITS * 2 * half_ps + cycles_ps(PEER_PEER_CYCLES);
    peer_frame[n][epoch] = frame;
    if (fault != FAULT_SKIP && peer_mode[n] == LINK_FRAMES) begin
      tx_pending[n].push_back(frame);
      tx_due_ps[n].push_back(frame.first_ps);
    end
    if (peer_joined[n]) begin
      for (int b = 0; b < 4; b++) begin
        if (b != n && peer_joined[b]) begin
          peer_inbox[b].push_back('{at_ps: now + PEER_HEADER_WAIT * half_ps + cycles_ps(PEER_PEER_CYCLES),
                                    epoch: epoch});
        end
      end
    end
  endfunction

  function automatic void peer_tick(int n);
    int started;
    while (peer_inbox[n].size() > 0 && peer_inbox[n][0].at_ps <= now_ps()) begin
      peer_rule[n].header(peer_inbox[n][0].epoch);
      void'(peer_inbox[n].pop_front());
    end
    if (!peer_ticking[n]) begin
      return;
    end
    if (peer_quiet[n] && peer_rule[n].state != SWEEP) begin
      return;
    end
    started = peer_rule[n].tick();
    if (started >= 0) begin
      peer_begin_sweep(n, started);
    end
  endfunction

  function automatic void peer_next_flit(int n, output logic [63:0] flit, output logic valid_rise,
                                         output logic valid_fall);
    bit rise;
    bit fall;
    longint now;
    now = now_ps();
    flit = '0;
    valid_rise = 1'b0;
    valid_fall = 1'b0;
    case (peer_mode[n])
      LINK_PRBS: begin
        for (int lane = 0; lane < LANES; lane++) begin
          rise = peer_lane[n][lane].next();
          fall = peer_lane[n][lane].next();
          foreach (lane_errors[n][i]) begin
            if (lane_errors[n][i].flit == prbs_flits[n] && lane_errors[n][i].lane == lane) begin
              if (lane_errors[n][i].falling) begin
                fall = !fall;
              end else begin
                rise = !rise;
              end
            end
          end
          if (lane < 32) begin
            flit[lane] = rise;
            flit[32 + lane] = fall;
          end else begin
            valid_rise = rise;
            valid_fall = fall;
          end
        end
        if (prbs_flits[n] == fake_header_flit[n]) begin
          flit = header_flit(fake_header_epoch[n], peer_die[n]);
          valid_rise = 1'b1;
          valid_fall = 1'b1;
          last_header_ps[n] = now;
          last_header_epoch[n] = -1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          sent_lane[n][lane].receive((lane < 32) ? flit[lane] : valid_rise);
          sent_lane[n][lane].receive((lane < 32) ? flit[32 + lane] : valid_fall);
        end
        prbs_flits[n]++;
      end
      LINK_FRAMES: begin
        while (tx_current[n] == null && tx_pending[n].size() > 0 && tx_due_ps[n][0] < now - cycles_ps(200)) begin
          trace($sformatf("peer %0d drops frame %0d, its link was busy", n, tx_pending[n][0].epoch));
          void'(tx_pending[n].pop_front());
          void'(tx_due_ps[n].pop_front());
        end
        if (tx_current[n] == null && tx_pending[n].size() > 0 && tx_due_ps[n][0] <= now) begin
          tx_current[n] = tx_pending[n].pop_front();
          void'(tx_due_ps[n].pop_front());
          tx_index[n] = 0;
          tx_current[n].first_ps = now;
          tx_current[n].sent = 1;
          trace($sformatf("peer %0d sends frame %0d", n, tx_current[n].epoch));
        end
        if (tx_current[n] != null) begin
          if (tx_index[n] == tx_current[n].truncate_at) begin
            tx_current[n].last_ps = now;
            tx_current[n] = null;
          end else begin
            flit = tx_current[n].flit(tx_index[n]);
            valid_rise = 1'b1;
            valid_fall = (tx_index[n] != tx_current[n].drop_valid_at);
            if (tx_index[n] == 0) begin
              heard_by_dut.push_back('{at_ps: now, epoch: tx_current[n].epoch});
              last_header_ps[n] = now;
              last_header_epoch[n] = tx_current[n].epoch;
            end
            tx_index[n]++;
            if (tx_index[n] == FRAME_FLITS) begin
              tx_current[n].last_ps = now;
              tx_current[n] = null;
            end
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Each peer steps in quarter periods of its forwarded clock, so its data change half-way between edges.
  for (genvar n = 0; n < 4; n++) begin : peer_link
    initial begin
      longint target_fs;
      longint start_ps;
      longint next_ps;
      logic [63:0] flit;
      logic valid_rise;
      logic valid_fall;
      int quarter;

      rx_fwd[n] = 1'b0;
      rx_data[n] = '0;
      rx_valid[n] = 1'b0;
      wait (running);
      start_ps = now_ps() + 137 * (n + 1);
      target_fs = 0;
      quarter = 0;
      flit = '0;
      valid_rise = 1'b0;
      valid_fall = 1'b0;
      forever begin
        target_fs += peer_period_fs[n] / 4;
        next_ps = start_ps + (target_fs + 500) / 1000;
        #((next_ps - now_ps()) * 1ps);
        case (quarter)
          0: begin
            if (!rx_stopped[n]) begin
              rx_fwd[n] = 1'b1;
            end
            peer_tick(n);
          end
          1: begin
            if (!rx_stopped[n]) begin
              rx_data[n] = flit[63:32];
              rx_valid[n] = valid_fall;
            end
            if (rx_hold_cycles[n] > 0) begin
              #(cycles_ps(rx_hold_cycles[n]) * 1ps);
              start_ps += cycles_ps(rx_hold_cycles[n]);
              rx_hold_cycles[n] = 0;
            end
          end
          2: begin
            rx_fwd[n] = 1'b0;
            peer_tick(n);
          end
          default: begin
            flit_slot_ps[n] = now_ps();
            if (!rx_stopped[n]) begin
              peer_next_flit(n, flit, valid_rise, valid_fall);
              rx_data[n] = flit[31:0];
              rx_valid[n] = valid_rise;
            end
          end
        endcase
        quarter = (quarter + 1) % 4;
      end
    end
  end

  // DUT SWEEPS AS SEEN ON THE TX PINS
  class dut_frame_copy;
    frame_record frame;
    longint flit_cycle [DATA_FLITS];
    longint header_ps;
    longint first_data_ps;
    longint last_data_ps;
    longint end_ps;
    int link;
    logic [31:0] crc;

    function new(int epoch, int die, int link, longint header_ps);
      frame = new(epoch, die);
      this.link = link;
      this.header_ps = header_ps;
      crc = crc_step(32'hFFFF_FFFF, header_flit(epoch, die));
    endfunction
  endclass

  class sweep_record;
    int epoch;
    longint header_ps;
    longint header_cycle;
    bit mask_known;
    logic [3:0] mask;
    logic [3:0] predicted_known;
    logic [3:0] predicted;
    dut_frame_copy copy;
    bit resolved;
    bit queued;
  endclass

  sweep_record sweeps [$];
  int sweep_base;                                   // first sweep since the last core reset
  bit hidden_sweeps;                                // the die swept before any link carried frames
  int frames_whole [4][int];                        // link -> epoch -> frames sent with a good CRC
  int resolve_queue [$];
  bit model_lost;
  longint core_release_ps;
  longint core_reset_ps;
  real figure_merge_cycles;
  real figure_flits_per_cycle;
  int frames_checked;

  typedef enum int { WATCH_OFF, WATCH_PRBS, WATCH_FRAMES } watch_t;
  watch_t watch_mode [4];
  longint watch_guard_ps [4];
  bit watch_in_frame [4];
  int watch_index [4];
  dut_frame_copy watch_copy [4];
  prbs_lane watch_lane [4][LANES];
  bit watch_prbs_fresh [4];
  bit watch_prbs_failed [4];
  longint watch_prbs_bits [4];

  function automatic watch_t mode_of(logic [1:0] control);
    if (!control[0]) begin
      return WATCH_OFF;
    end
    return control[1] ? WATCH_FRAMES : WATCH_PRBS;
  endfunction

  function automatic bit frame_enabled(int n);
    return dut_link_control[n] == 2'b11;
  endfunction

  function automatic int current_sweep();
    return sweeps.size() - 1;
  endfunction

  function automatic bit adopted_epoch(int epoch, longint from_ps, longint to_ps);
    foreach (heard_by_dut[i]) begin
      if (heard_by_dut[i].epoch == epoch && heard_by_dut[i].at_ps >= from_ps && heard_by_dut[i].at_ps <= to_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit header_later(int epoch, longint from_ps, longint to_ps);
    foreach (heard_by_dut[i]) begin
      if (epoch_later(heard_by_dut[i].epoch, epoch) && heard_by_dut[i].at_ps >= from_ps
          && heard_by_dut[i].at_ps <= to_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // After a resync a header also counts when it is later than one that set resync, which near half
  // the range can be numbered below the die's own epoch.
  function automatic bit may_follow(int epoch, sweep_record previous);
    if (epoch_later(epoch, previous.epoch)) begin
      return 1'b1;
    end
    foreach (heard_by_dut[i]) begin
      if (heard_by_dut[i].at_ps >= previous.header_ps - cycles_ps(300)
          && heard_by_dut[i].at_ps <= previous.header_ps + cycles_ps(SWEEP_END)
          && epoch_later(heard_by_dut[i].epoch, previous.epoch) && epoch_later(epoch, heard_by_dut[i].epoch)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit frame_aligned(frame_record frame);
    for (int s = sweep_base; s < sweeps.size(); s++) begin
      if (sweeps[s].epoch == frame.epoch && frame.first_ps >= sweeps[s].header_ps - cycles_ps(250)
          && frame.first_ps <= sweeps[s].header_ps + cycles_ps(348)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A frame for an epoch the DUT is not sweeping waits in the framer and can cost the next one.
  function automatic bit earlier_frames_aligned(int n, frame_record frame);
    frame_record other;
    foreach (peer_frame[n][epoch]) begin
      other = peer_frame[n][epoch];
      if (other != frame && other.sent && other.first_ps < frame.first_ps
          && other.first_ps > frame.first_ps - cycles_ps(2 * 2400 + 500)
          && other.first_ps > core_release_ps + cycles_ps(300) && !frame_aligned(other)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The RX framer breaks the tie at exactly half the range alone, for the number with its top bit set.
  // A die that follows a header 32,769 or 32,770 epochs ahead of its own epoch, or one further ahead
  // after a resync, therefore drops that frame as late.
  function automatic bit arrives_late(frame_record frame);
    logic [15:0] difference;
    int epoch;
    epoch = -1;
    for (int s = sweep_base; s < sweeps.size(); s++) begin
      if (sweeps[s].header_ps < frame.first_ps) begin
        epoch = sweeps[s].epoch;
      end
    end
    if (epoch < 0) begin
      return 1'b0;
    end
    difference = 16'(epoch - frame.epoch);
    return difference != '0 && (!difference[15] || (difference == 16'h8000 && epoch[15]));
  endfunction

  // What the DUT should latch as merge_good for a peer at the start of this sweep.
  function automatic void predict_mask(sweep_record record, sweep_record previous);
    frame_record frame;
    longint start_bound;
    int frame_epoch;
    frame_epoch = preceding_epoch(record.epoch);
    for (int n = 0; n < 4; n++) begin
      record.predicted_known[n] = 1'b1;
      record.predicted[n] = 1'b0;
      if (previous == null || previous.epoch != frame_epoch) begin
        continue;
      end
      if (!peer_frame[n].exists(frame_epoch)) begin
        continue;
      end
      frame = peer_frame[n][frame_epoch];
      if (!frame.sent || frame.first_ps > record.header_ps) begin
        continue;
      end
      if (!frame.intact()) begin
        continue;
      end
      if (arrives_late(frame)) begin
        record.predicted_known[n] = 1'b0;
        continue;
      end
      if (frame.last_ps == 0 || frame.last_ps > record.header_ps) begin
        continue;
      end
      start_bound = record.header_ps - cycles_ps(300);
      if (link_disturbed_ps[n] >= frame.first_ps - cycles_ps(300) || !frame_enabled(n)
          || link_settled_ps[n] > frame.first_ps - cycles_ps(100)) begin
        record.predicted_known[n] = 1'b0;
      end else if (frame.first_ps < previous.header_ps - cycles_ps(250)
                   || frame.first_ps > previous.header_ps + cycles_ps(348)) begin
        record.predicted_known[n] = 1'b0;
      end else if (frame.last_ps > start_bound || !earlier_frames_aligned(n, frame)) begin
        record.predicted_known[n] = 1'b0;
      end else begin
        record.predicted[n] = 1'b1;
      end
    end
  endfunction

  task automatic poll_mask(int index);
    logic [31:0] status;
    logic [31:0] mask;
    bit error;
    sweep_record record;
    record = sweeps[index];
    while (ahb_taken) begin
      @(negedge fab_clk);
      if (current_sweep() != index || core_in_reset) begin
        return;
      end
    end
    ahb_acquire();
    ahb_transfer(1'b0, REG_EPOCH_STATUS, '0, status, error);
    ahb_transfer(1'b0, REG_FRAME_MASK, '0, mask, error);
    ahb_release();
    if (error || current_sweep() != index || core_in_reset) begin
      return;
    end
    if (status[15:0] != 16'(record.epoch) || status[18] != 1'b1 || status[19] != 1'b1) begin
      fail($sformatf("EPOCH_STATUS 0x%08h during sweep %0d", status, record.epoch));
    end
    if (cycle - record.header_cycle < 1500 && status[17:16] != 2'b01) begin
      fail($sformatf("EPOCH_STATUS 0x%08h does not show sweep %0d active", status, record.epoch));
    end
    if (mask[31:4] != 0) begin
      fail($sformatf("FRAME_MASK 0x%08h has bits above 3", mask));
    end
    record.mask = mask[3:0];
    record.mask_known = 1'b1;
    trace($sformatf("DUT sweep %0d FRAME_MASK %b", record.epoch, mask[3:0]));
    for (int n = 0; n < 4; n++) begin
      if (record.predicted_known[n] && record.predicted[n] != mask[n]) begin
        fail($sformatf("sweep %0d applied frame %0d of peer %0d: FRAME_MASK bit %0d, expected %0d",
                       record.epoch, preceding_epoch(record.epoch), n, mask[n], record.predicted[n]));
      end
    end
  endtask

  function automatic void new_sweep(int epoch, longint header_ps);
    sweep_record record;
    sweep_record previous;
    longint interval;
    int length;
    record = new();
    record.epoch = epoch;
    record.header_ps = header_ps;
    record.header_cycle = cycle;
    previous = (sweeps.size() > sweep_base) ? sweeps[sweeps.size() - 1] : null;
    length = (dut_epoch_length < EPOCH_MINIMUM) ? EPOCH_MINIMUM : dut_epoch_length;

    if (previous == null) begin
      if (epoch != 0 && !hidden_sweeps && !adopted_epoch(epoch, core_release_ps, header_ps)) begin
        fail($sformatf("first sweep after reset has epoch %0d, neither 0 nor a header's", epoch));
      end
      if (epoch == 0 && ps_cycles(header_ps - core_release_ps) < length + LISTEN_EXTRA
          && !adopted_epoch(0, core_release_ps, header_ps)) begin
        fail($sformatf("own-timer sweep 0 started %0d cycles after reset, before the listen time",
                       ps_cycles(header_ps - core_release_ps)));
      end
    end else begin
      interval = ps_cycles(header_ps - previous.header_ps);
      if (epoch != following_epoch(previous.epoch) && !(may_follow(epoch, previous)
          && adopted_epoch(epoch, previous.header_ps - cycles_ps(400), header_ps))) begin
        fail($sformatf("sweep epoch %0d after %0d follows neither the timer nor a header", epoch, previous.epoch));
      end
      if (interval < SWEEP_CYCLES) begin
        fail($sformatf("sweep %0d started %0d cycles after the previous one", epoch, interval));
      end
      if (!header_later(previous.epoch, previous.header_ps - cycles_ps(300), previous.header_ps + cycles_ps(SWEEP_CYCLES))
          && interval > length + 4) begin
        fail($sformatf("sweep %0d started %0d cycles after the previous one, past the epoch timer",
                       epoch, interval));
      end
    end
    predict_mask(record, previous);
    trace($sformatf("DUT sweep %0d header, predicted mask %b known %b", epoch, record.predicted,
                    record.predicted_known));
    if (previous != null && !previous.resolved && !previous.queued && !model_lost) begin
      note($sformatf("sweep %0d passed with no complete frame on any link; meter checks stop", previous.epoch));
      model_lost = 1'b1;
    end
    sweeps.push_back(record);
    fork
      begin
        automatic int index = sweeps.size() - 1;
        poll_mask(index);
      end
    join_none
  endfunction

  function automatic void header_seen(int n, int epoch, int die, longint at_ps);
    sweep_record last;
    if (die != dut_die && at_ps > watch_guard_ps[n]) begin
      fail($sformatf("link %0d header carries die %0d, DIE_ID is %0d", n, die, dut_die));
    end
    if (peer_mode[n] == LINK_FRAMES) begin
      peer_inbox[n].push_back('{at_ps: at_ps + link_latency_ps[n] + PEER_RX_WAIT * (peer_period_fs[n] / 2000),
                                epoch: epoch});
    end
    last = (sweeps.size() > sweep_base) ? sweeps[sweeps.size() - 1] : null;
    if (last == null || at_ps - last.header_ps > cycles_ps(1000)) begin
      new_sweep(epoch, at_ps);
    end else begin
      if (epoch != last.epoch) begin
        fail($sformatf("link %0d header epoch %0d, other links sent %0d", n, epoch, last.epoch));
      end
      if (at_ps - last.header_ps > cycles_ps(4)) begin
        fail($sformatf("link %0d header %0d cycles after the first link's", n, ps_cycles(at_ps - last.header_ps)));
      end
    end
  endfunction

  function automatic void frame_done(int n, dut_frame_copy copy);
    sweep_record record;
    record = null;
    for (int s = sweeps.size() - 1; s >= sweep_base && s >= 0; s--) begin
      if (sweeps[s].epoch == copy.frame.epoch) begin
        record = sweeps[s];
        break;
      end
    end
    frames_checked++;
    frames_whole[n][copy.frame.epoch]++;
    trace($sformatf("link %0d DUT frame %0d complete", n, copy.frame.epoch));
    if (record == null) begin
      fail($sformatf("link %0d finished frame %0d with no header seen", n, copy.frame.epoch));
      return;
    end
    if (record.copy == null) begin
      record.copy = copy;
      if (!record.queued) begin
        record.queued = 1'b1;
        for (int s = sweeps.size() - 1; s >= 0; s--) begin
          if (sweeps[s] == record) begin
            resolve_queue.push_back(s);
            break;
          end
        end
      end
      figure_merge_cycles = real'(ps_cycles(copy.last_data_ps - copy.first_data_ps) + 2);
      figure_flits_per_cycle = real'(FRAME_FLITS)
                             / real'(ps_cycles(copy.end_ps - copy.header_ps) / 2 + 1);
    end else begin
      for (int m = 0; m < METERS; m++) begin
        if (copy.frame.delta[m] != record.copy.frame.delta[m]) begin
          fail($sformatf("link %0d frame %0d meter %0d delta %0d, link %0d sent %0d", n, copy.frame.epoch,
                         m, copy.frame.delta[m], record.copy.link, record.copy.frame.delta[m]));
          break;
        end
      end
    end
    if (peer_mode[n] == LINK_FRAMES) begin
      copy.frame.available_ps = copy.end_ps + link_latency_ps[n] + PEER_RX_WAIT * (peer_period_fs[n] / 2000);
      dut_frame_at_peer[n][copy.frame.epoch] = copy.frame;
    end
  endfunction

  function automatic void watch_flit(int n, logic [63:0] flit, logic valid_rise, logic valid_fall, longint at_ps);
    bit guard;
    int j;
    guard = at_ps < watch_guard_ps[n];

    if (watch_in_frame[n]) begin
      if (valid_rise === 1'b1 && valid_fall === 1'b1) begin
        watch_index[n]++;
        j = watch_index[n];
        if (j <= DATA_FLITS) begin
          for (int i = 0; i < 4; i++) begin
            watch_copy[n].frame.delta[4 * (j - 1) + i] = flit[16 * i +: 16];
          end
          watch_copy[n].flit_cycle[j - 1] = cycle;
          watch_copy[n].crc = crc_step(watch_copy[n].crc, flit);
          if (j == 1) begin
            watch_copy[n].first_data_ps = at_ps;
          end
          if (j == DATA_FLITS) begin
            watch_copy[n].last_data_ps = at_ps;
          end
        end else begin
          watch_in_frame[n] = 1'b0;
          watch_copy[n].end_ps = at_ps;
          if (flit !== crc_flit(watch_copy[n].crc)) begin
            fail($sformatf("link %0d frame %0d CRC flit 0x%016h, expected 0x%016h", n,
                           watch_copy[n].frame.epoch, flit, crc_flit(watch_copy[n].crc)));
          end else begin
            frame_done(n, watch_copy[n]);
          end
        end
        return;
      end
      if (!guard && watch_mode[n] == WATCH_FRAMES && !core_in_reset) begin
        fail($sformatf("link %0d frame %0d has a gap at flit %0d", n, watch_copy[n].frame.epoch, watch_index[n] + 1));
      end
      watch_in_frame[n] = 1'b0;
    end

    case (watch_mode[n])
      WATCH_FRAMES: begin
        if (valid_rise === 1'b1 && valid_fall === 1'b1 && is_header(flit)) begin
          watch_in_frame[n] = 1'b1;
          watch_index[n] = 0;
          watch_copy[n] = new(int'(flit[15:0]), int'(flit[23:16]), n, at_ps);
          header_seen(n, int'(flit[15:0]), int'(flit[23:16]), at_ps);
        end else if (!(valid_rise === 1'b0 && valid_fall === 1'b0 && flit === '0) && !guard) begin
          fail($sformatf("link %0d sends 0x%016h (valid %b%b) between frames", n, flit, valid_fall, valid_rise));
        end
      end
      WATCH_PRBS: begin
        if (guard) begin
          watch_prbs_fresh[n] = 1'b1;
        end else begin
          if (watch_prbs_fresh[n]) begin
            for (int lane = 0; lane < LANES; lane++) begin
              watch_lane[n][lane].restart();
            end
            watch_prbs_fresh[n] = 1'b0;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            watch_lane[n][lane].receive((lane < 32) ? flit[lane] : valid_rise);
            watch_lane[n][lane].receive((lane < 32) ? flit[32 + lane] : valid_fall);
            if (watch_lane[n][lane].violations > 0 && !watch_prbs_failed[n]) begin
              watch_prbs_failed[n] = 1'b1;
              fail($sformatf("link %0d TX lane %0d breaks the PRBS-31 rule", n, lane));
            end
          end
          watch_prbs_bits[n] += 2;
        end
      end
      default: begin
        if (!guard && !(valid_rise === 1'b0 && valid_fall === 1'b0 && flit === '0)) begin
          fail($sformatf("link %0d is disabled but sends 0x%016h", n, flit));
        end
      end
    endcase
  endfunction

  // Sample half-way between forwarded clock edges, since TX data switch with the clock.
  for (genvar n = 0; n < 4; n++) begin : tx_watch
    initial begin
      logic [31:0] low;
      logic [31:0] high;
      logic valid_rise;
      logic valid_fall;
      longint rise_ps;
      longint fall_ps;
      longint last_fall_ps;
      wait (running);
      last_fall_ps = 0;
      forever begin
        @(posedge tx_fwd[n]);
        rise_ps = now_ps();
        #((core_period_ps / 2) * 1ps);
        low = tx_data[n];
        valid_rise = tx_valid[n];
        @(negedge tx_fwd[n]);
        fall_ps = now_ps();
        #((core_period_ps / 2) * 1ps);
        high = tx_data[n];
        valid_fall = tx_valid[n];
        if (!core_in_reset && rise_ps > core_release_ps + cycles_ps(16)) begin
          if (fall_ps - rise_ps > core_period_ps + 2 || fall_ps - rise_ps < core_period_ps - 2
              || (last_fall_ps > core_release_ps && rise_ps - last_fall_ps > core_period_ps + 2)) begin
            fail($sformatf("peer%0d_tx_fwd half period is not one core_clk period", n));
          end
        end
        last_fall_ps = fall_ps;
        watch_flit(n, {high, low}, valid_rise, valid_fall, rise_ps);
      end
    end
  end

  // MODEL RESOLUTION
  function automatic void resolve_sweep(int index);
    sweep_record record;
    frame_record sources [$];
    longint sum;
    string failure;
    int errors;
    int frame_epoch;
    record = sweeps[index];
    frame_epoch = preceding_epoch(record.epoch);
    for (int n = 0; n < 4; n++) begin
      if (record.mask[n]) begin
        if (!peer_frame[n].exists(frame_epoch) || !peer_frame[n][frame_epoch].sent) begin
          fail($sformatf("sweep %0d applied a frame %0d from peer %0d that was never sent", record.epoch,
                         frame_epoch, n));
          model_lost = 1'b1;
          return;
        end
        sources.push_back(peer_frame[n][frame_epoch]);
      end
    end
    errors = 0;
    for (int m = 0; m < METERS; m++) begin
      sum = 0;
      foreach (sources[i]) begin
        sum += sources[i].delta[m];
      end
      failure = model.resolve(m, int'(record.copy.frame.delta[m]), record.copy.flit_cycle[m / 4], sum);
      if (failure != "") begin
        errors++;
        if (errors <= 5) begin
          fail($sformatf("frame %0d: %s", record.epoch, failure));
        end
      end
    end
    record.resolved = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    sweep_record record;
    if (running && cycle % 8 == 0 && resolve_queue.size() > 0) begin
      record = sweeps[resolve_queue[0]];
      if (model_lost) begin
        void'(resolve_queue.pop_front());
      end else if (record.mask_known) begin
        resolve_sweep(resolve_queue.pop_front());
      end else if (current_sweep() > resolve_queue[0] || cycle - record.header_cycle > 2300) begin
        if (record.predicted_known == 4'b1111) begin
          record.mask = record.predicted;
          record.mask_known = 1'b1;
          resolve_sweep(resolve_queue.pop_front());
        end else begin
          note($sformatf("sweep %0d: FRAME_MASK was not read and cannot be predicted; meter checks stop",
                         record.epoch));
          model_lost = 1'b1;
          void'(resolve_queue.pop_front());
        end
      end
    end
  end

  task automatic wait_resolved();
    for (int i = 0; i < 20000 && resolve_queue.size() > 0; i++) begin
      wait_cycles(1);
    end
    if (resolve_queue.size() > 0) begin
      fail("frames were never resolved against the model");
    end
  endtask

  // LINK CONTROL
  task automatic set_link(int n, logic [1:0] control, bit clear_counters = 1'b0);
    watch_guard_ps[n] = 64'h7FFF_FFFF_FFFF_FFFF;
    link_disturbed_ps[n] = now_ps();
    reg_write(peer_reg(n, LINK_CONTROL), {29'b0, clear_counters, control});
    trace($sformatf("link %0d control %b written", n, control));
    dut_link_control[n] = control;
    watch_mode[n] = mode_of(control);
    watch_prbs_fresh[n] = 1'b1;

    // The TX FIFO is flushed before the write is acknowledged, so a disabled link is quiet at
    // once. A longer guard would hide stale FIFO words that a missed flush lets out.
    watch_guard_ps[n] = now_ps() + cycles_ps(control[0] ? 80 : 2);
    link_settled_ps[n] = now_ps();
  endtask

  // RESETS
  task automatic enter_core_reset();
    trace("core_rst_n asserted");
    core_reset_ps = now_ps();
    core_reset_cycle = cycle;
    core_in_reset = 1'b1;
    model_frozen = 1'b1;
    for (int n = 0; n < 4; n++) begin
      watch_guard_ps[n] = 64'h7FFF_FFFF_FFFF_FFFF;
      link_disturbed_ps[n] = now_ps();
    end
    core_rst_n = 1'b0;
  endtask

  task automatic leave_core_reset();
    core_rst_n = 1'b1;
    trace("core_rst_n released");
    core_release_ps = now_ps();
    ready_low_until = cycle + 256;
    for (int port = 0; port < 2; port++) begin
      outstanding[port].delete();
    end
    model.reset();
    model_frozen = 1'b0;
    model_lost = 1'b0;
    resolve_queue.delete();
    sweep_base = sweeps.size();
    dut_die = 0;
    dut_epoch_length = EPOCH_MINIMUM;
    for (int n = 0; n < 4; n++) begin
      dut_link_control[n] = 2'b00;
      watch_mode[n] = WATCH_OFF;
      watch_in_frame[n] = 1'b0;
      watch_guard_ps[n] = now_ps() + cycles_ps(40);
      link_settled_ps[n] = now_ps();
    end
    core_in_reset = 1'b0;
    core_reset_released = 1'b1;
    $asserton;
  endtask

  // Verdicts already in the pipeline may still leave during the first cycles of a reset.
  task automatic core_reset(int length);
    enter_core_reset();
    wait_cycles(length);
    leave_core_reset();
  endtask

  bit fab_in_reset;
  int fab_reset_edges;

  always @(posedge fab_clk) begin
    fab_reset_edges = fab_rst_n ? 0 : fab_reset_edges + 1;
  end

  task automatic fab_reset(int length);
    trace("fab_rst_n asserted");
    fab_in_reset = 1'b1;
    fab_rst_n = 1'b0;
    repeat (length) @(posedge fab_clk);
    #(700ps);
    fab_rst_n = 1'b1;
    fab_in_reset = 1'b0;
  endtask

  always @(negedge fab_clk) begin
    if (running && !fab_rst_n && fab_reset_edges >= 2 && fab_cycle > 4) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB slave is in reset but does not give hreadyout 1 and hresp 0");
      end
    end
  end

  // COMMON SEQUENCES
  task automatic start_peers(bit common_reset);
    for (int n = 0; n < 4; n++) begin
      peer_rule[n].reset();
      peer_ticking[n] = 1'b1;
    end
  endtask

  // A peer that has run on its own for a while starts the next epoch after the given number of cycles.
  task automatic kick_peer(int n, int epoch, int after);
    while (peer_rule[n].state == SWEEP || tx_current[n] != null || tx_pending[n].size() > 0) begin
      wait_cycles(1);
    end
    peer_rule[n].state = IDLE;
    peer_rule[n].started = 1'b1;
    peer_rule[n].last_epoch = epoch - 1;
    peer_rule[n].timer = peer_rule[n].epoch_length() - after;
  endtask

  task automatic configure_dut(bit links);
    logic [31:0] value;
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_DIE_ID, DUT_DIE);
    dut_die = DUT_DIE;
    reg_expect(REG_DIE_ID, 32'h7, DUT_DIE, "DIE_ID");
    reg_expect(REG_EPOCH_LENGTH, 32'hFFFF, EPOCH_MINIMUM, "EPOCH_LENGTH after reset");
    if (links) begin
      for (int n = 0; n < 4; n++) begin
        set_link(n, 2'b11);
      end
    end
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    bit error;
    for (int i = 0; i < 40; i++) begin
      reg_access(1'b0, REG_EPOCH_STATUS, '0, status, error);
      if (!error && status[19]) begin
        return;
      end
      wait_cycles(20);
    end
    fail("EPOCH_STATUS never shows bank init done");
  endtask

  // Shared meters hold the same settings on every die, and a peer keeps its own settings for the others.
  meter_t chosen [$];

  task automatic choose_meters(int rows);
    int row;
    meter_t setting;
    favoured_rows.delete();
    favoured_meters.delete();
    chosen.delete();
    for (int r = 0; r < rows; r++) begin
      row = 1 + random_below(0, 254);
      favoured_rows.push_back(row);
      for (int low = 0; low < 16; low++) begin
        favoured_meters.push_back((row << 4) | low);
        meter_busy[(row << 4) | low] = 1'b1;
        setting.tokens = random_below(0, 40000);
        setting.refill = 200 + random_below(0, 3800);
        setting.cap = 500 + random_below(0, 7600);
        setting.delta = 0;
        chosen.push_back(setting);
      end
    end
  endtask

  task automatic write_meters(bit direct);
    int meter;
    foreach (favoured_meters[i]) begin
      meter = favoured_meters[i];
      meter_write(meter, chosen[i].tokens, chosen[i].refill, chosen[i].cap, direct);
      for (int n = 0; n < 4; n++) begin
        peer_mirror[n].write(meter, chosen[i].tokens, chosen[i].refill, chosen[i].cap);
      end
    end
  endtask

  task automatic configure_meters(int rows, bit direct);
    choose_meters(rows);
    write_meters(direct);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_cycles(40);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    leave_core_reset();
    start_peers(1'b1);
    wait_init_done();
  endtask

  function automatic sweep_record last_sweep();
    return (sweeps.size() > sweep_base) ? sweeps[sweeps.size() - 1] : null;
  endfunction

  task automatic wait_sweeps(int count, int limit_cycles);
    int target;
    target = sweeps.size() + count;
    for (int i = 0; i < limit_cycles && sweeps.size() < target; i++) begin
      wait_cycles(1);
    end
    if (sweeps.size() < target) begin
      fail($sformatf("no DUT frame header within %0d cycles", limit_cycles));
      finish_run();
    end
  endtask

  task automatic check_counters(int n, int good_low, int good_high, int crc_low, int crc_high, int lost_low,
                                int lost_high);
    logic [31:0] good;
    logic [31:0] crc;
    logic [31:0] lost;
    reg_read(peer_reg(n, FRAMES_GOOD), good);
    reg_read(peer_reg(n, FRAMES_CRC_BAD), crc);
    reg_read(peer_reg(n, FRAMES_LOST), lost);
    if (good < good_low || good > good_high || crc < crc_low || crc > crc_high || lost < lost_low || lost > lost_high) begin
      fail($sformatf("link %0d counters good %0d crc_bad %0d lost %0d, expected %0d..%0d, %0d..%0d, %0d..%0d",
                     n, good, crc, lost, good_low, good_high, crc_low, crc_high, lost_low, lost_high));
    end
    note($sformatf("link %0d: FRAMES_GOOD %0d FRAMES_CRC_BAD %0d FRAMES_LOST %0d", n, good, crc, lost));
  endtask

  // counter ranges from the frames sent
  task automatic expected_counters(int n, output int good_low, output int good_high, output int crc_low,
                                   output int crc_high, output int lost_low, output int lost_high);
    frame_record frame;
    sweep_record next;
    good_low = 0;
    good_high = 0;
    crc_low = 0;
    crc_high = 0;
    lost_low = 0;
    lost_high = 0;
    foreach (peer_frame[n][epoch]) begin
      frame = peer_frame[n][epoch];
      if (!frame.sent || frame.first_ps < core_release_ps + cycles_ps(300)) begin
        continue;
      end
      next = null;
      for (int s = sweep_base; s < sweeps.size(); s++) begin
        if (sweeps[s].epoch == following_epoch(epoch) && sweeps[s].header_ps > frame.first_ps) begin
          next = sweeps[s];
        end
      end
      if (link_disturbed_ps[n] >= frame.first_ps - cycles_ps(300) && link_disturbed_ps[n] <= frame.last_ps + cycles_ps(100)) begin
        good_high++;
        crc_high++;
        lost_high++;
      end else if (frame.corrupt_crc) begin
        crc_low++;
        crc_high++;
        lost_high++;
      end else if (frame.drop_valid_at >= 0 || frame.truncate_at >= 0) begin
        lost_low++;
        lost_high++;
      end else if (next != null && next.mask_known && next.mask[n]) begin
        good_low++;
        good_high++;
      end else begin
        good_high++;
        lost_high++;
      end
    end
  endtask

  task automatic check_last_headers();
    logic [31:0] value;
    bit swept;
    bit known;
    for (int n = 0; n < 4; n++) begin
      if (!frame_enabled(n) || peer_mode[n] != LINK_FRAMES || last_header_epoch[n] < 0
          || last_header_ps[n] < link_settled_ps[n] + cycles_ps(100)
          || last_header_ps[n] < link_disturbed_ps[n] + cycles_ps(300)) begin
        note($sformatf("link %0d: LAST_HEADER not checked", n));
        continue;
      end
      // A framer stalled on a frame far ahead of the local epoch misses later headers, so the
      // epoch must match exactly only when the DUT itself swept the last epoch sent.
      reg_read(peer_reg(n, LAST_HEADER), value);
      swept = 1'b0;
      for (int s = sweep_base; s < sweeps.size(); s++) begin
        if (sweeps[s].epoch == last_header_epoch[n]) begin
          swept = 1'b1;
        end
      end
      known = peer_frame[n].exists(int'(value[15:0]));
      if (known) begin
        known = peer_frame[n][int'(value[15:0])].sent;
      end
      if (value[23:16] !== 8'(peer_die[n]) || (swept && value[15:0] !== 16'(last_header_epoch[n])) || !known) begin
        fail($sformatf("link %0d LAST_HEADER 0x%08h, last header sent was epoch 0x%04h die %0d", n, value,
                       last_header_epoch[n], peer_die[n]));
      end
    end
  endtask

  task automatic finish_checks(int reads, bit compare_peers);
    sweep_record record;
    meter_t value;
    int meter;
    int read_list [$];
    string failure;
    int good_low;
    int good_high;
    int crc_low;
    int crc_high;
    int lost_low;
    int lost_high;
    logic [31:0] word;
    int frame_links;

    stop_traffic();
    frame_links = 0;
    for (int n = 0; n < 4; n++) begin
      if (frame_enabled(n)) begin
        frame_links++;
      end
    end
    if (frame_links == 0) begin
      fail("no link carries frames at the end, so the last debits cannot be settled");
    end

    // one more sweep carries every remaining debit
    wait_sweeps(1, 6000);
    record = last_sweep();
    reg_write(REG_EPOCH_LENGTH, 32'hFFFF);
    dut_epoch_length = 65535;
    for (int n = 0; n < 4; n++) begin
      peer_quiet[n] = 1'b1;
    end
    wait_until_cycle(record.header_cycle + SWEEP_CYCLES + 200);
    wait_resolved();
    if (record.copy == null) begin
      fail($sformatf("the last sweep %0d sent no complete frame", record.epoch));
    end

    // between sweeps
    reg_read(REG_EPOCH_STATUS, word);
    if (word[16] !== 1'b0 || word[18] !== 1'b1 || word[19] !== 1'b1 || word[15:0] !== 16'(record.epoch)) begin
      fail($sformatf("EPOCH_STATUS 0x%08h after sweep %0d has ended", word, record.epoch));
    end
    check_last_headers();

    // meters by AHB
    foreach (favoured_meters[i]) begin
      if (read_list.size() < reads) begin
        read_list.push_back(favoured_meters[i]);
      end
    end
    foreach (extra_reads[i]) begin
      read_list.push_back(extra_reads[i]);
    end
    while (read_list.size() < reads + 4 + extra_reads.size()) begin
      read_list.push_back(random_below(0, METERS));
    end
    watchdog_ns += 250 * read_list.size() + 250 * spread_reads;
    for (int i = 0; i < spread_reads; i++) begin
      read_list.push_back(8 * ((i * ROWS / spread_reads + random_below(0, ROWS / spread_reads)) % ROWS) + i % 8);
    end
    foreach (read_list[i]) begin
      meter_read(read_list[i], value);
    end
    if (!model_lost) begin
      for (int m = 0; m < METERS; m++) begin
        failure = model.settle(m);
        if (failure != "") begin
          fail(failure);
        end
      end
      note($sformatf("model: %0d merges placed, %0d events checked", model.merges_resolved, model.events_checked));
    end else begin
      fail("the model lost track of the DUT's sweeps, so the mirror was not checked");
    end

    // the global bucket as each peer sees it
    if (compare_peers) begin
      for (int s = sweep_base + 1; s < sweeps.size(); s++) begin
        if (!sweeps[s].mask_known || sweeps[s].mask != 4'b1111) begin
          fail($sformatf("sweep %0d applied frames %b only, so the mirrors cannot be compared", sweeps[s].epoch,
                         sweeps[s].mask));
          compare_peers = 0;
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (peer_missed[n] > 0) begin
          fail($sformatf("peer %0d missed %0d frames, so the mirrors cannot be compared", n, peer_missed[n]));
          compare_peers = 0;
        end
      end
    end
    if (compare_peers && !model_lost) begin
      foreach (favoured_meters[i]) begin
        meter = favoured_meters[i];
        for (int n = 0; n < 4; n++) begin
          if (peer_frame[n].exists(record.epoch)) begin
            if (peer_mirror[n].bucket(meter, peer_frame[n][record.epoch].delta[meter])
                != longint'(model.committed[meter].tokens) + model.committed[meter].delta + record.copy.frame.delta[meter]) begin
              fail($sformatf("meter %0d: peer %0d mirror %0d, DUT mirror %0d", meter, n,
                             peer_mirror[n].bucket(meter, peer_frame[n][record.epoch].delta[meter]),
                             longint'(model.committed[meter].tokens) + model.committed[meter].delta
                             + record.copy.frame.delta[meter]));
            end
          end else begin
            fail($sformatf("peer %0d did not run sweep %0d", n, record.epoch));
          end
        end
      end
    end

    // status registers
    reg_expect(REG_PARITY_STATUS, 32'hFFFF_FFFF, 32'h0, "PARITY_STATUS");
    for (int n = 0; n < 4; n++) begin
      expected_counters(n, good_low, good_high, crc_low, crc_high, lost_low, lost_high);
      check_counters(n, good_low, good_high, crc_low, crc_high, lost_low, lost_high);
    end
    note($sformatf("verdicts %0d, longest latency %0d cycles, frames checked %0d", verdicts_seen,
                   verdict_latency_max, frames_checked));
    if (verdicts_seen == 0) begin
      fail("no verdict was checked");
    end
  endtask

  // WATCHDOG
  initial begin
    wait (running);
    while (now_ps() < watchdog_ns * 1000) begin
      #(1000ns);
    end
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end


  // TESTS

  task automatic measure_window(longint from_cycle, longint to_cycle, output real rate);
    rate = real'(accepted_ring[to_cycle % 4096] - accepted_ring[from_cycle % 4096]) / real'(to_cycle - from_cycle);
  endtask

  task automatic wait_rx_ready(int n);
    logic [31:0] status;
    for (int i = 0; i < 30; i++) begin
      reg_read(peer_reg(n, LINK_STATUS), status);
      if (status[0]) begin
        return;
      end
      wait_cycles(20);
    end
    fail($sformatf("link %0d never reports rx_ready", n));
  endtask

  // A link disabled while its rx_fwd stands keeps its RX reset when it is enabled again. rx_ready
  // must then stay low until rx_fwd runs.
  task automatic check_rx_ready_held();
    logic [31:0] status;
    for (int n = 0; n < 4; n++) begin
      rx_stopped[n] = 1'b1;
      link_disturbed_ps[n] = now_ps();
    end
    wait_cycles(4);
    for (int n = 0; n < 4; n++) begin
      set_link(n, 2'b00);
      set_link(n, 2'b01);
    end

    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles(pass == 0 ? 8 : 200);
      for (int n = 0; n < 4; n++) begin
        reg_read(peer_reg(n, LINK_STATUS), status);
        if (status[0]) begin
          fail($sformatf("link %0d reports rx_ready with the link enabled and rx_fwd stopped, LINK_STATUS 0x%08h",
                         n, status));
        end
      end
    end

    for (int n = 0; n < 4; n++) begin
      rx_stopped[n] = 1'b0;
      link_disturbed_ps[n] = now_ps();
    end
    for (int n = 0; n < 4; n++) begin
      wait_rx_ready(n);
    end
  endtask

  task automatic wait_peer_frame(int n, int past_flit);
    for (int i = 0; i < 6000; i++) begin
      if (tx_current[n] != null && tx_index[n] > past_flit) begin
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("peer %0d sent no frame to interrupt", n));
  endtask

  task automatic check_alignment(int slack_cycles);
    sweep_record record;
    record = last_sweep();
    for (int n = 0; n < 4; n++) begin
      if (!peer_start_ps[n].exists(record.epoch)) begin
        fail($sformatf("peer %0d never ran epoch %0d", n, record.epoch));
      end else if (ps_cycles(peer_start_ps[n][record.epoch] > record.header_ps
                             ? peer_start_ps[n][record.epoch] - record.header_ps
                             : record.header_ps - peer_start_ps[n][record.epoch]) > slack_cycles) begin
        fail($sformatf("peer %0d started epoch %0d %0d cycles away from the DUT's header", n, record.epoch,
                       ps_cycles(peer_start_ps[n][record.epoch] - record.header_ps)));
      end else begin
        note($sformatf("epoch %0d: peer %0d started %0d cycles from the DUT's header", record.epoch, n,
                       ps_cycles(peer_start_ps[n][record.epoch] - record.header_ps)));
      end
    end
  endtask

  task automatic test_workload();
    sweep_record first;
    longint window_start;
    longint window_end;
    real rate;
    longint epoch_cycles;
    int index;

    watchdog_ns = 24000;
    verdict_latency_limit = VERDICT_LATENCY + 1;
    power_up();
    configure_meters(1, 1);
    configure_dut(1);
    traffic[0] = TRAFFIC_SPREAD;
    traffic[1] = TRAFFIC_SPREAD;
    wait_cycles(100);
    kick_peer(0, 16'h0121, 300);

    // one full sweep under spread traffic
    wait_sweeps(1, 3000);
    first = last_sweep();
    index = current_sweep();
    window_start = first.header_cycle - 300;
    wait_until_cycle(first.header_cycle + 2101);
    window_end = cycle - 1;
    measure_window(window_start, window_end, rate);

    finish_checks(16, 1'b1);
    if (current_sweep() <= index) begin
      fail("the second sweep never came");
    end
    epoch_cycles = ps_cycles(sweeps[index + 1].header_ps - sweeps[index].header_ps);
    $display("FIGURE debits_per_cycle %0.3f", rate);
    $display("FIGURE merge_cycles %0d", int'(figure_merge_cycles));
    $display("FIGURE epoch_cycles %0d", epoch_cycles);
    $display("FIGURE flits_per_fwd_cycle %0.3f", figure_flits_per_cycle);
    if (rate < 2.0) begin
      fail($sformatf("spread traffic reached %0.3f debits per cycle", rate));
    end
  endtask

  // fab reset inside a transfer
  task automatic fab_reset_mid_transfer(int offset, int length);
    logic [31:0] value;
    logic [31:0] old_index;
    logic [31:0] target;
    bit error;
    bit done;
    longint start;
    reg_read(REG_METER_INDEX, old_index);
    target = 32'(random_below(0, 4096));
    done = 0;
    start = ahb_address_fab_cycle;
    fork
      begin
        ahb_acquire();
        ahb_transfer(1'b1, REG_METER_INDEX, target, value, error);
        ahb_release();
        done = 1;
      end
    join_none
    while (ahb_address_fab_cycle == start) @(negedge fab_clk);
    repeat (offset) @(posedge fab_clk);
    #(300ps);
    fab_reset(length);
    for (int i = 0; i < 4000 && !done; i++) @(negedge fab_clk);
    if (!done) begin
      fail("AHB transfer hung across a fab reset");
    end
    ahb_acquire();
    ahb_transfer(1'b0, REG_ID, '0, value, error);
    ahb_release();
    if (error) begin
      fail("ID read in the first cycle after fab reset got ERROR");
    end
    repeat (4) @(posedge fab_clk);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after fab reset");
    reg_read(REG_METER_INDEX, value);
    if (value[11:0] != old_index[11:0] && value[11:0] != target[11:0]) begin
      fail($sformatf("METER_INDEX 0x%03h after a fab reset in a write of 0x%03h over 0x%03h", value[11:0],
                     target[11:0], old_index[11:0]));
    end
    reg_write(REG_METER_INDEX, {20'b0, ~target[11:0]});
    reg_expect(REG_METER_INDEX, 32'hFFF, {20'b0, ~target[11:0]}, "METER_INDEX after fab reset");
  endtask

  // core reset inside a transfer
  task automatic core_reset_mid_transfer(int offset, int length);
    logic [31:0] value;
    bit error;
    bit done;
    longint start;
    done = 0;
    start = ahb_address_fab_cycle;
    fork
      begin
        ahb_acquire();
        ahb_transfer(1'b1, REG_METER_INDEX, 32'h0000_0ABC, value, error);
        ahb_release();
        done = 1;
      end
    join_none
    while (ahb_address_fab_cycle == start) @(negedge fab_clk);
    wait_cycles(offset);
    enter_core_reset();
    fork
      begin
        wait_cycles(length);
        leave_core_reset();
      end
    join_none
    for (int i = 0; i < 4000 && !done; i++) @(negedge fab_clk);
    if (!done) begin
      fail("AHB transfer hung across a core reset");
    end
    while (core_in_reset) @(negedge core_clk);

    // first cycle after the core reset ends
    ahb_acquire();
    ahb_transfer(1'b0, REG_METER_INDEX, '0, value, error);
    ahb_release();
    if (!error && value[11:0] != 0) begin
      fail($sformatf("METER_INDEX reads 0x%03h right after core reset", value[11:0]));
    end
    for (int i = 0; i < 50; i++) begin
      ahb_acquire();
      ahb_transfer(1'b0, REG_METER_INDEX, '0, value, error);
      ahb_release();
      if (!error) begin
        break;
      end
    end
    if (error || value[11:0] != 0) begin
      fail($sformatf("METER_INDEX after core reset: error %0d value 0x%03h", error, value[11:0]));
    end
    reg_write(REG_METER_INDEX, 32'h0000_0555);
    reg_expect(REG_METER_INDEX, 32'hFFF, 32'h555, "METER_INDEX after core reset");
  endtask

  // Every core-side register answers ERROR for as long as core_rst_n is held, and ID stays readable.
  task automatic check_held_core_reset();
    logic [31:0] value;
    bit error;
    logic [15:0] targets [$];
    targets = '{REG_DIE_ID, REG_EPOCH_STATUS, REG_METER_INDEX, REG_METER_COMMAND, REG_PARITY_STATUS,
                peer_reg(0, LINK_STATUS), peer_reg(3, LAST_HEADER)};
    foreach (targets[i]) begin
      ahb_acquire();
      ahb_transfer(targets[i] == REG_METER_COMMAND, targets[i], 32'h1, value, error);
      ahb_release();
      if (!error) begin
        fail($sformatf("access to 0x%04h with core_rst_n held low got OKAY", targets[i]));
      end
      ahb_acquire();
      ahb_transfer(1'b0, REG_ID, '0, value, error);
      ahb_release();
      if (error || value != ID_VALUE) begin
        fail("ID read with core_rst_n held low failed");
      end
    end
  endtask

  // Transfers sampled at the first two fab_clk edges after core_rst_n rises must get ERROR, and one
  // at the ninth edge is served. Each release falls 20 ps ahead of a core_clk edge, at a phase that
  // steps through the fab_clk period, because the core side is out of reset soonest when the release
  // comes just after a fab_clk edge.
  task automatic core_release_edges();
    longint release_ps;
    longint period_start_ps;
    longint phase;
    longint release_fab_cycle;
    longint phase_low;
    logic [31:0] value;
    bit error;
    int edge_index;
    int sampled_edge;
    watchdog_ns += 8000;
    for (int round = 0; round < 32; round++) begin
      edge_index = 1 + round % 2;
      phase_low = 40 + 116 * (round / 2);
      enter_core_reset();
      wait_cycles(32);

      // core_clk edge at the wanted phase
      for (int i = 0; i < 400; i++) begin
        @(posedge core_clk);
        release_ps = now_ps() + core_period_ps - 20;
        period_start_ps = fab_rise_ps + (release_ps - fab_rise_ps) / FAB_PERIOD_PS * FAB_PERIOD_PS;
        phase = release_ps - period_start_ps;
        if (phase >= phase_low && phase < phase_low + 116) begin
          break;
        end
      end

      release_fab_cycle = -1;
      fork
        begin
          #((release_ps - now_ps()) * 1ps);
          leave_core_reset();
          release_fab_cycle = fab_cycle;
        end
        begin
          if (now_ps() < period_start_ps + FAB_PERIOD_PS * (edge_index - 1)) begin
            #((period_start_ps + FAB_PERIOD_PS * (edge_index - 1) + 1 - now_ps()) * 1ps);
          end
          ahb_acquire();
          ahb_transfer(1'b0, REG_DIE_ID, '0, value, error);
          ahb_release();
        end
      join
      sampled_edge = int'(ahb_address_fab_cycle - release_fab_cycle);
      if (sampled_edge != edge_index) begin
        fail($sformatf("release check placed its transfer at fab_clk edge %0d, not %0d", sampled_edge,
                       edge_index));
      end else if (!error) begin
        fail($sformatf("transfer sampled at fab_clk edge %0d after core_rst_n rose (phase %0d ps) got OKAY",
                       sampled_edge, phase));
      end

      // ninth edge
      while (fab_cycle < release_fab_cycle + 7) @(negedge fab_clk);
      ahb_acquire();
      ahb_transfer(1'b0, REG_DIE_ID, '0, value, error);
      ahb_release();
      if (error || value[2:0] != 0) begin
        fail($sformatf("DIE_ID read at fab_clk edge %0d after core_rst_n rose: error %0d value %0d",
                       ahb_address_fab_cycle - release_fab_cycle, error, value[2:0]));
      end
    end
  endtask

  // Meters are set before the links come up, so no sweep can fall between the writes.
  task automatic restart_after_core_reset(bit links);
    choose_meters(1);
    wait_init_done();
    write_meters(1'b1);
    configure_dut(links);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    watchdog_ns = 36000;
    power_up();
    configure_meters(1, 1);
    configure_dut(1);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    kick_peer(3, 16'hA230, 201);
    wait_sweeps(1, 3000);

    // fab reset alone
    wait_cycles(300);
    fab_reset_mid_transfer(3, 12);

    // link enable cleared mid-frame, then an access at once
    wait_peer_frame(1, 200);
    set_link(1, 2'b00);
    wait_cycles(60);
    set_link(1, 2'b11);
    reg_read(peer_reg(1, LINK_STATUS), value);
    wait_rx_ready(1);

    // TX FIFO flushed on every disable, wherever its pointers stand
    for (int round = 0; round < 6; round++) begin
      set_link(1, 2'b01);
      wait_cycles(40 + random_below(0, 28));
      set_link(1, 2'b00);
      wait_cycles(70);
    end
    set_link(1, 2'b11);
    wait_rx_ready(1);

    // core reset alone, with debits held at the ports
    wait_cycles(400);
    enter_core_reset();
    wait_cycles(40);
    check_held_core_reset();
    leave_core_reset();
    ahb_acquire();
    ahb_transfer(1'b0, REG_DIE_ID, '0, value, error);
    ahb_release();
    if (!error && value[2:0] != 0) begin
      fail($sformatf("DIE_ID reads %0d right after core reset", value[2:0]));
    end
    ahb_acquire();
    ahb_transfer(1'b0, REG_ID, '0, value, error);
    ahb_release();
    if (error || value != ID_VALUE) begin
      fail("ID read during the core reset release failed");
    end
    restart_after_core_reset(1'b1);
    wait_sweeps(1, 6000);
    finish_checks(16, 1'b0);
  endtask

  task automatic test_minimum();
    int kind;
    int offset;
    watchdog_ns = 45000;
    power_up();
    configure_dut(0);

    // resets in each cycle of a transfer between clocks
    for (int cycle_offset = 0; cycle_offset < 14; cycle_offset++) begin
      fab_reset_mid_transfer(cycle_offset, 8);
    end
    for (int cycle_offset = 0; cycle_offset < 28; cycle_offset += 2) begin
      core_reset_mid_transfer(cycle_offset, 32);
    end
    core_release_edges();

    // minimum-length resets at random times under random traffic
    restart_after_core_reset(1'b1);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200 + random_below(0, 500));
      #((random_below(0, core_period_ps)) * 1ps);
      kind = round;
      offset = random_below(0, 40);
      case (kind)
        0: begin
          fab_reset(8);
        end
        1: begin
          core_reset(32);
          restart_after_core_reset(1'b1);
        end
        default: begin
          fork
            core_reset(32);
            begin
              wait_cycles(offset);
              fab_reset(8);
            end
          join
          restart_after_core_reset(1'b1);
        end
      endcase
    end
    wait_sweeps(1, 6000);
    finish_checks(12, 1'b0);
  endtask

  task automatic test_training();
    logic [31:0] value;
    longint first_error;
    longint intervals [$];
    int expected;
    string counts;
    int base;

    watchdog_ns = 45000;
    power_up();
    // every link trains while the meters are set, and each TX lane is checked in both halves
    for (int n = 0; n < 4; n++) begin
      set_link(n, 2'b01);
    end
    configure_meters(1, 1);
    configure_dut(0);
    for (int n = 0; n < 4; n++) begin
      if (watch_prbs_bits[n] < 200) begin
        fail($sformatf("link %0d TX pattern checked over %0d bits per lane only", n, watch_prbs_bits[n]));
      end
    end
    for (int n = 0; n < 3; n++) begin
      set_link(n, 2'b11, 1'b1);
    end
    peer_mode[3] = LINK_PRBS;
    peer_joined[3] = 1'b0;
    set_link(3, 2'b01);
    kick_peer(0, 16'h0121, 200);
    kick_peer(3, 16'h0300, 1400);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    wait_sweeps(1, 3000);
    base = current_sweep();

    // lane errors on the training link
    wait_rx_ready(3);
    set_link(3, 2'b01, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      sent_lane[3][lane].restart();
    end
    first_error = prbs_flits[3] + 200;
    lane_errors[3].push_back('{flit: first_error, lane: 0, falling: 1'b0});
    lane_errors[3].push_back('{flit: first_error + 90, lane: 7, falling: 1'b1});
    lane_errors[3].push_back('{flit: first_error + 400, lane: 7, falling: 1'b0});
    lane_errors[3].push_back('{flit: first_error + 10, lane: 31, falling: 1'b1});
    lane_errors[3].push_back('{flit: first_error + 60, lane: 32, falling: 1'b0});
    lane_errors[3].push_back('{flit: first_error + 61, lane: 18, falling: 1'b0});
    lane_errors[3].push_back('{flit: first_error + 61, lane: 18, falling: 1'b1});
    fake_header_epoch[3] = 16'h7000;
    fake_header_flit[3] = first_error + 700;
    while (prbs_flits[3] < first_error + 900) begin
      wait_cycles(16);
    end
    counts = "";
    for (int lane = 0; lane < LANES; lane++) begin
      expected = sent_lane[3][lane].violations;
      reg_read(peer_reg(3, LANE_ERRORS + 16'(4 * lane)), value);
      if (value != 32'(expected)) begin
        fail($sformatf("link 3 LANE_ERRORS lane %0d is %0d, expected %0d", lane, value, expected));
      end
      if (expected != 0) begin
        counts = {counts, $sformatf(" %0d:%0d", lane, expected)};
      end
    end
    note($sformatf("link 3 lane errors (lane:count)%s", counts));
    reg_expect(peer_reg(0, LANE_ERRORS), 32'hFFFF_FFFF, 0, "LANE_ERRORS of a link that never trained");
    reg_expect(peer_reg(3, LINK_STATUS), 32'h3, 32'h1, "LINK_STATUS of the training link");

    // sweep starts stay put while link 3 trains
    wait_sweeps(1, 3000);
    for (int s = base + 1; s <= current_sweep(); s++) begin
      intervals.push_back(ps_cycles(sweeps[s].header_ps - sweeps[s - 1].header_ps));
    end
    foreach (intervals[i]) begin
      if (intervals[i] > intervals[0] + 2 || intervals[i] + 2 < intervals[0]) begin
        fail($sformatf("sweep interval moved from %0d to %0d cycles during training", intervals[0], intervals[i]));
      end
    end

    // the out-of-phase peer joins
    peer_mode[3] = LINK_FRAMES;
    peer_joined[3] = 1'b1;
    set_link(3, 2'b11);
    wait_sweeps(4, 12000);
    check_alignment(300);
    finish_checks(12, 1'b0);
  endtask

  task automatic check_map();
    logic [31:0] value;
    bit error;
    logic [15:0] unmapped [$];
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0038, 16'h0FFC, 16'h1018, 16'h107C, 16'h1104,
                 16'h1504, 16'h13FC, 16'h1FFC};
    foreach (unmapped[i]) begin
      reg_access(1'b0, unmapped[i], '0, value, error);
      if (!error) begin
        fail($sformatf("read of unmapped 0x%04h got OKAY", unmapped[i]));
      end
    end
    ahb_acquire();
    ahb_transfer(1'b0, REG_DIE_ID, '0, value, error, 3'd1);
    if (!error) begin
      fail("halfword read got OKAY");
    end
    ahb_transfer(1'b1, 16'h0006, 32'h5, value, error);
    if (!error) begin
      fail("unaligned write got OKAY");
    end
    ahb_transfer(1'b1, REG_ID, 32'h1234_5678, value, error);
    if (error) begin
      fail("write to ID got ERROR");
    end
    ahb_transfer(1'b1, REG_EPOCH_STATUS, 32'hFFFF_FFFF, value, error);
    if (error) begin
      fail("write to EPOCH_STATUS got ERROR");
    end
    ahb_transfer(1'b1, REG_METER_INDEX, 32'h0000_0321, value, error, 3'd2, 2'b10, 3'd1);
    ahb_transfer(1'b1, REG_METER_TOKENS, 32'h0000_0007, value, error, 3'd2, 2'b11, 3'd1);
    ahb_release();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_METER_INDEX, 32'hFFF, 32'h321, "METER_INDEX written by a burst");
    reg_expect(REG_METER_TOKENS, 32'hFFFF_FFFF, 32'h7, "METER_TOKENS written by a burst");
    reg_write(REG_METER_TOKENS, 32'h0030_0000);
    reg_expect(REG_METER_TOKENS, 32'hFFFF_FFFF, 32'hFFF0_0000, "METER_TOKENS sign extension");
    reg_write(REG_PARITY_STATUS, 32'h1);
    reg_expect(REG_PARITY_STATUS, 32'hFFFF_FFFF, 32'h0, "PARITY_STATUS");
  endtask

  task automatic test_frames();
    logic [31:0] value;
    int epoch;
    watchdog_ns = 50000;
    power_up();
    check_map();
    configure_meters(1, 1);
    configure_dut(1);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    kick_peer(3, 16'hE400, 203);
    wait_sweeps(1, 3000);

    // bad CRC, missing frame, valid bit dropped
    epoch = last_sweep().epoch + 1;
    frame_fault[1][epoch] = FAULT_CRC;
    frame_fault[2][epoch] = FAULT_SKIP;
    frame_fault[3][epoch] = FAULT_VALID;
    frame_fault[0][epoch + 1] = FAULT_TRUNCATE;
    wait_sweeps(2, 6000);

    // link enable cleared mid-frame with rx_fwd running
    wait_peer_frame(1, 300);
    set_link(1, 2'b00);
    wait_cycles(30);
    set_link(1, 2'b11);

    // and with rx_fwd stopped
    wait_peer_frame(2, 500);
    rx_stopped[2] = 1'b1;
    link_disturbed_ps[2] = now_ps();
    wait_cycles(20);
    set_link(2, 2'b00);
    set_link(2, 2'b11);
    reg_read(peer_reg(2, LINK_STATUS), value);
    if (value[0]) begin
      fail("LINK_STATUS shows rx_ready with rx_fwd stopped");
    end
    wait_cycles(100);
    reg_read(peer_reg(2, LINK_STATUS), value);
    if (value[0]) begin
      fail("LINK_STATUS shows rx_ready with rx_fwd stopped");
    end
    rx_stopped[2] = 1'b0;
    link_disturbed_ps[2] = now_ps();
    wait_rx_ready(2);

    wait_sweeps(2, 6000);
    finish_checks(12, 1'b0);

    // every link enabled again with rx_fwd stopped
    check_rx_ready_held();
  endtask

  task automatic test_review();
    int hot;
    int saturating;
    int capped [4];
    real rate;
    longint start;
    longint accepted_before;
    longint accepted_other;
    real other_rate;

    watchdog_ns = 70000;
    power_up();
    favoured_rows.delete();
    favoured_meters.delete();

    // one meter at the largest cap, debited at full length by every die
    hot = 12'h0F3;
    meter_write(hot, 65528, REFILL_HIGH, CAP_HIGH, 1'b1);
    for (int n = 0; n < 4; n++) begin
      peer_mirror[n].write(hot, 65528, REFILL_HIGH, CAP_HIGH);
    end
    peer_appetite[hot] = 2;
    favoured_meters.push_back(hot);
    favoured_rows.push_back(hot >> 4);

    // peers drain their own copies of this one, so the DUT's sum runs past -2^21
    saturating = 12'h5A7;
    meter_write(saturating, TOKENS_LOW + 5000, 0, CAP_HIGH, 1'b1);
    for (int n = 0; n < 4; n++) begin
      peer_mirror[n].write(saturating, 65528, REFILL_HIGH, CAP_HIGH);
    end
    peer_appetite[saturating] = 2;
    extra_reads.push_back(saturating);

    // cap binds on dies that start from different token counts
    for (int i = 0; i < 4; i++) begin
      capped[i] = 12'h900 + 12'(17 * i);
      meter_write(capped[i], 100 * i, REFILL_HIGH, 400, 1'b1);
      for (int n = 0; n < 4; n++) begin
        peer_mirror[n].write(capped[i], 700 * n + 50, REFILL_HIGH, 400);
      end
      favoured_meters.push_back(capped[i]);
      favoured_rows.push_back(capped[i] >> 4);
    end

    // meters of the last step of a sweep
    for (int bank = 0; bank < 8; bank++) begin
      meter_write(12'hFF8 | bank, 60000, REFILL_HIGH, CAP_HIGH, 1'b1);
      extra_reads.push_back(12'hFF8 | bank);
    end
    configure_dut(1);

    // The first header comes from link 3 with an epoch in the upper half. No sweep has started yet,
    // so its frame is not late and must be applied in the second sweep.
    kick_peer(3, 16'hE500, 201);
    wait_sweeps(1, 3000);

    // one macro streamed from port 0 while port 1 stays spread over the other banks
    traffic[0] = TRAFFIC_STREAM;
    traffic[1] = TRAFFIC_SPREAD;
    avoid_bank[1] = 0;
    wait_cycles(50);
    start = cycle;
    accepted_before = accepted_port[0];
    accepted_other = accepted_port[1];
    wait_cycles(1000);
    rate = real'(accepted_port[0] - accepted_before) / real'(cycle - start);
    other_rate = real'(accepted_port[1] - accepted_other) / real'(cycle - start);
    note($sformatf("one macro from port 0: %0.3f debits per cycle, port 1 spread: %0.3f", rate, other_rate));
    if (rate < 0.30) begin
      fail($sformatf("one macro streamed from one port took only %0.3f debits per cycle", rate));
    end
    avoid_bank[1] = -1;

    traffic[0] = TRAFFIC_SPREAD;
    traffic[1] = TRAFFIC_SPREAD;

    // Both ports load one bank from one DUT header to the next, so its merge ops queue two deep
    // while peer sums are nonzero, and the last op of the sweep is issued only by its age.
    wait_sweeps(1, 3000);
    traffic[0] = TRAFFIC_BANK;
    traffic[1] = TRAFFIC_BANK;
    for (int bank = 0; bank < 8; bank++) begin
      busy_bank = bank;
      wait_sweeps(1, 3000);
    end
    traffic[0] = TRAFFIC_SPREAD;
    traffic[1] = TRAFFIC_SPREAD;

    // maximum-length debits on the hot meter from both ports
    stop_traffic();
    hot_meter = hot;
    hot_length = 65535;
    traffic[0] = TRAFFIC_HOT;
    traffic[1] = TRAFFIC_HOT;
    wait_cycles(300);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    wait_sweeps(2, 6000);
    finish_checks(20, 1'b1);
    if (model.committed[saturating].tokens != TOKENS_LOW) begin
      fail($sformatf("meter %0d ends at %0d tokens, not saturated", saturating, model.committed[saturating].tokens));
    end
  endtask

  task automatic test_poweron();
    sweep_record first;
    longint after;
    watchdog_ns = 30000;
    power_up();
    configure_meters(1, 1);
    configure_dut(1);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    wait_sweeps(1, 4000);
    first = last_sweep();
    after = ps_cycles(first.header_ps - core_release_ps);
    note($sformatf("first sweep %0d, header %0d cycles after reset", first.epoch, after));
    if (first.epoch != 0) begin
      fail($sformatf("first sweep after a common reset is epoch %0d", first.epoch));
    end
    if (after < EPOCH_MINIMUM + LISTEN_EXTRA || after > EPOCH_MINIMUM + LISTEN_EXTRA + 400) begin
      fail($sformatf("first sweep header %0d cycles after reset, listen time is %0d", after,
                     EPOCH_MINIMUM + LISTEN_EXTRA));
    end
    check_alignment(200);

    // two long rx_fwd high phases inside one frame, an odd number of flits apart
    wait_peer_frame(2, 301);
    rx_hold_cycles[2] = 6;
    wait_peer_frame(2, 600);
    rx_hold_cycles[2] = 6;
    wait_sweeps(1, 3000);
    check_alignment(200);
    finish_checks(12, 1'b1);
  endtask

  task automatic test_skew();
    watchdog_ns = 30000;
    for (int n = 0; n < 4; n++) begin
      link_latency_ps[n] = cycles_ps(110);
    end
    power_up();
    configure_meters(1, 1);
    configure_dut(1);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_SPREAD;

    // The first header after reset comes from link 3 and lies in the upper half of the epoch range,
    // which a framer that wrongly believes a sweep has started would treat as late.
    kick_peer(3, 16'hC600, 200);
    wait_sweeps(2, 6000);
    check_alignment(400);
    for (int s = sweep_base + 1; s < sweeps.size(); s++) begin
      if (sweeps[s].mask_known && sweeps[s].mask != 4'b1111) begin
        fail($sformatf("sweep %0d applied frames 0x%h only", sweeps[s].epoch, sweeps[s].mask));
      end
    end
    finish_checks(12, 1'b1);
  endtask

  // After each core reset the first header comes from link 3, in the upper half of the epoch
  // range. No sweep has started yet, so the frame is not late and must be taken. The reset is
  // released on alternate cycle parities, so the framer sees the header in either phase of the
  // cycles counted from the release.
  task automatic test_early();
    logic [31:0] value;
    int epoch;
    watchdog_ns = 30000;
    power_up();
    for (int n = 0; n < 4; n++) begin
      peer_ticking[n] = (n == 3);
      peer_joined[n] = 1'b0;
    end
    peer_quiet[3] = 1'b1;

    for (int attempt = 0; attempt < 8; attempt++) begin
      epoch = 16'h8400 + 16'h0E00 * attempt;
      if (attempt > 0) begin
        while (cycle % 2 != attempt % 2) begin
          wait_cycles(1);
        end
        core_reset(32);
        wait_init_done();
      end
      set_link(3, 2'b11);
      wait_rx_ready(3);
      kick_peer(3, epoch, 30 + attempt);
      peer_quiet[3] = 1'b0;
      for (int i = 0; i < 400 && !(tx_current[3] != null && tx_current[3].epoch == epoch); i++) begin
        wait_cycles(1);
      end
      peer_quiet[3] = 1'b1;
      if (tx_current[3] == null || tx_current[3].epoch != epoch) begin
        fail($sformatf("peer 3 never sent frame 0x%04h", epoch));
        continue;
      end

      // frame taken, not dropped as late
      wait_cycles(40);
      reg_read(peer_reg(3, FRAMES_LOST), value);
      if (value != 0) begin
        fail($sformatf("first header after reset, epoch 0x%04h on link 3, was dropped: FRAMES_LOST %0d", epoch,
                       value));
      end
      reg_read(peer_reg(3, LINK_STATUS), value);
      if (value[1] !== 1'b1) begin
        fail($sformatf("frame 0x%04h on link 3 is not in progress after its header, LINK_STATUS 0x%08h", epoch,
                       value));
      end
    end

    // the last one completes as a good frame
    while (tx_current[3] != null) begin
      wait_cycles(16);
    end
    wait_cycles(100);
    check_counters(3, 1, 1, 0, 0, 0, 0);
  endtask

  function automatic void settle_meters();
    string failure;
    for (int m = 0; m < METERS; m++) begin
      failure = model.settle(m);
      if (failure != "") begin
        fail(failure);
      end
    end
  endfunction

  // The epoch length is raised at once so that no sweep starts, and each meter command then has a
  // single place among the verdicts of its meter.
  task automatic test_banks();
    real rate [2];
    longint start;
    longint accepted_start [2];
    meter_t value;
    int meter;
    logic [31:0] status;
    watchdog_ns = 40000;
    power_up();
    configure_dut(0);
    reg_write(REG_EPOCH_LENGTH, 32'hFFFF);
    dut_epoch_length = 65535;

    // both macros of a bank, one port each
    // Zero-length debits conform on the zeroed meters, so every one writes its entry back.
    stream_length = 0;
    for (int target = 0; target < 16; target++) begin
      stream_macro[0] = target;
      stream_macro[1] = target ^ 8;
      traffic[0] = TRAFFIC_STREAM;
      traffic[1] = TRAFFIC_STREAM;
      wait_cycles(40);
      start = cycle;
      accepted_start = accepted_port;
      wait_cycles(400);
      for (int port = 0; port < 2; port++) begin
        rate[port] = real'(accepted_port[port] - accepted_start[port]) / real'(cycle - start);
      end
      if (rate[0] < 0.47 || rate[1] < 0.47) begin
        fail($sformatf("bank %0d, macro %0d from port 0 and macro %0d from port 1: %0.3f and %0.3f debits per cycle",
                       target % 8, target / 8, 1 - target / 8, rate[0], rate[1]));
      end
      stop_traffic();
    end
    stream_length = -1;
    settle_meters();

    // meter commands among random debits
    configure_meters(2, 1);
    duty_percent = 90;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    wait_cycles(100);
    for (int i = 0; i < 64; i++) begin
      meter = favoured_meters[(i / 16) % 2 * 16 + (i * 5) % 16];
      if (i % 3 == 0) begin
        meter_write(meter, random_below(0, 60000), random_below(0, 4096), random_below(0, 8192), 1'b0);
      end
      meter_read(meter, value);
    end

    // settle with the ports quiet
    stop_traffic();
    foreach (favoured_meters[i]) begin
      meter_read(favoured_meters[i], value);
    end
    reg_read(REG_EPOCH_STATUS, status);
    if (status[18]) begin
      fail("a sweep started during the bank test, so the model misses its merges");
    end
    settle_meters();
    reg_expect(REG_PARITY_STATUS, 32'hFFFF_FFFF, 32'h0, "PARITY_STATUS");
    note($sformatf("model: %0d events checked, %0d verdicts", model.events_checked, verdicts_seen));
    if (verdicts_seen == 0) begin
      fail("no verdict was checked");
    end
  endtask

  // TRANSMIT PINS IN SHIFT MODE
  localparam int SCAN_HALF_PS = 5000;
  localparam int PIN_COUNT    = 34;                 // 32 lanes, valid, forwarded clock

  bit shift_watch;                                  // every transmit pin must stay low
  bit toggle_watch;
  int shift_pin_events;
  int pin_toggles [4][PIN_COUNT];
  logic [PIN_COUNT-1:0] pins_before [4];

  function automatic logic [PIN_COUNT-1:0] tx_pins(int n);
    return {tx_fwd[n], tx_valid[n], tx_data[n]};
  endfunction

  function automatic string pin_name(int n, int index);
    if (index < 32) begin
      return $sformatf("peer%0d_tx_data[%0d]", n, index);
    end
    return $sformatf("peer%0d_tx_%s", n, (index == 32) ? "valid" : "fwd");
  endfunction

  // One message per check, naming the first pin that is not low.
  function automatic void check_pins_low(string when);
    logic [PIN_COUNT-1:0] pins;
    int high;
    string first;
    logic first_value;
    high = 0;
    for (int n = 0; n < 4; n++) begin
      pins = tx_pins(n);
      for (int i = 0; i < PIN_COUNT; i++) begin
        if (pins[i] !== 1'b0) begin
          if (high == 0) begin
            first = pin_name(n, i);
            first_value = pins[i];
          end
          high++;
        end
      end
    end
    if (high > 0) begin
      fail($sformatf("%s is %b at %0d ps %s in shift mode (%0d transmit pins not low)", first, first_value,
                     now_ps(), when, high));
    end
  endfunction

  always @(tx_fwd or tx_valid or tx_data[0] or tx_data[1] or tx_data[2] or tx_data[3]) begin
    logic [PIN_COUNT-1:0] pins;
    if (running) begin
      for (int n = 0; n < 4; n++) begin
        pins = tx_pins(n);
        if (toggle_watch) begin
          for (int i = 0; i < PIN_COUNT; i++) begin
            if (pins[i] !== pins_before[n][i]) begin
              pin_toggles[n][i]++;
            end
          end
        end
        pins_before[n] = pins;
      end
      if (shift_watch) begin
        shift_pin_events++;
        check_pins_low("after a pin change");
      end
    end
  end

  task automatic drive_scan_clock(int count);
    repeat (count) begin
      #(SCAN_HALF_PS * 1ps);
      scan_clk = 1'b1;
      #(SCAN_HALF_PS * 1ps);
      scan_clk = 1'b0;
      scan_in = 20'(random_word(7));
    end
  endtask

  task automatic test_shift();
    longint prbs_start [4];
    longint shift_ps;

    watchdog_ns = 40000;
    power_up();
    configure_dut(0);

    // every lane toggles in training
    for (int n = 0; n < 4; n++) begin
      set_link(n, 2'b01);
    end
    wait_cycles(100);
    for (int n = 0; n < 4; n++) begin
      pins_before[n] = tx_pins(n);
    end
    toggle_watch = 1'b1;
    wait_cycles(400);
    toggle_watch = 1'b0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < PIN_COUNT; i++) begin
        if (pin_toggles[n][i] < 20) begin
          fail($sformatf("%s changed %0d times in 400 cycles of training", pin_name(n, i), pin_toggles[n][i]));
        end
      end
    end

    // The mode changes while core_clk and tx_fwd are low, so that the bench's own tx_fwd
    // period check sees no cut-short phase. Registers hold scan data from here on, as at
    // power-up, so verdicts and assertions count again only after the next core reset.
    for (int i = 0; i < 4 && tx_fwd !== 4'b0000; i++) begin
      wait_cycles(1);
    end
    #((core_period_ps / 8) * 1ps);
    core_reset_released = 1'b0;
    $assertoff;
    for (int n = 0; n < 4; n++) begin
      watch_guard_ps[n] = 64'h7FFF_FFFF_FFFF_FFFF;
      link_disturbed_ps[n] = now_ps();
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shift_ps = now_ps();

    // shift with core_clk running, then stopped
    #(1ns);
    check_pins_low("on entry");
    shift_watch = 1'b1;
    drive_scan_clock(300);
    core_clock_held = 1'b1;
    drive_scan_clock(300);
    shift_watch = 1'b0;
    check_pins_low("on exit");
    note($sformatf("shift mode for %0d ns, 600 scan_clk cycles, %0d transmit pin changes", (now_ps() - shift_ps) / 1000,
                   shift_pin_events));

    // Shift scrambles the fab_clk chain as well, so both resets follow.
    scan_en = 1'b0;
    scan_mode = 1'b0;
    enter_core_reset();
    core_clock_held = 1'b0;
    fork
      begin
        wait_cycles(32);
        leave_core_reset();
      end
      fab_reset(8);
    join

    // training and frames again
    // The links train while the meters are written, so that frames are enabled before the
    // listen time runs out. A sweep with frames disabled on every link sends no header, and
    // the bench would not know of it.
    wait_init_done();
    for (int n = 0; n < 4; n++) begin
      prbs_start[n] = watch_prbs_bits[n];
      set_link(n, 2'b01);
    end
    configure_meters(1, 1);
    configure_dut(0);
    for (int n = 0; n < 4; n++) begin
      if (watch_prbs_bits[n] - prbs_start[n] < 200) begin
        fail($sformatf("link %0d TX pattern checked over %0d bits per lane after shift mode", n,
                       watch_prbs_bits[n] - prbs_start[n]));
      end
      wait_rx_ready(n);
    end
    for (int n = 0; n < 4; n++) begin
      set_link(n, 2'b11);
    end
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    wait_sweeps(1, 6000);
    finish_checks(12, 1'b0);
  endtask

  // RUNS OF SEVERAL TESTS
  // frames of the epochs before a core reset
  function automatic void forget_frames();
    for (int n = 0; n < 4; n++) begin
      peer_frame[n].delete();
      dut_frame_at_peer[n].delete();
      peer_start_ps[n].delete();
      frames_whole[n].delete();
    end
    heard_by_dut.delete();
  endfunction

  // start of a test that may follow another in the same run
  task automatic fresh_start();
    if (core_reset_released) begin
      enter_core_reset();
    end
    forget_frames();
    for (int n = 0; n < 4; n++) begin
      peer_ticking[n] = 1'b0;
      peer_quiet[n] = 1'b0;
      peer_joined[n] = 1'b1;
      peer_mode[n] = LINK_FRAMES;
      peer_period_fs[n] = PEER_PERIOD_FS[n];
      link_latency_ps[n] = cycles_ps(20);
      rx_stopped[n] = 1'b0;
      rx_hold_cycles[n] = 0;
      tx_pending[n].delete();
      tx_due_ps[n].delete();
      tx_current[n] = null;
      peer_inbox[n].delete();
      frame_fault[n].delete();
      peer_missed[n] = 0;
      last_header_epoch[n] = -1;
    end
    hidden_sweeps = 1'b0;
    power_up();
    for (int n = 0; n < 4; n++) begin
      peer_ticking[n] = 1'b0;
    end
  endtask

  // HEADERS AT THE END OF A SWEEP
  typedef enum int { AFTER_LISTEN, AFTER_HEADER, AFTER_IDLE } sweep_exit_t;

  // The header leaves in the core cycle that starts at target_ps. The link runs at exactly two core
  // cycles per flit, and one stretched rx_fwd high phase moves every later flit by one cycle.
  task automatic send_frame_at(int n, int epoch, longint target_ps, output frame_record frame);
    longint slot_ps;
    slot_ps = flit_slot_ps[n];
    while (slot_ps < target_ps) begin
      slot_ps += 2 * core_period_ps;
    end
    if (slot_ps >= target_ps + core_period_ps) begin
      rx_hold_cycles[n] = 1;
    end
    frame = new(epoch, peer_die[n]);
    frame.seal();
    peer_frame[n][epoch] = frame;
    tx_pending[n].push_back(frame);
    tx_due_ps[n].push_back(target_ps);
  endtask

  // Peer 0 sends epoch 2 with its header offset cycles after the die's own header of sweep 1. Every
  // round starts from a core reset released at the same clock phase, and one offset then always
  // brings the header to the epoch sequencer in the same cycle of the sweep.
  task automatic header_round(int offset, bit all_links, output sweep_exit_t exit_kind);
    sweep_record base;
    sweep_record next;
    frame_record frame;
    logic [31:0] status;
    longint target_ps;
    longint interval;
    int base_index;
    int epoch;
    string outcome;

    if (sweeps.size() > sweep_base) begin
      core_reset(32);
      forget_frames();
    end
    wait_init_done();
    reg_write(REG_DIE_ID, DUT_DIE);
    dut_die = DUT_DIE;
    for (int n = 0; n < 4; n++) begin
      if (all_links || n == 0) begin
        set_link(n, 2'b11);
      end
    end
    wait_sweeps(2, 8000);
    base_index = current_sweep();
    base = sweeps[base_index];
    epoch = base.epoch + 1;
    if (base.epoch != 1) begin
      fail($sformatf("second sweep after a core reset has epoch %0d", base.epoch));
    end
    target_ps = base.header_ps + cycles_ps(offset);
    send_frame_at(0, epoch, target_ps, frame);

    // state after the sweep, before its epoch timer can run out
    while (now_ps() < base.header_ps + cycles_ps(SWEEP_END + 60)) begin
      wait_cycles(1);
    end
    if (!frame.sent || frame.first_ps < target_ps || frame.first_ps >= target_ps + core_period_ps) begin
      fail($sformatf("peer 0 header of epoch %0d left at %0d ps, not in the cycle from %0d ps", epoch,
                     frame.first_ps, target_ps));
    end
    reg_read(REG_EPOCH_STATUS, status);
    if (status[16] && status[15:0] == 16'(epoch)) begin
      exit_kind = AFTER_HEADER;
      outcome = "sweeps on the header";
    end else if (status[17] && !status[16] && status[15:0] == 16'(base.epoch)) begin
      exit_kind = AFTER_LISTEN;
      outcome = "listens";
    end else begin
      exit_kind = AFTER_IDLE;
      outcome = "neither listens nor sweeps on the header";
      fail($sformatf("EPOCH_STATUS 0x%08h after sweep %0d, whose last cycles took a header of epoch %0d at +%0d",
                     status, base.epoch, epoch, offset));
    end
    if (exit_kind == AFTER_HEADER && current_sweep() == base_index) begin
      fail($sformatf("sweep %0d started on the header at +%0d, and no link sent its frame header", epoch, offset));
    end

    // next start
    for (int i = 0; i < 6000 && current_sweep() == base_index; i++) begin
      wait_cycles(1);
    end
    if (current_sweep() == base_index) begin
      fail($sformatf("no sweep after sweep %0d", base.epoch));
      finish_run();
    end
    next = sweeps[base_index + 1];
    interval = ps_cycles(next.header_ps - base.header_ps);
    note($sformatf("header of epoch %0d at +%0d: the die %s, sweep %0d starts %0d cycles after sweep %0d",
                   epoch, offset, outcome, next.epoch, interval, base.epoch));
    if (next.epoch != epoch) begin
      fail($sformatf("sweep %0d follows sweep %0d, whose last cycles took a header of epoch %0d", next.epoch,
                     base.epoch, epoch));
    end else if (exit_kind == AFTER_LISTEN && (interval < SWEEP_END + 1 + EPOCH_MINIMUM + LISTEN_EXTRA - 2
                                              || interval > SWEEP_END + 1 + EPOCH_MINIMUM + LISTEN_EXTRA + 2)) begin
      fail($sformatf("sweep %0d starts %0d cycles after sweep %0d, which ended in LISTEN with no further header",
                     next.epoch, interval, base.epoch));
    end else if (exit_kind != AFTER_LISTEN && interval > offset + 80) begin
      fail($sformatf("sweep %0d starts %0d cycles after sweep %0d, on its epoch timer, not on the header at +%0d",
                     next.epoch, interval, base.epoch, offset));
    end

    // both frames whole on every enabled link
    if (all_links) begin
      while (now_ps() < next.header_ps + cycles_ps(2 * FRAME_FLITS + 40)) begin
        wait_cycles(8);
      end
      for (int n = 0; n < 4; n++) begin
        for (int e = base.epoch; e <= epoch; e++) begin
          if (!frames_whole[n].exists(e) || frames_whole[n][e] != 1) begin
            fail($sformatf("link %0d sent %0d whole copies of frame %0d, with the header of epoch %0d at +%0d",
                           n, frames_whole[n].exists(e) ? frames_whole[n][e] : 0, e, epoch, offset));
          end
        end
      end
    end
    while (tx_current[0] != null || tx_pending[0].size() > 0) begin
      wait_cycles(8);
    end
  endtask

  // Offsets are taken in order until the die has twice swept on the header, which puts the last
  // cycle of sweep 1 among them. A header there must set resync like any earlier one.
  task automatic test_lastcycle();
    sweep_exit_t exit_kind;
    int listened;
    int followed;
    int last_offset;
    watchdog_ns = now_ps() / 1000 + 150000;
    fresh_start();
    peer_period_fs[0] = 2000 * core_period_ps;
    listened = 0;
    followed = 0;
    last_offset = 0;
    for (int offset = 2020; offset <= 2030 && followed < 2; offset++) begin
      header_round(offset, 1'b0, exit_kind);
      listened += (exit_kind == AFTER_LISTEN);
      followed += (exit_kind == AFTER_HEADER);
      last_offset = offset;
    end
    if (listened == 0 || followed == 0) begin
      fail($sformatf("headers at +2020 to +%0d gave %0d LISTEN and %0d follow outcomes, so the sweep end was missed",
                     last_offset, listened, followed));
    end
  endtask

  // Headers at +2026 to +2028 start sweep 2 while frame 1's last row and CRC are still being written.
  task automatic test_overlap();
    sweep_exit_t exit_kind;
    int followed;
    watchdog_ns = now_ps() / 1000 + 100000;
    fresh_start();
    peer_period_fs[0] = 2000 * core_period_ps;
    followed = 0;
    for (int offset = 2026; offset <= 2030; offset++) begin
      header_round(offset, 1'b1, exit_kind);
      followed += (exit_kind == AFTER_HEADER);
    end
    if (followed < 3) begin
      fail($sformatf("the die swept on only %0d of the headers at +2026 to +2030", followed));
    end
  endtask

  // DIES HALF THE EPOCH RANGE APART
  // The peers start each epoch 2,200 cycles after the die, so that their headers reach it between
  // sweeps and start a sweep at once.
  task automatic halfrange_between_sweeps();
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] lost_before [4];
    logic [31:0] lost_after [4];
    logic [31:0] value;
    longint first_cycle;
    sweep_record record;
    frame_record frame;
    watchdog_ns = now_ps() / 1000 + 100000;
    fresh_start();
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_OFF;
    end
    configure_dut(0);
    for (int n = 0; n < 4; n++) begin
      set_link(n, 2'b01);
    end
    hidden_sweeps = 1'b1;

    // first own-timer sweep
    status = '0;
    for (int i = 0; i < 400 && !status[18]; i++) begin
      reg_read(REG_EPOCH_STATUS, status);
    end
    if (!status[18] || status[15:0] != 16'd0) begin
      fail($sformatf("EPOCH_STATUS 0x%08h, no sweep 0 on the own timer", status));
      finish_run();
    end
    first_cycle = cycle;
    for (int n = 0; n < 4; n++) begin
      kick_peer(n, 16'h8001, EPOCH_MINIMUM + 2200);
      peer_ticking[n] = 1'b1;
    end

    // epoch 16, then frames on every link at both ends
    wait_until_cycle(first_cycle + 16 * EPOCH_MINIMUM + 100);
    reg_read(REG_EPOCH_STATUS, status);
    note($sformatf("EPOCH_STATUS 0x%08h, peers at epoch 0x%04h", status, peer_rule[0].last_epoch));
    if (status[15:0] != 16'd16 || peer_rule[0].last_epoch != 16'h800F) begin
      fail($sformatf("the die is at epoch %0d and the peers at 0x%04h before frames are enabled", status[15:0],
                     peer_rule[0].last_epoch));
    end
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_FRAMES;
    end
    for (int n = 0; n < 4; n++) begin
      set_link(n, 2'b11);
    end

    // in line within three epochs
    wait_sweeps(3, 3 * EPOCH_MINIMUM + 600);
    record = last_sweep();
    note($sformatf("third sweep with frames is epoch 0x%04h, the peers' last is 0x%04h", record.epoch,
                   peer_rule[0].last_epoch));
    if (record.epoch != peer_rule[0].last_epoch || record.epoch < 16'h8000) begin
      fail($sformatf("the die sweeps epoch 0x%04h while its peers run 0x%04h, 32,768 epochs on", record.epoch,
                     peer_rule[0].last_epoch));
    end else begin
      check_alignment(300);
    end

    // frames applied, none lost
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_before[n]);
    end
    wait_sweeps(2, 2 * EPOCH_MINIMUM + 600);
    reg_read(REG_FRAME_MASK, mask);
    if (mask[3:0] != 4'b1111) begin
      fail($sformatf("FRAME_MASK 0x%08h in sweep 0x%04h", mask, last_sweep().epoch));
    end
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_after[n]);
      if (lost_after[n] != lost_before[n]) begin
        fail($sformatf("link %0d FRAMES_LOST went from %0d to %0d over two epochs", n, lost_before[n],
                       lost_after[n]));
      end
    end
    note($sformatf("FRAME_MASK 0x%0h, FRAMES_LOST %0d %0d %0d %0d", mask[3:0], lost_after[0], lost_after[1],
                   lost_after[2], lost_after[3]));

    // late frame half the range behind
    // rx_fwd stops after the short frame, so the FIFO cannot fill. A framer that took the frame
    // instead of dropping it at the header would then hold it in progress for as long as rx_fwd stands.
    while (tx_current[0] != null || tx_pending[0].size() > 0) begin
      wait_cycles(2);
    end
    wait_cycles(20);
    record = last_sweep();
    frame = new(record.epoch ^ 16'h8000, peer_die[0]);
    frame.truncate_at = 4;
    frame.seal();
    tx_pending[0].push_back(frame);
    tx_due_ps[0].push_back(now_ps());
    while (frame.last_ps == 0) begin
      wait_cycles(1);
    end
    rx_stopped[0] = 1'b1;
    link_disturbed_ps[0] = now_ps();
    wait_cycles(40);
    reg_read(peer_reg(0, LAST_HEADER), value);
    if (value[15:0] != 16'(frame.epoch)) begin
      fail($sformatf("link 0 LAST_HEADER 0x%08h after a header of epoch 0x%04h", value, frame.epoch));
    end
    reg_read(peer_reg(0, LINK_STATUS), value);
    if (value[1]) begin
      fail($sformatf("link 0 frame 0x%04h is in progress in sweep 0x%04h, LINK_STATUS 0x%08h", frame.epoch,
                     record.epoch, value));
    end
    reg_read(peer_reg(0, FRAMES_LOST), value);
    if (value != lost_after[0] + 1) begin
      fail($sformatf("link 0 FRAMES_LOST %0d after frame 0x%04h in sweep 0x%04h, expected %0d", value, frame.epoch,
                     record.epoch, lost_after[0] + 1));
    end
    rx_stopped[0] = 1'b0;
    link_disturbed_ps[0] = now_ps();

    // still in line, every frame applied
    wait_sweeps(2, 2 * EPOCH_MINIMUM + 600);
    record = last_sweep();
    reg_read(REG_FRAME_MASK, mask);
    if (record.epoch != peer_rule[0].last_epoch || mask[3:0] != 4'b1111) begin
      fail($sformatf("after the late frame the die sweeps 0x%04h with FRAME_MASK 0x%0h, its peers run 0x%04h",
                     record.epoch, mask[3:0], peer_rule[0].last_epoch));
    end
  endtask

  // In this round the peers start each epoch about 1,000 cycles after the die, so that every header
  // reaches it in a sweep. The die must go to LISTEN and take the next header, 32,769 epochs ahead of
  // its own epoch.
  task automatic halfrange_in_sweeps();
    sweep_record own;
    sweep_record next;
    sweep_record record;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] lost_before [4];
    logic [31:0] lost_after [4];
    longint heard_ps;
    int heard_epoch;
    int own_index;
    int offset;
    watchdog_ns = now_ps() / 1000 + 40000;
    fresh_start();
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_OFF;
    end
    configure_dut(1);

    // peers after own-timer sweep 0
    wait_sweeps(1, EPOCH_MINIMUM + LISTEN_EXTRA + 400);
    own = last_sweep();
    if (own.epoch != 0) begin
      fail($sformatf("first sweep after a core reset has epoch %0d with no peer frames", own.epoch));
    end
    offset = EPOCH_MINIMUM + 1000 - int'(ps_cycles(now_ps() - own.header_ps));
    for (int n = 0; n < 4; n++) begin
      kick_peer(n, 16'h8001, offset);
      peer_mode[n] = LINK_FRAMES;
      peer_ticking[n] = 1'b1;
    end

    // state after sweep 1
    wait_sweeps(1, EPOCH_MINIMUM + 200);
    own_index = current_sweep();
    own = sweeps[own_index];
    while (now_ps() < own.header_ps + cycles_ps(SWEEP_END + 60)) begin
      wait_cycles(1);
    end
    reg_read(REG_EPOCH_STATUS, status);
    heard_ps = 0;
    heard_epoch = -1;
    foreach (heard_by_dut[i]) begin
      if (heard_ps == 0 && heard_by_dut[i].at_ps > own.header_ps) begin
        heard_ps = heard_by_dut[i].at_ps;
        heard_epoch = heard_by_dut[i].epoch;
      end
    end
    note($sformatf("peer header of epoch 0x%04h at +%0d in sweep %0d, then EPOCH_STATUS 0x%08h", heard_epoch,
                   ps_cycles(heard_ps - own.header_ps), own.epoch, status));
    if (heard_epoch != 16'h8001 || heard_ps > own.header_ps + cycles_ps(SWEEP_END - 200)) begin
      fail($sformatf("first peer header in sweep %0d is epoch 0x%04h at +%0d, not 0x8001 well inside the sweep",
                     own.epoch, heard_epoch, ps_cycles(heard_ps - own.header_ps)));
    end
    if (!status[17] || status[16] || status[15:0] != 16'(own.epoch)) begin
      fail($sformatf("EPOCH_STATUS 0x%08h after sweep %0d, which took a header of epoch 0x%04h", status, own.epoch,
                     heard_epoch));
    end

    // sweep on the next header
    for (int i = 0; i < EPOCH_MINIMUM + LISTEN_EXTRA + 400 && current_sweep() == own_index; i++) begin
      wait_cycles(1);
    end
    if (current_sweep() == own_index) begin
      fail($sformatf("no sweep after sweep %0d", own.epoch));
      finish_run();
    end
    next = sweeps[own_index + 1];
    note($sformatf("sweep 0x%04h starts %0d cycles after sweep %0d", next.epoch,
                   ps_cycles(next.header_ps - own.header_ps), own.epoch));
    if (next.epoch != heard_epoch + 1 || !adopted_epoch(next.epoch, heard_ps, next.header_ps)) begin
      fail($sformatf("sweep 0x%04h starts %0d cycles after sweep %0d and not on the next header, epoch 0x%04h",
                     next.epoch, ps_cycles(next.header_ps - own.header_ps), own.epoch, heard_epoch + 1));
    end

    // in line two sweeps later
    wait_sweeps(2, 2 * EPOCH_MINIMUM + 600);
    record = last_sweep();
    if (record.epoch != peer_rule[0].last_epoch || record.epoch < 16'h8000) begin
      fail($sformatf("the die sweeps epoch 0x%04h while its peers run 0x%04h", record.epoch,
                     peer_rule[0].last_epoch));
    end else begin
      check_alignment(300);
    end

    // frames applied, none lost
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_before[n]);
    end
    wait_sweeps(2, 2 * EPOCH_MINIMUM + 600);
    reg_read(REG_FRAME_MASK, mask);
    if (mask[3:0] != 4'b1111) begin
      fail($sformatf("FRAME_MASK 0x%08h in sweep 0x%04h", mask, last_sweep().epoch));
    end
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_after[n]);
      if (lost_after[n] != lost_before[n]) begin
        fail($sformatf("link %0d FRAMES_LOST went from %0d to %0d over two epochs", n, lost_before[n],
                       lost_after[n]));
      end
    end
    note($sformatf("FRAME_MASK 0x%0h, FRAMES_LOST %0d %0d %0d %0d", mask[3:0], lost_after[0], lost_after[1],
                   lost_after[2], lost_after[3]));

    // peers never follow
    for (int n = 0; n < 4; n++) begin
      foreach (peer_start_ps[n][epoch]) begin
        if (epoch < 16'h8001) begin
          fail($sformatf("peer %0d started epoch 0x%04h, following the die", n, epoch));
          break;
        end
      end
    end
  endtask

  // Here the peers start each epoch a given number of cycles before the die. With a lead of up to about 420
  // cycles their header reaches it between sweeps while it still runs the epoch before, 32,769 epochs behind,
  // and the die must follow at once. With a longer lead the header meets the die's sweep, and the die must
  // follow the next one from LISTEN, which costs one frame more.
  task automatic halfrange_peers_ahead(int lead, int lost_limit);
    sweep_record own;
    sweep_record record;
    logic [31:0] mask;
    logic [31:0] lost_before [4];
    logic [31:0] lost_after [4];
    int offset;
    int count;
    watchdog_ns = now_ps() / 1000 + 40000;
    fresh_start();
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_OFF;
    end
    configure_dut(1);

    // peers ahead of the die's epoch 1
    wait_sweeps(1, EPOCH_MINIMUM + LISTEN_EXTRA + 400);
    own = last_sweep();
    if (own.epoch != 0) begin
      fail($sformatf("first sweep after a core reset has epoch %0d with no peer frames", own.epoch));
    end
    offset = EPOCH_MINIMUM - lead - int'(ps_cycles(now_ps() - own.header_ps));
    for (int n = 0; n < 4; n++) begin
      kick_peer(n, 16'h8001, offset);
      peer_mode[n] = LINK_FRAMES;
      peer_ticking[n] = 1'b1;
    end

    // in line within four sweeps
    count = 0;
    do begin
      wait_sweeps(1, SWEEP_END + EPOCH_MINIMUM + LISTEN_EXTRA + 400);
      record = last_sweep();
      count++;
      note($sformatf("sweep 0x%04h starts %0d cycles after sweep 0, the peers' last epoch is 0x%04h", record.epoch,
                     ps_cycles(record.header_ps - own.header_ps), peer_rule[0].last_epoch));
    end while (count < 4 && (record.epoch != peer_rule[0].last_epoch || record.epoch < 16'h8000));
    if (record.epoch != peer_rule[0].last_epoch || record.epoch < 16'h8000) begin
      fail($sformatf("with the peers %0d cycles ahead the die sweeps epoch 0x%04h while they run 0x%04h", lead,
                     record.epoch, peer_rule[0].last_epoch));
      return;
    end
    check_alignment(300);

    // at most the frames of the first epochs lost, then none
    wait_sweeps(1, EPOCH_MINIMUM + 600);
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_before[n]);
      if (lost_before[n] > lost_limit) begin
        fail($sformatf("link %0d lost %0d frames while the die came into line", n, lost_before[n]));
      end
    end
    wait_sweeps(2, 2 * EPOCH_MINIMUM + 600);
    reg_read(REG_FRAME_MASK, mask);
    if (mask[3:0] != 4'b1111) begin
      fail($sformatf("FRAME_MASK 0x%08h in sweep 0x%04h", mask, last_sweep().epoch));
    end
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_after[n]);
      if (lost_after[n] != lost_before[n]) begin
        fail($sformatf("link %0d FRAMES_LOST went from %0d to %0d over two epochs", n, lost_before[n],
                       lost_after[n]));
      end
    end
    note($sformatf("FRAME_MASK 0x%0h, FRAMES_LOST %0d %0d %0d %0d", mask[3:0], lost_after[0], lost_after[1],
                   lost_after[2], lost_after[3]));

    // peers never follow
    for (int n = 0; n < 4; n++) begin
      foreach (peer_start_ps[n][epoch]) begin
        if (epoch < 16'h8001) begin
          fail($sformatf("peer %0d started epoch 0x%04h, following the die", n, epoch));
          break;
        end
      end
    end
  endtask

  task automatic test_halfrange();
    halfrange_between_sweeps();
    halfrange_in_sweeps();
    halfrange_peers_ahead(200, 1);
    halfrange_peers_ahead(350, 1);
    halfrange_peers_ahead(1200, 2);
  endtask

  // DIES NEAR HALF THE RANGE APART, EITHER SIDE FIRST
  // The die starts epoch d on the header of a short frame from peer 0 while it listens after reset,
  // and runs on its own timer from there. The peers start p in line with each other, delay cycles
  // after the die's header of d (before it when negative), and frames then flow both ways.
  function automatic bit near_epoch(int epoch, int first);
    return 16'(epoch - first) < 16'd16;
  endfunction

  function automatic bit in_line(sweep_record record);
    longint span;
    for (int n = 0; n < 4; n++) begin
      if (!peer_start_ps[n].exists(record.epoch)) begin
        return 1'b0;
      end
      span = peer_start_ps[n][record.epoch] - record.header_ps;
      if (span > cycles_ps(300) || span < -cycles_ps(300)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A frame cut off after four flits gives the die a header and nothing to apply.
  task automatic short_header(int n, int epoch);
    frame_record frame;
    frame = new(epoch, peer_die[n]);
    frame.truncate_at = 4;
    frame.seal();
    peer_mode[n] = LINK_FRAMES;
    tx_pending[n].push_back(frame);
    tx_due_ps[n].push_back(now_ps());
    while (frame.last_ps == 0) begin
      wait_cycles(1);
    end
    peer_mode[n] = LINK_OFF;
  endtask

  task automatic nearhalf_case(int die_epoch, int peer_epoch, int delay, bit die_follows, bit both_listen,
                                int sweeps_allowed = 2);
    sweep_record own;
    sweep_record record;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] lost_before [4];
    logic [31:0] lost_after [4];
    longint die_ps;
    int offset;
    int first_index;
    int count;
    bit lined;
    string name;
    name = $sformatf("die %0d, peers %0d, peers %0d cycles after the die", die_epoch, peer_epoch, delay);
    watchdog_ns = now_ps() / 1000 + 40000;
    fresh_start();
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_OFF;
    end
    configure_dut(1);

    // peers to p and die to d, delay cycles apart
    die_ps = now_ps() + cycles_ps(((delay < 0) ? -delay : 0) + 100);
    for (int n = 0; n < 4; n++) begin
      kick_peer(n, peer_epoch, int'((die_ps + cycles_ps(delay) - now_ps()) / (peer_period_fs[n] / 2000)));
      peer_ticking[n] = 1'b1;
    end
    while (now_ps() < die_ps - cycles_ps(FOLLOW_CYCLES)) begin
      wait_cycles(1);
    end
    short_header(0, die_epoch);
    wait_sweeps(1, 400);
    own = last_sweep();

    // frames at both ends once both groups have started
    wait_until_cycle(own.header_cycle + ((delay > 0) ? delay : 0) + 100);
    offset = 99999;
    if (peer_start_ps[0].exists(peer_epoch)) begin
      offset = int'(ps_cycles(peer_start_ps[0][peer_epoch] - own.header_ps));
    end
    if (own.epoch != die_epoch || last_sweep() != own || peer_rule[0].last_epoch != peer_epoch
        || offset < delay - 10 || offset > delay + 10) begin
      fail($sformatf("%s: the die runs %0d and the peers %0d, %0d cycles after it, when frames are enabled", name,
                     last_sweep().epoch, peer_rule[0].last_epoch, offset));
      return;
    end
    first_index = sweeps.size();
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_FRAMES;
    end

    // both sides resync on the first headers
    if (both_listen) begin
      wait_sweeps(1, EPOCH_MINIMUM + 200);
      record = last_sweep();
      wait_until_cycle(record.header_cycle + SWEEP_END + 60);
      reg_read(REG_EPOCH_STATUS, status);
      if (!status[17] || status[15:0] != 16'(record.epoch) || peer_rule[0].state != LISTEN) begin
        fail($sformatf("%s: after sweep %0d EPOCH_STATUS 0x%08h, peer 0 in state %s", name, record.epoch,
                       status, peer_rule[0].state.name()));
      end
    end

    // in line by the die's second sweep with frames
    count = 0;
    lined = 1'b0;
    while (!lined && count < sweeps_allowed) begin
      if (sweeps.size() <= first_index + count) begin
        wait_sweeps(1, SWEEP_END + 1 + EPOCH_MINIMUM + LISTEN_EXTRA + LISTEN_YIELD + 200);
      end
      record = sweeps[first_index + count];
      count++;
      wait_until_cycle(record.header_cycle + 300);
      lined = in_line(record);
    end
    if (!lined) begin
      fail($sformatf("%s: the die sweeps %0d and the peers run %0d after %0d sweeps with frames", name,
                     record.epoch, peer_rule[0].last_epoch, count));
      return;
    end

    // the side that follows
    if (die_follows) begin
      for (int n = 0; n < 4; n++) begin
        foreach (peer_start_ps[n][epoch]) begin
          if (!near_epoch(epoch, peer_epoch)) begin
            fail($sformatf("%s: peer %0d started epoch %0d", name, n, epoch));
          end
        end
      end
    end else begin
      for (int s = sweep_base; s < sweeps.size(); s++) begin
        if (!near_epoch(sweeps[s].epoch, die_epoch)) begin
          fail($sformatf("%s: the die swept epoch %0d", name, sweeps[s].epoch));
        end
      end
    end

    // frames applied, none lost
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_before[n]);
    end
    wait_sweeps(2, 2 * EPOCH_MINIMUM + 600);
    reg_read(REG_FRAME_MASK, mask);
    if (mask[3:0] != 4'b1111) begin
      fail($sformatf("%s: FRAME_MASK 0x%08h in sweep %0d", name, mask, last_sweep().epoch));
    end
    for (int n = 0; n < 4; n++) begin
      reg_read(peer_reg(n, FRAMES_LOST), lost_after[n]);
      if (lost_after[n] != lost_before[n]) begin
        fail($sformatf("%s: link %0d FRAMES_LOST went from %0d to %0d over two epochs", name, n,
                       lost_before[n], lost_after[n]));
      end
    end
    note($sformatf("%s (%0d measured): in line at sweep %0d, epoch %0d, FRAME_MASK 0x%0h, FRAMES_LOST %0d %0d %0d %0d",
                   name, offset, count, record.epoch, mask[3:0], lost_after[0], lost_after[1], lost_after[2],
                   lost_after[3]));
  endtask

  // LISTEN TIME AFTER A RESYNC
  // The TX header leaves 31 or 32 cycles after epoch_start, on the next tx_div edge. With an odd
  // EPOCH_LENGTH two sweeps on the timer are L - 1 or L + 1 apart at the pins, which shows which of
  // the two headers left a cycle late. The start interval across a listen time is then exact.
  localparam int ODD_LENGTH = 2401;

  function automatic int first_late(sweep_record first, sweep_record second);
    longint interval;
    interval = ps_cycles(second.header_ps - first.header_ps);
    if (interval != ODD_LENGTH - 1 && interval != ODD_LENGTH + 1) begin
      fail($sformatf("sweeps %0d and %0d on the timer are %0d cycles apart at the TX pins, EPOCH_LENGTH is %0d",
                     first.epoch, second.epoch, interval, ODD_LENGTH));
    end
    return (interval == ODD_LENGTH - 1) ? 1 : 0;
  endfunction

  // The die resyncs on a header above its epoch and then on one below it, across the wrap, and no
  // further header comes.
  task automatic nearhalf_listen();
    sweep_record resynced;
    sweep_record listened;
    sweep_record timed;
    int header_epoch [2];
    int listen_time [2];
    int resynced_late;
    int listened_late;
    longint interval;
    longint expected;
    watchdog_ns = now_ps() / 1000 + 40000;
    fresh_start();
    for (int n = 0; n < 4; n++) begin
      peer_mode[n] = LINK_OFF;
    end
    configure_dut(1);
    reg_write(REG_EPOCH_LENGTH, ODD_LENGTH);
    dut_epoch_length = ODD_LENGTH;
    header_epoch = '{65533, 3};
    listen_time = '{ODD_LENGTH + LISTEN_EXTRA, ODD_LENGTH + LISTEN_EXTRA + LISTEN_YIELD};

    // die to 65,529 on a header, then 65,530 on the timer
    short_header(0, 65529);
    wait_sweeps(2, ODD_LENGTH + 400);
    resynced = last_sweep();
    resynced_late = 1 - first_late(sweeps[current_sweep() - 1], resynced);

    for (int round = 0; round < 2; round++) begin
      wait_until_cycle(resynced.header_cycle + 1000);
      short_header(0, header_epoch[round]);
      wait_sweeps(1, SWEEP_END + 1 + listen_time[round] + 200);
      listened = last_sweep();
      wait_sweeps(1, ODD_LENGTH + 100);
      timed = last_sweep();
      listened_late = first_late(listened, timed);
      interval = ps_cycles(listened.header_ps - resynced.header_ps) + resynced_late - listened_late;
      expected = SWEEP_END + 1 + listen_time[round];
      note($sformatf("header %0d in sweep %0d: sweep %0d starts %0d cycles later (%0d at the TX pins)",
                     header_epoch[round], resynced.epoch, listened.epoch, interval,
                     ps_cycles(listened.header_ps - resynced.header_ps)));
      if (listened.epoch != following_epoch(resynced.epoch) || interval != expected) begin
        fail($sformatf("header %0d in sweep %0d: sweep %0d starts %0d cycles later, expected sweep %0d after %0d",
                       header_epoch[round], resynced.epoch, listened.epoch, interval,
                       following_epoch(resynced.epoch), expected));
      end
      resynced = timed;
      resynced_late = 1 - listened_late;
    end
  endtask

  // Each line gives the distance, the lower group, the group that starts first and where the first
  // header that counts meets the side that follows.
  task automatic test_nearhalf();
    nearhalf_case(9661, 42430, -1030, 1'b1, 1'b0);      // 32,769, die lower, peers first, in sweep
    nearhalf_case(11630, 44400, 930, 1'b1, 1'b0);       // 32,770, die lower, die first, in sweep
    nearhalf_case(43033, 10264, 1060, 1'b0, 1'b0);      // 32,769, peers lower, die first, in sweep
    nearhalf_case(41758, 8988, -970, 1'b0, 1'b0);       // 32,770, peers lower, peers first, in sweep
    nearhalf_case(20000, 52766, -200, 1'b1, 1'b0);      // 32,766, die lower, peers first, between sweeps
    nearhalf_case(3000, 35767, 1050, 1'b1, 1'b0);       // 32,767, die lower, die first, in sweep
    nearhalf_case(27000, 59768, -300, 1'b1, 1'b0);      // 32,768, die lower, peers first, between sweeps
    nearhalf_case(50000, 17230, 1000, 1'b1, 1'b0);      // 32,770, peers lower, die first, in sweep
    nearhalf_case(14000, 46770, 15, 1'b0, 1'b1);        // 32,770, die lower, together
    nearhalf_case(47000, 14230, -20, 1'b1, 1'b1);       // 32,770, peers lower, together
    nearhalf_case(32765, 65533, -200, 1'b1, 1'b0);      // 32,768, die lower, peers first, between sweeps, wraps
    // Across the wrap the larger number can lose for one epoch: the die at 32,768 sees the peers' 0, and the
    // peers, still at 65,535, see the die's 32,768. The peers follow from their sweep 0, one epoch later.
    nearhalf_case(32767, 65535, 1000, 1'b0, 1'b0, 3);   // 32,768, die lower, die first, wraps
    nearhalf_listen();
  endtask

  // AHB READ AT A CORE RESET
  // The reset instants span the cycles in which the core side has answered and the fab side has not
  // yet taken the answer, whatever the phase between the clocks.
  task automatic test_inflight();
    logic [31:0] value;
    bit error;
    longint start;
    longint reset_ps;
    int errors;
    int served;
    watchdog_ns = now_ps() / 1000 + 30000;
    fresh_start();
    configure_dut(0);
    errors = 0;
    served = 0;
    for (int step = 0; step < 41; step++) begin
      reset_ps = 7000 + 200 * step;
      reg_write(REG_METER_INDEX, 32'h0000_0B88);
      start = ahb_address_fab_cycle;
      fork
        begin
          ahb_acquire();
          ahb_transfer(1'b0, REG_METER_INDEX, '0, value, error);
          ahb_release();
        end
        begin
          wait (ahb_address_fab_cycle != start);
          @(posedge fab_clk);
          #(reset_ps * 1ps);
          enter_core_reset();
        end
      join
      trace($sformatf("core_rst_n falls %0d ps after the address phase: %s 0x%08h", reset_ps, error ? "ERROR" : "OKAY",
                      value));
      if (error) begin
        errors++;
      end else if (value != 32'h0000_0B88) begin
        fail($sformatf("METER_INDEX read with core_rst_n falling %0d ps after its address phase: OKAY with 0x%08h",
                       reset_ps, value));
      end else begin
        served++;
      end
      wait_cycles(34);
      leave_core_reset();
      repeat (10) @(posedge fab_clk);
    end
    note($sformatf("reads across a core reset: %0d ERROR, %0d served", errors, served));
    if (errors == 0 || served == 0) begin
      fail("the reset instants did not span the read");
    end
  endtask

  // Gate-level runs fill uninitialised bench variables at random, so every one is set here.
  function automatic void clear_bench_state();
    cycle = 0;
    fab_cycle = 0;
    core_clock_held = 1'b0;
    shift_watch = 1'b0;
    toggle_watch = 1'b0;
    shift_pin_events = 0;
    fab_rise_ps = 0;
    failure_count = 0;
    first_failure = "";
    ahb_taken = 1'b0;
    ahb_address_fab_cycle = 0;
    ahb_done_cycle = 0;
    duty_percent = 70;
    hot_meter = 0;
    hot_length = 0;
    stream_length = -1;
    busy_bank = 0;
    spread_reads = 256;
    accepted_total = 0;
    ready_low_until = 0;
    core_in_reset = 1'b1;
    core_reset_cycle = 0;
    verdict_latency_limit = 64;
    verdict_latency_max = 0;
    verdicts_seen = 0;
    model_frozen = 1'b0;
    sweep_base = 0;
    hidden_sweeps = 1'b0;
    model_lost = 1'b0;
    core_release_ps = 0;
    core_reset_ps = 0;
    figure_merge_cycles = 0.0;
    figure_flits_per_cycle = 0.0;
    frames_checked = 0;
    fab_in_reset = 1'b0;
    fab_reset_edges = 0;
    dut_die = 0;
    dut_epoch_length = EPOCH_MINIMUM;
    foreach (accepted_ring[i]) begin
      accepted_ring[i] = 0;
    end
    foreach (meter_busy[m]) begin
      meter_busy[m] = 1'b0;
      peer_appetite[m] = 1;
    end
    for (int port = 0; port < 2; port++) begin
      ready_seen[port] = 1'b0;
      next_tag[port] = 0;
      stream_row[port] = 0;
      stream_macro[port] = 0;
      avoid_bank[port] = -1;
      accepted_port[port] = 0;
      traffic[port] = TRAFFIC_IDLE;
    end
    for (int n = 0; n < 4; n++) begin
      peer_quiet[n] = 1'b0;
      peer_ticking[n] = 1'b0;
      rx_stopped[n] = 1'b0;
      rx_hold_cycles[n] = 0;
      last_header_ps[n] = 0;
      last_header_epoch[n] = -1;
      tx_current[n] = null;
      tx_index[n] = 0;
      prbs_flits[n] = 0;
      flit_slot_ps[n] = 0;
      fake_header_flit[n] = -1;
      fake_header_epoch[n] = 0;
      peer_missed[n] = 0;
      dut_link_control[n] = 2'b00;
      link_settled_ps[n] = 0;
      link_disturbed_ps[n] = 0;
      watch_mode[n] = WATCH_OFF;
      watch_guard_ps[n] = 64'h7FFF_FFFF_FFFF_FFFF;
      watch_in_frame[n] = 1'b0;
      watch_index[n] = 0;
      watch_prbs_fresh[n] = 1'b1;
      watch_prbs_failed[n] = 1'b0;
      watch_prbs_bits[n] = 0;
      pins_before[n] = '0;
      foreach (pin_toggles[n][i]) begin
        pin_toggles[n][i] = 0;
      end
    end
  endfunction

  // MAIN
  string tests [$];

  function automatic void split_tests(string text, ref string names [$]);
    int from;
    names.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // TEST DISPATCH
  // Each test runs from an initial block of its own. Verilator inlines every task into the block
  // that calls it, and one block that called every test gave a generated function of 192,000
  // lines that took half an hour to compile.
  event test_start;
  event test_done;
  string test_started;

  initial forever begin
    @(test_start);
    if (test_started == "workload") begin
      test_workload();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "resets") begin
      test_resets();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "minimum") begin
      test_minimum();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "training") begin
      test_training();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "frames") begin
      test_frames();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "review") begin
      test_review();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "poweron") begin
      test_poweron();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "skew") begin
      test_skew();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "early") begin
      test_early();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "banks") begin
      test_banks();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "shift") begin
      test_shift();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "lastcycle") begin
      test_lastcycle();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "overlap") begin
      test_overlap();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "halfrange") begin
      test_halfrange();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "nearhalf") begin
      test_nearhalf();
      ->test_done;
    end
  end

  initial forever begin
    @(test_start);
    if (test_started == "inflight") begin
      test_inflight();
      ->test_done;
    end
  end

  initial begin
    // A gate-level run starts from random register values: the design's assertions and the
    // bench's link checks judge it only once the first core reset has acted.
    $assertoff;
    clear_bench_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    core_period_ps = int'(period_ns * 1000.0);
    for (int i = 0; i < 8; i++) begin
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + i + 1);
    end

    // pins at rest
    core_clk = 1'b0;
    fab_clk = 1'b0;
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

    // bench state
    model = new();
    peer_die = '{0, 1, 3, 4};
    peer_period_fs = PEER_PERIOD_FS;
    for (int n = 0; n < 4; n++) begin
      peer_rule[n] = new(EPOCH_MINIMUM);
      peer_mirror[n] = new();
      peer_mode[n] = LINK_FRAMES;
      peer_joined[n] = 1'b1;
      link_latency_ps[n] = cycles_ps(20);
      for (int lane = 0; lane < LANES; lane++) begin
        peer_lane[n][lane] = new(31'(random_word(3 + n)) | 31'h1);
        sent_lane[n][lane] = new(31'h1);
        watch_lane[n][lane] = new(31'h1);
      end
    end
    for (int m = 0; m < METERS; m++) begin
      for (int n = 0; n < 4; n++) begin
        peer_mirror[n].write(m, 60000, 4095, CAP_HIGH);
      end
    end
    watchdog_ns = 60000;

    fork
      drive_core_clock();
      drive_fab_clock();
    join_none
    running = 1'b1;
    $display("test %s seed %0d core_clk period %0d ps", test_name, seed, core_period_ps);

    // A comma-separated list runs its tests one after another, each from a fresh start.
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (tests.size() > 1 && !(tests[i] inside {"lastcycle", "overlap", "halfrange", "nearhalf", "inflight"})) begin
        fail($sformatf("test %s cannot share a run with other tests", tests[i]));
        break;
      end
      if (tests[i] inside {"workload", "resets", "minimum", "training", "frames", "review", "poweron",
                           "skew", "early", "banks", "shift", "lastcycle", "overlap", "halfrange",
                           "nearhalf", "inflight"}) begin
        test_started = tests[i];
        ->test_start;
        @(test_done);
      end else begin
        fail($sformatf("unknown test %s", tests[i]));
      end
      if (tests.size() > 1) begin
        note($sformatf("test %s done, %0d errors in the run so far", tests[i], failure_count));
      end
    end
    finish_run();
  end

endmodule
