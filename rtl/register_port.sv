// Register-clock side of the four-phase handshake with the core.
// A request is copied into holding registers and passed to the core as one
// level, and reg_ack follows once the core's acknowledge has crossed back.
// A core reset withdraws the request at once and the access then ends as
// failed, so the core never performs a request from before its reset, and
// it sets a flag that refuses writes until software has cleared it. The
// holding registers and the acknowledge synchronizer are never reset, so a
// register-side reset cannot disturb a core that is still copying the fields.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [23:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [31:0] FAILED_RDATA   = 32'h8000_0000;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h02;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    FAILED,
    DONE
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic       core_running;
  logic       request_rst_n;
  logic       take;
  logic       refuse;
  logic       reset_seen;
  logic       reset_clear;
  logic [7:0] wdata_unused;

  // No register holds more than 24 bits
  assign wdata_unused = reg_wdata[31:24];

  // Acknowledge crossing
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // core_rst_n falls asynchronously, so the state machine reads it only
  // through a synchronizer.
  sync_2ff u_core_running_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign take = state == IDLE && reg_req && core_running && !acknowledge_sync;

  // Until software clears the reset flag, only reads and STATUS writes pass
  assign refuse = reset_seen && reg_write && reg_addr != ADDRESS_STATUS;

  // Holding registers
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_wdata   <= reg_wdata[23:0];
    end
  end

  // The request drops as soon as the core reset is asserted, ahead of the
  // synchronizer, so that it is low before the core leaves reset.
  assign request_rst_n = reg_rst_n & core_rst_n;

  always_ff @(posedge reg_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (take && !refuse) begin
      request <= 1'b1;
    end else if (state != WAIT_ACK || acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Reset flag, set by either reset and cleared by a STATUS write of bit 16
  // that the core performed
  assign reset_clear = state == WAIT_ACK && acknowledge_sync && request_write
                    && request_address == ADDRESS_STATUS && request_wdata[16];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reset_seen <= 1'b1;
    end else if (!core_running) begin
      reset_seen <= 1'b1;
    end else if (reset_clear) begin
      reset_seen <= 1'b0;
    end
  end

  // Handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state     <= IDLE;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take && refuse) begin
            state <= FAILED;
          end else if (take) begin
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (acknowledge_sync && !request_write && request_address == ADDRESS_STATUS) begin
            reg_rdata <= acknowledge_rdata | {15'd0, reset_seen, 16'd0};
            reg_ack   <= 1'b1;
            state     <= DONE;
          end else if (acknowledge_sync) begin
            reg_rdata <= request_write ? '0 : acknowledge_rdata;
            reg_ack   <= 1'b1;
            state     <= DONE;
          end else if (!core_running) begin
            state <= FAILED;
          end
        end

        FAILED: begin
          if (core_running && !acknowledge_sync) begin
            reg_rdata <= FAILED_RDATA;
            reg_ack   <= 1'b1;
            state     <= DONE;
          end
        end

        DONE: begin
          if (!reg_req) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
            state     <= IDLE;
          end
        end

        default: begin
          reg_ack   <= 1'b0;
          reg_rdata <= '0;
          state     <= IDLE;
        end
      endcase
    end
  end

endmodule
