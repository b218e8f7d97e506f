// Bank cluster: debit ports, router, eight meter banks, meter commands and parity reports.
module bank_array (
  input  logic         clk,
  input  logic         reset_n,
  output logic         init_done,

  // DEBIT PORTS
  input  logic         debit0_valid,
  output logic         debit0_ready,
  input  logic [11:0]  debit0_meter,
  input  logic [15:0]  debit0_length,
  input  logic [7:0]   debit0_tag,
  input  logic         debit1_valid,
  output logic         debit1_ready,
  input  logic [11:0]  debit1_meter,
  input  logic [15:0]  debit1_length,
  input  logic [7:0]   debit1_tag,
  output logic         verdict0_valid,
  output logic [7:0]   verdict0_tag,
  output logic         verdict0_exceed,
  output logic         verdict1_valid,
  output logic [7:0]   verdict1_tag,
  output logic         verdict1_exceed,

  // MERGE OPS
  input  logic         merge_op_valid,
  input  logic [8:0]   merge_op_step,
  input  logic [143:0] merge_op_sum,     // bank b at [18b+17:18b]
  output logic [7:0]   snapshot_valid,
  output logic [127:0] snapshot_delta,   // bank b at [16b+15:16b]

  // METER COMMANDS
  input  logic         meter_cmd_valid,
  input  logic         meter_cmd_write,
  input  logic [11:0]  meter_cmd_index,
  input  logic [21:0]  meter_cmd_tokens,
  input  logic [11:0]  meter_cmd_refill,
  input  logic [12:0]  meter_cmd_cap,
  output logic         meter_cmd_done,
  output logic [63:0]  meter_cmd_entry,  // entry as read for a read command
  output logic         parity_error,
  output logic [11:0]  parity_meter
);

  // LOCAL RESET
  // Every unit of the cluster registers the reset once more, so that the long reset net ends in
  // one flop per unit and the whole cluster still leaves reset in the same cycle.
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // DEBIT PORTS
  // Each port holds its own copy of the bank grants, so a pop needs the bank state only.
  logic        head0_valid;
  logic [3:0]  head0_target;
  logic [7:0]  sent0_row;
  logic [11:0] sent0_cost;
  logic        head1_valid;
  logic [3:0]  head1_target;
  logic [7:0]  sent1_row;
  logic [11:0] sent1_cost;
  logic [7:0]  bank_merge_force;
  logic [7:0]  bank_block;
  logic [15:0] bank_available;       // bank b macro m at bit 2b+m
  logic [15:0] bank_available_pair;
  logic [7:0]  bank_exceed0;
  logic [7:0]  bank_exceed1;
  logic [7:0]  command_force;

  assign bank_block = bank_merge_force | command_force;

  debit_ingress #(
    .PORT (0)
  ) u_ingress0 (
    .clk                 (clk),
    .reset_n             (reset_n),
    .init_done           (init_done),
    .debit_valid         (debit0_valid),
    .debit_ready         (debit0_ready),
    .debit_meter         (debit0_meter),
    .debit_length        (debit0_length),
    .debit_tag           (debit0_tag),
    .head_valid          (head0_valid),
    .head_target         (head0_target),
    .other_valid         (head1_valid),
    .other_target        (head1_target),
    .sent_row            (sent0_row),
    .sent_cost           (sent0_cost),
    .bank_block          (bank_block),
    .bank_available      (bank_available),
    .bank_available_pair (bank_available_pair),
    .result_exceed       (|bank_exceed0),
    .verdict_valid       (verdict0_valid),
    .verdict_tag         (verdict0_tag),
    .verdict_exceed      (verdict0_exceed)
  );

  debit_ingress #(
    .PORT (1)
  ) u_ingress1 (
    .clk                 (clk),
    .reset_n             (reset_n),
    .init_done           (init_done),
    .debit_valid         (debit1_valid),
    .debit_ready         (debit1_ready),
    .debit_meter         (debit1_meter),
    .debit_length        (debit1_length),
    .debit_tag           (debit1_tag),
    .head_valid          (head1_valid),
    .head_target         (head1_target),
    .other_valid         (head0_valid),
    .other_target        (head0_target),
    .sent_row            (sent1_row),
    .sent_cost           (sent1_cost),
    .bank_block          (bank_block),
    .bank_available      (bank_available),
    .bank_available_pair (bank_available_pair),
    .result_exceed       (|bank_exceed1),
    .verdict_valid       (verdict1_valid),
    .verdict_tag         (verdict1_tag),
    .verdict_exceed      (verdict1_exceed)
  );

  // METER COMMAND
  logic        command_pending;
  logic        command_write;
  logic [11:0] command_index;
  logic [21:0] command_tokens;
  logic [11:0] command_refill;
  logic [12:0] command_cap;
  logic [4:0]  command_wait;
  logic        command_due;
  logic [7:0]  command_request;
  logic [7:0]  command_taken;
  logic [7:0]  command_valid;
  logic [62:0] command_entry [8];
  logic [62:0] command_result;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      command_pending <= 1'b0;
      command_wait    <= '0;
    end else if (meter_cmd_valid) begin
      command_pending <= 1'b1;
      command_wait    <= '0;
    end else begin
      if (|command_taken) begin
        command_pending <= 1'b0;
      end
      if (command_pending && init_done && !command_due) begin
        command_wait <= command_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meter_cmd_valid) begin
      command_write  <= meter_cmd_write;
      command_index  <= meter_cmd_index;
      command_tokens <= meter_cmd_tokens;
      command_refill <= meter_cmd_refill;
      command_cap    <= meter_cmd_cap;
    end
  end

  // The force reaches the ports through a register, and they decide a debit one cycle before its
  // update slot. Raising it at 15 frees the slot after the bank has seen the request for 16 cycles.
  assign command_due = command_wait == 5'd15;

  // A bank registers its request, and the ports see the force from a register. A bank takes the
  // command from its registered request, and the request drops while that take is reported.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      command_request[b] = command_pending && init_done && !(|command_taken)
                        && command_index[2:0] == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      command_force <= '0;
    end else begin
      command_force <= command_due ? command_request : 8'd0;
    end
  end

  always_comb begin
    command_result = '0;
    for (int b = 0; b < 8; b++) begin
      if (command_valid[b]) begin
        command_result = command_result | command_entry[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      meter_cmd_done  <= 1'b0;
      meter_cmd_entry <= '0;
    end else begin
      meter_cmd_done <= |command_valid;
      if (|command_valid) begin
        meter_cmd_entry <= {^command_result, command_result};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!local_reset_n) !(meter_cmd_valid && command_pending));

  // BANKS
  logic [7:0]  bank_init_done;
  logic [7:0]  bank_parity_error;
  logic [11:0] bank_parity_meter [8];

  bucket_bank #(
    .BANK (3'd0)
  ) u_bank0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[0]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[0]),
    .merge_force     (bank_merge_force[0]),
    .available       (bank_available[1:0]),
    .available_pair  (bank_available_pair[1:0]),
    .verdict_exceed  ({bank_exceed1[0], bank_exceed0[0]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[17:0]),
    .snapshot_valid  (snapshot_valid[0]),
    .snapshot_delta  (snapshot_delta[15:0]),
    .command_request (command_request[0]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[0]),
    .command_valid   (command_valid[0]),
    .command_entry   (command_entry[0]),
    .parity_error    (bank_parity_error[0]),
    .parity_meter    (bank_parity_meter[0])
  );

  bucket_bank #(
    .BANK (3'd1)
  ) u_bank1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[1]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[1]),
    .merge_force     (bank_merge_force[1]),
    .available       (bank_available[3:2]),
    .available_pair  (bank_available_pair[3:2]),
    .verdict_exceed  ({bank_exceed1[1], bank_exceed0[1]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[35:18]),
    .snapshot_valid  (snapshot_valid[1]),
    .snapshot_delta  (snapshot_delta[31:16]),
    .command_request (command_request[1]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[1]),
    .command_valid   (command_valid[1]),
    .command_entry   (command_entry[1]),
    .parity_error    (bank_parity_error[1]),
    .parity_meter    (bank_parity_meter[1])
  );

  bucket_bank #(
    .BANK (3'd2)
  ) u_bank2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[2]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[2]),
    .merge_force     (bank_merge_force[2]),
    .available       (bank_available[5:4]),
    .available_pair  (bank_available_pair[5:4]),
    .verdict_exceed  ({bank_exceed1[2], bank_exceed0[2]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[53:36]),
    .snapshot_valid  (snapshot_valid[2]),
    .snapshot_delta  (snapshot_delta[47:32]),
    .command_request (command_request[2]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[2]),
    .command_valid   (command_valid[2]),
    .command_entry   (command_entry[2]),
    .parity_error    (bank_parity_error[2]),
    .parity_meter    (bank_parity_meter[2])
  );

  bucket_bank #(
    .BANK (3'd3)
  ) u_bank3 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[3]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[3]),
    .merge_force     (bank_merge_force[3]),
    .available       (bank_available[7:6]),
    .available_pair  (bank_available_pair[7:6]),
    .verdict_exceed  ({bank_exceed1[3], bank_exceed0[3]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[71:54]),
    .snapshot_valid  (snapshot_valid[3]),
    .snapshot_delta  (snapshot_delta[63:48]),
    .command_request (command_request[3]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[3]),
    .command_valid   (command_valid[3]),
    .command_entry   (command_entry[3]),
    .parity_error    (bank_parity_error[3]),
    .parity_meter    (bank_parity_meter[3])
  );

  bucket_bank #(
    .BANK (3'd4)
  ) u_bank4 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[4]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[4]),
    .merge_force     (bank_merge_force[4]),
    .available       (bank_available[9:8]),
    .available_pair  (bank_available_pair[9:8]),
    .verdict_exceed  ({bank_exceed1[4], bank_exceed0[4]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[89:72]),
    .snapshot_valid  (snapshot_valid[4]),
    .snapshot_delta  (snapshot_delta[79:64]),
    .command_request (command_request[4]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[4]),
    .command_valid   (command_valid[4]),
    .command_entry   (command_entry[4]),
    .parity_error    (bank_parity_error[4]),
    .parity_meter    (bank_parity_meter[4])
  );

  bucket_bank #(
    .BANK (3'd5)
  ) u_bank5 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[5]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[5]),
    .merge_force     (bank_merge_force[5]),
    .available       (bank_available[11:10]),
    .available_pair  (bank_available_pair[11:10]),
    .verdict_exceed  ({bank_exceed1[5], bank_exceed0[5]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[107:90]),
    .snapshot_valid  (snapshot_valid[5]),
    .snapshot_delta  (snapshot_delta[95:80]),
    .command_request (command_request[5]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[5]),
    .command_valid   (command_valid[5]),
    .command_entry   (command_entry[5]),
    .parity_error    (bank_parity_error[5]),
    .parity_meter    (bank_parity_meter[5])
  );

  bucket_bank #(
    .BANK (3'd6)
  ) u_bank6 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[6]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[6]),
    .merge_force     (bank_merge_force[6]),
    .available       (bank_available[13:12]),
    .available_pair  (bank_available_pair[13:12]),
    .verdict_exceed  ({bank_exceed1[6], bank_exceed0[6]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[125:108]),
    .snapshot_valid  (snapshot_valid[6]),
    .snapshot_delta  (snapshot_delta[111:96]),
    .command_request (command_request[6]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[6]),
    .command_valid   (command_valid[6]),
    .command_entry   (command_entry[6]),
    .parity_error    (bank_parity_error[6]),
    .parity_meter    (bank_parity_meter[6])
  );

  bucket_bank #(
    .BANK (3'd7)
  ) u_bank7 (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_done       (bank_init_done[7]),
    .port0_valid     (head0_valid),
    .port0_target    (head0_target),
    .port0_row       (sent0_row),
    .port0_cost      (sent0_cost),
    .port1_valid     (head1_valid),
    .port1_target    (head1_target),
    .port1_row       (sent1_row),
    .port1_cost      (sent1_cost),
    .command_force   (command_force[7]),
    .merge_force     (bank_merge_force[7]),
    .available       (bank_available[15:14]),
    .available_pair  (bank_available_pair[15:14]),
    .verdict_exceed  ({bank_exceed1[7], bank_exceed0[7]}),
    .merge_op_valid  (merge_op_valid),
    .merge_op_step   (merge_op_step),
    .merge_op_sum    (merge_op_sum[143:126]),
    .snapshot_valid  (snapshot_valid[7]),
    .snapshot_delta  (snapshot_delta[127:112]),
    .command_request (command_request[7]),
    .command_write   (command_write),
    .command_key     (command_index[11:3]),
    .command_tokens  (command_tokens),
    .command_refill  (command_refill),
    .command_cap     (command_cap),
    .command_taken   (command_taken[7]),
    .command_valid   (command_valid[7]),
    .command_entry   (command_entry[7]),
    .parity_error    (bank_parity_error[7]),
    .parity_meter    (bank_parity_meter[7])
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_init_done;
    end
  end

  // PARITY REPORTS
  // Reports from several banks in one cycle wait here and leave one per cycle, lowest bank first.
  logic [7:0]  parity_pending;
  logic [11:0] parity_pending_meter [8];
  logic [7:0]  parity_send;

  always_comb begin
    parity_send = '0;
    for (int b = 7; b >= 0; b--) begin
      if (parity_pending[b]) begin
        parity_send = '0;
        parity_send[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      parity_pending <= '0;
      parity_error   <= 1'b0;
      parity_meter   <= '0;
    end else begin
      parity_pending <= (parity_pending & ~parity_send) | bank_parity_error;
      parity_error   <= |parity_send;
      for (int b = 0; b < 8; b++) begin
        if (parity_send[b]) begin
          parity_meter <= parity_pending_meter[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_parity_error[b]) begin
        parity_pending_meter[b] <= bank_parity_meter[b];
      end
    end
  end

endmodule
