// Debit port: port register with skid entries, token cost and the verdict register.
module debit_ingress #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        init_done,

  input  logic        debit_valid,
  output logic        debit_ready,
  input  logic [11:0] debit_meter,
  input  logic [15:0] debit_length,
  input  logic [7:0]  debit_tag,

  output logic        head_valid,
  output logic [11:0] head_meter,
  output logic [11:0] head_cost,
  input  logic        head_pop,

  input  logic        result_exceed,  // from the bank result stage
  output logic        verdict_valid,
  output logic [7:0]  verdict_tag,
  output logic        verdict_exceed
);

  // PORT QUEUE
  logic [11:0] entry_meter  [DEPTH];
  logic [15:0] entry_length [DEPTH];
  logic [7:0]  entry_tag    [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  position;
  logic        accept;

  assign accept     = debit_valid && debit_ready;
  assign position   = count - {2'b00, head_pop};
  assign count_next = position + {2'b00, accept};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count       <= 3'd0;
      debit_ready <= 1'b0;
    end else begin
      count       <= count_next;
      debit_ready <= init_done && count_next < 3'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (accept && position == 3'(k)) begin
        entry_meter[k]  <= debit_meter;
        entry_length[k] <= debit_length;
        entry_tag[k]    <= debit_tag;
      end else if (head_pop && k < DEPTH - 1) begin
        entry_meter[k]  <= entry_meter[(k + 1) % DEPTH];
        entry_length[k] <= entry_length[(k + 1) % DEPTH];
        entry_tag[k]    <= entry_tag[(k + 1) % DEPTH];
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_meter = entry_meter[0];

  // One token per started 32 bytes
  assign head_cost = {1'b0, entry_length[0][15:5]} + {11'd0, |entry_length[0][4:0]};

  // TAG PIPELINE
  // Tags wait here while the bank pipeline runs, because every bank has the same depth.
  logic [3:0] tag_valid;
  logic [7:0] tag_stage [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], head_pop};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= entry_tag[0];
    tag_stage[1] <= tag_stage[0];
    tag_stage[2] <= tag_stage[1];
    tag_stage[3] <= tag_stage[2];
  end

  // VERDICT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid  <= 1'b0;
      verdict_tag    <= '0;
      verdict_exceed <= 1'b0;
    end else begin
      verdict_valid  <= tag_valid[3];
      verdict_exceed <= tag_valid[3] && result_exceed;
      if (tag_valid[3]) begin
        verdict_tag <= tag_stage[3];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(head_pop && !head_valid));
  assert property (@(posedge clk) disable iff (!reset_n) !(result_exceed && !tag_valid[3]));

endmodule
