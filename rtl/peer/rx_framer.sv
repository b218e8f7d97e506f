// Receive framer: header hunt, row assembly, CRC-32 check and the frame drop rules.
module rx_framer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         frame_enable,

  input  logic         word_valid,
  input  logic [66:0]  word,           // {overflow_mark, valid_fall, valid_rise, flit}
  output logic         word_taken,
  input  logic         fifo_full,

  input  logic         epoch_start,
  input  logic [15:0]  epoch_number,
  input  logic         sweep_started,
  input  logic [9:0]   rows_read,

  output logic         header_valid,
  output logic [15:0]  header_epoch,
  output logic [7:0]   header_die,

  output logic         row_write,
  output logic [8:0]   row_index,
  output logic [127:0] row_data,
  input  logic         row_granted,

  output logic         frame_active,
  output logic         frame_good,
  output logic         frame_crc_bad,
  output logic         frame_lost,
  output logic [15:0]  frame_epoch
);

  typedef enum logic [1:0] {
    HUNT,
    RECEIVE,
    CHECK
  } state_t;

  // Epoch numbers wrap, so "later" is taken modulo 2^16 over half the range. At exactly half
  // the range the number with its top bit set is the later one, so that one side always follows.
  function automatic logic epoch_after(logic [15:0] later, logic [15:0] earlier);
    logic [15:0] difference;
    difference = later - earlier;
    return (difference != 16'd0) && (!difference[15] || ((later ^ earlier) == 16'h8000 && later[15]));
  endfunction

  state_t      state;
  logic        gap_seen;       // last word had a valid bit low, so a header may follow
  logic [10:0] flit_count;
  logic [63:0] low_half;
  logic        row_pending;
  logic        epoch_match;

  logic [31:0] crc_state;
  logic [31:0] crc_state_term;
  logic [31:0] crc_data_term;
  logic [31:0] crc_data;         // data term of the flit taken last cycle
  logic        crc_data_valid;
  logic [63:0] crc_received;
  logic        crc_good;

  logic        overflow_mark;
  logic        both_valid;
  logic [63:0] flit;
  logic        header_seen;
  logic        late;
  logic        epoch_drop;
  logic        row_permitted;
  logic        full_drop;

  assign overflow_mark = word[66];
  assign both_valid    = word[65] && word[64];
  assign flit          = word[63:0];
  assign header_seen   = both_valid && (flit[31:24] == 8'hA5) && (flit[63:32] == ~flit[31:0]);
  assign late          = sweep_started && epoch_after(epoch_number, flit[15:0]);
  assign epoch_drop    = (state != HUNT) && epoch_start && epoch_after(epoch_number, frame_epoch);

  // A high half and the CRC flit wait until the previous row has gone to the buffer.
  always_comb begin
    case (state)
      HUNT:    word_taken = word_valid;
      RECEIVE: word_taken = word_valid && !(row_pending && (flit_count[0] || flit_count[10]));
      default: word_taken = 1'b0;
    endcase
  end

  // Row r of frame j waits until the local sweep j has read row r.
  assign row_permitted = epoch_match && (rows_read > {1'b0, row_index});
  assign row_write     = row_pending && row_permitted;

  // Drop the frame when the FIFO fills while a row waits for its sweep. A frame whose sweep never
  // comes would otherwise hold the FIFO full for good, with the overflow mark in a word never read.
  assign full_drop = row_pending && !row_permitted && fifo_full;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= HUNT;
      gap_seen      <= 1'b0;
      flit_count    <= '0;
      row_pending   <= 1'b0;
      epoch_match   <= 1'b0;
      header_valid  <= 1'b0;
      header_epoch  <= '0;
      header_die    <= '0;
      frame_good    <= 1'b0;
      frame_crc_bad <= 1'b0;
      frame_lost    <= 1'b0;
      frame_epoch   <= '0;
    end else begin
      header_valid  <= 1'b0;
      frame_good    <= 1'b0;
      frame_crc_bad <= 1'b0;
      frame_lost    <= 1'b0;
      epoch_match   <= sweep_started && (epoch_number == frame_epoch);

      if (row_write && row_granted) begin
        row_pending <= 1'b0;
      end

      if (epoch_drop || full_drop) begin
        state       <= HUNT;
        gap_seen    <= word_taken && !both_valid;
        row_pending <= 1'b0;
        frame_lost  <= 1'b1;
      end else begin
        case (state)
          HUNT: begin
            if (word_taken) begin
              gap_seen <= !both_valid;
              if (gap_seen && header_seen && frame_enable) begin
                header_valid <= 1'b1;
                header_epoch <= flit[15:0];
                header_die   <= flit[23:16];
                if (late) begin
                  frame_lost <= 1'b1;
                end else begin
                  state       <= RECEIVE;
                  frame_epoch <= flit[15:0];
                  flit_count  <= '0;
                end
              end
            end
          end

          RECEIVE: begin
            if (word_taken) begin
              if (!both_valid || overflow_mark) begin
                state       <= HUNT;
                gap_seen    <= !both_valid;
                row_pending <= 1'b0;
                frame_lost  <= 1'b1;
              end else if (!flit_count[10]) begin
                flit_count <= flit_count + 1'b1;
                if (flit_count[0]) begin
                  row_pending <= 1'b1;
                end
              end else begin
                state <= CHECK;
              end
            end
          end

          default: begin
            state    <= HUNT;
            gap_seen <= 1'b0;
            if (crc_good) begin
              frame_good <= 1'b1;
            end else begin
              frame_crc_bad <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // ROW ASSEMBLY
  always_ff @(posedge clk) begin
    if (state == RECEIVE && word_taken && !flit_count[10]) begin
      if (flit_count[0]) begin
        row_data  <= {flit, low_half};
        row_index <= flit_count[9:1];
      end else begin
        low_half <= flit;
      end
    end
  end

  // CRC
  // The data term is taken straight from the FIFO word into crc_data, so only the state term
  // stays in the crc_state loop.
  crc32_flit u_crc (
    .crc_in     (crc_state),
    .flit       (flit),
    .state_term (crc_state_term),
    .data_term  (crc_data_term)
  );

  assign crc_good = (~crc_state == crc_received[31:0]) && (crc_received[63:32] == ~crc_received[31:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_state      <= 32'hFFFF_FFFF;
      crc_data_valid <= 1'b0;
    end else begin
      crc_data_valid <= word_taken && both_valid && (state == HUNT || (state == RECEIVE && !flit_count[10]));
      if (state == HUNT) begin
        crc_state <= 32'hFFFF_FFFF;
      end else if (crc_data_valid) begin
        crc_state <= crc_state_term ^ crc_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      crc_data <= crc_data_term;
    end
    if (state == RECEIVE && word_taken && flit_count[10]) begin
      crc_received <= flit;
    end
  end

  assign frame_active = (state != HUNT);

endmodule
