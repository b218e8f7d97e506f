// Write buffer of one macro: reserved at issue, merged by row, searched by the read path.
module bank_write_buffer #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reserve,
  input  logic        read_active,    // macro slot taken by a read this cycle
  input  logic        incoming_plain, // non-merge op enters the result stage at this edge
  output logic        available,      // room for one reservation at the next edge
  output logic        available_pair, // room for one at each of the next two edges

  input  logic [7:0]  search_row,
  output logic        search_hit,
  output logic [62:0] search_data,

  input  logic        result_valid,
  input  logic        result_write,
  input  logic        result_merge,
  input  logic [7:0]  result_row,
  input  logic [62:0] result_data,
  input  logic        result_parity,
  input  logic [62:0] result_raw,     // same entry before the merge finish, for the direct write
  input  logic        result_raw_parity,

  output logic        write_enable,
  output logic [7:0]  write_row,
  output logic [63:0] write_data      // with even parity in bit 63
);

  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       entry_row  [DEPTH];
  logic [62:0]      entry_data [DEPTH];
  logic [DEPTH-1:0] entry_parity;
  logic [2:0]       held;             // occupied plus reserved entries

  logic [DEPTH-1:0] search_match;
  logic [DEPTH-1:0] result_match;
  logic [DEPTH-1:0] drain_select;
  logic [DEPTH-1:0] merge_select;
  logic [DEPTH-1:0] allocate_select;
  logic             empty;
  logic             drain;
  logic             direct;
  logic             store;
  logic             merge_into;
  logic             allocate;
  logic [2:0]       release_count;
  logic [2:0]       held_next;
  logic             empty_next;
  logic             release_ahead;

  // SEARCH
  always_comb begin
    search_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      search_match[k] = entry_valid[k] && entry_row[k] == search_row;
      if (search_match[k]) begin
        search_data = search_data | entry_data[k];
      end
    end
  end

  assign search_hit = |search_match;

  // DRAIN AND DIRECT WRITE
  assign empty = ~|entry_valid;
  assign drain = !read_active && !empty;

  // A result goes straight to the macro only when nothing older is buffered, so rows stay in order.
  // A merge result is never written directly because its tokens come out of the finishing compare.
  assign direct = result_valid && result_write && !result_merge && empty && !read_active;

  always_comb begin
    drain_select = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry_valid[k]) begin
        drain_select = '0;
        drain_select[k] = drain;
      end
    end
  end

  // Parity comes with the result and is stored with the entry, so the late drain and direct
  // selects reach the macro through the data mux only.
  always_comb begin
    write_row  = result_row;
    write_data = {result_raw_parity, result_raw};
    if (!direct) begin
      write_row  = '0;
      write_data = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (drain_select[k]) begin
          write_row  = write_row | entry_row[k];
          write_data = write_data | {entry_parity[k], entry_data[k]};
        end
      end
    end
  end

  assign write_enable = drain || direct;

  // STORE OR MERGE
  // An entry that drains in this cycle cannot take the merge, so the result gets its own entry.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      result_match[k] = entry_valid[k] && entry_row[k] == result_row;
    end
  end

  assign store        = result_valid && result_write && !direct;
  assign merge_select = result_match & ~drain_select & {DEPTH{store}};
  assign merge_into   = |merge_select;
  assign allocate     = store && !merge_into;

  always_comb begin
    allocate_select = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        allocate_select = '0;
        allocate_select[k] = allocate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drain_select) | allocate_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (allocate_select[k]) begin
        entry_row[k] <= result_row;
      end
      if (allocate_select[k] || merge_select[k]) begin
        entry_data[k]   <= result_data;
        entry_parity[k] <= result_parity;
      end
    end
  end

  // RESERVATIONS
  assign release_count = {2'b00, result_valid && !result_write}
                       + {2'b00, direct}
                       + {2'b00, merge_into}
                       + {2'b00, drain};
  assign held_next = held + {2'b00, reserve} - release_count;

  // A full buffer still takes an issue when the next edge is sure to free an entry: a free slot
  // then drains a buffered row, or retires the incoming result directly or without a write.
  assign empty_next    = ~|((entry_valid & ~drain_select) | allocate_select);
  assign release_ahead = !reserve && (!empty_next || incoming_plain);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held           <= 3'd0;
      available      <= 1'b0;
      available_pair <= 1'b0;
    end else begin
      held           <= held_next;
      available      <= held_next < 3'(DEPTH) || release_ahead;
      available_pair <= held_next < 3'(DEPTH - 1) || (held_next < 3'(DEPTH) && release_ahead);
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) held_next <= 3'(DEPTH));
  assert property (@(posedge clk) disable iff (!reset_n) !(reserve && !available));
  assert property (@(posedge clk) disable iff (!reset_n) (search_match & (search_match - 1'b1)) == '0);

endmodule
