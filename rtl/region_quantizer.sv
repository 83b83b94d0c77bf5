// Region and bank of one chain, with both threshold banks of the chain.
// Each band's level is the number of thresholds its envelope reaches, and the
// region is level0 * 8 + level1. A valid marked sample that arrives while the
// chain is armed takes the swap, so it is quantized with the other bank and
// carries that bank to the partitions while the pointer toggles behind it.
module region_quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [13:0] band0_envelope,
  input  logic [13:0] band1_envelope,
  input  logic        armed,

  output logic        out_valid,
  output logic        out_frame,
  output logic        out_bank,
  output logic [6:0]  out_region,

  output logic        swap_taken,
  output logic        bank_pointer,
  output logic        loaded,

  input  logic        threshold_write,
  input  logic        threshold_band,
  input  logic [3:0]  threshold_index,
  input  logic [13:0] threshold_wdata,
  input  logic        read_take,
  input  logic        read_band,
  input  logic [3:0]  read_index,
  output logic [13:0] threshold_rdata
);

  logic [14:0][13:0] bank0_band0_threshold;
  logic [6:0][13:0]  bank0_band1_threshold;
  logic [14:0][13:0] bank1_band0_threshold;
  logic [6:0][13:0]  bank1_band1_threshold;

  logic              sample_bank;
  logic [14:0]       band0_reached_bank0;
  logic [14:0]       band0_reached_bank1;
  logic [6:0]        band1_reached_bank0;
  logic [6:0]        band1_reached_bank1;
  logic [14:0]       band0_reached;
  logic [6:0]        band1_reached;
  logic [3:0]        level0;
  logic [2:0]        level1;

  logic              bank0_clk;
  logic              bank1_clk;
  logic              shadow_bank;
  logic [13:0]       bank0_read;
  logic [13:0]       bank1_read;
  logic [13:0]       threshold_read_bank0;
  logic [13:0]       threshold_read_bank1;

  // Swap decision
  assign swap_taken  = in_valid & in_frame & armed;
  assign sample_bank = bank_pointer ^ swap_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pointer <= 1'b0;
      loaded       <= 1'b0;
    end else if (swap_taken) begin
      bank_pointer <= ~bank_pointer;
      loaded       <= 1'b1;
    end
  end

  // Levels against the sample's bank. The envelopes are compared with the
  // thresholds of both banks at once, and the sample's bank picks one set of
  // results, so the swap decision (from armed, in the loader) reaches only
  // that choice and the counts, not the compares.
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      band0_reached_bank0[j] = band0_envelope >= bank0_band0_threshold[j];
      band0_reached_bank1[j] = band0_envelope >= bank1_band0_threshold[j];
    end
    for (int j = 0; j < 7; j++) begin
      band1_reached_bank0[j] = band1_envelope >= bank0_band1_threshold[j];
      band1_reached_bank1[j] = band1_envelope >= bank1_band1_threshold[j];
    end
  end

  assign band0_reached = sample_bank ? band0_reached_bank1 : band0_reached_bank0;
  assign band1_reached = sample_bank ? band1_reached_bank1 : band1_reached_bank0;

  always_comb begin
    level0 = '0;
    for (int j = 0; j < 15; j++) begin
      level0 = level0 + 4'(band0_reached[j]);
    end
  end

  always_comb begin
    level1 = '0;
    for (int j = 0; j < 7; j++) begin
      level1 = level1 + 3'(band1_reached[j]);
    end
  end

  // Stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_frame  <= 1'b0;
      out_bank   <= 1'b0;
      out_region <= '0;
    end else begin
      out_valid  <= in_valid;
      out_frame  <= in_frame;
      out_bank   <= sample_bank;
      out_region <= {level0, level1};
    end
  end

  // Shadow bank writes. Index and data come from the loader's held
  // registers, which never change on a gated edge, so the gated clock cannot
  // race them in simulation.
  assign shadow_bank = ~bank_pointer;

  // Both gates also open while the core is in reset. A reset that is already
  // low when simulation starts from random states reaches a flop only at a
  // clock edge, and without this the banks would keep their start values.
  logic in_reset;
  logic bank0_enable;
  logic bank1_enable;

  assign in_reset = ~rst_n;
  assign bank0_enable = (threshold_write & ~shadow_bank) | in_reset;
  assign bank1_enable = (threshold_write & shadow_bank) | in_reset;

  clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank0_enable),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank1_enable),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_band0_threshold <= '0;
      bank0_band1_threshold <= '0;
    end else begin
      for (int j = 0; j < 15; j++) begin
        if (!threshold_band && threshold_index == 4'(j)) begin
          bank0_band0_threshold[j] <= threshold_wdata;
        end
      end
      for (int j = 0; j < 7; j++) begin
        if (threshold_band && threshold_index == 4'(j)) begin
          bank0_band1_threshold[j] <= threshold_wdata;
        end
      end
    end
  end

  always_ff @(posedge bank1_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank1_band0_threshold <= '0;
      bank1_band1_threshold <= '0;
    end else begin
      for (int j = 0; j < 15; j++) begin
        if (!threshold_band && threshold_index == 4'(j)) begin
          bank1_band0_threshold[j] <= threshold_wdata;
        end
      end
      for (int j = 0; j < 7; j++) begin
        if (threshold_band && threshold_index == 4'(j)) begin
          bank1_band1_threshold[j] <= threshold_wdata;
        end
      end
    end
  end

  // Shadow read-back
  // The loader answers a read in the cycle after it takes the request, and
  // the thresholds of chain 1 lie some 2 mm from it. Each bank's threshold
  // at the request's index is therefore copied on the edge that takes the
  // request, from the register side's held address, as address_q is. No
  // threshold can change on that edge, since writes come only after it, and
  // the shadow bank is chosen in the serving cycle, so a swap on the edge
  // still reads the bank that is shadow when the read is served.
  always_comb begin
    bank0_read = '0;
    bank1_read = '0;
    for (int j = 0; j < 15; j++) begin
      if (!read_band && read_index == 4'(j)) begin
        bank0_read = bank0_band0_threshold[j];
        bank1_read = bank1_band0_threshold[j];
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (read_band && read_index == 4'(j)) begin
        bank0_read = bank0_band1_threshold[j];
        bank1_read = bank1_band1_threshold[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_read_bank0 <= '0;
      threshold_read_bank1 <= '0;
    end else if (read_take) begin
      threshold_read_bank0 <= bank0_read;
      threshold_read_bank1 <= bank1_read;
    end
  end

  assign threshold_rdata = shadow_bank ? threshold_read_bank1 : threshold_read_bank0;

endmodule
