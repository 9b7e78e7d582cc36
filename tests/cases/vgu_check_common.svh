// Ports, clocks and transfers of the check benches

  localparam real CLK_HIGH_NS = 0.471;
  localparam real CLK_LOW_NS = 0.472;
  localparam real FCLK_HALF_NS = 1.25;
  localparam real DRIVE_NS = 0.1;
  localparam real SAMPLE_NS = 0.1;
  localparam int RESET_CLK_CYCLES = 11;
  localparam int WAIT_LIMIT = 400;

  // Ports
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b1;
  logic frst_n = 1'b1;

  logic req_valid = 1'b0;
  wire req_ready;
  logic [255:0] req_elem;
  logic req_wide;
  logic [5:0] req_tag;

  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [1:0] fill_bank;
  logic [5:0] fill_row;
  logic [511:0] fill_data;

  wire res_valid;
  wire [5:0] res_tag;
  wire [511:0] res_data;
  wire [15:0] res_mask;
  wire res_fault;
  wire [3:0] res_fault_index;

  logic hsel = 1'b0;
  logic [11:0] haddr;
  logic [1:0] htrans = 2'b00;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic pwr_down_req = 1'b0;
  wire pwr_down_ack;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [14:0] scan_in = '0;
  wire [14:0] scan_out;

  int errors = 0;

  // Clocks, 943 ps and 2.5 ns
  always begin
    #CLK_LOW_NS clk = 1'b1;
    #CLK_HIGH_NS clk = 1'b0;
  end

  always begin
    #FCLK_HALF_NS fclk = ~fclk;
  end

  // The bus has one slave, so its ready returns as the bus ready
  assign hready = hreadyout;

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

  // Name the outputs that are unknown. scan_out is left out: in functional mode it shows the last register of
  // its chain, which may be a data register without reset.
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    if ($isunknown(fill_ready)) names = {names, " fill_ready"};
    if ($isunknown(res_valid)) names = {names, " res_valid"};
    if ($isunknown(res_tag)) names = {names, " res_tag"};
    if ($isunknown(res_data)) names = {names, " res_data"};
    if ($isunknown(res_mask)) names = {names, " res_mask"};
    if ($isunknown(res_fault)) names = {names, " res_fault"};
    if ($isunknown(res_fault_index)) names = {names, " res_fault_index"};
    if ($isunknown(hreadyout)) names = {names, " hreadyout"};
    if ($isunknown(hresp)) names = {names, " hresp"};
    if ($isunknown(hrdata)) names = {names, " hrdata"};
    if ($isunknown(pwr_down_ack)) names = {names, " pwr_down_ack"};
    return names;
  endfunction

  // Payloads between transfers: X, as a neighbour may leave them, or 0
  function automatic void idle_requests();
    req_elem = idle_unknown ? 'x : '0;
    req_wide = idle_unknown ? 1'bx : 1'b0;
    req_tag = idle_unknown ? 'x : '0;
  endfunction

  function automatic void idle_fills();
    fill_bank = idle_unknown ? 'x : '0;
    fill_row = idle_unknown ? 'x : '0;
    fill_data = idle_unknown ? 'x : '0;
  endfunction

  function automatic void idle_bus();
    haddr = idle_unknown ? 'x : '0;
    hwrite = idle_unknown ? 1'bx : 1'b0;
    hsize = idle_unknown ? 'x : '0;
    hburst = idle_unknown ? 'x : '0;
    hprot = idle_unknown ? 'x : '0;
    hmastlock = idle_unknown ? 1'bx : 1'b0;
    hwdata = idle_unknown ? 'x : '0;
  endfunction

  function automatic logic [31:0] line_word(input int bank, input int row, input int word, input int epoch);
    return {8'(8'hA0 + epoch), 4'(bank), 4'(0), 8'(row), 8'(word)};
  endfunction

  // Assert both resets together for the minimum length and release them
  task automatic reset_both();
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    frst_n = 1'b0;
    $display("%0.3f ns: rst_n and frst_n asserted for %0d clk cycles", $realtime, RESET_CLK_CYCLES);
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    frst_n = 1'b1;
    $display("%0.3f ns: rst_n and frst_n released", $realtime);
  endtask

  // Wait for a ready seen before the edge, fill_ready or req_ready
  task automatic wait_ready(input bit fill);
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while ((fill ? fill_ready : req_ready) !== 1'b1 && cycles <= WAIT_LIMIT);
    if (cycles > WAIT_LIMIT) begin
      fail($sformatf("%s stayed low for %0d cycles", fill ? "fill_ready" : "req_ready", WAIT_LIMIT));
    end
  endtask

  // Fill one line and wait for the handshake
  task automatic fill_line(input int bank, input int row, input int epoch);
    @(posedge clk);
    #DRIVE_NS;
    fill_valid = 1'b1;
    fill_bank = 2'(bank);
    fill_row = 6'(row);
    for (int word = 0; word < 16; word++) begin
      fill_data[32*word +: 32] = line_word(bank, row, word, epoch);
    end
    wait_ready(1'b1);
    @(posedge clk);
    #DRIVE_NS;
    fill_valid = 1'b0;
    idle_fills();
  endtask

  // Gather one word from each of sixteen lines' rows, four banks, and check the result
  task automatic gather(input logic [3:0][5:0] rows, input int epoch, input int tag);
    logic [511:0] expected;
    int cycles = 0;
    @(posedge clk);
    #DRIVE_NS;
    req_valid = 1'b1;
    req_wide = 1'b0;
    req_tag = 6'(tag);
    for (int lane = 0; lane < 16; lane++) begin
      req_elem[16*lane +: 16] = {1'b1, 1'b0, 2'b00, 2'(lane % 4), 6'(rows[lane % 4]), 4'(lane)};
      expected[32*lane +: 32] = line_word(lane % 4, rows[lane % 4], lane, epoch);
    end
    wait_ready(1'b0);
    @(posedge clk);
    #DRIVE_NS;
    req_valid = 1'b0;
    idle_requests();
    do begin
      @(negedge clk);
      cycles++;
    end while (res_valid !== 1'b1 && cycles <= 40);
    if (res_valid !== 1'b1) begin
      fail($sformatf("no result for tag %0d", tag));
    end else if (res_data !== expected || res_tag !== 6'(tag) || res_mask !== 16'd0 || res_fault !== 1'b0) begin
      fail($sformatf("gather tag %0d returned data %h tag %0d mask %h fault %b, expected data %h",
                     tag, res_data, res_tag, res_mask, res_fault, expected));
    end else begin
      $display("%0.3f ns: gather tag %0d returned its %0d words after %0d cycles", $realtime, tag, 16, cycles);
    end
  endtask

  // Read one AHB register with zero wait states
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge fclk);
    #DRIVE_NS;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd3;
    hmastlock = 1'b0;
    do @(negedge fclk); while (hreadyout !== 1'b1);
    @(posedge fclk);
    #DRIVE_NS;
    hsel = 1'b0;
    htrans = 2'b00;
    idle_bus();
    @(negedge fclk);
    value = hrdata;
  endtask
