// Register fields held stable under the core's synchronized request

module handshake_checks;

  logic previous_write;
  logic [7:0] previous_address;
  logic [23:0] previous_wdata;
  bit primed = 0;

  always @(posedge thornback_dpd_tb.clk) begin
    if (primed && thornback_dpd_tb.dut.u_loader.request_sync === 1'b1 &&
        (thornback_dpd_tb.dut.u_register_port.request_write !== previous_write ||
         thornback_dpd_tb.dut.u_register_port.request_address !== previous_address ||
         thornback_dpd_tb.dut.u_register_port.request_wdata !== previous_wdata))
      thornback_dpd_tb.fail($sformatf(
          "handshake check: fields moved under request_sync, write %b address %h data %h, one clk edge before %b %h %h",
          thornback_dpd_tb.dut.u_register_port.request_write,
          thornback_dpd_tb.dut.u_register_port.request_address,
          thornback_dpd_tb.dut.u_register_port.request_wdata,
          previous_write, previous_address, previous_wdata));
    previous_write <= thornback_dpd_tb.dut.u_register_port.request_write;
    previous_address <= thornback_dpd_tb.dut.u_register_port.request_address;
    previous_wdata <= thornback_dpd_tb.dut.u_register_port.request_wdata;
    primed <= 1;
  end

endmodule
