// Core-side global registers, meter commands and partition register access.
module register_file (
  input  logic         clk,
  input  logic         reset_n,
  // bridge
  input  logic         register_valid,
  input  logic [10:0]  register_address,  // word address
  input  logic         register_write,
  input  logic [31:0]  register_wdata,
  output logic         register_done,
  output logic [31:0]  register_rdata,
  // epoch control and status
  output logic [2:0]   die_id,
  output logic [15:0]  epoch_length,
  input  logic [15:0]  epoch_number,
  input  logic         sweep_active,
  input  logic         listening,
  input  logic         started,
  input  logic         init_done,
  input  logic [3:0]   frame_mask,
  // meter commands
  output logic         meter_cmd_valid,
  output logic         meter_cmd_write,
  output logic [11:0]  meter_cmd_index,
  output logic [21:0]  meter_cmd_tokens,
  output logic [11:0]  meter_cmd_refill,
  output logic [12:0]  meter_cmd_cap,
  input  logic         meter_cmd_done,
  input  logic [63:0]  meter_cmd_entry,
  input  logic         parity_error,
  input  logic [11:0]  parity_meter,
  // partition register buses
  output logic [3:0]   config_valid,
  output logic         config_write,
  output logic [7:0]   config_addr,
  output logic [31:0]  config_wdata,
  input  logic [3:0]   config_ack,
  input  logic [127:0] config_rdata      // partition n at [32n+31:32n]
);

  localparam logic [31:0] IDENTIFIER = 32'h4D54_5231;

  // WORD ADDRESSES
  localparam logic [3:0] ADDRESS_ID            = 4'd0;
  localparam logic [3:0] ADDRESS_DIE_ID        = 4'd1;
  localparam logic [3:0] ADDRESS_EPOCH_LENGTH  = 4'd2;
  localparam logic [3:0] ADDRESS_EPOCH_STATUS  = 4'd3;
  localparam logic [3:0] ADDRESS_FRAME_MASK    = 4'd4;
  localparam logic [3:0] ADDRESS_METER_INDEX   = 4'd8;
  localparam logic [3:0] ADDRESS_METER_TOKENS  = 4'd9;
  localparam logic [3:0] ADDRESS_METER_CONFIG  = 4'd10;
  localparam logic [3:0] ADDRESS_METER_DELTA   = 4'd11;
  localparam logic [3:0] ADDRESS_METER_COMMAND = 4'd12;
  localparam logic [3:0] ADDRESS_PARITY_STATUS = 4'd13;

  localparam logic [31:0] COMMAND_READ  = 32'd1;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    RESPOND,
    METER,
    CONFIG
  } state_t;

  state_t      state;
  logic        peer_access;
  logic [1:0]  peer;
  logic [3:0]  local_address;
  logic [15:0] meter_delta;
  logic        parity_seen;
  logic [11:0] parity_last_meter;
  logic        parity_clear;
  logic [31:0] local_rdata;
  logic [1:0]  read_peer;     // peer of the accepted request
  logic [3:0]  read_address;  // local address of the accepted request
  logic [31:0] read_data;

  assign peer_access   = register_address[10];
  assign peer          = register_address[9:8];
  assign local_address = register_address[3:0];

  // LOCAL READ MUX
  always_comb begin
    case (read_address)
      ADDRESS_ID:            local_rdata = IDENTIFIER;
      ADDRESS_DIE_ID:        local_rdata = {29'd0, die_id};
      ADDRESS_EPOCH_LENGTH:  local_rdata = {16'd0, epoch_length};
      ADDRESS_EPOCH_STATUS:  local_rdata = {12'd0, init_done, started, listening, sweep_active, epoch_number};
      ADDRESS_FRAME_MASK:    local_rdata = {28'd0, frame_mask};
      ADDRESS_METER_INDEX:   local_rdata = {20'd0, meter_cmd_index};
      ADDRESS_METER_TOKENS:  local_rdata = {{10{meter_cmd_tokens[21]}}, meter_cmd_tokens};
      ADDRESS_METER_CONFIG:  local_rdata = {3'd0, meter_cmd_cap, 4'd0, meter_cmd_refill};
      ADDRESS_METER_DELTA:   local_rdata = {16'd0, meter_delta};
      ADDRESS_PARITY_STATUS: local_rdata = {4'd0, parity_last_meter, 15'd0, parity_seen};
      default:               local_rdata = '0;
    endcase
  end

  // REQUEST SEQUENCING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= IDLE;
      register_done   <= 1'b0;
      register_rdata  <= '0;
      meter_cmd_valid <= 1'b0;
      meter_cmd_write <= 1'b0;
      config_valid    <= '0;
    end else begin
      register_done   <= 1'b0;
      meter_cmd_valid <= 1'b0;
      config_valid    <= '0;
      case (state)
        IDLE: begin
          if (register_valid) begin
            if (peer_access) begin
              state              <= CONFIG;
              config_valid[peer] <= 1'b1;
            end else if (register_write && local_address == ADDRESS_METER_COMMAND &&
                         (register_wdata == COMMAND_READ || register_wdata == COMMAND_WRITE)) begin
              state           <= METER;
              meter_cmd_valid <= 1'b1;
              meter_cmd_write <= register_wdata == COMMAND_WRITE;
            end else if (register_write) begin
              register_done  <= 1'b1;
              register_rdata <= '0;
            end else begin
              state <= READ;
            end
          end
        end

        READ: begin
          state <= RESPOND;
        end

        RESPOND: begin
          state          <= IDLE;
          register_done  <= 1'b1;
          register_rdata <= read_data;
        end

        METER: begin
          if (meter_cmd_done) begin
            state          <= IDLE;
            register_done  <= 1'b1;
            register_rdata <= '0;
          end
        end

        CONFIG: begin
          if (|config_ack) begin
            state          <= IDLE;
            register_done  <= 1'b1;
            register_rdata <= config_write ? 32'd0 : config_rdata[32*read_peer +: 32];
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ PIPELINE
  // The address, and later the local mux output, are registered so that neither the bridge's
  // address nor the read sources reach register_rdata in one cycle.
  always_ff @(posedge clk) begin
    if (state == IDLE && register_valid) begin
      read_peer    <= peer;
      read_address <= local_address;
    end
    if (state == READ) begin
      read_data <= local_rdata;
    end
  end

  // PARTITION REQUEST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_write <= 1'b0;
      config_addr  <= '0;
    end else if (state == IDLE && register_valid && peer_access) begin
      config_write <= register_write;
      config_addr  <= register_address[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && register_valid && peer_access) begin
      config_wdata <= register_wdata;
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      die_id           <= '0;
      epoch_length     <= 16'd2400;
      meter_cmd_index  <= '0;
      meter_cmd_tokens <= '0;
      meter_cmd_refill <= '0;
      meter_cmd_cap    <= '0;
      meter_delta      <= '0;
    end else if (state == IDLE && register_valid && register_write && !peer_access) begin
      case (local_address)
        ADDRESS_DIE_ID:       die_id <= register_wdata[2:0];
        ADDRESS_EPOCH_LENGTH: epoch_length <= register_wdata[15:0];
        ADDRESS_METER_INDEX:  meter_cmd_index <= register_wdata[11:0];
        ADDRESS_METER_TOKENS: meter_cmd_tokens <= register_wdata[21:0];
        ADDRESS_METER_CONFIG: begin
          meter_cmd_refill <= register_wdata[11:0];
          meter_cmd_cap    <= register_wdata[28:16];
        end
        default: begin
        end
      endcase
    end else if (state == METER && meter_cmd_done && !meter_cmd_write) begin
      meter_cmd_tokens <= meter_cmd_entry[21:0];
      meter_delta      <= meter_cmd_entry[37:22];
      meter_cmd_refill <= meter_cmd_entry[49:38];
      meter_cmd_cap    <= meter_cmd_entry[62:50];
    end
  end

  // PARITY STATUS
  assign parity_clear = state == IDLE && register_valid && register_write && !peer_access &&
                        local_address == ADDRESS_PARITY_STATUS && register_wdata[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_seen       <= 1'b0;
      parity_last_meter <= '0;
    end else if (parity_error) begin
      parity_seen       <= 1'b1;
      parity_last_meter <= parity_meter;
    end else if (parity_clear) begin
      parity_seen <= 1'b0;
    end
  end

endmodule
