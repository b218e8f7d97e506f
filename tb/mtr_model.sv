// Reference model of the meter rules, the peer link frame, the lane pattern and the epoch start rule.
package mtr_model;

  // CONSTANTS
  localparam int METERS        = 4096;
  localparam int ROWS          = 512;
  localparam int DATA_FLITS    = 1024;
  localparam int FRAME_FLITS   = 1026;
  localparam int SWEEP_CYCLES  = 2048;
  localparam int EPOCH_MINIMUM = 2400;
  localparam int LISTEN_EXTRA  = 348;
  localparam int LISTEN_YIELD  = 696;
  localparam int TOKENS_LOW    = -(1 << 21);
  localparam int TOKENS_HIGH   = (1 << 21) - 1;
  localparam int DELTA_HIGH    = 65535;
  localparam int CAP_HIGH      = 8191;
  localparam int REFILL_HIGH   = 4095;
  localparam int LANES         = 33;

  // METER ENTRY
  typedef struct {
    int tokens;
    int delta;
    int refill;
    int cap;
  } meter_t;

  function automatic int debit_cost(int length);
    return (length + 31) >>> 5;
  endfunction

  function automatic bit conforms(meter_t meter, int cost);
    return (meter.tokens - cost >= 0) && (meter.delta + cost <= DELTA_HIGH);
  endfunction

  function automatic bit apply_debit(inout meter_t meter, input int cost);
    if (!conforms(meter, cost)) begin
      return 1'b1;
    end
    meter.tokens = meter.tokens - cost;
    meter.delta  = meter.delta + cost;
    return 1'b0;
  endfunction

  // The local delta is taken off the cap because the peers have not seen it yet.
  function automatic int merged_tokens(meter_t meter, longint peer_sum);
    longint headroom;
    longint refilled;
    longint result;
    headroom = 8 * longint'(meter.cap) - meter.delta;
    refilled = longint'(meter.tokens) - peer_sum + meter.refill;
    result = (headroom < refilled) ? headroom : refilled;
    if (result < TOKENS_LOW) begin
      result = TOKENS_LOW;
    end
    if (result > TOKENS_HIGH) begin
      result = TOKENS_HIGH;
    end
    return int'(result);
  endfunction

  // old delta goes to the snapshot row
  function automatic int apply_merge(inout meter_t meter, input longint peer_sum);
    int snapshot;
    snapshot = meter.delta;
    meter.tokens = merged_tokens(meter, peer_sum);
    meter.delta = 0;
    return snapshot;
  endfunction

  function automatic logic [63:0] entry_word(meter_t meter);
    logic [63:0] word;
    word[21:0]  = meter.tokens[21:0];
    word[37:22] = meter.delta[15:0];
    word[49:38] = meter.refill[11:0];
    word[62:50] = meter.cap[12:0];
    word[63]    = ^word[62:0];
    return word;
  endfunction

  function automatic int sign_extend_tokens(logic [31:0] value);
    return int'({{10{value[21]}}, value[21:0]});
  endfunction

  function automatic bit same_meter(meter_t left, meter_t right);
    return left.tokens == right.tokens && left.delta == right.delta
        && left.refill == right.refill && left.cap == right.cap;
  endfunction

  function automatic string meter_text(meter_t meter);
    return $sformatf("tokens %0d delta %0d refill %0d cap %0d", meter.tokens, meter.delta,
                     meter.refill, meter.cap);
  endfunction

  // FRAME FORMAT
  function automatic logic [63:0] header_flit(int epoch, int die);
    logic [31:0] low;
    low = {8'hA5, die[7:0], epoch[15:0]};
    return {~low, low};
  endfunction

  function automatic bit is_header(logic [63:0] flit);
    return flit[31:24] == 8'hA5 && flit[63:32] == ~flit[31:0];
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [63:0] flit);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ flit[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] crc_flit(logic [31:0] crc_register);
    logic [31:0] crc;
    crc = crc_register ^ 32'hFFFF_FFFF;
    return {~crc, crc};
  endfunction

  class frame_record;
    int epoch;
    int die;
    logic [15:0] delta [METERS];
    logic [63:0] check;
    bit corrupt_crc;                                // deliberately wrong CRC flit
    int drop_valid_at;                              // flit index sent with a valid bit low, or -1
    int truncate_at;                                // flit index where sending stops, or -1
    longint first_ps;
    longint last_ps;
    longint available_ps;                           // when the receiving die has all of it
    bit sent;

    function new(int epoch, int die);
      this.epoch = epoch;
      this.die = die;
      drop_valid_at = -1;
      truncate_at = -1;
      corrupt_crc = 0;
      sent = 0;
      first_ps = 0;
      last_ps = 0;
      available_ps = 0;
      foreach (delta[m]) begin
        delta[m] = '0;
      end
    endfunction

    function logic [63:0] data_flit(int index);
      logic [63:0] flit;
      for (int i = 0; i < 4; i++) begin
        flit[16*i +: 16] = delta[4*index + i];
      end
      return flit;
    endfunction

    function void seal();
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      crc = crc_step(crc, header_flit(epoch, die));
      for (int j = 0; j < DATA_FLITS; j++) begin
        crc = crc_step(crc, data_flit(j));
      end
      check = crc_flit(crc);
      if (corrupt_crc) begin
        check = check ^ 64'h0000_0000_0040_0000;
      end
    endfunction

    function logic [63:0] flit(int index);
      if (index == 0) begin
        return header_flit(epoch, die);
      end
      if (index <= DATA_FLITS) begin
        return data_flit(index - 1);
      end
      return check;
    endfunction

    function bit intact();
      return !corrupt_crc && drop_valid_at < 0 && truncate_at < 0;
    endfunction
  endclass

  // LANE PATTERN
  // history[k] holds bit n-1-k, so the rule b[n] = b[n-28] ^ b[n-31] reads taps 27 and 30.
  class prbs_lane;
    bit [30:0] history;
    int seen;
    int violations;

    function new(bit [30:0] seed);
      history = (seed == '0) ? 31'h1 : seed;
      seen = 32;
      violations = 0;
    endfunction

    function bit next();
      bit value;
      value = history[27] ^ history[30];
      history = {history[29:0], value};
      return value;
    endfunction

    function bit expected();
      return history[27] ^ history[30];
    endfunction

    // received side
    function void receive(bit value);
      if (seen >= 32 && value != expected()) begin
        if (violations < 65535) begin
          violations++;
        end
      end
      history = {history[29:0], value};
      if (seen < 32) begin
        seen++;
      end
    endfunction

    function void restart();
      seen = 0;
      violations = 0;
    endfunction
  endclass

  // EPOCH START RULE
  typedef enum int { LISTEN = 0, IDLE = 1, SWEEP = 2 } rule_state_t;

  // Epoch numbers wrap, so the order is taken modulo 2^16. From 32,767 to 32,770 ahead the
  // numbers themselves decide.
  function automatic bit epoch_later(int first, int second);
    logic [15:0] difference;
    difference = 16'(first - second);
    if (difference >= 16'd32767 && difference <= 16'd32770) begin
      return first[15:0] > second[15:0];
    end
    return difference != 16'd0 && !difference[15];
  endfunction

  function automatic int preceding_epoch(int epoch);
    return (epoch - 1) & 16'hFFFF;
  endfunction

  function automatic int following_epoch(int epoch);
    return (epoch + 1) & 16'hFFFF;
  endfunction

  class start_rule;
    rule_state_t state;
    int length;
    int timer;
    int sweep_count;
    int last_epoch;
    bit started;
    bit resync;
    int resync_epoch;                               // last header that set resync
    bit resync_below;                               // and its number is below the sweep's
    int header_epoch;                               // header waiting to be acted on, or -1

    function new(int length);
      this.length = length;
      reset();
    endfunction

    function void reset();
      state = LISTEN;
      timer = 0;
      sweep_count = 0;
      last_epoch = 0;
      started = 0;
      resync = 0;
      resync_below = 0;
      header_epoch = -1;
    endfunction

    function int epoch_length();
      return (length < EPOCH_MINIMUM) ? EPOCH_MINIMUM : length;
    endfunction

    // Two dies 32,770 apart that start within one link latency of each other both resync. The
    // one that resynced on a lower number listens longer, so it hears the other's next header.
    function int listen_length();
      return epoch_length() + LISTEN_EXTRA + ((resync && resync_below) ? LISTEN_YIELD : 0);
    endfunction

    function void header(int epoch);
      bit newest;
      newest = header_epoch < 0 || epoch_later(epoch, header_epoch);
      case (state)
        LISTEN: begin
          if ((!started || epoch_later(epoch, last_epoch) || (resync && epoch_later(epoch, resync_epoch)))
              && newest) begin
            header_epoch = epoch;
          end
        end
        IDLE: begin
          if (epoch_later(epoch, last_epoch) && newest) begin
            header_epoch = epoch;
          end
        end
        default: begin
          if (epoch_later(epoch, last_epoch)) begin
            resync = 1;
            resync_epoch = epoch;
            resync_below = epoch[15:0] < last_epoch[15:0];
          end
        end
      endcase
    endfunction

    // one core cycle, returns the epoch started or -1
    function int tick();
      timer++;
      if (state == SWEEP) begin
        sweep_count++;
        if (sweep_count >= SWEEP_CYCLES) begin
          if (resync) begin
            state = LISTEN;
            timer = 0;
          end else begin
            state = IDLE;
          end
          header_epoch = -1;
        end
        return -1;
      end
      if (header_epoch >= 0) begin
        return begin_sweep(header_epoch);
      end
      if (state == LISTEN && timer >= listen_length()) begin
        return begin_sweep(started ? last_epoch + 1 : 0);
      end
      if (state == IDLE && timer >= epoch_length()) begin
        return begin_sweep(last_epoch + 1);
      end
      return -1;
    endfunction

    function int begin_sweep(int epoch);
      state = SWEEP;
      last_epoch = epoch & 16'hFFFF;
      started = 1;
      timer = 0;
      sweep_count = 0;
      resync = 0;
      header_epoch = -1;
      return last_epoch;
    endfunction
  endclass

  // ONE DIE'S MIRROR
  class die_mirror;
    meter_t meter [METERS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (meter[m]) begin
        meter[m] = '{tokens: 0, delta: 0, refill: 0, cap: 0};
      end
    endfunction

    function void write(int index, int tokens, int refill, int cap);
      meter[index].tokens = tokens;
      meter[index].refill = refill;
      meter[index].cap = cap;
    endfunction

    // Global bucket as this die sees it once its own last snapshot is counted back in.
    function longint bucket(int index, int snapshot);
      return longint'(meter[index].tokens) + meter[index].delta + snapshot;
    endfunction
  endclass

  // DUT MIRROR WITH OPEN ORDERING
  // Every event on a meter is kept until a frame shows where that meter's merge fell among them.
  typedef enum int { EVENT_DEBIT = 0, EVENT_WRITE = 1, EVENT_READ = 2 } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int cost;
    bit exceed;
    longint cycle;
    int port;
    int tag;
    meter_t value;                                  // written fields, or the entry as read
  } meter_event_t;

  class dut_mirror;
    meter_t committed [METERS];
    meter_event_t log [METERS][$];
    int merges_resolved;
    int events_checked;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (committed[m]) begin
        committed[m] = '{tokens: 0, delta: 0, refill: 0, cap: 0};
        log[m].delete();
      end
      merges_resolved = 0;
      events_checked = 0;
    endfunction

    function void add(int index, meter_event_t item);
      log[index].push_back(item);
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (log[m]) begin
        count += log[m].size();
      end
      return count;
    endfunction

    function string replay(inout meter_t state, input meter_event_t item);
      bit exceed;
      case (item.kind)
        EVENT_DEBIT: begin
          exceed = apply_debit(state, item.cost);
          if (exceed != item.exceed) begin
            return $sformatf("verdict port %0d tag %0d cycle %0d cost %0d exceed %0d, expected %0d",
                             item.port, item.tag, item.cycle, item.cost, item.exceed, exceed);
          end
        end
        EVENT_WRITE: begin
          state.tokens = item.value.tokens;
          state.refill = item.value.refill;
          state.cap = item.value.cap;
        end
        default: begin
          if (!same_meter(state, item.value)) begin
            return $sformatf("meter read at cycle %0d gave %s, expected %s", item.cycle,
                             meter_text(item.value), meter_text(state));
          end
        end
      endcase
      return "";
    endfunction

    function string resolve(int index, int snapshot, longint cut, longint peer_sum);
      meter_event_t events [$];
      meter_t prefix;
      meter_t trial;
      meter_t result;
      string failure;
      string first_failure;
      int count;
      int fits;
      bit prefix_ok;

      count = 0;
      while (count < log[index].size() && log[index][count].cycle <= cut) begin
        count++;
      end
      for (int i = 0; i < count; i++) begin
        events.push_back(log[index][i]);
      end

      prefix = committed[index];
      prefix_ok = 1;
      fits = 0;
      first_failure = "";
      for (int split = 0; split <= count && prefix_ok; split++) begin
        if (split > 0) begin
          failure = replay(prefix, events[split-1]);
          if (failure != "") begin
            if (first_failure == "") begin
              first_failure = failure;
            end
            prefix_ok = 0;
          end
        end
        if (prefix_ok && prefix.delta == snapshot) begin
          trial = prefix;
          void'(apply_merge(trial, peer_sum));
          failure = "";
          for (int i = split; i < count && failure == ""; i++) begin
            failure = replay(trial, events[i]);
          end
          if (failure == "") begin
            if (fits > 0 && !same_meter(trial, result)) begin
              return $sformatf("meter %0d: merge order is ambiguous (%s or %s)", index,
                               meter_text(result), meter_text(trial));
            end
            result = trial;
            fits++;
          end else if (first_failure == "") begin
            first_failure = failure;
          end
        end
      end

      if (fits == 0) begin
        return $sformatf("meter %0d: snapshot delta %0d fits no order of its %0d events before cycle %0d (%s)",
                         index, snapshot, count, cut,
                         (first_failure == "") ? "no prefix reaches that delta" : first_failure);
      end
      committed[index] = result;
      for (int i = 0; i < count; i++) begin
        void'(log[index].pop_front());
      end
      merges_resolved++;
      events_checked += count;
      return "";
    endfunction

    // events after the last merge
    function string settle(int index);
      meter_t state;
      string failure;
      state = committed[index];
      while (log[index].size() > 0) begin
        failure = replay(state, log[index][0]);
        if (failure != "") begin
          return $sformatf("meter %0d: %s", index, failure);
        end
        void'(log[index].pop_front());
        events_checked++;
      end
      committed[index] = state;
      return "";
    endfunction
  endclass

endpackage
