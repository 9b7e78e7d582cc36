// Scan shift testbench

`timescale 1ns/1ps

module vgu_scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam real SAMPLE_NS = 1.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_CYCLES = 100;

  // Chain count, lengths and names, written from the chain file
  `include "vgu_scan_chains.svh"

  localparam int CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;
  localparam real WATCHDOG_NS = (CYCLES + 20) * 2.0 * HALF_PERIOD_NS;

  // Ports
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b1;
  logic frst_n = 1'b1;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [255:0] req_elem = '0;
  logic req_wide = 1'b0;
  logic [5:0] req_tag = '0;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [1:0] fill_bank = '0;
  logic [5:0] fill_row = '0;
  logic [511:0] fill_data = '0;
  wire res_valid;
  wire [5:0] res_tag;
  wire [511:0] res_data;
  wire [15:0] res_mask;
  wire res_fault;
  wire [3:0] res_fault_index;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic hmastlock = 1'b0;
  logic hready = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic pwr_down_req = 1'b0;
  wire pwr_down_ack;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [0:CYCLES-1];
  int compared [0:CHAINS-1];
  int mismatches [0:CHAINS-1];
  int unknowns [0:CHAINS-1];
  int compared_total = 0;
  int mismatches_total = 0;
  int unknowns_total = 0;
  int errors = 0;

  // Clocks, both 10 ns and in phase
  always #HALF_PERIOD_NS clk = ~clk;
  always #HALF_PERIOD_NS fclk = ~fclk;

  vgu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fclk            (fclk),
    .frst_n          (frst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_elem        (req_elem),
    .req_wide        (req_wide),
    .req_tag         (req_tag),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_bank       (fill_bank),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .res_mask        (res_mask),
    .res_fault       (res_fault),
    .res_fault_index (res_fault_index),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hready          (hready),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .pwr_down_req    (pwr_down_req),
    .pwr_down_ack    (pwr_down_ack),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Count every error and print the first twenty
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Compare one chain's output with the bit sent a chain length earlier. Each flop's QN inverts, so an odd
  // chain returns the complement.
  task automatic check_chain(input int port, input int cycle);
    int length;
    logic expected;
    length = chain_length(port);
    if (cycle >= length - 1) begin
      expected = sent[cycle - length + 1][port] ^ length[0];
      compared[port]++;
      compared_total++;
      if ($isunknown(scan_out[port])) begin
        unknowns[port]++;
        unknowns_total++;
        fail($sformatf("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, port, scan_out[port], expected));
      end else if (scan_out[port] !== expected) begin
        mismatches[port]++;
        mismatches_total++;
        fail($sformatf("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, port, scan_out[port], expected));
      end
    end
  endtask

  initial begin
    logic [31:0] pattern;

    // List the chains
    for (int port = 0; port < CHAINS; port++) begin
      compared[port] = 0;
      mismatches[port] = 0;
      unknowns[port] = 0;
      $display("chain %2d: %4d flops, %s", port, chain_length(port), chain_name(port));
      if (chain_length(port) < 1) begin
        fail($sformatf("chain %0d has no flops", port));
      end
    end
    $display("%0.3f ns: test_mode 1, scan_en 1, shifting %0d cycles on every chain at once", $realtime, CYCLES);

    // Shift a new bit into every chain each cycle and check what leaves
    pattern = 32'h1D87_2B41;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      pattern = next_pattern(pattern);
      scan_in = pattern[CHAINS-1:0];
      sent[cycle] = scan_in;
      @(posedge clk);
      #SAMPLE_NS;
      for (int port = 0; port < CHAINS; port++) begin
        check_chain(port, cycle);
      end
      if ((cycle + 1) % REPORT_CYCLES == 0 || cycle == CYCLES - 1) begin
        $display("%0.3f ns: cycle %0d, %0d bits compared, %0d mismatches, %0d unknown", $realtime, cycle + 1,
                 compared_total, mismatches_total, unknowns_total);
      end
    end

    // Report each chain
    for (int port = 0; port < CHAINS; port++) begin
      $display("chain %2d: %4d flops, %4d bits compared, %0d mismatches, %0d unknown", port, chain_length(port),
               compared[port], mismatches[port], unknowns[port]);
      if (compared[port] == 0) begin
        fail($sformatf("no bits compared on chain %0d", port));
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #WATCHDOG_NS;
    $display("SCAN SHIFT FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
