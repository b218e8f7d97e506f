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
  logic        read_pointer;
  logic        write_pointer;
  logic [8:0]  entry_step [2];
  logic [17:0] entry_sum  [2];

  assign head_valid = count != 2'd0;
  assign full       = count == 2'd2;

  // FORCE
  // The head is forced after four cycles as well as on a full queue, because the last step of a
  // sweep has no successor to fill the queue. A lone entry is always the newest push, so the age
  // of the last push is the head's wait. The force is raised one cycle early, because the ports
  // decide a debit one cycle before it takes the update slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_age <= '0;
    end else if (push) begin
      push_age <= '0;
    end else if (push_age != 3'(FORCE_WAIT - 1)) begin
      push_age <= push_age + 3'd1;
    end
  end

  assign force_issue = full || (head_valid && push_age == 3'(FORCE_WAIT - 1));

  // ENTRIES
  // Entries stay in place and the pointers move, so a pop loads no data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count         <= 2'd0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_step[write_pointer] <= push_step;
      entry_sum[write_pointer]  <= push_sum;
    end
  end

  assign head_step = entry_step[read_pointer];
  assign head_sum  = entry_sum[read_pointer];

  // QUEUE LIMITS
  assert property (@(posedge clk) disable iff (!reset_n) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (!reset_n) !(pop && !head_valid));

endmodule
