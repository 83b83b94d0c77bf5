// Thornback-DPD top with the shared front end and four band partitions.
// Samples are registered, their envelopes estimated and each chain's region
// and bank found here, and all of it reaches the partitions at edge 5
// together with the samples delayed alongside. The register port and the
// coefficient loader set thresholds, swaps and coefficients.
module thornback_dpd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        in_chain0_valid,
  input  logic        in_chain0_frame,
  input  logic [13:0] in_chain0_band0_i,
  input  logic [13:0] in_chain0_band0_q,
  input  logic [13:0] in_chain0_band1_i,
  input  logic [13:0] in_chain0_band1_q,
  input  logic        in_chain1_valid,
  input  logic        in_chain1_frame,
  input  logic [13:0] in_chain1_band0_i,
  input  logic [13:0] in_chain1_band0_q,
  input  logic [13:0] in_chain1_band1_i,
  input  logic [13:0] in_chain1_band1_q,

  output logic        out_chain0_valid,
  output logic        out_chain0_frame,
  output logic [13:0] out_chain0_band0_i,
  output logic [13:0] out_chain0_band0_q,
  output logic [13:0] out_chain0_band1_i,
  output logic [13:0] out_chain0_band1_q,
  output logic        out_chain1_valid,
  output logic        out_chain1_frame,
  output logic [13:0] out_chain1_band0_i,
  output logic [13:0] out_chain1_band0_q,
  output logic [13:0] out_chain1_band1_i,
  output logic [13:0] out_chain1_band1_q,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_rst_n;
  logic             register_rst_n;
  logic             core_seen_rst_n;
  logic [3:0]       partition_reset_stage1;
  logic [3:0]       partition_reset_stage2;
  logic [3:0]       partition_rst_n;

  logic [1:0]       input_valid;
  logic [1:0]       input_frame;
  logic [3:0][13:0] input_i;
  logic [3:0][13:0] input_q;

  logic [2:0][1:0]       valid_delay;
  logic [2:0][1:0]       frame_delay;
  logic [2:0][3:0][13:0] i_delay;
  logic [2:0][3:0][13:0] q_delay;

  logic [3:0][13:0] envelope;

  logic [3:0][13:0] partition_i;
  logic [3:0][13:0] partition_q;
  logic [3:0][13:0] partition_own_envelope;
  logic [3:0][13:0] partition_other_envelope;

  logic [1:0]       chain_valid;
  logic [1:0]       chain_frame;
  logic [1:0]       chain_bank;
  logic [1:0][6:0]  chain_region;

  logic [1:0]       swap_taken;
  logic [1:0]       bank_pointer;
  logic [1:0]       loaded;
  logic [1:0]       armed;
  logic             request_take;
  logic [1:0]       threshold_write;
  logic             threshold_band;
  logic [3:0]       threshold_index;
  logic [13:0]      threshold_wdata;
  logic [1:0][13:0] threshold_rdata;

  logic [3:0]       coef_write;
  logic [3:0]       coef_read;
  logic [7:0]       coef_address;
  logic [2:0]       coef_index;
  logic [23:0]      coef_wdata;
  logic [3:0][23:0] coef_rdata;

  logic             request;
  logic             request_write;
  logic [7:0]       request_address;
  logic [23:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      acknowledge_rdata;

  logic [3:0][13:0] output_i;
  logic [3:0][13:0] output_q;
  logic [1:0]       band0_valid;
  logic [1:0]       band0_frame;
  logic [1:0]       band1_valid_unused;
  logic [1:0]       band1_frame_unused;

  // Resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_rst_n)
  );

  // The register side's view of the core reset
  reset_sync u_core_reset_seen (
    .clk       (reg_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_seen_rst_n)
  );

  // Partition resets, two stages behind the core
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_reset_stage1 <= '0;
      partition_reset_stage2 <= '0;
    end else begin
      partition_reset_stage1 <= {4{core_rst_n}};
      partition_reset_stage2 <= partition_reset_stage1;
    end
  end

  assign partition_rst_n = scan_mode ? {4{rst_n}} : partition_reset_stage2;

  // Input registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= '0;
      input_frame <= '0;
      input_i     <= '0;
      input_q     <= '0;
    end else begin
      input_valid <= {in_chain1_valid, in_chain0_valid};
      input_frame <= {in_chain1_frame & in_chain1_valid, in_chain0_frame & in_chain0_valid};
      input_i     <= {in_chain1_band1_i, in_chain1_band0_i, in_chain0_band1_i, in_chain0_band0_i};
      input_q     <= {in_chain1_band1_q, in_chain1_band0_q, in_chain0_band1_q, in_chain0_band0_q};
    end
  end

  // Envelopes
  for (genvar p = 0; p < 4; p++) begin : g_estimator
    magnitude_estimator u_estimator (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_i     (input_i[p]),
      .in_q     (input_q[p]),
      .envelope (envelope[p])
    );
  end

  // Sample delay beside the estimators
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_delay <= '0;
      frame_delay <= '0;
      i_delay     <= '0;
      q_delay     <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], input_valid};
      frame_delay <= {frame_delay[1:0], input_frame};
      i_delay     <= {i_delay[1:0], input_i};
      q_delay     <= {q_delay[1:0], input_q};
    end
  end

  // Partition input alignment
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_i              <= '0;
      partition_q              <= '0;
      partition_own_envelope   <= '0;
      partition_other_envelope <= '0;
    end else begin
      partition_i <= i_delay[2];
      partition_q <= q_delay[2];
      for (int p = 0; p < 4; p++) begin
        partition_own_envelope[p]   <= envelope[p];
        partition_other_envelope[p] <= envelope[p ^ 1];
      end
    end
  end

  // Region quantizers
  for (genvar c = 0; c < 2; c++) begin : g_quantizer
    region_quantizer u_quantizer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .in_valid        (valid_delay[2][c]),
      .in_frame        (frame_delay[2][c]),
      .band0_envelope  (envelope[2 * c]),
      .band1_envelope  (envelope[2 * c + 1]),
      .armed           (armed[c]),
      .out_valid       (chain_valid[c]),
      .out_frame       (chain_frame[c]),
      .out_bank        (chain_bank[c]),
      .out_region      (chain_region[c]),
      .swap_taken      (swap_taken[c]),
      .bank_pointer    (bank_pointer[c]),
      .loaded          (loaded[c]),
      .threshold_write (threshold_write[c]),
      .threshold_band  (threshold_band),
      .threshold_index (threshold_index),
      .threshold_wdata (threshold_wdata),
      .read_take       (request_take),
      .read_band       (request_address[4]),
      .read_index      (request_address[3:0]),
      .threshold_rdata (threshold_rdata[c])
    );
  end

  // Register access
  register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .core_rst_n        (core_seen_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  coefficient_loader u_loader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .chain_valid       (valid_delay[2]),
    .swap_taken        (swap_taken),
    .bank_pointer      (bank_pointer),
    .loaded            (loaded),
    .armed             (armed),
    .request_take      (request_take),
    .threshold_write   (threshold_write),
    .threshold_band    (threshold_band),
    .threshold_index   (threshold_index),
    .threshold_wdata   (threshold_wdata),
    .threshold_rdata   (threshold_rdata),
    .coef_write        (coef_write),
    .coef_read         (coef_read),
    .coef_address      (coef_address),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata)
  );

  // Partitions
  dpd_band u_chain0_band0 (
    .clk               (clk),
    .rst_n             (partition_rst_n[0]),
    .in_valid          (chain_valid[0]),
    .in_frame          (chain_frame[0]),
    .in_bank           (chain_bank[0]),
    .in_region         (chain_region[0]),
    .in_i              (partition_i[0]),
    .in_q              (partition_q[0]),
    .in_own_envelope   (partition_own_envelope[0]),
    .in_other_envelope (partition_other_envelope[0]),
    .coef_write        (coef_write[0]),
    .coef_read         (coef_read[0]),
    .coef_address      (coef_address),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .out_valid         (band0_valid[0]),
    .out_frame         (band0_frame[0]),
    .out_i             (output_i[0]),
    .out_q             (output_q[0])
  );

  dpd_band u_chain0_band1 (
    .clk               (clk),
    .rst_n             (partition_rst_n[1]),
    .in_valid          (chain_valid[0]),
    .in_frame          (chain_frame[0]),
    .in_bank           (chain_bank[0]),
    .in_region         (chain_region[0]),
    .in_i              (partition_i[1]),
    .in_q              (partition_q[1]),
    .in_own_envelope   (partition_own_envelope[1]),
    .in_other_envelope (partition_other_envelope[1]),
    .coef_write        (coef_write[1]),
    .coef_read         (coef_read[1]),
    .coef_address      (coef_address),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .out_valid         (band1_valid_unused[0]),
    .out_frame         (band1_frame_unused[0]),
    .out_i             (output_i[1]),
    .out_q             (output_q[1])
  );

  dpd_band u_chain1_band0 (
    .clk               (clk),
    .rst_n             (partition_rst_n[2]),
    .in_valid          (chain_valid[1]),
    .in_frame          (chain_frame[1]),
    .in_bank           (chain_bank[1]),
    .in_region         (chain_region[1]),
    .in_i              (partition_i[2]),
    .in_q              (partition_q[2]),
    .in_own_envelope   (partition_own_envelope[2]),
    .in_other_envelope (partition_other_envelope[2]),
    .coef_write        (coef_write[2]),
    .coef_read         (coef_read[2]),
    .coef_address      (coef_address),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .out_valid         (band0_valid[1]),
    .out_frame         (band0_frame[1]),
    .out_i             (output_i[2]),
    .out_q             (output_q[2])
  );

  dpd_band u_chain1_band1 (
    .clk               (clk),
    .rst_n             (partition_rst_n[3]),
    .in_valid          (chain_valid[1]),
    .in_frame          (chain_frame[1]),
    .in_bank           (chain_bank[1]),
    .in_region         (chain_region[1]),
    .in_i              (partition_i[3]),
    .in_q              (partition_q[3]),
    .in_own_envelope   (partition_own_envelope[3]),
    .in_other_envelope (partition_other_envelope[3]),
    .coef_write        (coef_write[3]),
    .coef_read         (coef_read[3]),
    .coef_address      (coef_address),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .out_valid         (band1_valid_unused[1]),
    .out_frame         (band1_frame_unused[1]),
    .out_i             (output_i[3]),
    .out_q             (output_q[3])
  );

  // Outputs straight from the partitions
  assign out_chain0_valid   = band0_valid[0];
  assign out_chain0_frame   = band0_frame[0];
  assign out_chain0_band0_i = output_i[0];
  assign out_chain0_band0_q = output_q[0];
  assign out_chain0_band1_i = output_i[1];
  assign out_chain0_band1_q = output_q[1];
  assign out_chain1_valid   = band0_valid[1];
  assign out_chain1_frame   = band0_frame[1];
  assign out_chain1_band0_i = output_i[2];
  assign out_chain1_band0_q = output_q[2];
  assign out_chain1_band1_i = output_i[3];
  assign out_chain1_band1_q = output_q[3];

endmodule
