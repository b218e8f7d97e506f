// Two-entry queue of merge ops waiting for a free update slot in one bank.
module merge_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [8:0]  push_step,
  input  logic [17:0] push_sum,
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_step,
  output logic [17:0] head_sum,
  output logic        force_issue
);

  localparam int FORCE_WAIT = 4;

  logic [1:0]  count;
  logic        full;
  logic [2:0]  push_age;
  logic [8:0]  tail_step;
  logic [17:0] tail_sum;
  logic        write_head;
  logic        write_tail;

  assign head_valid = count != 2'd0;
  assign full       = count == 2'd2;

  // FORCE
  // The head is forced after four cycles as well as on a full queue, because the last step of a
  // sweep has no successor to fill the queue. A lone entry is always the newest push, so the age
  // of the last push is the head's wait.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_age <= '0;
    end else if (push) begin
      push_age <= '0;
    end else if (push_age != 3'(FORCE_WAIT)) begin
      push_age <= push_age + 3'd1;
    end
  end

  assign force_issue = full || (head_valid && push_age == 3'(FORCE_WAIT));

  // WRITE POSITION
  assign write_head = push && ((count == 2'd0) || (count == 2'd1 && pop));
  assign write_tail = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (write_head) begin
      head_step <= push_step;
      head_sum  <= push_sum;
    end else if (pop) begin
      head_step <= tail_step;
      head_sum  <= tail_sum;
    end

    if (write_tail) begin
      tail_step <= push_step;
      tail_sum  <= push_sum;
    end
  end

  // QUEUE LIMITS
  assert property (@(posedge clk) disable iff (!reset_n) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (!reset_n) !(pop && !head_valid));

endmodule
