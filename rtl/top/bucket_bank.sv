// Meter bank: two macros behind one issue, access, update and result pipeline.
module bucket_bank #(
  parameter logic [2:0] BANK               = 3'd0,
  parameter int         WRITE_BUFFER_DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  output logic        init_done,

  // DEBITS FROM THE PORTS
  input  logic        port0_valid,
  input  logic [3:0]  port0_target,   // meter[3:0] of the head
  input  logic [7:0]  port0_row,      // meter[11:4] of the previous head
  input  logic [11:0] port0_cost,
  input  logic        port1_valid,
  input  logic [3:0]  port1_target,
  input  logic [7:0]  port1_row,
  input  logic [11:0] port1_cost,
  output logic        merge_force,
  output logic [1:0]  available,      // one per macro
  output logic [1:0]  available_pair,
  output logic [1:0]  verdict_exceed, // one per port

  // MERGE OPS
  input  logic        merge_op_valid,
  input  logic [8:0]  merge_op_step,
  input  logic [17:0] merge_op_sum,
  output logic        snapshot_valid,
  output logic [15:0] snapshot_delta,

  // METER COMMANDS
  input  logic        command_request,
  input  logic        command_force,
  input  logic        command_write,
  input  logic [8:0]  command_key,
  input  logic [21:0] command_tokens,
  input  logic [11:0] command_refill,
  input  logic [12:0] command_cap,
  output logic        command_taken,
  output logic        command_valid,
  output logic [62:0] command_entry,  // entry as read for a read command

  output logic        parity_error,
  output logic [11:0] parity_meter
);

  // LOCAL RESET
  // The reset is registered here once more, so that the long reset net ends in one flop per bank.
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // INIT
  logic       init_busy;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      init_busy <= 1'b1;
      init_done <= 1'b0;
      init_row  <= 8'd0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // MERGE QUEUE
  logic        merge_head_valid;
  logic [8:0]  merge_head_step;
  logic [17:0] merge_head_sum;
  logic        issue_merge;

  merge_queue u_merge_queue (
    .clk         (clk),
    .reset_n     (local_reset_n),
    .push        (merge_op_valid),
    .push_step   (merge_op_step),
    .push_sum    (merge_op_sum),
    .pop         (issue_merge),
    .head_valid  (merge_head_valid),
    .head_step   (merge_head_step),
    .head_sum    (merge_head_sum),
    .force_issue (merge_force)
  );

  // GRANT
  // The ports decide a debit one cycle before it issues here. The bank repeats their decision
  // from registered copies of the same inputs, so its grant and the port's pop always agree.
  logic       seen0_request;
  logic       seen0_macro;
  logic       seen1_request;
  logic       seen1_macro;
  logic       seen_block;
  logic [1:0] seen_available;
  logic [1:0] seen_available_pair;
  logic       grant0;
  logic       grant1;
  logic       debit_valid;
  logic       debit_port;
  logic       debit_macro;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      seen0_request <= 1'b0;
      seen1_request <= 1'b0;
    end else begin
      seen0_request <= port0_valid && port0_target[2:0] == BANK;
      seen1_request <= port1_valid && port1_target[2:0] == BANK;
    end
  end

  always_ff @(posedge clk) begin
    seen0_macro         <= port0_target[3];
    seen1_macro         <= port1_target[3];
    seen_block          <= merge_force || command_force;
    seen_available      <= available;
    seen_available_pair <= available_pair;
  end

  bank_router u_router (
    .clk            (clk),
    .reset_n        (local_reset_n),
    .port0_request  (seen0_request),
    .port0_macro    (seen0_macro),
    .port1_request  (seen1_request),
    .port1_macro    (seen1_macro),
    .block          (seen_block),
    .available      (seen_available),
    .available_pair (seen_available_pair),
    .room           (),
    .prefer_port1   (),
    .grant0         (grant0),
    .grant1         (grant1)
  );

  assign debit_valid = grant0 || grant1;
  assign debit_port  = grant1;
  assign debit_macro = grant1 ? seen1_macro : seen0_macro;

  // ISSUE SELECT
  logic        issue_valid;
  logic        issue_merge_op;
  logic        issue_macro;
  logic [7:0]  issue_row;
  logic        merge_macro;
  logic        merge_room;
  logic        merge_hazard;
  logic        command_hazard;
  logic        issue_command;
  logic        issue_next;
  logic        issue_next_macro;
  logic [7:0]  issue_next_row;
  logic [17:0] issue_next_operand;
  logic [1:0]  reserve;

  // A merge or command op in a cycle without a debit may be followed by a debit that the ports
  // granted against the same write buffer, so it needs room for both. A forced merge op blocks
  // that debit and needs room for itself only. Ports wait while it is forced, even when its write
  // buffer holds it, so the free slots drain the buffer. This keeps the step report within 11
  // edges of the queue load.
  assign merge_macro = merge_head_step[0];
  assign merge_room  = merge_force ? available[merge_macro] : available_pair[merge_macro];

  // A merge never follows an op on its meter in the next cycle, so it needs no bypass and its
  // wider arithmetic starts straight from the update data register.
  assign merge_hazard = issue_valid && {issue_row, issue_macro} == merge_head_step;
  assign issue_merge  = !debit_valid && merge_head_valid && merge_room && !merge_hazard;

  // The command request and key are registered here, because they come from the middle of the
  // strip. The registered request drops one cycle after the take is reported, so it is masked
  // for that cycle.
  logic       command_seen;
  logic [8:0] command_seen_key;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      command_seen <= 1'b0;
    end else begin
      command_seen <= command_request;
    end
  end

  always_ff @(posedge clk) begin
    command_seen_key <= command_key;
  end

  // A command reads no unfinished merge result, so it waits a cycle behind a merge on its meter.
  assign command_hazard = issue_valid && issue_merge_op && {issue_row, issue_macro} == command_seen_key;
  assign issue_command  = !debit_valid && !issue_merge && !merge_force && command_seen
                       && !command_taken && available_pair[command_seen_key[0]] && !command_hazard;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      command_taken <= 1'b0;
    end else begin
      command_taken <= issue_command;
    end
  end

  assign issue_next = debit_valid || issue_merge || issue_command;

  always_comb begin
    if (debit_valid) begin
      issue_next_macro   = debit_macro;
      issue_next_row     = debit_port ? port1_row : port0_row;
      issue_next_operand = {6'd0, debit_port ? port1_cost : port0_cost};
    end else if (issue_merge) begin
      issue_next_macro   = merge_head_step[0];
      issue_next_row     = merge_head_step[8:1];
      issue_next_operand = merge_head_sum;
    end else begin
      issue_next_macro   = command_seen_key[0];
      issue_next_row     = command_seen_key[8:1];
      issue_next_operand = '0;
    end
  end

  assign reserve[0] = issue_next && !issue_next_macro;
  assign reserve[1] = issue_next && issue_next_macro;

  // ISSUE STAGE
  logic        issue_debit;
  logic        issue_command_op;
  logic        issue_write;
  logic        issue_port;
  logic [17:0] issue_operand;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      issue_debit      <= debit_valid;
      issue_merge_op   <= !debit_valid && issue_merge;
      issue_command_op <= !debit_valid && !issue_merge;
      issue_write      <= command_write;
      issue_port       <= debit_port;
      issue_macro      <= issue_next_macro;
      issue_row        <= issue_next_row;
      issue_operand    <= issue_next_operand;
    end
  end

  // MACROS
  logic        access_valid;
  logic        access_macro;
  logic [7:0]  access_row;
  logic        update_valid;
  logic        update_macro;
  logic [7:0]  update_row;
  logic [1:0]  macro_read;
  logic [1:0]  buffer_write_enable;
  logic [7:0]  buffer_write_row [2];
  logic [63:0] buffer_write_data [2];
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_write_data [2];
  logic [63:0] sram_read_data [2];

  assign macro_read[0] = issue_valid && !issue_macro;
  assign macro_read[1] = issue_valid && issue_macro;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      sram_enable[m] = init_busy || macro_read[m] || buffer_write_enable[m];
      sram_write[m]  = init_busy || !macro_read[m];
      if (init_busy) begin
        sram_address[m]    = init_row;
        sram_write_data[m] = '0;
      end else begin
        sram_address[m]    = macro_read[m] ? issue_row : buffer_write_row[m];
        sram_write_data[m] = buffer_write_data[m];
      end
    end
  end

  sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  // ACCESS STAGE
  logic        access_debit;
  logic        access_merge;
  logic        access_command;
  logic        access_write;
  logic        access_port;
  logic [17:0] access_operand;
  logic        access_bypass;       // previous op, same meter
  logic        access_from_result;  // op two ahead, same meter

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      access_debit       <= issue_debit;
      access_merge       <= issue_merge_op;
      access_command     <= issue_command_op;
      access_write       <= issue_write;
      access_port        <= issue_port;
      access_macro       <= issue_macro;
      access_row         <= issue_row;
      access_operand     <= issue_operand;
      access_bypass      <= access_valid && {access_row, access_macro} == {issue_row, issue_macro};
      access_from_result <= update_valid && {update_row, update_macro} == {issue_row, issue_macro};
    end
  end

  // Newest copy other than the previous op: result register, then write buffer, then macro.
  logic [1:0]  buffer_hit;
  logic [62:0] buffer_data [2];
  logic [62:0] result_entry;
  logic        access_buffer_hit;
  logic [62:0] access_buffer_data;

  assign access_buffer_hit  = buffer_hit[access_macro];
  assign access_buffer_data = buffer_data[access_macro];

  // UPDATE STAGE
  logic        update_debit;
  logic        update_merge;
  logic        update_command;
  logic        update_write;
  logic        update_port;
  logic [17:0] update_operand;
  logic        update_bypass;
  logic        update_from_macro;
  logic [63:0] update_data;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      update_debit      <= access_debit;
      update_merge      <= access_merge;
      update_command    <= access_command;
      update_write      <= access_write;
      update_port       <= access_port;
      update_macro      <= access_macro;
      update_row        <= access_row;
      update_operand    <= access_operand;
      update_bypass     <= access_bypass;
      update_from_macro <= !access_from_result && !access_buffer_hit;
      if (access_from_result) begin
        update_data <= {1'b0, result_entry};
      end else if (access_buffer_hit) begin
        update_data <= {1'b0, access_buffer_data};
      end else begin
        update_data <= sram_read_data[access_macro];
      end
    end
  end

  // UPDATE DATAPATH
  logic        result_valid;
  logic        result_debit;
  logic        result_merge;
  logic        result_command;
  logic        result_write;
  logic        result_port;
  logic        result_exceed;
  logic        result_macro;
  logic [7:0]  result_row;
  logic        result_parity_bad;
  logic [23:0] result_tokens;
  logic [16:0] result_bound;
  logic [15:0] result_delta;
  logic [11:0] result_refill;
  logic [12:0] result_cap;
  logic signed [23:0] merge_left;
  logic signed [23:0] merge_right;
  logic        merge_below;
  logic        merge_floor;
  logic [21:0] merge_final;
  logic [21:0] final_tokens;
  logic [62:0] result_raw;
  logic [62:0] entry;
  logic [21:0] tokens;
  logic [15:0] delta;
  logic [11:0] refill;
  logic [12:0] cap;
  logic [11:0] cost;
  logic [21:0] debit_tokens;
  logic [15:0] debit_delta;
  logic        data_conform;
  logic        result_conform;
  logic [17:0] bound_tokens;
  logic        follow_merge;
  logic        conform;
  logic [21:0] conform_tokens;
  logic [21:0] exceed_tokens;
  logic [23:0] merge_addend_a;
  logic [23:0] merge_addend_b;
  logic [23:0] merge_addend_c;
  logic [23:0] merge_partial;
  logic [22:0] merge_carry;
  logic [23:0] merge_tokens;
  logic        debit_pass;
  logic [23:0] other_tokens;
  logic [15:0] other_delta;
  logic [16:0] merge_bound;
  logic        update_parity_bad;

  assign entry  = update_bypass ? result_raw : update_data[62:0];
  assign tokens = entry[21:0];
  assign delta  = entry[37:22];
  assign refill = entry[49:38];
  assign cap    = entry[62:50];
  assign cost   = update_operand[11:0];

  // Debit
  assign debit_tokens = tokens - {10'd0, cost};
  assign debit_delta  = delta + {4'd0, cost};

  // The verdict is compared on both copies ahead of the bypass select, which keeps the select
  // and its fanout off the compare. The compares are cut to the 12 bits of the cost, and
  // 65535 - cost is the inverted cost.
  assign data_conform   = !update_data[21]
                       && (|update_data[20:12] || update_data[11:0] >= cost)
                       && (!(&update_data[37:34]) || update_data[33:22] <= ~cost);
  assign result_conform = !result_tokens[21]
                       && (|result_tokens[20:12] || result_tokens[11:0] >= cost)
                       && (!(&result_delta[15:12]) || result_delta[11:0] <= ~cost);

  // A debit right behind a merge on its meter sees the merge result before its min is taken, so
  // both sides of the min are charged here and the finished compare picks one. Its delta is zero.
  assign follow_merge = update_bypass && result_merge;
  assign bound_tokens = {result_bound[16], result_bound} - {6'd0, cost};

  always_comb begin
    conform        = update_bypass ? result_conform : data_conform;
    conform_tokens = debit_tokens;
    exceed_tokens  = tokens;
    if (follow_merge) begin
      exceed_tokens = merge_final;
      if (!merge_below) begin
        conform        = !bound_tokens[17];
        conform_tokens = {{4{bound_tokens[17]}}, bound_tokens};
      end else if (merge_floor) begin
        conform = 1'b0;
      end
    end
  end

  // Merge, first half: the min and the floor are taken in the result stage.
  // The three-operand sum is reduced by hand with one carry-save row, because the synthesis
  // macc mapping builds it as a ripple chain. The +1 of the negated sum sits in the free carry bit.
  assign merge_addend_a = {{2{update_data[21]}}, update_data[21:0]};
  assign merge_addend_b = {12'd0, update_data[49:38]};
  assign merge_addend_c = ~{6'd0, update_operand};
  assign merge_partial  = merge_addend_a ^ merge_addend_b ^ merge_addend_c;
  assign merge_carry    = (merge_addend_a[22:0] & merge_addend_b[22:0])
                        | (merge_addend_a[22:0] & merge_addend_c[22:0])
                        | (merge_addend_b[22:0] & merge_addend_c[22:0]);
  assign merge_tokens   = merge_partial + {merge_carry, 1'b1};
  assign merge_bound    = {1'b0, update_data[62:50], 3'b000} - {1'b0, update_data[37:22]};

  // Conform is the last select into the result register.
  assign debit_pass = update_debit && conform;

  always_comb begin
    other_tokens = {2'b00, exceed_tokens};
    other_delta  = delta;
    if (update_merge) begin
      other_tokens = merge_tokens;
      other_delta  = '0;
    end else if (update_command) begin
      other_tokens = {2'b00, update_write ? command_tokens : tokens};
    end
  end

  assign update_parity_bad = update_from_macro && !update_bypass && ^update_data;

  // RESULT STAGE
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      result_debit      <= update_debit;
      result_merge      <= update_merge;
      result_command    <= update_command;
      result_port       <= update_port;
      result_macro      <= update_macro;
      result_row        <= update_row;
      result_parity_bad <= update_parity_bad;
      result_bound      <= merge_bound;
      result_refill     <= refill;
      result_cap        <= cap;
      result_write      <= update_merge || (update_command && update_write) || debit_pass;
      result_exceed     <= update_debit && !conform;
      result_tokens     <= debit_pass ? {2'b00, conform_tokens} : other_tokens;
      result_delta      <= debit_pass ? debit_delta : other_delta;
      if (update_command && update_write) begin
        result_refill <= command_refill;
        result_cap    <= command_cap;
      end
    end
  end

  // Merge finish: min(8*cap - delta, tokens - sum + refill), floored at -2^21
  assign merge_left   = result_tokens;
  assign merge_right  = {{7{result_bound[16]}}, result_bound};
  assign merge_below  = merge_left < merge_right;
  assign merge_floor  = result_tokens[23] && !(result_tokens[22] && result_tokens[21]);
  assign merge_final  = !merge_below ? {{5{result_bound[16]}}, result_bound}
                      : merge_floor  ? 22'h200000
                      : result_tokens[21:0];
  assign final_tokens = result_merge ? merge_final : result_tokens[21:0];

  assign result_raw   = {result_cap, result_refill, result_delta, result_tokens[21:0]};
  assign result_entry = {result_cap, result_refill, result_delta, final_tokens};

  // Even parity of both, for the macro write
  logic upper_parity;
  logic raw_parity;
  logic entry_parity;

  assign upper_parity = ^{result_cap, result_refill, result_delta};
  assign raw_parity   = upper_parity ^ (^result_tokens[21:0]);
  assign entry_parity = upper_parity ^ (^final_tokens);

  assign verdict_exceed[0] = result_valid && result_debit && !result_port && result_exceed;
  assign verdict_exceed[1] = result_valid && result_debit && result_port && result_exceed;

  // A command read leaves the entry unchanged, so the result register holds it as read.
  assign command_valid = result_valid && result_command;
  assign command_entry = result_raw;

  assign parity_error = result_valid && result_parity_bad;
  assign parity_meter = {result_row, result_macro, BANK};

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      snapshot_valid <= 1'b0;
      snapshot_delta <= '0;
    end else begin
      snapshot_valid <= update_valid && update_merge;
      if (update_valid && update_merge) begin
        snapshot_delta <= delta;
      end
    end
  end

  // WRITE BUFFERS
  bank_write_buffer #(
    .DEPTH             (WRITE_BUFFER_DEPTH)
  ) u_write_buffer0 (
    .clk               (clk),
    .reset_n           (local_reset_n),
    .reserve           (reserve[0]),
    .read_active       (macro_read[0]),
    .incoming_plain    (update_valid && !update_merge && !update_macro),
    .available         (available[0]),
    .available_pair    (available_pair[0]),
    .search_row        (access_row),
    .search_hit        (buffer_hit[0]),
    .search_data       (buffer_data[0]),
    .result_valid      (result_valid && !result_macro),
    .result_write      (result_write),
    .result_merge      (result_merge),
    .result_row        (result_row),
    .result_data       (result_entry),
    .result_parity     (entry_parity),
    .result_raw        (result_raw),
    .result_raw_parity (raw_parity),
    .write_enable      (buffer_write_enable[0]),
    .write_row         (buffer_write_row[0]),
    .write_data        (buffer_write_data[0])
  );

  bank_write_buffer #(
    .DEPTH             (WRITE_BUFFER_DEPTH)
  ) u_write_buffer1 (
    .clk               (clk),
    .reset_n           (local_reset_n),
    .reserve           (reserve[1]),
    .read_active       (macro_read[1]),
    .incoming_plain    (update_valid && !update_merge && update_macro),
    .available         (available[1]),
    .available_pair    (available_pair[1]),
    .search_row        (access_row),
    .search_hit        (buffer_hit[1]),
    .search_data       (buffer_data[1]),
    .result_valid      (result_valid && result_macro),
    .result_write      (result_write),
    .result_merge      (result_merge),
    .result_row        (result_row),
    .result_data       (result_entry),
    .result_parity     (entry_parity),
    .result_raw        (result_raw),
    .result_raw_parity (raw_parity),
    .write_enable      (buffer_write_enable[1]),
    .write_row         (buffer_write_row[1]),
    .write_data        (buffer_write_data[1])
  );

  // HAZARD CHECKS
  assert property (@(posedge clk) disable iff (!local_reset_n) !(update_valid && !update_debit && update_bypass && result_merge));
  assert property (@(posedge clk) disable iff (!local_reset_n) !(update_valid && update_merge && update_bypass));

endmodule
