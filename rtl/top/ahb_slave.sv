// AHB-Lite slave for the register space on the fabric clock.
module ahb_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        core_in_reset,
  output logic        request_valid,
  output logic [10:0] request_address,  // word address, haddr[12:2]
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h4D54_5231;

  typedef enum logic [2:0] {
    READY,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        accept;
  logic        word_transfer;
  logic        local_mapped;
  logic [7:0]  peer_offset;
  logic        peer_mapped;
  logic        mapped;
  logic        identifier;

  // ADDRESS DECODE
  assign accept        = hsel && htrans[1] && hready && (state == READY || state == ERROR_SECOND);
  assign word_transfer = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign identifier    = haddr[12:2] == 11'd0;
  assign peer_offset   = haddr[9:2];

  always_comb begin
    local_mapped = 1'b0;
    if (haddr[11:6] == 6'd0) begin
      case (haddr[5:2])
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4: local_mapped = 1'b1;
        4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13: local_mapped = 1'b1;
        default: local_mapped = 1'b0;
      endcase
    end
  end

  assign peer_mapped = (peer_offset <= 8'h05) || ((peer_offset >= 8'h20) && (peer_offset <= 8'h40));
  assign mapped      = (haddr[15:13] == 3'd0) && (haddr[12] ? peer_mapped : local_mapped);

  // TRANSFER CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (accept) begin
            if (!word_transfer || !mapped || (core_in_reset && !identifier)) begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (identifier) begin
              state <= READY;
              if (!hwrite) begin
                hrdata <= IDENTIFIER;
              end
            end else begin
              state     <= DATA;
              hreadyout <= 1'b0;
            end
          end else begin
            state <= READY;
          end
        end

        DATA: begin
          state <= WAIT;
        end

        WAIT: begin
          if (response_valid) begin
            if (response_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= READY;
              hreadyout <= 1'b1;
              hrdata    <= response_rdata;
            end
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // TRANSFER HOLD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_address <= '0;
      request_write   <= 1'b0;
    end else if (accept) begin
      request_address <= haddr[12:2];
      request_write   <= hwrite;
    end
  end

  // BRIDGE REQUEST
  assign request_valid = state == DATA;
  assign request_wdata = hwdata;

endmodule
