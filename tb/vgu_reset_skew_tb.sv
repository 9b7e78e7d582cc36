// Reset skew at the crossing handshakes

module vgu_reset_skew_tb;

  vgu_tb u_bench ();

  // Hold the acknowledge over the first clk edge after frst_n, as a flop would that took the
  // asynchronously asserted reset one edge after its neighbour
  always @(u_bench.skew_begin) begin
    if (u_bench.skew_clear_side) begin
      u_bench.skew_held = u_bench.dut.u_ahb_regs.u_clear_handshake.acknowledge;
      if (u_bench.skew_held) force u_bench.dut.u_ahb_regs.u_clear_handshake.acknowledge = 1'b1;
      else force u_bench.dut.u_ahb_regs.u_clear_handshake.acknowledge = 1'b0;
    end else begin
      u_bench.skew_held = u_bench.dut.u_ahb_regs.u_start_handshake.acknowledge;
      if (u_bench.skew_held) force u_bench.dut.u_ahb_regs.u_start_handshake.acknowledge = 1'b1;
      else force u_bench.dut.u_ahb_regs.u_start_handshake.acknowledge = 1'b0;
    end
    $display("%0.3f ns skew: %s handshake acknowledge held at %b", $realtime,
             u_bench.skew_clear_side ? "clear" : "START", u_bench.skew_held);
  end

  // Let it go after that edge
  always @(u_bench.skew_end) begin
    if (u_bench.skew_clear_side) release u_bench.dut.u_ahb_regs.u_clear_handshake.acknowledge;
    else release u_bench.dut.u_ahb_regs.u_start_handshake.acknowledge;
  end

endmodule
