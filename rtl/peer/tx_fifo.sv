// Transmit FIFO from core_clk to the divided clock, timed as a synchronous crossing.
module tx_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        write,
  input  logic [65:0] write_data,
  output logic        low,          // fewer than four flits queued
  input  logic        tx_clock,
  input  logic        tx_reset_n,
  output logic [65:0] flit
);

  localparam int INDEX_WIDTH = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  logic [65:0] memory [DEPTH];

  index_t               write_index;
  logic                 write_phase;
  index_t               read_index;
  logic                 read_phase;
  logic                 empty;
  logic [INDEX_WIDTH:0] level;

  assign empty = (write_index == read_index) && (write_phase == read_phase);
  assign level = (write_phase == read_phase) ? {1'b0, write_index} - {1'b0, read_index}
                                             : {1'b0, write_index} + (INDEX_WIDTH + 1)'(DEPTH) - {1'b0, read_index};

  // WRITE SIDE
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_index <= '0;
      write_phase <= 1'b0;
      low         <= 1'b1;
    end else begin
      low <= (level < (INDEX_WIDTH + 1)'(4));
      if (write) begin
        if (write_index == index_t'(DEPTH - 1)) begin
          write_index <= '0;
          write_phase <= !write_phase;
        end else begin
          write_index <= write_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      memory[write_index] <= write_data;
    end
  end

  // READ SIDE
  // Flush comes from a core_clk flop and is held for many cycles, so both sides see it.
  always_ff @(posedge tx_clock) begin
    if (!tx_reset_n || flush) begin
      read_index <= '0;
      read_phase <= 1'b0;
      flit       <= '0;
    end else if (empty) begin
      flit <= '0;
    end else begin
      flit <= memory[read_index];
      if (read_index == index_t'(DEPTH - 1)) begin
        read_index <= '0;
        read_phase <= !read_phase;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

endmodule
