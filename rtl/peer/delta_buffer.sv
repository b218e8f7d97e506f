// Delta buffer of one peer: one epoch of received deltas in two 256x128 macros.
module delta_buffer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         merge_read,
  input  logic [8:0]   merge_row,
  output logic         merge_valid,
  output logic         merge_good,
  output logic [127:0] merge_data,

  input  logic         epoch_start,
  input  logic [15:0]  epoch_number,
  output logic         sweep_started,
  output logic [9:0]   rows_read,

  input  logic         row_write,
  input  logic [8:0]   row_index,
  input  logic [127:0] row_data,
  output logic         row_granted,

  input  logic         frame_good,
  input  logic [15:0]  frame_epoch
);

  // Row r sits in macro r[0] at address r[8:1].
  logic         read_request;
  logic [8:0]   read_row;
  logic [1:0]   macro_enable;
  logic [1:0]   macro_write;
  logic [7:0]   macro_address [2];
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data [2];
  logic         read_issued;
  logic         read_macro;
  logic         read_returned;
  logic         read_returned_macro;

  logic         good_done;
  logic [15:0]  good_epoch;
  logic         good_now;
  logic [15:0]  good_epoch_now;
  logic         apply;

  // READ REQUEST
  // One register stage ahead of the macro port brings the answer to six cycles at the pins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      read_row     <= '0;
    end else begin
      read_request <= merge_read;
      read_row     <= merge_row;
    end
  end

  // SWEEP PROGRESS
  // Counted from the request stage, so a row is released for writing only after its read
  // holds the macro port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_started <= 1'b0;
      rows_read     <= '0;
    end else begin
      if (epoch_start) begin
        sweep_started <= 1'b1;
      end
      if (read_request) begin
        rows_read <= {1'b0, read_row} + 10'd1;
      end else if (epoch_start) begin
        rows_read <= '0;
      end
    end
  end

  // MACRO PORTS
  assign row_granted = row_write && !(read_request && (read_row[0] == row_index[0]));

  for (genvar m = 0; m < 2; m++) begin : g_port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m]  <= 1'b0;
      end else if (read_request && (read_row[0] == 1'(m))) begin
        macro_enable[m] <= 1'b1;
        macro_write[m]  <= 1'b0;
      end else if (row_granted && (row_index[0] == 1'(m))) begin
        macro_enable[m] <= 1'b1;
        macro_write[m]  <= 1'b1;
      end else begin
        macro_enable[m] <= 1'b0;
        macro_write[m]  <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (read_request && (read_row[0] == 1'(m))) begin
        macro_address[m] <= read_row[8:1];
      end else if (row_granted && (row_index[0] == 1'(m))) begin
        macro_address[m] <= row_index[8:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_granted) begin
      macro_write_data <= row_data;
    end
  end

  sram_256x128 u_sram0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[0])
  );

  sram_256x128 u_sram1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[1])
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued         <= 1'b0;
      read_macro          <= 1'b0;
      read_returned       <= 1'b0;
      read_returned_macro <= 1'b0;
      merge_valid         <= 1'b0;
      merge_good          <= 1'b0;
    end else begin
      read_issued         <= read_request;
      read_macro          <= read_row[0];
      read_returned       <= read_issued;
      read_returned_macro <= read_macro;
      merge_valid         <= read_returned;
      merge_good          <= read_returned && apply;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      merge_data <= macro_read_data[read_returned_macro];
    end
  end

  // APPLY FLAG
  // A frame that completes in the cycle of epoch_start still counts for that sweep.
  assign good_now       = frame_good || good_done;
  assign good_epoch_now = frame_good ? frame_epoch : good_epoch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      good_done  <= 1'b0;
      good_epoch <= '0;
      apply      <= 1'b0;
    end else if (epoch_start) begin
      good_done <= 1'b0;
      apply     <= good_now && (good_epoch_now == epoch_number - 16'd1);
    end else if (frame_good) begin
      good_done  <= 1'b1;
      good_epoch <= frame_epoch;
    end
  end

endmodule
