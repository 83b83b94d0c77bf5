// Partition bench: coefficient read-back hold, and reset at the ports
`timescale 1ns/1ps

module dpd_band_tb;

  real period_ns;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_frame;
  logic        in_bank;
  logic [6:0]  in_region;
  logic [13:0] in_i;
  logic [13:0] in_q;
  logic [13:0] in_own_envelope;
  logic [13:0] in_other_envelope;
  logic        coef_write;
  logic        coef_read;
  logic [7:0]  coef_address;
  logic [2:0]  coef_index;
  logic [23:0] coef_wdata;
  logic [23:0] coef_rdata;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        out_valid;
  logic        out_frame;
  logic [13:0] out_i;
  logic [13:0] out_q;

  int errors;

  dpd_band dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_frame          (in_frame),
    .in_bank           (in_bank),
    .in_region         (in_region),
    .in_i              (in_i),
    .in_q              (in_q),
    .in_own_envelope   (in_own_envelope),
    .in_other_envelope (in_other_envelope),
    .coef_write        (coef_write),
    .coef_read         (coef_read),
    .coef_address      (coef_address),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .out_valid         (out_valid),
    .out_frame         (out_frame),
    .out_i             (out_i),
    .out_q             (out_q)
  );

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Inputs change 1 ns after the rising edge
  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_frame = 1'b0;
    coef_write = 1'b0;
    coef_read = 1'b0;
  endtask

  task automatic write_coefficient(input logic [7:0] address, input logic [2:0] index, input logic [23:0] data);
    idle();
    coef_write = 1'b1;
    coef_address = address;
    coef_index = index;
    coef_wdata = data;
    step(1);
    coef_write = 1'b0;
  endtask

  // coef_rdata carries the half word from the third edge after the one that
  // takes coef_read, and holds it until the next read
  task automatic read_coefficient(input logic [7:0] address, input logic [2:0] index, input logic [23:0] expected);
    idle();
    coef_read = 1'b1;
    coef_address = address;
    coef_index = index;
    step(1);
    coef_read = 1'b0;
    step(3);
    if (coef_rdata !== expected) begin
      fail($sformatf("read of index %0d at %02h gives %06h, expected %06h", index, address, coef_rdata, expected));
    end
  endtask

  task automatic sample(input logic valid, input logic frame, input logic bank, input logic [6:0] region);
    in_valid = valid;
    in_frame = frame;
    in_bank = bank;
    in_region = region;
    in_i = 14'($urandom);
    in_q = 14'($urandom);
    in_own_envelope = 14'($urandom);
    in_other_envelope = 14'($urandom);
    step(1);
  endtask

  task automatic reset_partition();
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(2);
  endtask

  // Read-back hold: other reads of the SRAMs by samples must not move it
  task automatic run_readback();
    logic [23:0] first;
    logic [23:0] second;

    first = 24'h5a3c91;
    second = 24'h1e2d4b;
    write_coefficient(8'h85, 3'd1, first);
    write_coefficient(8'h86, 3'd4, second);
    write_coefficient(8'h05, 3'd1, 24'hffffff);
    read_coefficient(8'h85, 3'd1, first);

    for (int cycle = 0; cycle < 40; cycle++) begin
      sample(1'b1, 1'b0, 1'b0, 7'h05);
      if (coef_rdata !== first) begin
        fail($sformatf("coef_rdata moved to %06h during samples, expected %06h", coef_rdata, first));
      end
    end

    read_coefficient(8'h86, 3'd4, second);
    for (int cycle = 0; cycle < 8; cycle++) begin
      sample(1'b0, 1'b0, 1'b0, 7'h00);
      if (coef_rdata !== second) begin
        fail($sformatf("coef_rdata moved to %06h while idle, expected %06h", coef_rdata, second));
      end
    end
  endtask

  // Reset asserts at the ports at once, without waiting for a clock edge
  task automatic run_reset_assertion();
    int waited;

    for (int cycle = 0; cycle < 4; cycle++) begin
      sample(1'b1, 1'b1, 1'b1, 7'h11);
    end
    idle();

    waited = 0;
    while (!(out_valid === 1'b1 && out_frame === 1'b1) && waited < 20) begin
      step(1);
      waited++;
    end
    if (waited >= 20) begin
      fail("no marked sample reached the outputs");
    end

    #1;
    rst_n = 1'b0;
    #0.5;
    if (out_valid !== 1'b0 || out_frame !== 1'b0 || out_i !== '0 || out_q !== '0) begin
      fail($sformatf("outputs %b %b %h %h right after rst_n fell", out_valid, out_frame, out_i, out_q));
    end
    step(3);
    rst_n = 1'b1;
    step(2);
    if (out_valid !== 1'b0 || out_frame !== 1'b0) begin
      fail("outputs not zero after reset");
    end
  endtask

  // Read-back across a reset
  // A read still in the port register when rst_n falls, and reads presented
  // while rst_n is low, are never taken. coef_rdata must hold from the
  // release until a read taken after it returns, and a write in the first
  // cycle after the release must be kept. The word at address 0 index 0 is
  // where a read taken at the release would land, since the address register
  // resets to 0.
  task automatic run_reset_read();
    logic [23:0] held;
    logic [23:0] stored;

    stored = 24'h5f0c3a;
    write_coefficient(8'h00, 3'd0, 24'hc3a5f0);
    write_coefficient(8'h2a, 3'd2, 24'h3c5a0f);
    read_coefficient(8'h2a, 3'd2, 24'h3c5a0f);

    idle();
    coef_read = 1'b1;
    coef_address = 8'h2a;
    coef_index = 3'd2;
    step(1);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    coef_read = 1'b0;
    held = coef_rdata;
    if ($isunknown(held)) begin
      fail($sformatf("coef_rdata is %h at the reset release", held));
    end

    // Write in the first cycle after the release, read in the second
    coef_write = 1'b1;
    coef_wdata = stored;
    step(1);
    coef_write = 1'b0;
    coef_read = 1'b1;
    step(1);
    coef_read = 1'b0;
    for (int cycle = 0; cycle < 2; cycle++) begin
      step(1);
      if (coef_rdata !== held) begin
        fail($sformatf("read-back after reset: coef_rdata moved to %06h with no read taken, held %06h",
                       coef_rdata, held));
      end
    end
    step(1);
    if (coef_rdata !== stored) begin
      fail($sformatf("read-back after reset: first access gives %06h, expected %06h", coef_rdata, stored));
    end
  endtask

  initial begin
    string test;

    errors = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    coef_address = '0;
    coef_index = '0;
    coef_wdata = '0;
    in_bank = 1'b0;
    in_region = '0;
    in_i = '0;
    in_q = '0;
    in_own_envelope = '0;
    in_other_envelope = '0;
    idle();

    if (!$value$plusargs("test=%s", test)) begin
      test = "readback";
    end
    reset_partition();

    case (test)
      "readback": run_readback();
      "reset_assertion": begin
        run_reset_assertion();
        run_reset_read();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    step(4);
    if (scan_out !== 2'b00) begin
      fail($sformatf("scan_out is %b outside shift", scan_out));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
