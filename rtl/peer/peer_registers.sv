// Link control, frame counters and lane error counts on the core register bus.
module peer_registers (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         config_valid,
  input  logic         config_write,
  input  logic [7:0]   config_addr,
  input  logic [2:0]   config_wdata,
  output logic         config_ack,      // one cycle after the request, ahead of the boundary flops
  output logic [31:0]  config_rdata,

  output logic         link_enable,
  output logic         frame_enable,
  output logic         clear_counters,

  input  logic         rx_ready,
  input  logic         rx_frame_active,
  input  logic         tx_frame_active,
  input  logic         frame_good,
  input  logic         frame_crc_bad,
  input  logic         frame_lost,
  input  logic         header_valid,
  input  logic [15:0]  header_epoch,
  input  logic [7:0]   header_die,
  input  logic [527:0] lane_errors       // lane k at [16k+15:16k], lane 32 is the valid lane
);

  localparam logic [7:0] LINK_CONTROL   = 8'h00;
  localparam logic [7:0] LINK_STATUS    = 8'h01;
  localparam logic [7:0] FRAMES_GOOD    = 8'h02;
  localparam logic [7:0] FRAMES_CRC_BAD = 8'h03;
  localparam logic [7:0] FRAMES_LOST    = 8'h04;
  localparam logic [7:0] LAST_HEADER    = 8'h05;
  localparam logic [7:0] LANE_LAST      = 8'h40;

  logic [31:0] frames_good_count;
  logic [31:0] frames_crc_bad_count;
  logic [31:0] frames_lost_count;
  logic [23:0] last_header;

  logic        read_stage;
  logic [31:0] register_value;
  logic [15:0] lane_group_value [4];
  logic [15:0] lane_last_value;
  logic [1:0]  lane_group;
  logic        select_register;
  logic        select_lane_group;
  logic        select_lane_last;
  logic [31:0] register_mux;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_enable    <= 1'b0;
      frame_enable   <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= 1'b0;
      if (config_valid && config_write && (config_addr == LINK_CONTROL)) begin
        link_enable    <= config_wdata[0];
        frame_enable   <= config_wdata[1];
        clear_counters <= config_wdata[2];
      end
    end
  end

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_good_count    <= '0;
      frames_crc_bad_count <= '0;
      frames_lost_count    <= '0;
      last_header          <= '0;
    end else begin
      if (frame_good) begin
        frames_good_count <= frames_good_count + 32'd1;
      end
      if (frame_crc_bad) begin
        frames_crc_bad_count <= frames_crc_bad_count + 32'd1;
      end
      if (frame_lost) begin
        frames_lost_count <= frames_lost_count + 32'd1;
      end
      if (header_valid) begin
        last_header <= {header_die, header_epoch};
      end
    end
  end

  // READ STAGE
  always_comb begin
    case (config_addr)
      LINK_CONTROL:   register_mux = {30'd0, frame_enable, link_enable};
      LINK_STATUS:    register_mux = {29'd0, tx_frame_active, rx_frame_active, rx_ready};
      FRAMES_GOOD:    register_mux = frames_good_count;
      FRAMES_CRC_BAD: register_mux = frames_crc_bad_count;
      FRAMES_LOST:    register_mux = frames_lost_count;
      LAST_HEADER:    register_mux = {8'd0, last_header};
      default:        register_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage        <= 1'b0;
      select_register   <= 1'b0;
      select_lane_group <= 1'b0;
      select_lane_last  <= 1'b0;
      lane_group        <= '0;
    end else begin
      read_stage        <= config_valid;
      select_register   <= config_valid && !config_write && (config_addr[7:3] == 5'd0);
      select_lane_group <= config_valid && !config_write && (config_addr[7:5] == 3'b001);
      select_lane_last  <= config_valid && !config_write && (config_addr == LANE_LAST);
      lane_group        <= config_addr[4:3];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_lane_group
    always_ff @(posedge clk) begin
      if (config_valid) begin
        lane_group_value[g] <= lane_errors[(8 * g + 32'(config_addr[2:0])) * 16 +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      register_value  <= register_mux;
      lane_last_value <= lane_errors[527:512];
    end
  end

  // RESPONSE
  assign config_ack = read_stage;

  always_comb begin
    if (select_register) begin
      config_rdata = register_value;
    end else if (select_lane_group) begin
      config_rdata = {16'd0, lane_group_value[lane_group]};
    end else if (select_lane_last) begin
      config_rdata = {16'd0, lane_last_value};
    end else begin
      config_rdata = '0;
    end
  end

endmodule
