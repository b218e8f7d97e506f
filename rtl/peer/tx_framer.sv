// Transmit framer: training patterns, frame header, delta rows and CRC-32.
module tx_framer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         link_enable,
  input  logic         frame_enable,
  input  logic         epoch_start,
  input  logic [15:0]  epoch_number,
  input  logic [7:0]   epoch_die,
  input  logic         snapshot_valid,
  input  logic [127:0] snapshot_data,
  input  logic         fifo_low,
  output logic         fifo_write,
  output logic [65:0]  fifo_data,     // {valid_fall, valid_rise, flit}
  output logic         frame_active
);

  // Every header follows an idle flit (GAP), because the receiver hunts for a header only after a
  // word with a valid bit low. Training patterns can then never run straight into a header.
  typedef enum logic [2:0] {
    NONE,
    GAP,
    HEADER,
    LOW,
    HIGH,
    CRC_WAIT,
    CRC
  } item_t;

  item_t        item;
  logic         armed;
  logic         sending;
  logic         last_row;
  logic [8:0]   row_count;
  logic [15:0]  frame_epoch;
  logic [7:0]   frame_die;
  logic [127:0] row;
  logic         row_arrival;

  logic [31:0]  header_low;
  logic [63:0]  header;
  logic [63:0]  crc_flit;
  logic [31:0]  crc_state;
  logic [31:0]  crc_state_term;
  logic [31:0]  crc_data_term;
  logic [31:0]  crc_data;       // data term of the flit sent last cycle
  logic         crc_data_valid;

  logic         prbs_step;
  logic [32:0]  prbs_rise;
  logic [32:0]  prbs_fall;

  assign header_low  = {8'hA5, frame_die, frame_epoch};
  assign header      = {~header_low, header_low};
  assign row_arrival = snapshot_valid && (armed || sending);

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n || !link_enable) begin
      item        <= NONE;
      armed       <= 1'b0;
      sending     <= 1'b0;
      last_row    <= 1'b0;
      row_count   <= '0;
      frame_epoch <= '0;
      frame_die   <= '0;
    end else begin
      // A sweep may start while the previous frame's last row and CRC are still being written.
      if (epoch_start && frame_enable) begin
        armed       <= 1'b1;
        frame_epoch <= epoch_number;
        frame_die   <= epoch_die;
      end

      if (row_arrival) begin
        row_count <= row_count + 1'b1;
        if (armed) begin
          armed     <= 1'b0;
          sending   <= 1'b1;
          last_row  <= 1'b0;
          row_count <= 9'd1;
          item      <= GAP;
        end else begin
          item <= LOW;
          if (row_count == 9'd511) begin
            last_row <= 1'b1;
          end
        end
      end else begin
        case (item)
          GAP:      item <= HEADER;
          HEADER:   item <= LOW;
          LOW:      item <= HIGH;
          HIGH: begin
            if (last_row) begin
              item <= CRC_WAIT;
            end else begin
              item <= NONE;
            end
          end
          CRC_WAIT: item <= CRC;
          CRC: begin
            item    <= NONE;
            sending <= 1'b0;
          end
          default:  item <= NONE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_arrival) begin
      row <= snapshot_data;
    end
  end

  // CRC
  always_comb begin
    case (item)
      HEADER:  crc_flit = header;
      LOW:     crc_flit = row[63:0];
      default: crc_flit = row[127:64];
    endcase
  end

  crc32_flit u_crc (
    .crc_in     (crc_state),
    .flit       (crc_flit),
    .state_term (crc_state_term),
    .data_term  (crc_data_term)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_state      <= 32'hFFFF_FFFF;
      crc_data_valid <= 1'b0;
    end else begin
      crc_data_valid <= (item == HEADER) || (item == LOW) || (item == HIGH);
      if (item == GAP) begin
        crc_state <= 32'hFFFF_FFFF;
      end else if (crc_data_valid) begin
        crc_state <= crc_state_term ^ crc_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    crc_data <= crc_data_term;
  end

  // TRAINING PATTERN
  assign prbs_step = link_enable && !frame_enable && !armed && !sending && fifo_low;

  prbs_generator u_prbs (
    .clk       (clk),
    .reset_n   (reset_n),
    .step      (prbs_step),
    .lane_rise (prbs_rise),
    .lane_fall (prbs_fall)
  );

  // FIFO WRITE
  always_comb begin
    fifo_write = 1'b1;
    case (item)
      GAP:      fifo_data = '0;
      HEADER:   fifo_data = {2'b11, header};
      LOW:      fifo_data = {2'b11, row[63:0]};
      HIGH:     fifo_data = {2'b11, row[127:64]};
      CRC:      fifo_data = {2'b11, crc_state, ~crc_state};
      default: begin
        fifo_write = prbs_step;
        fifo_data  = {prbs_fall[32], prbs_rise[32], prbs_fall[31:0], prbs_rise[31:0]};
      end
    endcase
  end

  assign frame_active = sending;

endmodule
