// Epoch timer, start rule and merge sweep pointer.
module epoch_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        init_done,
  input  logic [15:0] epoch_length,   // EPOCH_LENGTH register as written
  input  logic [3:0]  header_valid,   // from the boundary registers
  input  logic [63:0] header_number,  // peer n at [16n+15:16n]
  input  logic        merge_drained,
  output logic        epoch_start,
  output logic [15:0] epoch_number,
  output logic        step_valid,
  output logic [8:0]  step_index,
  output logic        sweep_active,
  output logic        listening,
  output logic        started
);

  localparam logic [15:0] MINIMUM_LENGTH = 16'd2400;
  localparam logic [16:0] LISTEN_MARGIN  = 17'd348;
  localparam logic [16:0] LISTEN_YIELD   = 17'd696;  // added after a resync on a lower number

  typedef enum logic [1:0] {
    LISTEN,
    IDLE,
    SWEEP
  } state_t;

  state_t      state;
  logic        local_reset_n;
  logic        init_ready;
  logic [15:0] effective_length;
  logic [16:0] timer_limit;
  logic [16:0] listen_limit;
  logic [16:0] timer;
  logic        timer_restart;
  logic [15:0] timer_number;
  logic        resync;
  logic        resync_now;     // resync with this cycle's candidate
  logic        resync_header;  // this cycle's candidate sets resync
  logic [15:0] resync_number;  // epoch of the last header that set resync
  logic        resync_below;   // and that header's number is below the sweep's
  logic        sweep_end;
  logic [10:0] sweep_cycle;
  logic        steps_done;
  logic [1:0]  pair_valid;
  logic [31:0] pair_number;
  logic [15:0] pair_later;
  logic        pair_second;    // the second pair holds the later header
  logic [1:0]  pair_newer;
  logic        candidate_valid;
  logic [15:0] candidate_number;
  logic        candidate_newer;
  logic        timer_expired;
  logic        listen_expired;
  logic        start_now;
  logic [15:0] start_number;

  // Epoch numbers wrap after 65,536 epochs, so "later" is taken modulo 2^16. From 32,767 to
  // 32,770 ahead the numbers themselves decide. A die compares a header with its own epoch, which
  // is one behind the sender's when the sender started first, so two dies D epochs apart see D
  // and 65,537 - D, or D + 1 and 65,536 - D; with the band reaching 32,770 one of them always
  // takes the other's header as later.
  function automatic logic is_later(input logic [15:0] number, input logic [15:0] reference);
    logic [15:0] difference;
    difference = number - reference;
    if (difference >= 16'd32767 && difference <= 16'd32770) begin
      return number > reference;
    end
    return (difference != '0) && !difference[15];
  endfunction

  function automatic logic [15:0] later_of(input logic [15:0] first, input logic [15:0] second);
    return is_later(second, first) ? second : first;
  endfunction

  // LOCAL RESET AND INIT
  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      init_ready <= 1'b0;
    end else begin
      init_ready <= init_done;
    end
  end

  // LENGTH LIMITS
  // The expiry flags are registered from the count one cycle before, so each limit is set one
  // below the count at which its flag must read high.
  // Two dies 32,770 apart that start their epochs within one link latency of each other both
  // take the other's header as later and both listen. The die that resynced on a lower number
  // listens 696 cycles longer, so the other's next header reaches it while it still listens.
  assign effective_length = (epoch_length < MINIMUM_LENGTH) ? MINIMUM_LENGTH : epoch_length;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      timer_limit  <= 17'(MINIMUM_LENGTH) - 17'd2;
      listen_limit <= 17'(MINIMUM_LENGTH) + LISTEN_MARGIN - 17'd2;
    end else begin
      timer_limit  <= 17'(effective_length) - 17'd2;
      listen_limit <= 17'(effective_length) + LISTEN_MARGIN - 17'd2
                      + ((resync && resync_below) ? LISTEN_YIELD : 17'd0);
    end
  end

  // HEADER PAIRS
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid[0] <= header_valid[0] || header_valid[1];
      pair_valid[1] <= header_valid[2] || header_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (header_valid[2*p] && header_valid[2*p+1]) begin
        pair_number[16*p +: 16] <= later_of(header_number[32*p +: 16], header_number[32*p+16 +: 16]);
      end else if (header_valid[2*p+1]) begin
        pair_number[16*p +: 16] <= header_number[32*p+16 +: 16];
      end else begin
        pair_number[16*p +: 16] <= header_number[32*p +: 16];
      end
    end
  end

  // HEADER CANDIDATE
  // The comparison with the local epoch is registered with the candidate. It sees the epoch of
  // the cycle before, which differs only in the first sweep cycle, where the start rule is idle.
  // Each pair is compared on its own and the result picked with the pair, so that no compare
  // waits for the one that picks the later pair.
  always_comb begin
    pair_second = (&pair_valid) ? is_later(pair_number[31:16], pair_number[15:0]) : pair_valid[1];
    pair_later  = pair_second ? pair_number[31:16] : pair_number[15:0];
    for (int p = 0; p < 2; p++) begin
      pair_newer[p] = is_later(pair_number[16*p +: 16], epoch_number)
                      || (resync && is_later(pair_number[16*p +: 16], resync_number));
    end
  end

  // After a resync a header also counts when it is later than the last one that set resync.
  // A die that met a header 32,769 epochs ahead in its sweep sees the next one 32,770 ahead.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      candidate_valid <= 1'b0;
      candidate_newer <= 1'b0;
    end else begin
      candidate_valid <= |pair_valid;
      candidate_newer <= (|pair_valid) && (!started || pair_newer[pair_second]);
    end
  end

  always_ff @(posedge clk) begin
    candidate_number <= pair_later;
  end

  // START RULE
  assign start_now    = init_ready && (state != SWEEP) && (candidate_newer
                        || ((state == LISTEN) ? listen_expired : timer_expired));
  assign start_number = candidate_newer ? candidate_number : timer_number;

  always_ff @(posedge clk) begin
    timer_number <= started ? epoch_number + 16'd1 : 16'd0;
  end

  // STATE AND TIMER
  // The candidate of the sweep's last cycle counts, so the state choice and the listen time read
  // resync with it rather than the registered flag.
  assign sweep_end     = (state == SWEEP) && steps_done && merge_drained;
  assign resync_header = candidate_valid && is_later(candidate_number, epoch_number);
  assign resync_now    = resync || resync_header;
  assign timer_restart = start_now || (sweep_end && resync_now);

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      state        <= LISTEN;
      timer        <= '0;
      resync       <= 1'b0;
      started      <= 1'b0;
      epoch_start  <= 1'b0;
      epoch_number <= '0;
    end else begin
      epoch_start <= start_now;

      if (timer_restart) begin
        timer <= '0;
      end else if (timer != '1) begin
        timer <= timer + 17'd1;
      end

      if (start_now) begin
        state        <= SWEEP;
        resync       <= 1'b0;
        started      <= 1'b1;
        epoch_number <= start_number;
      end else if (state == SWEEP) begin
        resync <= resync_now;

        if (sweep_end) begin
          if (resync_now) begin
            state <= LISTEN;
          end else begin
            state <= IDLE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resync_header) begin
      resync_number <= candidate_number;
      resync_below  <= candidate_number < epoch_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      timer_expired  <= 1'b0;
      listen_expired <= 1'b0;
    end else begin
      timer_expired  <= !timer_restart && (timer >= timer_limit);
      listen_expired <= !timer_restart && (timer >= listen_limit);
    end
  end

  // SWEEP POINTER
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      sweep_cycle <= '0;
      steps_done  <= 1'b1;
      step_valid  <= 1'b0;
      step_index  <= '0;
    end else if (start_now) begin
      sweep_cycle <= '0;
      steps_done  <= 1'b0;
      step_valid  <= 1'b1;
      step_index  <= '0;
    end else if (!steps_done) begin
      sweep_cycle <= sweep_cycle + 11'd1;
      steps_done  <= sweep_cycle == 11'd2047;
      step_valid  <= (sweep_cycle[1:0] == 2'd3) && (sweep_cycle != 11'd2047);
      step_index  <= sweep_cycle[10:2] + 9'd1;
    end else begin
      step_valid <= 1'b0;
    end
  end

  // STATUS
  assign sweep_active = state == SWEEP;
  assign listening    = state == LISTEN;

endmodule
