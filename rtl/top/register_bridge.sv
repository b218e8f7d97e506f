// Four-phase request and acknowledge bridge from the fabric clock to the core clock.
module register_bridge (
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  // fabric side
  output logic        core_in_reset,
  input  logic        request_valid,
  input  logic [10:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  // core side
  output logic        register_valid,
  output logic [10:0] register_address,
  output logic        register_write,
  output logic [31:0] register_wdata,
  input  logic        register_done,
  input  logic [31:0] register_rdata
);

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_PENDING,
    FAB_REQUEST
  } fab_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  fab_state_t  fab_state;
  logic        request;
  logic [10:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        core_reset_seen_n;
  logic        acknowledge_fab;
  logic        busy_fab;

  core_state_t core_state;
  logic        acknowledge;
  logic        busy;
  logic [31:0] hold_rdata;
  logic        request_core;

  // FABRIC SIDE SYNCHRONIZERS
  synchronizer #(.STAGES(2), .WIDTH(3)) u_fab_sync (
    .clk      (fab_clk),
    .data_in  ({core_reset_n, acknowledge, busy}),
    .data_out ({core_reset_seen_n, acknowledge_fab, busy_fab})
  );

  assign core_in_reset = !core_reset_seen_n;

  // FABRIC SIDE HANDSHAKE
  // A new request waits until the core side is idle, which also covers a core side that is
  // still finishing a request dropped by a fabric reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      fab_state      <= FAB_IDLE;
      request        <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      case (fab_state)
        FAB_IDLE: begin
          if (request_valid) begin
            fab_state <= FAB_PENDING;
          end
        end

        FAB_PENDING: begin
          if (core_in_reset) begin
            fab_state      <= FAB_IDLE;
            response_valid <= 1'b1;
            response_error <= 1'b1;
          end else if (!acknowledge_fab && !busy_fab) begin
            fab_state <= FAB_REQUEST;
            request   <= 1'b1;
          end
        end

        FAB_REQUEST: begin
          if (core_in_reset) begin
            fab_state      <= FAB_IDLE;
            request        <= 1'b0;
            response_valid <= 1'b1;
            response_error <= 1'b1;
          end else if (acknowledge_fab) begin
            fab_state      <= FAB_IDLE;
            request        <= 1'b0;
            response_valid <= 1'b1;
            response_rdata <= hold_rdata;
          end
        end

        default: begin
          fab_state <= FAB_IDLE;
        end
      endcase
    end
  end

  // Held without reset so that a fabric reset cannot change them under a request that the
  // core side may still be sampling.
  always_ff @(posedge fab_clk) begin
    if (request_valid && fab_state == FAB_IDLE) begin
      hold_address <= request_address;
      hold_write   <= request_write;
      hold_wdata   <= request_wdata;
    end
  end

  // CORE SIDE SYNCHRONIZER
  synchronizer #(.STAGES(2), .WIDTH(1)) u_core_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  // CORE SIDE HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state     <= CORE_IDLE;
      acknowledge    <= 1'b0;
      busy           <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      register_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            core_state     <= CORE_BUSY;
            busy           <= 1'b1;
            register_valid <= 1'b1;
          end
        end

        CORE_BUSY: begin
          if (register_done) begin
            core_state  <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_core) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
            busy        <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE DATA
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_core) begin
      register_address <= hold_address;
      register_write   <= hold_write;
      register_wdata   <= hold_wdata;
    end
  end

  // Held without reset, because the fabric side can still take it under an acknowledge that
  // the core reset has already cleared.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && register_done) begin
      hold_rdata <= register_rdata;
    end
  end

endmodule
