// Receive FIFO from the forwarded clock to core_clk with Gray-coded pointers.
module rx_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        rx_clock,
  input  logic        rx_reset_n,
  input  logic [65:0] write_word,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        take,
  output logic        word_valid,
  output logic [66:0] word,        // {overflow_mark, valid_fall, valid_rise, data}
  output logic        full_seen    // synchronized write pointer shows DEPTH words
);

  // Pointers count modulo 2*DEPTH. For a depth that is not a power of two the Gray code is taken
  // over the middle of a power-of-two range, so the wrap still changes one bit.
  localparam int POINTER_WIDTH = (2 * DEPTH > 32) ? 6 : (2 * DEPTH > 16) ? 5 : 4;
  localparam int INDEX_WIDTH   = POINTER_WIDTH - 1;
  localparam int GRAY_OFFSET   = (1 << (POINTER_WIDTH - 1)) - DEPTH;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    pointer_t shifted;
    shifted = value + pointer_t'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t value;
    value[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t advance(pointer_t value);
    return (value == pointer_t'(2 * DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_of(pointer_t value);
    logic [INDEX_WIDTH-1:0] low_bits;
    low_bits = value[INDEX_WIDTH-1:0];
    return (value >= pointer_t'(DEPTH)) ? low_bits - INDEX_WIDTH'(DEPTH) : low_bits;
  endfunction

  function automatic pointer_t level(pointer_t write_value, pointer_t read_value);
    return (write_value >= read_value) ? write_value - read_value
                                       : write_value + pointer_t'(2 * DEPTH) - read_value;
  endfunction

  logic [66:0] memory [DEPTH];

  pointer_t write_value;
  pointer_t write_gray;
  pointer_t read_gray_sync;
  pointer_t read_value_seen;
  logic     overflow_pending;
  logic     full;

  pointer_t read_value;
  pointer_t read_gray;
  pointer_t write_gray_sync;
  pointer_t write_value_seen;
  logic     load;

  // WRITE SIDE

  synchronizer #(.STAGES(2), .WIDTH(POINTER_WIDTH)) u_read_sync (
    .clk      (rx_clock),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign read_value_seen = from_gray(read_gray_sync);
  assign full = (level(write_value, read_value_seen) == pointer_t'(DEPTH));

  always_ff @(posedge rx_clock) begin
    if (!rx_reset_n) begin
      write_value      <= '0;
      write_gray       <= to_gray('0);
      overflow_pending <= 1'b0;
    end else if (full) begin
      overflow_pending <= 1'b1;
    end else begin
      write_value      <= advance(write_value);
      write_gray       <= to_gray(advance(write_value));
      overflow_pending <= 1'b0;
    end
  end

  always_ff @(posedge rx_clock) begin
    if (rx_reset_n && !full) begin
      memory[index_of(write_value)] <= {overflow_pending, write_word};
    end
  end

  // READ SIDE

  synchronizer #(.STAGES(2), .WIDTH(POINTER_WIDTH)) u_write_sync (
    .clk      (clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign load      = (read_value != write_value_seen) && (!word_valid || take);
  assign full_seen = (level(write_value_seen, read_value) == pointer_t'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_value       <= '0;
      read_gray        <= to_gray('0);
      write_value_seen <= '0;
      word_valid       <= 1'b0;
    end else begin
      write_value_seen <= from_gray(write_gray_sync);
      if (load) begin
        read_value <= advance(read_value);
        read_gray  <= to_gray(advance(read_value));
        word_valid <= 1'b1;
      end else if (take) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word <= memory[index_of(read_value)];
    end
  end

endmodule
