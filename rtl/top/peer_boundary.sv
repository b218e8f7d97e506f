// Top-side registers on the core side of one peer channel partition.

// Kept as its own instance so that synthesis does not merge the four copies of the
// shared buses, which are placed beside their partitions.
(* keep_hierarchy *)
module peer_boundary (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         tree_reset_n,
  // from the top units
  input  logic         merge_read,
  input  logic [8:0]   merge_row,
  input  logic         snapshot_valid,
  input  logic [127:0] snapshot_data,
  input  logic         epoch_start,
  input  logic [15:0]  epoch_number,
  input  logic [7:0]   epoch_die,
  input  logic         config_valid,
  input  logic         config_write,
  input  logic [7:0]   config_addr,
  input  logic [31:0]  config_wdata,
  // to the top units
  output logic         merge_valid,
  output logic         merge_good,
  output logic [127:0] merge_data,
  output logic         epoch_header_valid,
  output logic [15:0]  epoch_header_number,
  output logic         config_ack,
  output logic [31:0]  config_rdata,
  // partition pins
  output logic         peer_core_rst_n,
  output logic         peer_merge_read,
  output logic [8:0]   peer_merge_row,
  input  logic         peer_merge_valid,
  input  logic         peer_merge_good,
  input  logic [127:0] peer_merge_data,
  output logic         peer_snapshot_valid,
  output logic [127:0] peer_snapshot_data,
  output logic         peer_epoch_start,
  output logic [15:0]  peer_epoch_number,
  output logic [7:0]   peer_epoch_die,
  input  logic         peer_epoch_header_valid,
  input  logic [15:0]  peer_epoch_header_number,
  output logic         peer_config_valid,
  output logic         peer_config_write,
  output logic [7:0]   peer_config_addr,
  output logic [31:0]  peer_config_wdata,
  input  logic         peer_config_ack,
  input  logic [31:0]  peer_config_rdata
);

  // PARTITION RESET
  always_ff @(posedge clk) begin
    peer_core_rst_n <= tree_reset_n;
  end

  // OUTBOUND CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peer_merge_read     <= 1'b0;
      peer_merge_row      <= '0;
      peer_snapshot_valid <= 1'b0;
      peer_epoch_start    <= 1'b0;
      peer_epoch_number   <= '0;
      peer_epoch_die      <= '0;
      peer_config_valid   <= 1'b0;
      peer_config_write   <= 1'b0;
      peer_config_addr    <= '0;
    end else begin
      peer_merge_read     <= merge_read;
      peer_merge_row      <= merge_row;
      peer_snapshot_valid <= snapshot_valid;
      peer_epoch_start    <= epoch_start;
      peer_epoch_number   <= epoch_number;
      peer_epoch_die      <= epoch_die;
      peer_config_valid   <= config_valid;
      peer_config_write   <= config_write;
      peer_config_addr    <= config_addr;
    end
  end

  // OUTBOUND DATA
  always_ff @(posedge clk) begin
    peer_snapshot_data <= snapshot_data;
    peer_config_wdata  <= config_wdata;
  end

  // INBOUND CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid         <= 1'b0;
      merge_good          <= 1'b0;
      epoch_header_valid  <= 1'b0;
      epoch_header_number <= '0;
      config_ack          <= 1'b0;
    end else begin
      merge_valid         <= peer_merge_valid;
      merge_good          <= peer_merge_good;
      epoch_header_valid  <= peer_epoch_header_valid;
      epoch_header_number <= peer_epoch_header_number;
      config_ack          <= peer_config_ack;
    end
  end

  // INBOUND DATA
  always_ff @(posedge clk) begin
    merge_data   <= peer_merge_data;
    config_rdata <= peer_config_rdata;
  end

endmodule
