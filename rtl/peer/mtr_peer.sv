// Peer channel partition: link to one peer die and its delta buffer.
module mtr_peer #(
  parameter int FIFO_DEPTH = 14
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,         // chains are stitched after placement
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         merge_read,
  input  logic [8:0]   merge_row,
  output logic         merge_valid,
  output logic         merge_good,
  output logic [127:0] merge_data,

  input  logic         snapshot_valid,
  input  logic [127:0] snapshot_data,

  input  logic         epoch_start,
  input  logic [15:0]  epoch_number,
  input  logic [7:0]   epoch_die,
  output logic         epoch_header_valid,
  output logic [15:0]  epoch_header_number,

  input  logic         config_valid,
  input  logic         config_write,
  input  logic [7:0]   config_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  config_wdata,    // only LINK_CONTROL[2:0] is writable
  // verilator lint_on UNUSEDSIGNAL
  output logic         config_ack,
  output logic [31:0]  config_rdata,

  input  logic         rx_fwd,
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,
  output logic         tx_fwd,
  output logic [31:0]  tx_data,
  output logic         tx_valid
);

  logic [1:0]   reset_stage;
  logic         reset_n;

  logic         merge_read_q;
  logic [8:0]   merge_row_q;
  logic         snapshot_valid_q;
  logic [127:0] snapshot_data_q;
  logic         epoch_start_q;
  logic [15:0]  epoch_number_q;
  logic [7:0]   epoch_die_q;
  logic         config_valid_q;
  logic         config_write_q;
  logic [7:0]   config_addr_q;
  logic [2:0]   config_wdata_q;

  logic         link_enable;
  logic         frame_enable;
  logic         clear_counters;

  logic         rx_clock;
  logic         link_request_n;
  logic         rx_reset_n;
  logic         rx_released;
  logic         rx_ready;
  logic [65:0]  capture_word;
  logic         rx_word_valid;
  logic [66:0]  rx_word;
  logic         rx_word_taken;
  logic         rx_fifo_full;
  logic         rx_frame_active;

  logic         header_valid;
  logic [15:0]  header_epoch;
  logic [7:0]   header_die;
  logic         frame_good;
  logic         frame_crc_bad;
  logic         frame_lost;
  logic [15:0]  frame_epoch;
  logic         sweep_started;
  logic [9:0]   rows_read;
  logic         row_write;
  logic [8:0]   row_index;
  logic [127:0] row_data;
  logic         row_granted;

  logic         buffer_valid;
  logic         buffer_good;
  logic [127:0] buffer_data;
  logic         register_ack;
  logic [31:0]  register_rdata;

  logic [4:0]   warm_count;
  logic         lane_shift;
  logic         lane_check;
  logic [527:0] lane_errors;

  logic         tx_clock;
  logic         tx_reset_n;
  logic         fifo_low;
  logic         fifo_write;
  logic [65:0]  fifo_data;
  logic [65:0]  tx_flit;
  logic         tx_frame_active;

  assign scan_out = '0;

  // CORE RESET
  always_ff @(posedge core_clk) begin
    reset_stage <= {reset_stage[0], core_rst_n};
  end

  assign reset_n = reset_stage[1];

  // INPUT BOUNDARY
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      merge_read_q     <= 1'b0;
      merge_row_q      <= '0;
      snapshot_valid_q <= 1'b0;
      epoch_start_q    <= 1'b0;
      epoch_number_q   <= '0;
      epoch_die_q      <= '0;
      config_valid_q   <= 1'b0;
      config_write_q   <= 1'b0;
      config_addr_q    <= '0;
    end else begin
      merge_read_q     <= merge_read;
      merge_row_q      <= merge_row;
      snapshot_valid_q <= snapshot_valid;
      epoch_start_q    <= epoch_start;
      epoch_number_q   <= epoch_number;
      epoch_die_q      <= epoch_die;
      config_valid_q   <= config_valid;
      config_write_q   <= config_write;
      config_addr_q    <= config_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    snapshot_data_q <= snapshot_data;
    config_wdata_q  <= config_wdata[2:0];
  end

  // RECEIVE CLOCK AND RESET
  clock_mux u_rx_root (
    .select    (scan_mode),
    .clock_0   (rx_fwd),
    .clock_1   (core_clk),
    .clock_out (rx_clock)
  );

  always_ff @(posedge core_clk) begin
    link_request_n <= reset_n && link_enable;
  end

  reset_synchronizer u_rx_reset (
    .clk           (rx_clock),
    .async_reset_n (link_request_n),
    .reset_n       (rx_reset_n)
  );

  synchronizer #(.STAGES(2), .WIDTH(1)) u_rx_ready_sync (
    .clk      (core_clk),
    .data_in  (rx_reset_n),
    .data_out (rx_released)
  );

  // The read side drops with the link enable itself, ahead of the write side's
  // pointer reset reaching it through the synchronizers.
  always_ff @(posedge core_clk) begin
    rx_ready <= reset_n && link_enable && rx_released;
  end

  // RECEIVE PATH
  rx_capture u_rx_capture (
    .rx_clock (rx_clock),
    .reset_n  (rx_reset_n),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .word     (capture_word)
  );

  rx_fifo #(.DEPTH(FIFO_DEPTH)) u_rx_fifo (
    .rx_clock   (rx_clock),
    .rx_reset_n (rx_reset_n),
    .write_word (capture_word),
    .clk        (core_clk),
    .reset_n    (rx_ready),
    .take       (rx_word_taken),
    .word_valid (rx_word_valid),
    .word       (rx_word),
    .full_seen  (rx_fifo_full)
  );

  rx_framer u_rx_framer (
    .clk           (core_clk),
    .reset_n       (rx_ready),
    .frame_enable  (frame_enable),
    .word_valid    (rx_word_valid),
    .word          (rx_word),
    .word_taken    (rx_word_taken),
    .fifo_full     (rx_fifo_full),
    .epoch_start   (epoch_start_q),
    .epoch_number  (epoch_number_q),
    .sweep_started (sweep_started),
    .rows_read     (rows_read),
    .header_valid  (header_valid),
    .header_epoch  (header_epoch),
    .header_die    (header_die),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_granted   (row_granted),
    .frame_active  (rx_frame_active),
    .frame_good    (frame_good),
    .frame_crc_bad (frame_crc_bad),
    .frame_lost    (frame_lost),
    .frame_epoch   (frame_epoch)
  );

  delta_buffer u_delta_buffer (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .merge_read    (merge_read_q),
    .merge_row     (merge_row_q),
    .merge_valid   (buffer_valid),
    .merge_good    (buffer_good),
    .merge_data    (buffer_data),
    .epoch_start   (epoch_start_q),
    .epoch_number  (epoch_number_q),
    .sweep_started (sweep_started),
    .rows_read     (rows_read),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_granted   (row_granted),
    .frame_good    (frame_good),
    .frame_epoch   (frame_epoch)
  );

  // LANE CHECKERS
  // Bits 0 to 31 of a lane fill the checker history, so counting starts with the 17th word.
  assign lane_shift = rx_word_valid && rx_word_taken;
  assign lane_check = lane_shift && warm_count[4] && !frame_enable;

  always_ff @(posedge core_clk) begin
    if (!rx_ready || clear_counters) begin
      warm_count <= '0;
    end else if (lane_shift && !warm_count[4]) begin
      warm_count <= warm_count + 1'b1;
    end
  end

  for (genvar lane = 0; lane < 33; lane++) begin : g_checker
    prbs_checker u_checker (
      .clk      (core_clk),
      .reset_n  (rx_ready),
      .clear    (clear_counters),
      .shift    (lane_shift),
      .check    (lane_check),
      .bit_rise (rx_word[lane == 32 ? 64 : lane]),
      .bit_fall (rx_word[lane == 32 ? 65 : 32 + lane]),
      .errors   (lane_errors[16 * lane +: 16])
    );
  end

  // REGISTERS
  peer_registers u_registers (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .config_valid    (config_valid_q),
    .config_write    (config_write_q),
    .config_addr     (config_addr_q),
    .config_wdata    (config_wdata_q),
    .config_ack      (register_ack),
    .config_rdata    (register_rdata),
    .link_enable     (link_enable),
    .frame_enable    (frame_enable),
    .clear_counters  (clear_counters),
    .rx_ready        (rx_ready),
    .rx_frame_active (rx_frame_active),
    .tx_frame_active (tx_frame_active),
    .frame_good      (frame_good),
    .frame_crc_bad   (frame_crc_bad),
    .frame_lost      (frame_lost),
    .header_valid    (header_valid),
    .header_epoch    (header_epoch),
    .header_die      (header_die),
    .lane_errors     (lane_errors)
  );

  // TRANSMIT PATH
  tx_framer u_tx_framer (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .link_enable    (link_enable),
    .frame_enable   (frame_enable),
    .epoch_start    (epoch_start_q),
    .epoch_number   (epoch_number_q),
    .epoch_die      (epoch_die_q),
    .snapshot_valid (snapshot_valid_q),
    .snapshot_data  (snapshot_data_q),
    .fifo_low       (fifo_low),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .frame_active   (tx_frame_active)
  );

  tx_fifo #(.DEPTH(FIFO_DEPTH)) u_tx_fifo (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .flush      (!link_enable),
    .write      (fifo_write),
    .write_data (fifo_data),
    .low        (fifo_low),
    .tx_clock   (tx_clock),
    .tx_reset_n (tx_reset_n),
    .flit       (tx_flit)
  );

  tx_serializer u_tx_serializer (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .tx_clock   (tx_clock),
    .tx_reset_n (tx_reset_n),
    .flit       (tx_flit),
    .tx_fwd     (tx_fwd),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid)
  );

  // OUTPUT BOUNDARY
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      merge_valid         <= 1'b0;
      merge_good          <= 1'b0;
      epoch_header_valid  <= 1'b0;
      epoch_header_number <= '0;
      config_ack          <= 1'b0;
      config_rdata        <= '0;
    end else begin
      merge_valid         <= buffer_valid;
      merge_good          <= buffer_good;
      epoch_header_valid  <= header_valid;
      epoch_header_number <= header_epoch;
      config_ack          <= register_ack;
      config_rdata        <= register_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    merge_data <= buffer_data;
  end

endmodule
