// Four-state reset check of thornback_dpd from an all-X start
`timescale 1ns/10ps
module reset_x_tb;
  // clk runs at the period given by +period_ns, the grade's; reg_clk at 50 MHz
  function automatic real period_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.0;
    return period;
  endfunction
  real clock_period = period_plusarg();
  localparam real REGISTER_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 24;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        in_chain0_valid = 1'b0;
  logic        in_chain0_frame = 1'b0;
  logic [13:0] in_chain0_band0_i = '0;
  logic [13:0] in_chain0_band0_q = '0;
  logic [13:0] in_chain0_band1_i = '0;
  logic [13:0] in_chain0_band1_q = '0;
  logic        in_chain1_valid = 1'b0;
  logic        in_chain1_frame = 1'b0;
  logic [13:0] in_chain1_band0_i = '0;
  logic [13:0] in_chain1_band0_q = '0;
  logic [13:0] in_chain1_band1_i = '0;
  logic [13:0] in_chain1_band1_q = '0;
  logic        out_chain0_valid;
  logic        out_chain0_frame;
  logic [13:0] out_chain0_band0_i;
  logic [13:0] out_chain0_band0_q;
  logic [13:0] out_chain0_band1_i;
  logic [13:0] out_chain0_band1_q;
  logic        out_chain1_valid;
  logic        out_chain1_frame;
  logic [13:0] out_chain1_band0_i;
  logic [13:0] out_chain1_band0_q;
  logic [13:0] out_chain1_band1_i;
  logic [13:0] out_chain1_band1_q;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  thornback_dpd dut (.*);

  bit clocks_on = 1'b0;
  always #(clock_period / 2) if (clocks_on) clk = ~clk;
  always #(REGISTER_PERIOD / 2) if (clocks_on) reg_clk = ~reg_clk;

  int unknown = 0;

  // Every control and data output, with the name it is reported by
  int checks = 0;

  task automatic check(string moment);
    checks++;
    logic [31:0] value;
    string names [10] = '{"out_chain0_valid", "out_chain0_frame", "out_chain1_valid", "out_chain1_frame",
                          "out_chain0_band0 {i, q}", "out_chain0_band1 {i, q}", "out_chain1_band0 {i, q}",
                          "out_chain1_band1 {i, q}", "reg_ack", "reg_rdata"};
    logic [31:0] values [10];
    values[0] = out_chain0_valid;
    values[1] = out_chain0_frame;
    values[2] = out_chain1_valid;
    values[3] = out_chain1_frame;
    values[4] = {out_chain0_band0_i, out_chain0_band0_q};
    values[5] = {out_chain0_band1_i, out_chain0_band1_q};
    values[6] = {out_chain1_band0_i, out_chain1_band0_q};
    values[7] = {out_chain1_band1_i, out_chain1_band1_q};
    values[8] = reg_ack;
    values[9] = reg_rdata;
    foreach (values[index]) begin
      value = values[index];
      if ($isunknown(value)) begin
        if (unknown < 20)
          $display("RESET X FAIL: %s is %h %s (%0.1f ns)", names[index], value, moment, $realtime);
        unknown++;
      end
    end
  endtask

  initial begin
    if (clock_period <= 0.0) begin
      $display("RESET X FAIL: no clk period given (+period_ns)");
      $fatal(1);
    end
    $display("RESET X clk period %g ns", clock_period);
    // Both resets assert with every register still unknown
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1.0;
    check("once the resets assert, before any clock edge");

    clocks_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #1.0;
    check("in reset, after both clocks ran");

    // Release away from either clock edge
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #1.0;
      check($sformatf("%0d clk cycles after release", cycle + 1));
    end

    if (unknown != 0)
      $error("RESET X FAIL: %0d unknown output values", unknown);
    else
      $display("RESET X PASS: every output known at %0d checks, in reset and %0d cycles after it", checks, IDLE_CYCLES);
    $finish;
  end
endmodule
