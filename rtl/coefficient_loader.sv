// Core side of the register port. It takes one request at a time from the
// register domain, serves it and holds the acknowledge until the request
// falls. Register accesses are served in the cycle after the request is
// taken, while a coefficient access waits for a cycle without a valid sample
// in its chain and then drives the partition from registers.
module coefficient_loader
  import dpd_config_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [23:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       acknowledge_rdata,

  input  logic [1:0]        chain_valid,
  input  logic [1:0]        swap_taken,
  input  logic [1:0]        bank_pointer,
  input  logic [1:0]        loaded,
  output logic [1:0]        armed,

  output logic              request_take,
  output logic [1:0]        threshold_write,
  output logic              threshold_band,
  output logic [3:0]        threshold_index,
  output logic [13:0]       threshold_wdata,
  input  logic [1:0][13:0]  threshold_rdata,

  output logic [3:0]        coef_write,
  output logic [3:0]        coef_read,
  output logic [7:0]        coef_address,
  output logic [2:0]        coef_index,
  output logic [23:0]       coef_wdata,
  input  logic [3:0][23:0]  coef_rdata
);

  localparam logic [7:0]  ADDRESS_ID        = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS    = 8'h02;
  localparam logic [7:0]  ADDRESS_COEF_ADDR = 8'h03;
  localparam logic [7:0]  ADDRESS_COEF_DATA = 8'h04;
  // Base-layer revision in ID [11:8], metal revision in ID [7:4]
  localparam logic [3:0]  BASE_REVISION     = 4'd2;
  localparam logic [3:0]  METAL_REVISION    = 4'd0;
  localparam logic [31:0] IDENTIFIER        = 32'h5444_5000 | {20'd0, BASE_REVISION, METAL_REVISION, 4'd0}
                                            | 32'(MEMORY_DEPTH);
  localparam int          COEFFICIENTS      = (MEMORY_DEPTH == 3) ? 8 : 6;
  localparam logic [2:0]  LAST_INDEX        = 3'(COEFFICIENTS - 1);
  localparam logic [2:0]  READ_LATENCY      = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    SERVE,
    WAIT_GAP,
    WAIT_READ,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        write_q;
  logic [7:0]  address_q;
  logic [23:0] wdata_q;
  logic [2:0]  read_count;

  logic [6:0]  coef_addr_region;
  logic [2:0]  coef_addr_index;
  logic [1:0]  coef_addr_partition;
  logic [1:0]  error;

  logic        is_threshold;
  logic        threshold_chain;
  logic        coef_addr_chain;
  logic        coef_present;
  logic        coef_refused;
  logic        threshold_refused;
  logic [1:0]  arm;
  logic [1:0]  disarm;
  logic [31:0] register_rdata;

  // Request crossing
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The edge that copies the request's fields into address_q and the others
  assign request_take = state == IDLE && request_sync;

  // Address decode
  assign is_threshold    = (address_q[7:4] == 4'h2 && address_q[3:0] != 4'hf)
                         || (address_q[7:4] == 4'h3 && address_q[3:0] < 4'h7)
                         || (address_q[7:4] == 4'h4 && address_q[3:0] != 4'hf)
                         || (address_q[7:4] == 4'h5 && address_q[3:0] < 4'h7);
  assign threshold_chain = address_q[6];
  assign threshold_band  = address_q[4];
  assign threshold_index = address_q[3:0];
  assign threshold_wdata = wdata_q[13:0];

  assign coef_addr_chain = coef_addr_partition[1];
  assign coef_present    = {1'b0, coef_addr_index} < 4'(COEFFICIENTS);

  assign threshold_refused = is_threshold && write_q && armed[threshold_chain];
  assign coef_refused      = address_q == ADDRESS_COEF_DATA && write_q && armed[coef_addr_chain];

  // Shadow threshold write, clocked through the quantizer's gate
  always_comb begin
    threshold_write = '0;
    if (state == SERVE && is_threshold && write_q && !threshold_refused) begin
      threshold_write[threshold_chain] = 1'b1;
    end
  end

  // Register read data
  always_comb begin
    register_rdata = '0;
    if (is_threshold) begin
      register_rdata[13:0] = threshold_rdata[threshold_chain];
    end else begin
      case (address_q)
        ADDRESS_ID:        register_rdata = IDENTIFIER;
        ADDRESS_STATUS:    register_rdata = {18'd0, error, 2'd0, loaded, 2'd0, bank_pointer, 2'd0, armed};
        ADDRESS_COEF_ADDR: register_rdata = {18'd0, coef_addr_partition, 1'b0, coef_addr_index, 1'b0, coef_addr_region};
        default:           register_rdata = '0;
      endcase
    end
  end

  // Arm and disarm
  always_comb begin
    arm    = '0;
    disarm = '0;
    if (state == SERVE && write_q && address_q == ADDRESS_CONTROL) begin
      arm    = wdata_q[1:0];
      disarm = wdata_q[5:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      armed <= ~disarm & (arm | (armed & ~swap_taken));
    end
  end

  // Read data has no reset, so that a core reset cannot change it while the
  // register side copies it after seeing the acknowledge.
  always_ff @(posedge clk) begin
    if (state == SERVE) begin
      acknowledge_rdata <= write_q ? '0 : register_rdata;
    end else if (state == WAIT_GAP && !chain_valid[coef_addr_chain] && (write_q || !coef_present)) begin
      acknowledge_rdata <= '0;
    end else if (state == WAIT_READ && read_count == READ_LATENCY) begin
      acknowledge_rdata <= {8'd0, coef_rdata[coef_addr_partition]};
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      write_q             <= 1'b0;
      address_q           <= '0;
      wdata_q             <= '0;
      read_count          <= '0;
      acknowledge         <= 1'b0;
      coef_addr_region    <= '0;
      coef_addr_index     <= '0;
      coef_addr_partition <= '0;
      error               <= '0;
      coef_write          <= '0;
      coef_read           <= '0;
      coef_address        <= '0;
      coef_index          <= '0;
      coef_wdata          <= '0;
    end else begin
      coef_write <= '0;
      coef_read  <= '0;

      case (state)
        IDLE: begin
          if (request_sync) begin
            write_q   <= request_write;
            address_q <= request_address;
            wdata_q   <= request_wdata;
            state     <= SERVE;
          end
        end

        SERVE: begin
          if (threshold_refused) begin
            error[threshold_chain] <= 1'b1;
          end

          if (coef_refused) begin
            error[coef_addr_chain] <= 1'b1;
          end

          if (write_q && address_q == ADDRESS_STATUS) begin
            error <= error & ~wdata_q[13:12];
          end

          if (write_q && address_q == ADDRESS_COEF_ADDR) begin
            coef_addr_region    <= wdata_q[6:0];
            coef_addr_index     <= wdata_q[10:8];
            coef_addr_partition <= wdata_q[13:12];
          end

          if (address_q == ADDRESS_COEF_DATA && !coef_refused) begin
            state <= WAIT_GAP;
          end else if (request_sync) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_GAP: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (!chain_valid[coef_addr_chain]) begin
            coef_address <= {~bank_pointer[coef_addr_chain], coef_addr_region};
            coef_index   <= coef_addr_index;
            coef_wdata   <= wdata_q[23:0];

            if (coef_present) begin
              coef_write[coef_addr_partition] <= write_q;
              coef_read[coef_addr_partition]  <= ~write_q;
            end else if (write_q) begin
              // Absent index
              error[coef_addr_chain] <= 1'b1;
            end

            // Advance COEF_ADDR
            if (coef_addr_index >= LAST_INDEX) begin
              coef_addr_index  <= '0;
              coef_addr_region <= coef_addr_region + 7'd1;
            end else begin
              coef_addr_index <= coef_addr_index + 3'd1;
            end

            if (write_q || !coef_present) begin
              acknowledge       <= 1'b1;
              state             <= DONE;
            end else begin
              read_count <= '0;
              state      <= WAIT_READ;
            end
          end
        end

        // Read data is stable from the fourth edge after our strobe, so we
        // take it on the fifth
        WAIT_READ: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (read_count == READ_LATENCY) begin
            acknowledge       <= 1'b1;
            state             <= DONE;
          end else begin
            read_count <= read_count + 3'd1;
          end
        end

        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end

        default: begin
          acknowledge <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

endmodule
