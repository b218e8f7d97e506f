// Debit port: port register with skid entries, its copy of the bank grants, token cost and verdict.
module debit_ingress #(
  parameter int PORT  = 0,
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

  // HEADS
  output logic        head_valid,
  output logic [3:0]  head_target,    // meter[3:0]: macro and bank
  input  logic        other_valid,
  input  logic [3:0]  other_target,
  output logic [7:0]  sent_row,       // head of the previous cycle, for the bank that took it
  output logic [11:0] sent_cost,

  // BANK STATE
  input  logic [7:0]  bank_block,
  input  logic [15:0] bank_available,       // bank b macro m at bit 2b+m
  input  logic [15:0] bank_available_pair,

  input  logic        result_exceed,  // from the bank result stage
  output logic        verdict_valid,
  output logic [7:0]  verdict_tag,
  output logic        verdict_exceed
);

  // LOCAL RESET AND INIT
  // Both are registered here once more, so that their long nets end in one flop each.
  logic local_reset_n;
  logic local_init_done;

  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      local_init_done <= 1'b0;
    end else begin
      local_init_done <= init_done;
    end
  end

  // PORT QUEUE
  // Entries stay in place and the pointers move, so the late pop loads no data.
  logic [11:0] entry_meter  [DEPTH];
  logic [15:0] entry_length [DEPTH];
  logic [7:0]  entry_tag    [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  read_next;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        accept;
  logic        head_pop;
  logic [11:0] head_meter;
  logic [15:0] head_length;
  logic [11:0] head_cost;

  assign accept     = debit_valid && debit_ready;
  assign count_next = count - {2'b00, head_pop} + {2'b00, accept};
  assign read_next  = !head_pop ? read_pointer
                    : read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      count         <= 3'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      debit_ready   <= 1'b0;
    end else begin
      count        <= count_next;
      read_pointer <= read_next;
      debit_ready  <= local_init_done && count_next < 3'(DEPTH);
      if (accept) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_meter[write_pointer]  <= debit_meter;
      entry_length[write_pointer] <= debit_length;
      entry_tag[write_pointer]    <= debit_tag;
    end
  end

  // The head's valid bit and bank and macro drive the other port and every bank, so they are
  // also kept in flops of their own, loaded with the head of the next cycle.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && write_pointer == read_next) begin
      head_target <= debit_meter[3:0];
    end else begin
      head_target <= entry_meter[read_next][3:0];
    end
  end

  assign head_meter  = entry_meter[read_pointer];
  assign head_length = entry_length[read_pointer];

  // One token per started 32 bytes
  assign head_cost = {1'b0, head_length[15:5]} + {11'd0, |head_length[4:0]};

  // GRANTS
  // Every bank decides the same grants one cycle later from registered copies of these inputs,
  // so the head leaves here in the cycle in which its bank learns of it.
  logic [1:0] room [8];
  logic [7:0] prefer_port1;
  logic [7:0] grant_own;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic own_request;
    logic other_request;
    logic grant0;
    logic grant1;

    assign own_request   = head_valid && head_target[2:0] == 3'(b);
    assign other_request = other_valid && other_target[2:0] == 3'(b);

    bank_router u_router (
      .clk            (clk),
      .reset_n        (local_reset_n),
      .port0_request  (PORT == 0 ? own_request : other_request),
      .port0_macro    (PORT == 0 ? head_target[3] : other_target[3]),
      .port1_request  (PORT == 0 ? other_request : own_request),
      .port1_macro    (PORT == 0 ? other_target[3] : head_target[3]),
      .block          (bank_block[b]),
      .available      (bank_available[2*b +: 2]),
      .available_pair (bank_available_pair[2*b +: 2]),
      .room           (room[b]),
      .prefer_port1   (prefer_port1[b]),
      .grant0         (grant0),
      .grant1         (grant1)
    );

    assign grant_own[b] = PORT == 0 ? grant0 : grant1;
  end

  // POP
  // This is the grant of the head's own bank. It is written out here so that the other port's
  // head, which comes late from the other end of the band, passes only a compare and two gates.
  logic [1:0] own_room;
  logic       own_turn;
  logic       other_meets;

  assign own_room    = room[head_target[2:0]];
  assign own_turn    = PORT == 0 ? !prefer_port1[head_target[2:0]] : prefer_port1[head_target[2:0]];
  assign other_meets = other_valid && other_target[2:0] == head_target[2:0]
                    && own_room[other_target[3]];
  assign head_pop    = head_valid && own_room[head_target[3]] && (own_turn || !other_meets);

  always_ff @(posedge clk) begin
    sent_row  <= head_meter[11:4];
    sent_cost <= head_cost;
  end

  // TAG PIPELINE
  // Tags wait here while the bank pipeline runs, because every bank has the same depth.
  logic [4:0] tag_valid;
  logic [7:0] tag_stage [5];

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], head_pop};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= entry_tag[read_pointer];
    for (int k = 1; k < 5; k++) begin
      tag_stage[k] <= tag_stage[k - 1];
    end
  end

  // VERDICT REGISTER
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      verdict_valid  <= 1'b0;
      verdict_tag    <= '0;
      verdict_exceed <= 1'b0;
    end else begin
      verdict_valid  <= tag_valid[4];
      verdict_exceed <= tag_valid[4] && result_exceed;
      if (tag_valid[4]) begin
        verdict_tag <= tag_stage[4];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!local_reset_n) head_pop == |grant_own);
  assert property (@(posedge clk) disable iff (!local_reset_n) head_valid == (count != 3'd0));
  assert property (@(posedge clk) disable iff (!local_reset_n) !head_valid || head_target == head_meter[3:0]);
  assert property (@(posedge clk) disable iff (!local_reset_n) !(result_exceed && !tag_valid[4]));

endmodule
