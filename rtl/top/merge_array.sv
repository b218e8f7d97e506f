// Peer delta summing, merge op issue and snapshot row collection for the sweep.
module merge_array (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         epoch_start,
  input  logic         step_valid,
  input  logic [8:0]   step_index,
  output logic         merge_read,
  output logic [8:0]   merge_row,
  input  logic [3:0]   merge_valid,     // from the boundary registers
  input  logic [3:0]   merge_good,
  input  logic [511:0] merge_data,      // peer n at [128n+127:128n]
  output logic         merge_op_valid,
  output logic [8:0]   merge_op_step,
  output logic [143:0] merge_op_sum,    // bank b at [18b+17:18b]
  input  logic [7:0]   bank_snapshot_valid,
  input  logic [127:0] bank_snapshot_delta,
  output logic         snapshot_valid,
  output logic [127:0] snapshot_data,
  output logic [3:0]   frame_mask,
  output logic         drained
);

  // A step issued in cycle T is answered at the boundary registers in T+8 and reaches the
  // banks in T+10. Every bank has reported it by T+22, so its snapshot row leaves in T+24.
  localparam int ANSWER_STAGE   = 7;
  localparam int POP_STAGE      = 22;
  localparam int PIPELINE_DEPTH = 23;

  logic                      local_reset_n;
  logic [PIPELINE_DEPTH-1:0] step_pipe;
  logic                      answer_due;
  logic [3:0]                peer_used;
  logic [135:0]              pair_sum_low;    // peers 0 and 1, meter i at [17i+16:17i]
  logic [135:0]              pair_sum_high;   // peers 2 and 3
  logic                      sum_valid;
  logic [8:0]                op_count;
  logic [15:0]               snapshot_store [8][4];
  logic [1:0]                write_pointer [8];
  logic [3:0]                read_select;     // one-hot row of each bank's store
  logic                      pop;

  // ROW READ
  assign merge_read = step_valid;
  assign merge_row  = step_index;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // STEP TRACKING
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      step_pipe <= '0;
    end else begin
      step_pipe <= {step_pipe[PIPELINE_DEPTH-2:0], step_valid};
    end
  end

  assign answer_due = step_pipe[ANSWER_STAGE];
  assign pop        = step_pipe[POP_STAGE];

  // The registered flag leaves out a step issued in the current cycle. The sequencer reads it only
  // after its last step, when no step can be issued.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      drained <= 1'b1;
    end else begin
      drained <= !step_valid && !(|step_pipe[PIPELINE_DEPTH-2:0]);
    end
  end

  // PEER MASK
  assign peer_used = merge_valid & merge_good;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      frame_mask <= '0;
    end else if (answer_due) begin
      frame_mask <= peer_used;
    end
  end

  // PAIR SUMS
  // The peer mask selects among the finished sums, so the late and heavily loaded mask bits pass
  // one mux instead of entering the adders.
  function automatic logic [16:0] pair_sum(input logic [1:0] used, input logic [15:0] first,
                                           input logic [15:0] second);
    case (used)
      2'b11:   return 17'(first) + 17'(second);
      2'b01:   return 17'(first);
      2'b10:   return 17'(second);
      default: return '0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      pair_sum_low[17*i +: 17]  <= pair_sum(peer_used[1:0], merge_data[16*i +: 16],
                                            merge_data[128+16*i +: 16]);
      pair_sum_high[17*i +: 17] <= pair_sum(peer_used[3:2], merge_data[256+16*i +: 16],
                                            merge_data[384+16*i +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= answer_due;
    end
  end

  // MERGE OP
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      merge_op_sum[18*i +: 18] <= 18'(pair_sum_low[17*i +: 17]) + 18'(pair_sum_high[17*i +: 17]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      merge_op_valid <= 1'b0;
      merge_op_step  <= '0;
      op_count       <= '0;
    end else begin
      merge_op_valid <= sum_valid;
      if (epoch_start) begin
        op_count <= '0;
      end else if (sum_valid) begin
        merge_op_step <= op_count;
        op_count      <= op_count + 9'd1;
      end
    end
  end

  // SNAPSHOT COLLECTION
  // Banks report a step up to 12 cycles after its merge op, so up to four steps are
  // held per bank. Pointers restart with each sweep, which begins only once drained.
  always_ff @(posedge clk) begin
    if (!local_reset_n || epoch_start) begin
      for (int b = 0; b < 8; b++) begin
        write_pointer[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_snapshot_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_snapshot_valid[b]) begin
        snapshot_store[b][write_pointer[b]] <= bank_snapshot_delta[16*b +: 16];
      end
    end
  end

  // SNAPSHOT ROW
  always_ff @(posedge clk) begin
    if (!local_reset_n || epoch_start) begin
      read_select <= 4'b0001;
    end else if (pop) begin
      read_select <= {read_select[2:0], read_select[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int b = 0; b < 8; b++) begin
        snapshot_data[16*b +: 16] <= ({16{read_select[0]}} & snapshot_store[b][0])
                                   | ({16{read_select[1]}} & snapshot_store[b][1])
                                   | ({16{read_select[2]}} & snapshot_store[b][2])
                                   | ({16{read_select[3]}} & snapshot_store[b][3]);
      end
    end
  end

endmodule
