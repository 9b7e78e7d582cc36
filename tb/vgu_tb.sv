// Gather unit testbench

module vgu_tb;
  import vgu_model_pkg::*;

  // Stimulus timing
  localparam real DRIVE_NS = 0.1;
  localparam real FCLK_NS = 2.5;
  localparam real FCLK_PHASE_NS = 0.37;
  localparam real STATUS_NS = 25.0;
  localparam real CROSS_NS = 30.0;
  localparam real RESET_MIN_NS = 10.0;
  localparam real WATCHDOG_NS = 200000.0;

  // Checking limits
  localparam int RESULT_TIMEOUT = 400;
  localparam int STALL_TIMEOUT = 3000;
  localparam int POWER_UP_MAX = REGION_RESET_CYCLES + 10;
  localparam int POWER_DOWN_MAX = 12;
  localparam int MAX_ERRORS = 20;
  localparam int PHASES = 8;

  // Clocks and resets
  logic clk;
  logic fclk;
  logic rst_n;
  logic frst_n;
  real clk_period;
  real clk_high;
  real clk_low;

  // Request port
  logic req_valid;
  logic req_ready;
  logic [255:0] req_elem;
  logic req_wide;
  logic [5:0] req_tag;

  // Fill port
  logic fill_valid;
  logic fill_ready;
  logic [1:0] fill_bank;
  logic [5:0] fill_row;
  logic [511:0] fill_data;

  // Result port
  logic res_valid;
  logic [5:0] res_tag;
  logic [511:0] res_data;
  logic [15:0] res_mask;
  logic res_fault;
  logic [3:0] res_fault_index;

  // AHB-Lite
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic hready_low;
  logic hready_other;

  // Power and test
  logic pwr_down_req;
  logic pwr_down_ack;
  logic test_mode;
  logic scan_en;
  logic [14:0] scan_in;
  logic [14:0] scan_out;

  // Bus ready follows this slave unless another slave stalls or ends its own data phase
  assign hready = hready_other || (hreadyout && !hready_low);

  vgu dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_elem(req_elem),
    .req_wide(req_wide),
    .req_tag(req_tag),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_bank(fill_bank),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .res_mask(res_mask),
    .res_fault(res_fault),
    .res_fault_index(res_fault_index),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .pwr_down_req(pwr_down_req),
    .pwr_down_ack(pwr_down_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Queued transfers
  typedef struct {
    logic [255:0] elem;
    logic wide;
    logic [5:0] tag;
    int gap;
  } req_item_t;

  typedef struct {
    int bank;
    int row;
    logic [511:0] data;
    int gap;
  } fill_item_t;

  typedef struct {
    vgu_result_t r;
    longint cycle;
    longint seq;
    int stamp;
    int lone_epoch;
    int phase;
  } expect_t;

  typedef struct {
    int id;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    bit sel;
    bit stall;
    bit other;
  } ahb_op_t;

  // Run state
  string test_name;

  // Reset skew at a handshake, applied by the skew wrapper (tb/vgu_reset_skew_tb.sv) with +skew
  bit skew_wanted;
  bit skew_clear_side;
  logic skew_held;
  event skew_begin;
  event skew_end;
  int unsigned seed;
  int errors;
  vgu_rng rng;
  vgu_model model;
  vgu_latency latency;
  vgu_pipe pipe;
  vgu_regs regs;

  // Driver queues
  req_item_t req_queue[$];
  fill_item_t fill_queue[$];
  expect_t expect_queue[$];
  ahb_op_t ahb_queue[$];
  bit req_taken;
  bit fill_taken;
  int tag_count;

  // Fill armed to follow a given request
  bit armed;
  fill_item_t armed_fill;
  longint armed_seq;
  int armed_delay;
  longint armed_cycle;

  // Clock-domain monitor state
  longint cycle;
  bit checks_on;
  bit checks_paused;
  int rst_low_samples;
  int rst_high_samples;
  bit rst_fell;
  bit prev_fill_accept;
  bit prev_ack;
  int ack_high_samples;
  int ack_low_samples;
  int pd_high_samples;
  int pd_low_samples;
  bit pd_seen_high;
  bit pd_rise_clean;
  int idle_samples;
  int req_wait;
  int fill_wait;
  longint accept_seq;
  longint done_seq;
  longint fill_blocker_seq;
  int moving_fill_bank;
  int next_moving_bank;
  longint pick_edge[longint];
  longint timed_checked;
  longint last_fill_cycle;
  longint last_req_cycle;
  longint fills_accepted;
  longint same_edge_count;
  longint after_request_fills;
  int latency_max;
  longint latency_checked;
  longint lone_checked;
  real last_fault_time;
  real config_change_time;

  // BIST tracking: 0 none, 1 started, 2 unknown after frst_n
  int bist_state;
  real bist_start_time;
  real bist_busy_time;
  bit bist_wiped;
  real bist_accept_times[$];
  longint bist_clear_cycle;

  // Faulting results and the fault status they leave, for reads taken while they cross
  bit fault_log_on;
  logic [5:0] log_tag[$];
  logic [3:0] log_index[$];
  real log_time[$];
  real trace_time[$];
  logic [31:0] trace_status[$];
  logic [31:0] trace_count[$];

  // Phase statistics
  int phase;
  longint ph_acc_count[PHASES];
  longint ph_acc_first[PHASES];
  longint ph_acc_last[PHASES];
  real ph_acc_first_time[PHASES];
  real ph_acc_last_time[PHASES];
  longint ph_res_count[PHASES];
  longint ph_res_first[PHASES];
  longint ph_res_last[PHASES];
  longint ph_res_gaps[PHASES];
  longint ph_fill_count[PHASES];

  // Fabric-domain monitor state
  longint fcycle;
  bit fchecks_on;
  int freset_samples;
  int frel_samples;
  real fedge_time;
  bit reset_held;
  real reset_start_time;
  int reset_edges;
  bit reset_on_edge;
  bit release_on_edge;
  bit ready_before_reset;
  bit last_hreadyout;
  bit fabric_stall;
  bit dp_from_stall;
  bit dp_valid;
  bit dp_write;
  logic [11:0] dp_addr;
  logic [2:0] dp_size;
  logic [31:0] dp_wdata;
  int dp_id;
  bit dp_tainted;
  bit ap_active;
  bit ap_taken;
  ahb_op_t ap_op;
  int ahb_next_id;
  int ahb_done_count;
  logic [31:0] ahb_rdata[int];
  real ahb_time[int];

  // Report and count an error
  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, msg);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void progress(string msg);
    $display("%0.1f ns %s: %s", $realtime, test_name, msg);
  endfunction

  // Start every variable, since gate simulation fills uninitialised ones at random
  initial begin
    errors = 0;
    req_valid = 0;
    req_elem = '0;
    req_wide = 0;
    req_tag = '0;
    fill_valid = 0;
    fill_bank = '0;
    fill_row = '0;
    fill_data = '0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hmastlock = 0;
    hwdata = '0;
    hready_low = 0;
    hready_other = 0;
    pwr_down_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 1;
    frst_n = 1;
    req_taken = 0;
    fill_taken = 0;
    tag_count = 0;
    armed = 0;
    armed_seq = 0;
    armed_delay = 0;
    armed_cycle = -1;
    cycle = 0;
    checks_on = 0;
    checks_paused = 0;
    rst_low_samples = 0;
    rst_high_samples = 0;
    rst_fell = 0;
    prev_fill_accept = 0;
    prev_ack = 1;
    ack_high_samples = 0;
    ack_low_samples = 0;
    pd_high_samples = 0;
    pd_low_samples = 0;
    pd_seen_high = 0;
    pd_rise_clean = 0;
    idle_samples = 0;
    req_wait = 0;
    fill_wait = 0;
    accept_seq = 0;
    done_seq = 0;
    fill_blocker_seq = -1;
    moving_fill_bank = -1;
    next_moving_bank = -1;
    timed_checked = 0;
    last_fill_cycle = -100;
    last_req_cycle = -100;
    fills_accepted = 0;
    same_edge_count = 0;
    after_request_fills = 0;
    latency_max = 0;
    latency_checked = 0;
    lone_checked = 0;
    last_fault_time = 0.0;
    config_change_time = 0.0;
    bist_state = 0;
    bist_start_time = 0.0;
    bist_busy_time = 0.0;
    bist_wiped = 0;
    bist_clear_cycle = 0;
    fault_log_on = 0;
    phase = 0;
    for (int p = 0; p < PHASES; p++) clear_phase(p);
    fcycle = 0;
    fchecks_on = 0;
    freset_samples = 0;
    frel_samples = 0;
    fedge_time = -1.0;
    reset_held = 0;
    reset_start_time = -1.0;
    reset_edges = 0;
    reset_on_edge = 0;
    release_on_edge = 0;
    ready_before_reset = 0;
    last_hreadyout = 0;
    fabric_stall = 0;
    dp_from_stall = 0;
    dp_valid = 0;
    dp_write = 0;
    dp_addr = '0;
    dp_size = '0;
    dp_wdata = '0;
    dp_id = 0;
    dp_tainted = 0;
    ap_active = 0;
    ap_taken = 0;
    ahb_next_id = 0;
    ahb_done_count = 0;
  end

  function automatic void clear_phase(int p);
    ph_acc_count[p] = 0;
    ph_acc_first[p] = 0;
    ph_acc_last[p] = 0;
    ph_acc_first_time[p] = 0.0;
    ph_acc_last_time[p] = 0.0;
    ph_res_count[p] = 0;
    ph_res_first[p] = 0;
    ph_res_last[p] = 0;
    ph_res_gaps[p] = 0;
    ph_fill_count[p] = 0;
  endfunction

  // Generate the core clock from +period_ns
  initial begin
    clk = 0;
    clk_period = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    #(0.5);
    forever begin
      clk = 1;
      #(clk_high);
      clk = 0;
      #(clk_low);
    end
  end

  // Generate the fabric clock, asynchronous to clk
  initial begin
    fclk = 0;
    #(FCLK_PHASE_NS);
    forever begin
      fclk = 1;
      #(FCLK_NS / 2.0);
      fclk = 0;
      #(FCLK_NS / 2.0);
    end
  end

  // Stop a run that hangs
  initial begin
    real limit;
    limit = WATCHDOG_NS;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("ERROR %0.3f ns: watchdog expired", $realtime);
    $display("BENCH FAIL: %s hung", test_name);
    $finish;
  end

  // Note resets as they are asserted and released
  always @(negedge rst_n) begin
    rst_fell = 1;
    note_reset();
  end

  always @(negedge frst_n) begin
    note_reset();
    regs.fabric_reset();
    config_change_time = $realtime;
    fabric_stall = 1;
    if (dp_valid) dp_tainted = 1;
    latency.disturb();

    // A START not yet taken is lost; one already running goes on
    if (bist_state == 1) begin
      bist_state = 2;
      model.forget_all();
    end
  end

  always @(posedge rst_n) note_release();

  always @(posedge frst_n) begin
    config_change_time = $realtime;
    note_release();
  end

  // Count fclk edges from the first reset of a stall, and note one that meets an edge in the same step
  function automatic void note_reset();
    if (reset_held) return;
    reset_held = 1;
    reset_start_time = $realtime;
    reset_edges = 0;
    reset_on_edge = fedge_time == $realtime;
    ready_before_reset = last_hreadyout;
  endfunction

  function automatic void note_release();
    if (!rst_n || !frst_n) return;
    reset_held = 0;
    release_on_edge = fedge_time == $realtime;
  endfunction

  // Sample at each clk edge, then drive the next cycle
  always @(posedge clk) begin
    clk_sample();
    #(DRIVE_NS);
    drive_requests();
    drive_fills();
  end

  always @(posedge fclk) begin
    fclk_sample();
    #(DRIVE_NS);
    drive_ahb();
  end

  // Clock-domain checks

  function automatic void clk_sample();
    bit req_accept;
    bit fill_accept;
    cycle++;

    // Count reset samples
    if (rst_n) begin
      rst_high_samples++;
      rst_low_samples = 0;
    end else begin
      rst_low_samples++;
      rst_high_samples = 0;
    end
    if (!checks_on) begin
      if (rst_low_samples < 2) return;
      checks_on = 1;
    end

    req_accept = req_valid && req_ready;
    fill_accept = fill_valid && fill_ready;
    req_taken = req_accept;
    fill_taken = fill_accept;
    if (checks_paused) return;

    check_reset_ports();
    check_result();
    if (rst_fell || !rst_n) flush_core();
    check_fill_ready();
    check_req_ready();
    check_power();
    if (req_accept || fill_accept) check_bist_window();
    next_moving_bank = -1;

    // Take the fill first, since a gather sees a fill accepted at its own edge
    if (fill_accept) accept_fill();
    if (req_accept) accept_request();
    if (fill_accept && req_accept) same_edge_count++;
    advance_pipe(req_accept);
    prev_fill_accept = fill_accept;
    check_stalls();
  endfunction

  // Ports in reset, and until the synchroniser releases
  function automatic void check_reset_ports();
    if (!rst_n || rst_high_samples <= 2) begin
      if (req_ready) fail("req_ready high while rst_n is asserted or not yet released");
      if (fill_ready) fail("fill_ready high while rst_n is asserted or not yet released");
    end
    if ((!rst_n && rst_low_samples >= 2) || (rst_n && rst_high_samples <= 2)) begin
      if (res_valid) fail("res_valid high in reset");
      if (!pwr_down_ack) fail("pwr_down_ack low in reset");
    end
  endfunction

  // Clear everything in flight after rst_n
  function automatic void flush_core();
    rst_fell = 0;
    expect_queue.delete();
    model.forget_all();
    latency.reset();
    regs.core_reset();
    bist_state = 0;
    bist_accept_times.delete();
    bist_clear_cycle = cycle;
    fill_blocker_seq = -1;
    prev_fill_accept = 0;
    armed_cycle = -1;
    idle_samples = 0;
    pipe.reset();
    pick_edge.delete();
    moving_fill_bank = -1;
  endfunction

  // Compare a result with the oldest gather in flight
  function automatic void check_result();
    expect_t e;
    int lat;
    if (!res_valid) begin
      if (res_tag != 0 || res_data != 0 || res_mask != 0 || res_fault != 0 || res_fault_index != 0) begin
        fail($sformatf("res_* not zero while res_valid is low (tag %0d mask %h fault %0d index %0d data %0s)",
                       res_tag, res_mask, res_fault, res_fault_index, res_data != 0 ? "set" : "zero"));
      end
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("result with tag %0d and no gather in flight", res_tag));
      return;
    end
    e = expect_queue.pop_front();
    latency.result();
    done_seq = e.seq;
    lat = int'(cycle - e.cycle);

    // Check fields
    if (res_tag !== e.r.tag) fail($sformatf("gather %0d: res_tag %0d, expected %0d", e.seq, res_tag, e.r.tag));
    if (res_mask !== e.r.mask) fail($sformatf("gather %0d tag %0d: res_mask %h, expected %h", e.seq, e.r.tag, res_mask, e.r.mask));
    if (res_fault !== e.r.fault) fail($sformatf("gather %0d tag %0d: res_fault %0d, expected %0d", e.seq, e.r.tag, res_fault, e.r.fault));
    if (res_fault_index !== e.r.fault_index) begin
      fail($sformatf("gather %0d tag %0d: res_fault_index %0d, expected %0d", e.seq, e.r.tag, res_fault_index, e.r.fault_index));
    end
    for (int s = 0; s < 16; s++) begin
      if (e.r.known[s] && res_data[32*s +: 32] !== e.r.data[32*s +: 32]) begin
        fail($sformatf("gather %0d tag %0d: slot %0d is %h, expected %h", e.seq, e.r.tag, s,
                       res_data[32*s +: 32], e.r.data[32*s +: 32]));
        break;
      end
    end

    // Check the result edge wherever the pipeline timing is known
    if (pick_edge.exists(e.seq)) begin
      timed_checked++;
      if (cycle != pick_edge[e.seq] + PICK_TO_RESULT) begin
        fail($sformatf("gather %0d: result %0d cycles after acceptance, expected %0d from the request buffer and scheduler",
                       e.seq, lat, int'(pick_edge[e.seq] + PICK_TO_RESULT - e.cycle)));
      end
      pick_edge.delete(e.seq);
    end

    // Check latency under the latency condition
    if (latency.meets(e.stamp)) begin
      latency_checked++;
      if (lat > latency_max) latency_max = lat;
      if (lat > LATENCY_LIMIT) begin
        fail($sformatf("gather %0d: latency %0d cycles exceeds the bound of %0d", e.seq, lat, LATENCY_LIMIT));
      end else if (lat != LATENCY_CYCLES) begin
        fail($sformatf("gather %0d: latency %0d cycles, expected %0d under the latency condition", e.seq, lat, LATENCY_CYCLES));
      end
    end else if (e.lone_epoch >= 0 && e.lone_epoch == latency.epoch) begin
      int expected;
      expected = LATENCY_CYCLES - 1 + (e.r.max_reads > 1 ? e.r.max_reads : 1);
      lone_checked++;
      if (lat != expected) begin
        fail($sformatf("gather %0d alone with %0d reads in one bank: latency %0d cycles, expected %0d",
                       e.seq, e.r.max_reads, lat, expected));
      end
    end

    // Keep statistics
    regs.result(res_fault, res_tag, res_fault_index);
    if (res_fault) last_fault_time = $realtime;
    if (fault_log_on && res_fault) begin
      log_tag.push_back(res_tag);
      log_index.push_back(res_fault_index);
      log_time.push_back($realtime);
      trace_time.push_back($realtime);
      trace_status.push_back(regs.read(ADDR_FAULT_STATUS));
      trace_count.push_back(regs.read(ADDR_FAULT_COUNT));
    end
    if (ph_res_count[e.phase] == 0) begin
      ph_res_first[e.phase] = cycle;
    end else if (cycle != ph_res_last[e.phase] + 1) begin
      ph_res_gaps[e.phase]++;
    end
    ph_res_count[e.phase]++;
    ph_res_last[e.phase] = cycle;
  endfunction

  // fill_ready is exact unless a held fill may still wait
  function automatic void check_fill_ready();
    bit must;
    if (!rst_n || rst_high_samples <= 2) return;
    if (prev_fill_accept && fill_ready) fail("fill_ready high in the cycle after an accepted fill");
    must = rst_high_samples >= 4 && !prev_fill_accept && bist_state == 0 && cycle >= bist_clear_cycle + 4;
    must = must && (fill_blocker_seq < 0 || done_seq >= fill_blocker_seq);
    if (must && !fill_ready) fail("fill_ready low with an empty fill input register");
  endfunction

  // Conditions under which accepting must be enabled
  function automatic bit accept_enabled();
    if (!rst_n || rst_high_samples < 6) return 0;
    if (ack_low_samples < 3 || pd_low_samples < 6 || pd_seen_high) return 0;
    if (!regs.gather_en || $realtime - config_change_time < STATUS_NS + 3.0 * clk_period) return 0;
    if (bist_state != 0 || cycle < bist_clear_cycle + 4) return 0;
    return 1;
  endfunction

  // req_ready stays high while the gathers in flight cannot stall
  function automatic void check_req_ready();
    if (!rst_n) return;
    if (req_ready && pwr_down_ack) fail("req_ready high while pwr_down_ack is high");
    if (accept_enabled() && latency.all_meet() && !req_ready) begin
      fail($sformatf("req_ready low with accepting enabled and %0d single-read gathers in flight", expect_queue.size()));
    end
    if (pipe.exact && pipe.held() >= 2 && req_ready) fail("req_ready high with two gathers held in the request buffer");
    if (pipe.exact && accept_enabled() && pipe.held() < 2 && !req_ready) begin
      fail($sformatf("req_ready low with %0d gathers held in the request buffer", pipe.held()));
    end
  endfunction

  // Power-down and power-up sequence
  function automatic void check_power();
    if (pwr_down_ack) begin
      ack_high_samples++;
      ack_low_samples = 0;
    end else begin
      ack_low_samples++;
      ack_high_samples = 0;
    end
    if (pwr_down_req) begin
      pd_high_samples++;
      if (pd_high_samples == 1) pd_rise_clean = ack_low_samples >= 5;
      pd_low_samples = 0;
      pd_seen_high = 1;
    end else begin
      pd_low_samples++;
      pd_high_samples = 0;
    end
    if (expect_queue.size() == 0) idle_samples++;
    else idle_samples = 0;

    if (rst_n && rst_high_samples > 2) begin
      if (pwr_down_ack && !prev_ack && !pd_seen_high) fail("pwr_down_ack rose with no power-down request");
      if (!pwr_down_ack && prev_ack) begin
        if (!pwr_down_req && pd_low_samples < REGION_RESET_CYCLES) begin
          fail($sformatf("pwr_down_ack fell %0d cycles after pwr_down_req fell", pd_low_samples));
        end
        if (rst_high_samples < REGION_RESET_CYCLES) begin
          fail($sformatf("pwr_down_ack fell %0d cycles after rst_n was released", rst_high_samples));
        end
        pd_seen_high = pwr_down_req;
      end
      if (pwr_down_ack && res_valid) fail("res_valid high while pwr_down_ack is high");
      if (pwr_down_ack && expect_queue.size() != 0) begin
        fail($sformatf("pwr_down_ack high with %0d gathers in flight", expect_queue.size()));
      end
      // Bound each sequence: a synchroniser, the region reset and a few register steps
      if (pwr_down_ack && pd_low_samples > POWER_UP_MAX && ack_high_samples > POWER_UP_MAX &&
          rst_high_samples > POWER_UP_MAX) begin
        fail($sformatf("power-up not finished %0d cycles after it could start", POWER_UP_MAX));
        ack_high_samples = 0;
      end
      if (!pwr_down_ack && pd_high_samples > POWER_DOWN_MAX && idle_samples > POWER_DOWN_MAX &&
          ack_low_samples > POWER_DOWN_MAX) begin
        fail($sformatf("power-down not finished %0d cycles after the drain", POWER_DOWN_MAX));
        pd_high_samples = 0;
      end
    end
    prev_ack = pwr_down_ack;
  endfunction

  // Record transfers accepted while a BIST run may be holding the ports
  function automatic void check_bist_window();
    if (bist_state != 1) return;
    if ($realtime < bist_start_time + CROSS_NS) return;
    bist_accept_times.push_back($realtime);

    // An accepted transfer after the START took effect means the run is over and left 0s
    if (!bist_wiped) begin
      model.wipe_all();
      bist_wiped = 1;
    end
  endfunction

  // Record a fill in acceptance order
  function automatic void accept_fill();
    int line_index;
    line_index = int'(fill_bank) * ROWS + int'(fill_row);

    // Find the youngest older gather that may hold this fill
    fill_blocker_seq = -1;
    foreach (expect_queue[i]) begin
      if (expect_queue[i].r.active_lines[line_index]) fill_blocker_seq = expect_queue[i].seq;
    end

    // A fill that no older gather reads moves in the next cycle and takes its bank for that cycle
    if (fill_blocker_seq < 0) begin
      next_moving_bank = int'(fill_bank);
    end else begin
      pipe.exact = 0;
      pick_edge.delete();
    end

    model.fill(int'(fill_bank), int'(fill_row), fill_data);
    latency.disturb();
    if (cycle == last_req_cycle + 1) after_request_fills++;
    last_fill_cycle = cycle;
    fills_accepted++;
    ph_fill_count[phase]++;
  endfunction

  // Record a gather and its expected result
  function automatic void accept_request();
    expect_t e;
    bit quiet;
    string why;

    // Check that accepting is enabled
    if (!regs.gather_en && $realtime - config_change_time >= STATUS_NS + 2.0 * clk_period) begin
      fail("request accepted while GATHER_EN is 0");
    end
    if (pd_high_samples >= 5 && pd_rise_clean) fail("request accepted during a power-down");
    if (pwr_down_ack) fail("request accepted while pwr_down_ack is high");

    quiet = accept_enabled() && cycle - last_fill_cycle > 3;
    e.r = model.gather(req_elem, req_wide, req_tag);
    e.cycle = cycle;
    accept_seq++;
    e.seq = accept_seq;
    e.lone_epoch = (quiet && latency.in_flight == 0) ? latency.epoch : -1;
    e.stamp = latency.accept(e.r.max_reads <= 1, quiet);
    e.phase = phase;
    expect_queue.push_back(e);
    last_req_cycle = cycle;
    if (accept_seq == armed_seq) armed_cycle = cycle;

    // Keep statistics
    if (ph_acc_count[phase] == 0) begin
      ph_acc_first[phase] = cycle;
      ph_acc_first_time[phase] = $realtime;
    end
    ph_acc_count[phase]++;
    ph_acc_last[phase] = cycle;
    ph_acc_last_time[phase] = $realtime;
  endfunction

  // Follow the request buffer and scheduler while their timing is known
  function automatic void advance_pipe(bit req_accept);
    longint picked;
    logic [19:0] reads;
    reads = req_accept ? expect_queue[$].r.bank_reads : '0;

    // Restart from an empty pipeline once nothing is in flight and no fill can still move
    if (!pipe.exact && expect_queue.size() == (req_accept ? 1 : 0) &&
        (fill_blocker_seq < 0 || done_seq >= fill_blocker_seq)) begin
      pipe.reset();
    end
    if (!pipe.exact) begin
      moving_fill_bank = next_moving_bank;
      return;
    end
    picked = pipe.clock_edge(moving_fill_bank, req_accept, accept_seq, reads);
    if (picked >= 0) pick_edge[picked] = cycle;
    moving_fill_bank = next_moving_bank;
  endfunction

  // Results, requests and fills that wait too long
  function automatic void check_stalls();
    if (expect_queue.size() > 0 && cycle - expect_queue[0].cycle > RESULT_TIMEOUT) begin
      fail($sformatf("no result for gather %0d tag %0d after %0d cycles", expect_queue[0].seq,
                     expect_queue[0].r.tag, RESULT_TIMEOUT));
      void'(expect_queue.pop_front());
      latency.result();
    end
    req_wait = (req_valid && !req_ready) ? req_wait + 1 : 0;
    fill_wait = (fill_valid && !fill_ready) ? fill_wait + 1 : 0;
    if (req_wait > STALL_TIMEOUT) begin
      fail("request not accepted for too long");
      req_wait = 0;
    end
    if (fill_wait > STALL_TIMEOUT) begin
      fail("fill not accepted for too long");
      fill_wait = 0;
    end
  endfunction

  // Clock-domain drivers

  function automatic void drive_requests();
    req_item_t item;
    if (req_valid && req_taken) req_valid = 0;
    req_taken = 0;
    if (!req_valid && req_queue.size() > 0) begin
      if (req_queue[0].gap > 0) begin
        req_queue[0].gap = req_queue[0].gap - 1;
      end else begin
        item = req_queue.pop_front();
        req_valid = 1;
        req_elem = item.elem;
        req_wide = item.wide;
        req_tag = item.tag;
      end
    end

    // Drive noise when idle
    if (!req_valid) begin
      for (int i = 0; i < 8; i++) req_elem[32*i +: 32] = rng.next();
      req_wide = rng.next() & 1;
      req_tag = 6'(rng.next());
    end
  endfunction

  function automatic void drive_fills();
    fill_item_t item;
    bit present;
    if (fill_valid && fill_taken) fill_valid = 0;
    fill_taken = 0;
    present = 0;

    // Present an armed fill in the cycle its request asks for
    if (!fill_valid && armed && armed_cycle >= 0 && cycle >= armed_cycle + armed_delay) begin
      item = armed_fill;
      armed = 0;
      present = 1;
    end else if (!fill_valid && fill_queue.size() > 0) begin
      if (fill_queue[0].gap > 0) begin
        fill_queue[0].gap = fill_queue[0].gap - 1;
      end else begin
        item = fill_queue.pop_front();
        present = 1;
      end
    end
    if (present) begin
      fill_valid = 1;
      fill_bank = 2'(item.bank);
      fill_row = 6'(item.row);
      fill_data = item.data;
    end
    if (!fill_valid) begin
      fill_bank = 2'(rng.next());
      fill_row = 6'(rng.next());
      fill_data[31:0] = rng.next();
    end
  endfunction

  // Fabric-domain checks and driver

  function automatic void fclk_sample();
    bit in_reset;
    fcycle++;
    fedge_time = $realtime;
    in_reset = !frst_n || !rst_n;
    if (in_reset) begin
      freset_samples++;
      frel_samples = 0;
      if (reset_held && $realtime > reset_start_time) reset_edges++;
      else reset_on_edge = 1;
    end else begin
      frel_samples++;
      reset_edges = 0;
    end

    // A transfer under frst_n is lost until the slave is ready again
    if (fabric_stall && frst_n && hreadyout) fabric_stall = 0;
    if (!fchecks_on) begin
      if (freset_samples < 2) return;
      fchecks_on = 1;
    end
    if (checks_paused) begin
      last_hreadyout = 0;
      return;
    end

    // Check the slave outputs. Each reset reaches hreadyout through two more fclk flops. An edge in the same
    // time step as an assertion or a release may or may not take it, so such an edge gets one edge of slack.
    if (hresp !== 1'b0) fail("hresp not OKAY");
    if (in_reset) begin
      if (reset_edges >= 1 && reset_edges <= 2 && ready_before_reset && !reset_on_edge && !hreadyout) begin
        fail($sformatf("hreadyout low at fclk edge %0d after a reset was asserted, expected 1 up to the second edge", reset_edges));
      end
      if (reset_edges >= 4 && hreadyout) fail($sformatf("hreadyout high at fclk edge %0d of a reset", reset_edges));
    end else begin
      if (hreadyout && frel_samples <= (release_on_edge ? 3 : 4)) begin
        fail($sformatf("hreadyout high at fclk edge %0d after the reset release, expected 0 up to the fourth edge", frel_samples));
      end
      if (!hreadyout && frel_samples >= 6) fail("hreadyout low outside reset");
    end
    last_hreadyout = hreadyout;
    if (!(dp_valid && !dp_write) && hrdata != 0) fail($sformatf("hrdata %h outside a read data phase", hrdata));

    // End a data phase
    if (dp_valid && hready) end_data_phase();

    // Take an address phase
    ap_taken = 0;
    if (hsel && hready && htrans[1]) begin
      dp_valid = 1;
      dp_write = hwrite;
      dp_addr = haddr;
      dp_size = hsize;
      dp_tainted = fabric_stall;
      dp_from_stall = !hreadyout;
      dp_id = ap_active ? ap_op.id : -1;
      dp_wdata = ap_active ? ap_op.data : '0;
      ap_taken = 1;
    end
  endfunction

  function automatic void end_data_phase();
    logic [31:0] expected;
    dp_valid = 0;
    if (dp_write) begin
      if (hwdata !== dp_wdata) fail("AHB write data not held in the data phase");
      if (!dp_tainted) begin
        if (regs.write(dp_addr, hwdata, dp_size)) begin
          bist_state = 1;
          bist_start_time = $realtime;
          bist_busy_time = $realtime;
          bist_wiped = 0;
          bist_accept_times.delete();
          latency.disturb();
        end
        if ({dp_addr[11:2], 2'b00} == ADDR_CONFIG && dp_size == 3'd2) begin
          config_change_time = $realtime;
          if (!hwdata[0]) latency.disturb();
        end
      end
    end else begin
      if (dp_id >= 0) ahb_rdata[dp_id] = hrdata;
      if (regs.is_static(dp_addr) && !dp_tainted) begin
        expected = regs.read(dp_addr);
        if (hrdata !== expected) fail($sformatf("read of %h returned %h, expected %h", dp_addr, hrdata, expected));
      end
      if ({dp_addr[11:2], 2'b00} == ADDR_BIST_STATUS) bist_status_seen(hrdata);
    end
    if (dp_id >= 0) begin
      ahb_time[dp_id] = $realtime;
      ahb_done_count++;
    end
  endfunction

  // Follow the BIST run through status reads
  function automatic void bist_status_seen(logic [31:0] value);
    real elapsed;
    if (bist_state == 1) begin
      if (value[0]) begin
        foreach (bist_accept_times[i]) begin
          if (bist_accept_times[i] < $realtime - STATUS_NS - clk_period) begin
            fail($sformatf("transfer accepted at %0.3f ns while BIST was requested or running", bist_accept_times[i]));
          end
        end
        bist_accept_times.delete();
        bist_busy_time = $realtime;
        return;
      end
      elapsed = $realtime - bist_start_time;
      if (!value[1]) fail("BIST_STATUS shows neither BUSY nor DONE after a START");
      if (elapsed < BIST_MIN_CYCLES * clk_period) begin
        fail($sformatf("BIST finished %0.1f ns after START, too soon for March C-", elapsed));
      end
      if (value[15:8] != 0) fail($sformatf("BIST failed on macros %b", value[15:8]));
      bist_state = 0;
      bist_clear_cycle = cycle;

      // Take the 0s of a passing run, or forget what a failed run left
      if (!bist_wiped) model.wipe_all();
      bist_wiped = 1;
      if (value[15:8] != 0) model.forget_wiped();
      regs.bist_busy = 0;
      regs.bist_done = 1;
      regs.bist_fail = value[15:8];
    end else if (bist_state == 2 && !value[0]) begin
      bist_state = 0;
      bist_clear_cycle = cycle;
      regs.bist_busy = 0;
      regs.bist_done = value[1];
      regs.bist_fail = value[15:8];
    end
  endfunction

  function automatic void drive_ahb();
    bit pseudo;

    // Retire the address phase
    if (ap_active) begin
      pseudo = !ap_op.sel || !ap_op.trans[1] || ap_op.stall;
      if (ap_taken || pseudo) begin
        ap_active = 0;
        if (pseudo) ahb_done_count++;
      end
    end
    ap_taken = 0;
    hready_low = 0;
    hready_other = 0;

    // Hold write data through its data phase
    if (dp_valid && dp_write) hwdata = dp_wdata;
    else hwdata = rng.next();

    // Present the next address phase
    if (!ap_active && ahb_queue.size() > 0) begin
      ap_op = ahb_queue.pop_front();
      ap_active = 1;
    end
    hburst = 3'(rng.next());
    hprot = 4'(rng.next());
    hmastlock = rng.next() & 1;
    if (ap_active) begin
      hsel = ap_op.sel;
      haddr = ap_op.addr;
      htrans = ap_op.trans;
      hwrite = ap_op.write;
      hsize = ap_op.size;
      hready_low = ap_op.stall;
      hready_other = ap_op.other;
    end else begin
      hsel = 0;
      haddr = 12'(rng.next());
      htrans = 2'(rng.next());
      hwrite = rng.next() & 1;
      hsize = 3'(rng.next());
    end
  endfunction

  // Stimulus tasks

  // Resume just after the drivers of a clk edge
  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #(2.0 * DRIVE_NS);
  endtask

  task automatic fstep(int n = 1);
    repeat (n) @(posedge fclk);
    #(2.0 * DRIVE_NS);
  endtask

  function automatic logic [5:0] next_tag();
    tag_count++;
    return 6'(tag_count);
  endfunction

  function automatic void send_req(logic [255:0] elem, bit wide = 0, int gap = 0);
    req_item_t item;
    item.elem = elem;
    item.wide = wide;
    item.tag = next_tag();
    item.gap = gap;
    req_queue.push_back(item);
  endfunction

  function automatic void send_fill(int bank, int row, int gap = 0);
    fill_item_t item;
    item.bank = bank;
    item.row = row;
    item.data = rng.line();
    item.gap = gap;
    fill_queue.push_back(item);
  endfunction

  // Present a fill a given number of cycles after request number seq is accepted
  function automatic void arm_fill(longint seq, int delay, int bank, int row);
    armed_fill.bank = bank;
    armed_fill.row = row;
    armed_fill.data = rng.line();
    armed_fill.gap = 0;
    armed_seq = seq;
    armed_delay = delay;
    armed_cycle = -1;
    armed = 1;
  endfunction

  // Gather with each line on its own bank
  function automatic logic [255:0] distinct_gather(int banks, bit wide = 0);
    logic [255:0] elem;
    int bank_list[4];
    int rows[4];
    int count;
    for (int b = 0; b < 4; b++) bank_list[b] = b;
    for (int b = 3; b > 0; b--) begin
      int other;
      int swap;
      other = rng.below(b + 1);
      swap = bank_list[b];
      bank_list[b] = bank_list[other];
      bank_list[other] = swap;
    end
    for (int b = 0; b < 4; b++) rows[b] = rng.below(ROWS);
    count = wide ? 8 : 16;
    for (int i = 0; i < 8; i++) elem[32*i +: 32] = rng.next();
    for (int i = 0; i < count; i++) begin
      int k;
      k = (i < banks) ? i : rng.below(banks);
      elem[16*i +: 16] = elem_pack(1, 0, bank_list[k], rows[k], rng.below(WORDS), rng.below(4));
    end
    return elem;
  endfunction

  // Four-bank gather on given rows, one line per bank
  function automatic logic [255:0] four_bank_gather(int rows[4]);
    logic [255:0] elem;
    for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, i % 4, rows[i % 4], rng.below(WORDS), rng.below(4));
    return elem;
  endfunction

  // Gather over a pool of lines with random masks and faults
  function automatic logic [255:0] random_gather(bit wide, int pool_banks[$], int pool_rows[$], int fault_percent);
    logic [255:0] elem;
    int count;
    int lines;
    int pick[6];
    int density;
    count = wide ? 8 : 16;
    lines = 1 + rng.below(pool_banks.size() < 6 ? pool_banks.size() : 6);
    for (int l = 0; l < lines; l++) pick[l] = rng.below(pool_banks.size());
    density = rng.below(10);
    for (int i = 0; i < 8; i++) elem[32*i +: 32] = rng.next();
    for (int i = 0; i < count; i++) begin
      int l;
      bit active;
      l = pick[rng.below(lines)];
      case (density)
        0: active = 0;
        1, 2: active = rng.chance(20);
        3, 4, 5: active = rng.chance(60);
        default: active = 1;
      endcase
      elem[16*i +: 16] = elem_pack(active, 0, pool_banks[l], pool_rows[l], rng.below(WORDS), rng.below(4));
    end
    if (rng.chance(fault_percent)) begin
      int faults;
      faults = 1 + rng.below(2);
      for (int f = 0; f < faults; f++) elem[16 * rng.below(count) + 14] = 1;
    end
    return elem;
  endfunction

  // Wait until every queued transfer is accepted and every result is out
  task automatic drain(int limit = 5000);
    int waited;
    waited = 0;
    while (req_queue.size() > 0 || req_valid || fill_queue.size() > 0 || fill_valid || armed ||
           expect_queue.size() > 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d requests, %0d fills queued, %0d in flight",
                       req_queue.size(), fill_queue.size(), expect_queue.size()));
        req_queue.delete();
        fill_queue.delete();
        armed = 0;
        return;
      end
    end
    step(2);
  endtask

  // Wait until the region is powered and accepting
  task automatic wait_powered(int limit = 200);
    int waited;
    waited = 0;
    while (pwr_down_ack || !rst_n) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("power-up did not finish after reset");
        return;
      end
    end
    step(4);
  endtask

  // Fill every line with random data
  task automatic fill_all();
    progress("filling all 256 lines");
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) send_fill(b, r, 0);
    end
    drain();
  endtask

  // AHB transfers
  function automatic int ahb_post(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                                  logic [1:0] trans, bit sel, bit stall, bit other = 0);
    ahb_op_t op;
    op.id = ahb_next_id;
    ahb_next_id++;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.size = size;
    op.trans = trans;
    op.sel = sel;
    op.stall = stall;
    op.other = other;
    ahb_queue.push_back(op);
    return op.id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (ahb_done_count <= id) begin
      fstep();
      waited++;
      if (waited > 2000) begin
        fail("AHB transfer did not complete");
        rdata = '0;
        return;
      end
    end
    rdata = ahb_rdata.exists(id) ? ahb_rdata[id] : '0;
  endtask

  task automatic ahb_op(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                        logic [1:0] trans, bit sel, bit stall, output logic [31:0] rdata);
    ahb_wait(ahb_post(write, addr, data, size, trans, sel, stall), rdata);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_op(1, addr, data, size, 2'b10, 1, 0, unused);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_op(0, addr, '0, 3'd2, 2'b10, 1, 0, data);
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) fail($sformatf("%s: read of %h returned %h, expected %h", what, addr, data, expected));
  endtask

  // Read the fault registers after results and clears have settled
  task automatic check_fault_regs(string what);
    status_settle(last_fault_time);
    ahb_expect(ADDR_FAULT_STATUS, regs.read(ADDR_FAULT_STATUS), {what, " FAULT_STATUS"});
    ahb_expect(ADDR_FAULT_COUNT, regs.read(ADDR_FAULT_COUNT), {what, " FAULT_COUNT"});
  endtask

  // Wait until a read ends at least the status delay after an event in the clk domain
  task automatic status_settle(real event_time);
    while ($realtime < event_time + STATUS_NS + 2.0 * clk_period - FCLK_NS + 0.2) step();
  endtask

  task automatic clear_faults();
    ahb_write(ADDR_FAULT_STATUS, 32'h1);
    regs.clear_fault();
    fstep(12);
  endtask

  // Start the log of faulting results, and the status trace from the state now
  function automatic void start_fault_log();
    log_tag.delete();
    log_index.delete();
    log_time.delete();
    trace_time.delete();
    trace_status.delete();
    trace_count.delete();
    trace_time.push_back($realtime);
    trace_status.push_back(regs.read(ADDR_FAULT_STATUS));
    trace_count.push_back(regs.read(ADDR_FAULT_COUNT));
    fault_log_on = 1;
  endfunction

  // True when the clk domain held this value within the status delay before a read
  function automatic bit status_held(logic [11:0] addr, logic [31:0] value, real read_time);
    if (addr == ADDR_FAULT_COUNT) return value_held(value, read_time, trace_time, trace_count);
    return value_held(value, read_time, trace_time, trace_status);
  endfunction

  function automatic bit value_held(logic [31:0] value, real read_time, real times[$], logic [31:0] values[$]);
    for (int i = 0; i < times.size(); i++) begin
      real held_until;
      held_until = (i + 1 < times.size()) ? times[i + 1] : read_time;
      if (times[i] >= read_time) break;
      if (held_until < read_time - STATUS_NS - clk_period) continue;
      if (value === values[i]) return 1;
    end
    return 0;
  endfunction

  // Run BIST and wait for its result
  task automatic bist_run(string what, bit wait_done = 1, int drain_cycles = 20);
    logic [31:0] status;
    real limit;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    if (bist_state != 1) fail($sformatf("%s: BIST START not taken", what));
    ahb_read(ADDR_BIST_STATUS, status);
    if (!status[0]) fail($sformatf("%s: BIST_STATUS not BUSY right after START", what));
    if (wait_done) bist_wait(what, drain_cycles);
  endtask

  task automatic bist_wait(string what, int drain_cycles = RESULT_TIMEOUT);
    logic [31:0] status;
    real limit;
    real start;
    start = bist_start_time;
    limit = bist_start_time + (BIST_MAX_CYCLES + RESULT_TIMEOUT) * clk_period + 200.0;
    while (bist_state != 0) begin
      fstep(16);
      ahb_read(ADDR_BIST_STATUS, status);
      if ($realtime > limit && bist_state != 0) begin
        fail($sformatf("%s: BIST did not finish", what));
        bist_state = 0;
        return;
      end
    end
    if (bist_busy_time - STATUS_NS - start > (BIST_MAX_CYCLES + drain_cycles) * clk_period + CROSS_NS) begin
      fail($sformatf("%s: BIST still running %0.1f ns after START", what, bist_busy_time - STATUS_NS - start));
    end
    progress($sformatf("%s: BIST done, status %h", what, status));
  endtask

  // Gather every line after a passing run and before any refill, to see the 0s it leaves
  task automatic check_wiped(string what);
    longint start_slots;
    start_slots = model.wiped_slots;
    for (int r = 0; r < ROWS; r++) begin
      int rows[4];
      for (int b = 0; b < 4; b++) rows[b] = r;
      send_req(four_bank_gather(rows));
    end
    drain();
    progress($sformatf("%s: %0d slots read as 0 after BIST", what, model.wiped_slots - start_slots));
    if (model.wiped_slots - start_slots < 8 * ROWS) fail($sformatf("%s: only %0d slots read lines that BIST left at 0", what, model.wiped_slots - start_slots));
  endtask

  // Power sequencing
  task automatic power_down(string what);
    int waited;
    pwr_down_req = 1;
    waited = 0;
    while (!pwr_down_ack) begin
      step();
      waited++;
      if (waited > 1000) begin
        fail($sformatf("%s: pwr_down_ack did not rise", what));
        return;
      end
    end
    progress($sformatf("%s: powered down after %0d cycles", what, waited));
  endtask

  task automatic power_up(string what);
    int waited;
    pwr_down_req = 0;
    waited = 0;
    while (pwr_down_ack) begin
      step();
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: pwr_down_ack did not fall", what));
        return;
      end
    end
    progress($sformatf("%s: powered up after %0d cycles", what, waited));
    step(4);
  endtask

  // Resets, released away from clock edges
  task automatic core_reset(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic fabric_reset(real length_ns);
    frst_n = 0;
    #(length_ns);
    frst_n = 1;
  endtask

  task automatic both_reset(real length_ns);
    rst_n = 0;
    frst_n = 0;
    #(length_ns);
    rst_n = 1;
    frst_n = 1;
  endtask

  task automatic power_on_reset();
    step(2);
    both_reset(20.0);
    wait_powered();
    progress("out of reset");
  endtask

  // Print the statistics of a phase
  function automatic real phase_rate(int p);
    if (ph_res_count[p] == 0) return 0.0;
    return 16.0 * ph_res_count[p] / real'(ph_res_last[p] - ph_res_first[p] + 1);
  endfunction

  // Tests

  // Sustained workload: throughput, latency and the power windows
  task automatic test_workload();
    real nofill_start;
    real nofill_end;
    real fill_start;
    real fill_end;
    real rate;
    fill_all();
    step(8);

    // Distinct-bank gathers back to back
    progress("phase 1: 400 distinct-bank gathers, back to back");
    phase = 1;
    for (int i = 0; i < 400; i++) send_req(distinct_gather(1 + rng.below(4)));
    drain();
    rate = phase_rate(1);
    progress($sformatf("phase 1: %0d results in %0d cycles, %0d gaps", ph_res_count[1],
                       ph_res_last[1] - ph_res_first[1] + 1, ph_res_gaps[1]));
    if (ph_acc_last[1] - ph_acc_first[1] + 1 != 400) fail("distinct-bank gathers not accepted every cycle");
    if (ph_res_gaps[1] != 0 || ph_res_count[1] != 400) fail("distinct-bank gathers not completed every cycle");
    if (latency_checked == 0) fail("no gather met the latency condition");
    $display("FIGURE gather_elements_per_cycle %0.2f", rate);
    $display("FIGURE gather_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail("latency over the bound");

    // Four-bank gathers with no fills
    progress("phase 2: 500 four-bank gathers, no fills");
    phase = 2;
    for (int i = 0; i < 500; i++) begin
      bit wide;
      wide = rng.chance(20);
      send_req(distinct_gather(4, wide), wide);
    end
    drain();
    if (ph_acc_last[2] - ph_acc_first[2] + 1 != 500) fail("four-bank gathers not accepted every cycle");
    if (ph_res_gaps[2] != 0 || ph_res_count[2] != 500) fail("four-bank gathers not completed one per cycle");
    nofill_start = ph_acc_first_time[2] + LATENCY_CYCLES * clk_period;
    nofill_end = ph_acc_last_time[2] + 3 * clk_period;
    progress($sformatf("phase 2: %0.2f elements per cycle, 4 bank reads per cycle", phase_rate(2)));

    // Four-bank gathers with fills offered every cycle
    progress("phase 3: 500 four-bank gathers with fills offered every cycle");
    phase = 3;
    for (int i = 0; i < 800; i++) send_fill(rng.below(BANKS), rng.below(ROWS), 0);
    step(4);
    for (int i = 0; i < 500; i++) begin
      bit wide;
      wide = rng.chance(20);
      send_req(distinct_gather(4, wide), wide);
    end
    while (req_queue.size() > 0 || req_valid) step();
    fill_queue.delete();
    drain();
    fill_start = ph_acc_first_time[3] + LATENCY_CYCLES * clk_period;
    fill_end = ph_acc_last_time[3] + 3 * clk_period;
    progress($sformatf("phase 3: %0d gathers in %0d cycles with %0d fills", ph_acc_count[3],
                       ph_acc_last[3] - ph_acc_first[3] + 1, ph_fill_count[3]));
    if (ph_fill_count[3] < (ph_acc_last[3] - ph_acc_first[3]) / 3) fail("fills did not take the free bank cycles");
    progress($sformatf("phase 3: %0.2f bank accesses per cycle", (4.0 * ph_acc_count[3] + ph_fill_count[3]) /
                       real'(ph_acc_last[3] - ph_acc_first[3] + 1)));
    $display("FIGURE peak_nofill_start_ns %0.3f", nofill_start);
    $display("FIGURE peak_nofill_end_ns %0.3f", nofill_end);
    $display("FIGURE peak_fill_start_ns %0.3f", fill_start);
    $display("FIGURE peak_fill_end_ns %0.3f", fill_end);
  endtask

  // Random traffic against the model
  task automatic test_random();
    int pool_banks[$];
    int pool_rows[$];
    bit mix;
    mix = $test$plusargs("mix");
    fill_all();
    progress("random gathers and fills over pools of lines");
    for (int i = 0; i < 5000; i++) begin
      bit wide;

      // Change the pool of lines now and then
      if (i % 250 == 0) begin
        int size;
        pool_banks.delete();
        pool_rows.delete();
        size = 2 + rng.below(10);
        for (int l = 0; l < size; l++) begin
          pool_banks.push_back(rng.below(BANKS));
          pool_rows.push_back(rng.below(ROWS));
        end
        progress($sformatf("gather %0d: pool of %0d lines", i, size));
      end

      // Send a burst of distinct-bank gathers or a random one
      wide = rng.chance(30);
      if (rng.chance(10)) begin
        for (int k = 0; k < 6; k++) send_req(distinct_gather(1 + rng.below(4), wide), wide);
      end else begin
        send_req(random_gather(wide, pool_banks, pool_rows, 15), wide, rng.chance(60) ? 0 : rng.below(4));
      end
      if (rng.chance(35)) begin
        int l;
        l = rng.below(pool_banks.size());
        if (rng.chance(60)) send_fill(pool_banks[l], pool_rows[l], rng.chance(50) ? 0 : rng.below(4));
        else send_fill(rng.below(BANKS), rng.below(ROWS), rng.below(4));
      end
      while (req_queue.size() > 3 || fill_queue.size() > 3) step();

      // Let the pipeline empty now and then
      if (rng.chance(3)) drain();

      // Mix in GATHER_EN changes, power cycles and a BIST run
      if (mix && i % 500 == 250) begin
        case ((i / 500) % 4)
          0: begin
            progress("GATHER_EN off and on under traffic");
            ahb_write(ADDR_CONFIG, 32'h0);
            step(20 + rng.below(80));
            ahb_write(ADDR_CONFIG, 32'h1);
          end
          1, 3: begin
            progress("power cycle under traffic");
            pwr_down_req = 1;
            step(5 + rng.below(150));
            pwr_down_req = 0;
          end
          default: begin
            progress("BIST under traffic, then refill the pool");
            bist_run("random", 1, RESULT_TIMEOUT);
            for (int l = 0; l < pool_banks.size(); l++) send_fill(pool_banks[l], pool_rows[l], 0);
          end
        endcase
      end
    end
    drain();
    progress($sformatf("%0d gathers, %0d fills, %0d latency checks, %0d lone-gather checks",
                       accept_seq, fills_accepted, latency_checked, lone_checked));
    check_fault_regs("after random traffic");
  endtask

  // Several lines in one bank
  task automatic test_conflict();
    logic [255:0] elem;
    fill_all();

    // Send each conflict case alone, then behind others
    for (int pass = 0; pass < 2; pass++) begin
      progress(pass == 0 ? "conflict cases one at a time" : "conflict cases back to back");

      // Two lines in bank 0
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 0, (i < 8) ? 3 : 9, i);
      send_req(elem);
      if (pass == 0) drain();

      // Three lines in bank 1 and one in bank 2
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, (i % 4 == 3) ? 2 : 1, (i % 4 == 3) ? 7 : (i % 4) * 5, 15 - i);
      send_req(elem);
      if (pass == 0) drain();

      // Four lines in every bank
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, i % 4, 10 + i / 4, i);
      send_req(elem);
      if (pass == 0) drain();

      // All lanes on bank 3, one row each
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 3, 40 + i, rng.below(WORDS));
      send_req(elem);
      if (pass == 0) drain();

      // All lanes on one line and one word
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 2, 33, 5);
      send_req(elem);
      if (pass == 0) drain();

      // Duplicate lines and words across two lines of one bank
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 1, (i % 2) ? 20 : 21, i / 4);
      send_req(elem);
      if (pass == 0) drain();

      // 64-bit elements, two lines in each of two banks
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(i < 8, 0, (i % 2) ? 0 : 3, (i % 4 < 2) ? 50 : 51, 2 * i + (i % 2));
      send_req(elem, 1);
      if (pass == 0) drain();

      // Masked-off elements on a second line, and a distinct-bank gather right behind
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(i < 12, 0, 0, (i < 12) ? 4 : 5, i);
      send_req(elem);
      send_req(distinct_gather(4));
      send_req(distinct_gather(2));
      if (pass == 0) drain();
    end
    drain();

    // Random conflict-heavy stream
    progress("1000 gathers with random bank conflicts");
    for (int i = 0; i < 1000; i++) begin
      int banks;
      bit wide;
      wide = rng.chance(25);
      banks = 1 + rng.below(2);
      for (int k = 0; k < 16; k++) begin
        elem[16*k +: 16] = elem_pack(rng.chance(90), 0, rng.below(banks), rng.below(6), rng.below(WORDS), rng.below(4));
      end
      send_req(elem, wide, rng.chance(70) ? 0 : rng.below(3));
      if (rng.chance(15)) send_req(distinct_gather(1 + rng.below(4)));
      while (req_queue.size() > 3) step();
    end
    drain();
    progress($sformatf("%0d gathers, %0d lone-gather latency checks", accept_seq, lone_checked));
    if (lone_checked < 6) fail("too few lone conflict gathers checked");
  endtask

  // Faults and restart
  task automatic test_fault();
    logic [255:0] elem;
    logic [255:0] restart;
    vgu_result_t first;
    fill_all();
    clear_faults();
    progress("zero masks and faults between ordinary gathers");

    // Zero mask, 32-bit and 64-bit
    send_req(distinct_gather(4));
    elem = distinct_gather(4);
    for (int i = 0; i < 16; i++) elem[16*i + 15] = 0;
    send_req(elem);
    send_req(elem, 1);
    send_req(distinct_gather(3));

    // Fault on element 0
    elem = distinct_gather(4);
    elem[14] = 1;
    send_req(elem);
    send_req(distinct_gather(4));

    // Fault on a masked-off element
    elem = distinct_gather(4);
    elem[16*3 + 15] = 0;
    elem[16*3 + 14] = 1;
    send_req(elem);

    // Fault in the middle, and on the last element
    elem = distinct_gather(4);
    elem[16*7 + 14] = 1;
    send_req(elem);
    elem = distinct_gather(2);
    elem[16*15 + 14] = 1;
    send_req(elem);

    // Two faults, where the first active one wins
    elem = distinct_gather(4);
    elem[16*2 + 15] = 0;
    elem[16*2 + 14] = 1;
    elem[16*5 + 14] = 1;
    elem[16*9 + 14] = 1;
    send_req(elem);

    // Every element faulting
    elem = distinct_gather(4);
    for (int i = 0; i < 16; i++) elem[16*i + 14] = 1;
    send_req(elem);
    drain();
    check_fault_regs("after 32-bit faults");

    // 64-bit faults, with fault bits in the ignored fields
    progress("64-bit faults");
    elem = distinct_gather(4, 1);
    elem[16*3 + 14] = 1;
    for (int i = 8; i < 16; i++) elem[16*i +: 16] = 16'hFFFF;
    send_req(elem, 1);
    elem = distinct_gather(4, 1);
    elem[16*1 + 15] = 0;
    elem[16*1 + 14] = 1;
    send_req(elem, 1);
    elem = distinct_gather(3, 1);
    elem[16*0 + 14] = 1;
    send_req(elem, 1);
    elem = distinct_gather(4, 1);
    elem[16*7 + 14] = 1;
    send_req(elem, 1);
    drain();

    // Restart with the remaining mask until the gather completes
    progress("restart with the remaining mask");
    for (int trial = 0; trial < 12; trial++) begin
      bit wide;
      int count;
      wide = trial % 3 == 2;
      count = wide ? 8 : 16;
      elem = (trial % 2) ? distinct_gather(4, wide) : distinct_gather(1 + rng.below(2), wide);
      for (int i = 0; i < count; i++) elem[16*i + 15] = rng.chance(80);
      elem[16 * (1 + rng.below(count - 1)) + 14] = 1;
      if (rng.chance(50)) elem[16 * rng.below(count) + 14] = 1;
      first = model.gather(elem, wide, 0);
      send_req(elem, wide);
      restart = elem;
      for (int i = 0; i < count; i++) begin
        restart[16*i + 15] = first.mask[i];
        restart[16*i + 14] = 0;
      end
      send_req(restart, wide, rng.below(3));
    end
    drain();
    check_fault_regs("after restarts");

    // Clear by W1C and count again
    progress("fault status clear");
    ahb_write(ADDR_FAULT_STATUS, 32'h0);
    check_fault_regs("after writing 0 to FAULT_STATUS");
    clear_faults();
    check_fault_regs("after clearing FAULT_STATUS");
    elem = distinct_gather(4);
    elem[16*4 + 14] = 1;
    send_req(elem);
    drain();
    check_fault_regs("after one more fault");

    // Read FAULT_STATUS in every fabric cycle while the first fault after a clear crosses
    progress("FAULT_STATUS read back to back around the first fault after a clear");
    for (int trial = 0; trial < 12; trial++) begin
      int ids[$];
      logic [31:0] data;
      logic [31:0] before_status;
      logic [31:0] before_count;
      elem = distinct_gather(4);
      elem[16 * rng.below(16) + 14] = 1;
      send_req(elem);
      drain();
      status_settle(last_fault_time);
      before_status = regs.read(ADDR_FAULT_STATUS);
      before_count = regs.read(ADDR_FAULT_COUNT);

      // Clear, and read at once: the old state or the cleared one
      ahb_write(ADDR_FAULT_STATUS, 32'h1);
      ahb_read(ADDR_FAULT_STATUS, data);
      if (data !== before_status && data !== 32'h0) fail($sformatf("FAULT_STATUS %h right after a clear, expected %h or 0", data, before_status));
      ahb_read(ADDR_FAULT_COUNT, data);
      if (data !== before_count && data !== 32'h0) fail($sformatf("FAULT_COUNT %h right after a clear, expected %h or 0", data, before_count));
      status_settle($realtime);
      ahb_expect(ADDR_FAULT_STATUS, 32'h0, "FAULT_STATUS after a clear");

      // Send the next fault at a random phase and read through its crossing
      step(rng.below(6));
      start_fault_log();
      elem = distinct_gather(4);
      elem[16 * (1 + rng.below(15)) + 14] = 1;
      send_req(elem);
      for (int i = 0; i < 36; i++) ids.push_back(ahb_post(0, ADDR_FAULT_STATUS, '0, 3'd2, 2'b10, 1, 0));
      ahb_wait(ids[$], data);
      fault_log_on = 0;
      foreach (ids[i]) begin
        if (!status_held(ADDR_FAULT_STATUS, ahb_rdata[ids[i]], ahb_time[ids[i]])) begin
          fail($sformatf("FAULT_STATUS read %h at %0.3f ns, a value the clk domain never held in the %0.0f ns before",
                         ahb_rdata[ids[i]], ahb_time[ids[i]], STATUS_NS));
        end
      end
      if (data !== regs.read(ADDR_FAULT_STATUS)) begin
        fail($sformatf("FAULT_STATUS %h long after the first fault since a clear, expected %h", data, regs.read(ADDR_FAULT_STATUS)));
      end
      drain();
    end
    check_fault_regs("after faults read back to back");

    // Clear while faulting results leave in every cycle, so that one meets the clear
    progress("clear of FAULT_STATUS during a stream of faulting results");
    for (int trial = 0; trial < 4; trial++) begin
      longint first;
      real write_start;
      real write_end;
      int k;
      logic [31:0] status;
      logic [31:0] count;
      start_fault_log();
      first = accept_seq;
      for (int i = 0; i < 60; i++) begin
        elem = distinct_gather(4);
        elem[16 * rng.below(16) + 14] = 1;
        send_req(elem);
      end
      while (done_seq < first + 12 + 3 * trial) step();
      write_start = $realtime;
      ahb_write(ADDR_FAULT_STATUS, 32'h1);
      write_end = $realtime;
      drain();
      fault_log_on = 0;
      if (log_tag.size() != 60) fail($sformatf("%0d faulting results in a stream of 60", log_tag.size()));
      status_settle($realtime);
      ahb_read(ADDR_FAULT_STATUS, status);
      ahb_read(ADDR_FAULT_COUNT, count);

      // Find the first result after the clear by its tag, which is unique in the stream
      k = -1;
      foreach (log_tag[i]) begin
        if (log_tag[i] == status[13:8]) k = i;
      end
      if (!status[0] || k < 0) begin
        fail($sformatf("FAULT_STATUS %h after a clear in a stream of faults names no result of the stream", status));
        regs.fault_valid = status[0];
        regs.fault_tag = status[13:8];
        regs.fault_index = status[19:16];
        regs.fault_count = int'(count[15:0]);
        continue;
      end
      progress($sformatf("clear met result %0d of the stream, %0.1f ns after the write", k, log_time[k] - write_end));
      if (log_time[k] < write_start) fail($sformatf("result %0d of the stream, before the clear was written, survived it", k));
      if (log_time[k] > write_end + STATUS_NS + 2.0 * clk_period) begin
        fail($sformatf("clear took effect %0.1f ns after the write", log_time[k] - write_end));
      end
      if (status[19:16] !== log_index[k]) fail($sformatf("FAULT_STATUS INDEX %0d, expected %0d", status[19:16], log_index[k]));
      if (count !== 32'(log_tag.size() - k)) begin
        fail($sformatf("FAULT_COUNT %0d after a clear that met result %0d of %0d, expected %0d", count, k, log_tag.size(), log_tag.size() - k));
      end
      regs.fault_valid = 1;
      regs.fault_tag = log_tag[k];
      regs.fault_index = log_index[k];
      regs.fault_count = log_tag.size() - k;
    end
    check_fault_regs("after clears during streams of faults");
  endtask

  // Fills against gathers
  task automatic test_order();
    logic [255:0] elem;
    logic [255:0] long_gather;
    fill_all();

    // A fill to a line that an older, already accepted gather still has to read
    progress("fill to bank 0 row 15 behind a 16-row gather");
    for (int i = 0; i < 16; i++) long_gather[16*i +: 16] = elem_pack(1, 0, 0, i, i);
    for (int delay = 0; delay < 12; delay++) begin
      send_req(long_gather);
      arm_fill(accept_seq + 1, delay, 0, 15);
      drain();
      send_req(long_gather);
      drain();
    end
    for (int delay = 0; delay < 6; delay++) begin
      send_req(long_gather);
      arm_fill(accept_seq + 1, delay, 0, delay * 3);
      send_req(distinct_gather(4));
      drain();
    end

    // A fill accepted at the same edge as a gather of its line
    progress("fill and gather of one line at the same edge");
    for (int trial = 0; trial < 8; trial++) begin
      int bank;
      int row;
      bank = rng.below(BANKS);
      row = rng.below(ROWS);
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, bank, row, i);
      step(2);
      send_fill(bank, row, 0);
      send_req(elem);
      drain();
    end
    if (same_edge_count < 8) fail($sformatf("only %0d fills met a gather at the same edge", same_edge_count));

    // A fill one or two cycles before or after a gather of its line
    progress("fills just before and just after a gather of their line");
    for (int trial = 0; trial < 12; trial++) begin
      int bank;
      int row;
      int gap;
      bank = rng.below(BANKS);
      row = rng.below(ROWS);
      gap = 1 + trial % 3;
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, bank, row, i);
      step(2);
      if (trial < 6) begin
        send_fill(bank, row, 0);
        send_req(elem, 0, gap);
      end else begin
        send_req(elem);
        send_fill(bank, row, gap);
      end
      drain();
    end

    // A fill to each bank in the cycle after a request, with back-to-back requests
    progress("fills in the cycle after a request, back-to-back gathers");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int offset = 0; offset < 4; offset++) begin
        longint base;
        int rows[4];
        base = accept_seq;
        for (int b = 0; b < 4; b++) rows[b] = rng.below(ROWS);
        for (int i = 0; i < 24; i++) begin
          if (i == 6 + offset) send_req(four_bank_gather(rows));
          else send_req(distinct_gather(4));
        end

        // Hit the line of that request, or of the one before it
        arm_fill(base + 6 + offset + (offset % 2), 0, bank, rows[bank]);
        drain();
      end
    end
    if (after_request_fills < 16) fail($sformatf("only %0d fills accepted in the cycle after a request", after_request_fills));

    // Two fills to one line, with gathers between and after
    progress("two fills to one line");
    for (int trial = 0; trial < 6; trial++) begin
      int bank;
      int row;
      bank = rng.below(BANKS);
      row = rng.below(ROWS);
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, bank, row, 15 - i);
      send_fill(bank, row, 0);
      send_fill(bank, row, 0);
      if (trial % 2) send_req(elem, 0, 1);
      step(6);
      send_req(elem);
      drain();
    end

    // A fill accepted while its gather waits behind a long one is not seen
    progress("fill while its gather waits behind a 16-row gather");
    for (int trial = 0; trial < 4; trial++) begin
      for (int i = 0; i < 16; i++) long_gather[16*i +: 16] = elem_pack(1, 0, 1, i, i);
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 1, 40, i);
      send_req(long_gather);
      send_req(elem);
      arm_fill(accept_seq + 2, 2 + trial, 1, 40);
      drain();
      send_req(elem);
      drain();
    end

    // Random ordering stress on three lines
    progress("1500 gathers and fills on three lines");
    for (int i = 0; i < 1500; i++) begin
      int rows[3];
      rows = '{5, 6, 7};
      for (int k = 0; k < 16; k++) elem[16*k +: 16] = elem_pack(rng.chance(80), 0, 2, rows[rng.below(3)], rng.below(WORDS));
      send_req(elem, rng.chance(20), rng.chance(60) ? 0 : 1);
      if (rng.chance(60)) send_fill(2, rows[rng.below(3)], rng.below(2));
      while (req_queue.size() > 2 || fill_queue.size() > 2) step();
    end
    drain();
    progress($sformatf("%0d gathers, %0d fills", accept_seq, fills_accepted));
  endtask

  // Registers over AHB
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] unused;
    logic [11:0] unmapped[6];
    int id;
    unmapped = '{12'h01C, 12'h020, 12'h044, 12'h100, 12'h800, 12'hFFC};

    // Reset values while the region powers up
    progress("reset values");
    step(2);
    pwr_down_req = 1;
    both_reset(20.0);
    step(60);
    ahb_expect(ADDR_POWER_STATUS, 32'h2, "POWER_STATUS reset value, held powered down");
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG while powered down");
    pwr_down_req = 0;
    wait_powered();
    fstep(12);
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG reset");
    ahb_expect(ADDR_FAULT_STATUS, 32'h0, "FAULT_STATUS reset");
    ahb_expect(ADDR_FAULT_COUNT, 32'h0, "FAULT_COUNT reset");
    ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS powered");
    ahb_expect(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS reset");

    // Unmapped addresses and ignored low address bits
    progress("unmapped addresses and byte addresses");
    ahb_expect(12'h001, ID_VALUE, "ID at byte 1");
    ahb_expect(12'h003, ID_VALUE, "ID at byte 3");
    for (int i = 0; i < 6; i++) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped");
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_FAULT_COUNT, 32'hFFFF);
    ahb_write(ADDR_POWER_STATUS, 32'h0);
    ahb_write(ADDR_BIST_STATUS, 32'hFFFF);
    fstep(12);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_expect(ADDR_FAULT_COUNT, 32'h0, "FAULT_COUNT after a write");
    ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS after a write");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG after unmapped writes");

    // CONFIG and narrow writes
    progress("CONFIG, narrow writes and ignored transfers");
    ahb_write(ADDR_CONFIG, 32'h0);
    ahb_expect(ADDR_CONFIG, 32'h0, "CONFIG written 0");
    ahb_write(ADDR_CONFIG, 32'h1, 3'd0);
    ahb_write(ADDR_CONFIG, 32'h1, 3'd1);
    ahb_write(ADDR_CONFIG | 12'h3, 32'hFFFF_FFFF, 3'd0);
    ahb_expect(ADDR_CONFIG, 32'h0, "CONFIG after narrow writes");
    ahb_write(ADDR_CONFIG | 12'h2, 32'hFFFF_FFFF);
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG written all ones");
    ahb_op(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b00, 1, 0, unused);
    ahb_op(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b01, 1, 0, unused);
    ahb_op(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b10, 0, 0, unused);
    ahb_op(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b10, 1, 1, unused);
    ahb_op(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b11, 0, 0, unused);
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG after IDLE, BUSY, unselected and stalled writes");

    // Back-to-back transfers, SEQ included
    void'(ahb_post(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b10, 1, 0));
    id = ahb_post(0, ADDR_CONFIG, 32'h0, 3'd2, 2'b11, 1, 0);
    ahb_wait(id, data);
    if (data !== 32'h0) fail($sformatf("CONFIG read right behind its write returned %h", data));
    void'(ahb_post(0, ADDR_ID, 32'h0, 3'd2, 2'b10, 1, 0));
    void'(ahb_post(1, ADDR_CONFIG, 32'h1, 3'd2, 2'b11, 1, 0));
    id = ahb_post(0, ADDR_CONFIG, 32'h0, 3'd2, 2'b11, 1, 0);
    ahb_wait(id, data);
    if (data !== 32'h1) fail($sformatf("CONFIG read right behind its write returned %h", data));

    // BIST_CTRL writes that start nothing
    progress("BIST_CTRL writes without START");
    ahb_write(ADDR_BIST_CTRL, 32'h0);
    ahb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    ahb_write(ADDR_BIST_CTRL, 32'h1, 3'd1);
    ahb_write(ADDR_BIST_CTRL, 32'h1, 3'd0);
    if (bist_state != 0) fail("model took a START from a write without one");
    for (int i = 0; i < 20; i++) send_fill(i % 4, i, 0);
    drain();
    fstep(12);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after writes without START");

    // GATHER_EN stops requests
    progress("GATHER_EN 0 stops requests");
    fill_all();
    for (int i = 0; i < 6; i++) send_req(distinct_gather(4), 0, 0);
    step(3);
    ahb_write(ADDR_CONFIG, 32'h0);
    step(40);
    for (int i = 0; i < 6; i++) send_req(distinct_gather(3), 0, 0);
    step(200);
    if (req_queue.size() != 5 || !req_valid) fail("requests accepted while GATHER_EN was 0");
    if (expect_queue.size() != 0) fail("gathers accepted before GATHER_EN fell did not complete");
    ahb_write(ADDR_CONFIG, 32'h1);
    drain();

    // Fault status and count
    progress("fault status, count and W1C");
    for (int i = 0; i < 5; i++) begin
      logic [255:0] elem;
      elem = distinct_gather(4);
      elem[16 * (i + 2) + 14] = 1;
      send_req(elem, 0, i);
      send_req(distinct_gather(2));
    end
    drain();
    check_fault_regs("after five faults");
    ahb_write(ADDR_FAULT_STATUS, 32'hFFFF_FFFE);
    ahb_write(ADDR_FAULT_STATUS, 32'h1, 3'd1);
    check_fault_regs("after writes that do not clear");
    clear_faults();
    check_fault_regs("after W1C");
    for (int i = 0; i < 3; i++) begin
      logic [255:0] elem;
      elem = distinct_gather(4, 1);
      elem[16 * (7 - i) + 14] = 1;
      send_req(elem, 1, 1);
    end
    drain();
    check_fault_regs("after three 64-bit faults");

    // Power status through a power cycle
    progress("POWER_STATUS through a power cycle");
    power_down("ahb");
    fstep(12);
    ahb_expect(ADDR_POWER_STATUS, 32'h2, "POWER_STATUS powered down");
    power_up("ahb");
    fstep(12);
    ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS powered up");
  endtask

  // Memory BIST
  task automatic test_bist();
    logic [255:0] elem;

    // BIST with the unit idle
    progress("BIST with the unit idle");
    bist_run("idle");
    ahb_expect(ADDR_BIST_STATUS, 32'h2, "BIST_STATUS after a passing run");
    check_wiped("idle");

    // Time a run at the ports, from START taken to the release
    progress("BIST run length at the ports");
    fill_all();
    begin
      longint taken;
      longint length;
      int waited;
      waited = 0;
      while ((!req_ready || !fill_ready) && waited < 100) begin
        step();
        waited++;
      end
      if (!req_ready || !fill_ready) fail("ports not open before a START");
      taken = -1;
      fork
        ahb_write(ADDR_BIST_CTRL, 32'h1);
        begin
          while ((req_ready || fill_ready) && waited < 200) begin
            step();
            waited++;
          end
          taken = cycle;
        end
      join
      if (req_ready || fill_ready) fail("START did not close the ports");
      while (!fill_ready && cycle - taken <= BIST_MAX_CYCLES + 20) step();
      length = cycle - taken;
      progress($sformatf("ports closed for %0d cycles", length));
      if (length < BIST_MIN_CYCLES) fail($sformatf("BIST released the ports %0d cycles after START, too soon for March C-", length));
      if (length > BIST_MAX_CYCLES + 4) fail($sformatf("BIST held the ports %0d cycles with nothing to drain", length));
      bist_wait("length");
    end
    check_wiped("length");

    // A second START while running is ignored
    progress("second START during a run");
    fill_all();
    bist_run("twice", 0);
    fstep(20);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    bist_wait("twice");
    check_wiped("twice");
    for (int b = 0; b < BANKS; b++) send_fill(b, 0, 1);
    step(200);
    drain();
    ahb_expect(ADDR_BIST_STATUS, 32'h2, "BIST_STATUS after the ignored START");

    // BIST started with VDDG off, during fills
    progress("BIST with VDDG off during fills");
    power_down("bist");
    for (int i = 0; i < 40; i++) send_fill(rng.below(BANKS), rng.below(ROWS), 0);
    step(10);
    bist_run("VDDG off");
    fill_queue.delete();
    drain();
    for (int i = 0; i < 8; i++) send_fill(i % 4, i, 0);
    drain();
    power_up("bist");
    for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, (i / 2) % 4, i / 2, i);
    send_req(elem);
    drain();

    // BIST during gathers and fills with VDDG on
    progress("BIST during gathers and fills with VDDG on");
    fill_all();
    for (int i = 0; i < 60; i++) begin
      send_req(distinct_gather(1 + rng.below(4)), 0, rng.below(2));
      if (i % 3 == 0) send_fill(rng.below(BANKS), rng.below(ROWS), 0);
    end
    step(20);
    bist_run("VDDG on", 1, RESULT_TIMEOUT);
    drain();
    check_wiped("VDDG on");

    // Start BIST behind 16-row gathers, which it must wait for
    progress("BIST started behind 16-row gathers");
    fill_all();
    for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 1, 30 + i, i);
    for (int i = 0; i < 4; i++) send_req(elem);
    while (accept_seq < done_seq + 3) step();
    bist_run("behind gathers", 1, RESULT_TIMEOUT);
    drain();
    progress("gathers after BIST read 0 until the lines are refilled");
    for (int i = 0; i < 20; i++) send_req(distinct_gather(4));
    drain();
    fill_all();
    for (int i = 0; i < 50; i++) send_req(distinct_gather(1 + rng.below(4)));
    drain();

    // START in each stage of a lone 16-row gather
    progress("BIST started in each stage of a 16-row gather");
    for (int k = 0; k < 20; k += 4) begin
      longint target;
      fill_all();
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, k % 4, 8 + i, i);
      target = accept_seq + 1;
      send_req(elem);
      while (accept_seq < target) step();
      step(k);
      bist_run("gather stage", 1, RESULT_TIMEOUT);
      drain();
    end

    // A power-up that ends during BIST keeps requests waiting
    progress("power-up during BIST");
    power_down("bist power-up");
    bist_run("power-up", 0);
    pwr_down_req = 0;
    for (int i = 0; i < 10; i++) send_req(distinct_gather(4));
    bist_wait("power-up");
    drain();
    wait_powered();
    fill_all();
    for (int i = 0; i < 20; i++) send_req(distinct_gather(4));
    drain();
  endtask

  // Power-down, fill, power-up, gather
  task automatic test_power();
    logic [255:0] elem;
    logic [31:0] data;
    fill_all();

    // Gathers in flight when the power-down starts
    for (int trial = 0; trial < 3; trial++) begin
      progress($sformatf("power-down during traffic, trial %0d", trial));
      for (int i = 0; i < 40; i++) begin
        if (trial == 2) begin
          for (int k = 0; k < 16; k++) elem[16*k +: 16] = elem_pack(1, 0, rng.below(2), rng.below(4), rng.below(WORDS));
          send_req(elem);
        end else begin
          send_req(distinct_gather(1 + rng.below(4)));
        end
      end
      step(10 + 7 * trial);
      #(clk_period * 0.3 * trial);
      power_down("traffic");
      if (req_queue.size() == 0 && !req_valid) fail("power-down started too late to test requests during it");
      fstep(12);
      ahb_expect(ADDR_POWER_STATUS, 32'h2, "POWER_STATUS powered down");

      // Fills land with VDDG off
      for (int i = 0; i < 12; i++) send_fill(i % 4, 60 + i / 4, rng.below(2));
      while (fill_queue.size() > 0 || fill_valid) step();
      step(50);
      if (!pwr_down_ack) fail("pwr_down_ack fell while pwr_down_req stayed high");
      power_up("traffic");
      drain();
      for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, i % 4, 60 + (i / 4) % 3, i);
      send_req(elem);
      drain();
      fstep(12);
      ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS powered up");
    end

    // POWER_STATUS shows BUSY during a long drain
    progress("POWER_STATUS during a drain");
    for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 2, 20 + i, i);
    for (int i = 0; i < 6; i++) send_req(elem);
    while (accept_seq < done_seq + 3) step();
    pwr_down_req = 1;
    begin
      real raised;
      raised = $realtime;
      while ($realtime < raised + STATUS_NS + 4.0 * clk_period) step();
      ahb_read(ADDR_POWER_STATUS, data);
      if (data !== 32'h5) fail($sformatf("POWER_STATUS %h during the drain, expected ON and BUSY", data));
    end
    while (!pwr_down_ack) step();
    status_settle($realtime);
    ahb_expect(ADDR_POWER_STATUS, 32'h2, "POWER_STATUS as soon as the power-down ends");
    pwr_down_req = 0;
    while (pwr_down_ack) step();
    status_settle($realtime);
    ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS as soon as the power-up ends");
    drain();

    // A power-down requested in each cycle of a gather's life
    progress("power-down in each cycle of a lone gather");
    for (int k = 0; k < 24; k++) begin
      longint target;
      int rows[4];
      for (int b = 0; b < 4; b++) rows[b] = 60 + b;
      if (k < 12) begin
        elem = four_bank_gather(rows);
      end else begin
        for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, k % 4, 40 + i, i);
      end
      target = accept_seq + 1;
      send_req(elem);
      while (accept_seq < target) step();
      step(k < 12 ? k : 2 * (k - 12));
      power_down("gather life");
      power_up("gather life");
      drain();
    end

    // A request waiting across a whole power cycle
    progress("request held through a power cycle");
    power_down("idle");
    send_req(distinct_gather(4));
    step(60);
    if (!req_valid) fail("request accepted while powered down");
    power_up("idle");
    drain();

    // A short request pulse during the drain
    progress("pwr_down_req pulse during a drain");
    for (int i = 0; i < 16; i++) elem[16*i +: 16] = elem_pack(1, 0, 3, i, i);
    for (int i = 0; i < 3; i++) send_req(elem);
    step(4);
    pwr_down_req = 1;
    step(4);
    pwr_down_req = 0;
    begin
      int waited;
      waited = 0;
      while (!pwr_down_ack && waited < 300) begin
        step();
        waited++;
      end
      if (!pwr_down_ack) fail("a short pwr_down_req pulse did not power down");
    end
    drain();
    wait_powered();
    fstep(12);
    ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS after a short pulse");

    // A power-down requested during the power-up
    progress("pwr_down_req during a power-up");
    power_down("cycle");
    pwr_down_req = 0;
    step(5);
    pwr_down_req = 1;
    step(100);
    if (!pwr_down_ack) fail("power-down after the power-up did not finish");
    power_up("cycle");
    for (int i = 0; i < 20; i++) send_req(distinct_gather(4));
    drain();
  endtask

  // Check the unit after a core reset
  task automatic after_core_reset(string what);
    wait_powered();
    drain();
    check_fault_regs(what);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, {what, " BIST_STATUS"});
    ahb_expect(ADDR_POWER_STATUS, 32'h1, {what, " POWER_STATUS"});
  endtask

  task automatic traffic(int gathers, int fills, bit wait_done);
    for (int i = 0; i < gathers; i++) begin
      logic [255:0] elem;
      if (rng.chance(50)) begin
        bit wide;
        wide = rng.chance(20);
        send_req(distinct_gather(1 + rng.below(4), wide), wide, rng.below(2));
      end else begin
        for (int k = 0; k < 16; k++) elem[16*k +: 16] = elem_pack(rng.chance(85), rng.chance(3), rng.below(BANKS), rng.below(8), rng.below(WORDS));
        send_req(elem, rng.chance(20), rng.below(2));
      end
    end
    for (int i = 0; i < fills; i++) send_fill(rng.below(BANKS), rng.below(8), rng.below(3));
    if (wait_done) drain();
  endtask

  // Refill the lines that traffic() reads
  task automatic refill();
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < 8; r++) send_fill(b, r, 0);
    end
    drain();
  endtask

  // Resets
  task automatic test_reset();
    logic [255:0] elem;
    logic [31:0] data;
    logic [31:0] before_status;
    logic [31:0] before_count;
    refill();

    // rst_n alone in mid-traffic, then an access on every port in the first cycle after
    progress("rst_n alone in mid-traffic");
    ahb_write(ADDR_CONFIG, 32'h0);
    ahb_write(ADDR_CONFIG, 32'h1);
    elem = distinct_gather(4);
    elem[16*2 + 14] = 1;
    send_req(elem);
    traffic(30, 10, 0);
    step(20);
    #(clk_period * 0.4);
    rst_n = 0;
    #(12.0);
    req_queue.delete();
    fill_queue.delete();
    armed = 0;
    send_req(distinct_gather(4));
    send_fill(1, 2, 0);
    fork
      begin
        rst_n = 1;
      end
      begin
        ahb_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after rst_n");
      end
    join
    after_core_reset("after rst_n");
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG kept over rst_n");
    drain();
    refill();
    traffic(40, 10, 1);

    // CONFIG keeps its value over rst_n
    ahb_write(ADDR_CONFIG, 32'h0);
    fstep(4);
    core_reset(RESET_MIN_NS);
    wait_powered();
    ahb_expect(ADDR_CONFIG, 32'h0, "CONFIG 0 kept over rst_n");
    ahb_write(ADDR_CONFIG, 32'h1);
    after_core_reset("after a minimum rst_n");

    // frst_n alone in mid-traffic
    progress("frst_n alone in mid-traffic");
    refill();
    elem = distinct_gather(4);
    elem[16*5 + 14] = 1;
    send_req(elem);
    drain();
    check_fault_regs("before frst_n");
    before_status = regs.read(ADDR_FAULT_STATUS);
    before_count = regs.read(ADDR_FAULT_COUNT);
    ahb_write(ADDR_CONFIG, 32'h0);
    traffic(0, 20, 0);
    step(8);
    #(clk_period * 0.6);
    frst_n = 0;
    #(RESET_MIN_NS + 3.0);
    fork
      begin
        frst_n = 1;
      end
      begin
        ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG in the first cycle after frst_n");
        ahb_expect(ADDR_FAULT_STATUS, before_status, "FAULT_STATUS right after frst_n");
        ahb_expect(ADDR_FAULT_COUNT, before_count, "FAULT_COUNT right after frst_n");
        ahb_expect(ADDR_POWER_STATUS, 32'h1, "POWER_STATUS right after frst_n");
        ahb_expect(ADDR_BIST_STATUS, regs.read(ADDR_BIST_STATUS), "BIST_STATUS right after frst_n");
      end
    join
    drain();
    traffic(30, 10, 1);
    check_fault_regs("after frst_n");
    ahb_expect(ADDR_FAULT_STATUS, before_status, "FAULT_STATUS kept over frst_n");

    // frst_n alone while a fault result and its status cross
    progress("frst_n alone while a fault crosses");
    for (int k = 0; k < 8; k++) begin
      elem = distinct_gather(4);
      elem[16 * (k + 3) + 14] = 1;
      send_req(elem);
      step(3 + 2 * k);
      #(clk_period * 0.3);
      fabric_reset(RESET_MIN_NS);
      drain();
      fstep(12);
      check_fault_regs("after frst_n while a fault crossed");
    end

    // Both resets at the minimum length, alone and together
    progress("minimum-length resets");
    traffic(20, 8, 0);
    step(15);
    core_reset(RESET_MIN_NS);
    req_queue.delete();
    fill_queue.delete();
    after_core_reset("after a minimum rst_n in traffic");
    refill();
    traffic(20, 8, 0);
    step(12);
    fabric_reset(RESET_MIN_NS);
    drain();
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a minimum frst_n");
    traffic(20, 8, 0);
    step(9);
    both_reset(RESET_MIN_NS);
    req_queue.delete();
    fill_queue.delete();
    after_core_reset("after minimum resets together");
    ahb_expect(ADDR_CONFIG, 32'h1, "CONFIG after both resets");
    refill();
    traffic(20, 8, 1);

    // rst_n in each phase of a fill and a request handshake
    progress("rst_n in each phase of a handshake");
    for (int phase_step = 0; phase_step < 10; phase_step++) begin
      wait_powered();
      drain();
      while (!req_ready || !fill_ready) step();
      send_req(distinct_gather(4));
      send_fill(rng.below(BANKS), rng.below(ROWS), 0);
      @(posedge clk);
      #(clk_period * (0.05 + 0.095 * phase_step));
      rst_n = 0;
      @(posedge clk);
      #(RESET_MIN_NS);
      rst_n = 1;
      after_core_reset("after rst_n in a handshake");
      drain();
    end
    refill();

    // rst_n in each cycle of a BIST START crossing
    progress("rst_n during a BIST START crossing");
    for (int k = 0; k < 12; k++) begin
      ahb_write(ADDR_BIST_CTRL, 32'h1);
      for (int i = 0; i < k; i++) @(posedge clk);
      #(clk_period * 0.3);
      core_reset(RESET_MIN_NS);
      after_core_reset("after rst_n in a START crossing");
      send_fill(k % 4, k, 0);
      step(30);
      drain();
    end

    // frst_n in each cycle of a BIST START crossing
    progress("frst_n during a BIST START crossing");
    for (int k = 0; k < 8; k++) begin
      ahb_write(ADDR_BIST_CTRL, 32'h1);
      for (int i = 0; i < k; i++) @(posedge clk);
      #(clk_period * 0.3);
      fabric_reset(RESET_MIN_NS);
      fstep(24);
      ahb_read(ADDR_BIST_STATUS, data);
      if (bist_state == 2) bist_wait("after frst_n in a START crossing");
      progress($sformatf("frst_n %0d cycles after START: BIST %s", k, regs.bist_done ? "ran" : "lost"));
      for (int b = 0; b < BANKS; b++) send_fill(b, k, 0);
      drain();
    end

    // Resets in each cycle of a fault clear crossing
    progress("resets during a fault clear crossing");
    refill();
    for (int k = 0; k < 8; k++) begin
      bit use_core;
      use_core = k >= 6;
      elem = distinct_gather(4);
      elem[16 * k + 14] = 1;
      send_req(elem);
      drain();
      check_fault_regs("before a clear");
      before_status = regs.read(ADDR_FAULT_STATUS);
      before_count = regs.read(ADDR_FAULT_COUNT);
      ahb_write(ADDR_FAULT_STATUS, 32'h1);
      for (int i = 0; i < k; i++) @(posedge clk);
      #(clk_period * 0.3);
      if (use_core) begin
        core_reset(RESET_MIN_NS);
        after_core_reset("after rst_n in a clear crossing");
        refill();
      end else begin
        fabric_reset(RESET_MIN_NS);
        fstep(12);
        ahb_read(ADDR_FAULT_STATUS, data);
        if (data == 0) begin
          ahb_expect(ADDR_FAULT_COUNT, 32'h0, "FAULT_COUNT cleared with FAULT_STATUS");
        end else begin
          if (data !== before_status) fail($sformatf("FAULT_STATUS %h after frst_n in a clear, expected %h or 0", data, before_status));
          ahb_expect(ADDR_FAULT_COUNT, before_count, "FAULT_COUNT kept with FAULT_STATUS");
          regs.fault_valid = before_status[0];
          regs.fault_tag = before_status[13:8];
          regs.fault_index = before_status[19:16];
          regs.fault_count = int'(before_count[15:0]);
        end
        progress($sformatf("frst_n %0d cycles after a clear: clear %s", k, data == 0 ? "done" : "lost"));
      end
    end
    traffic(30, 10, 1);
    check_fault_regs("at the end");

    // Leave test mode through a reset
    progress("test mode, then both resets");
    checks_paused = 1;
    test_mode = 1;
    scan_en = 1;
    step(4);
    scan_en = 0;
    core_reset(3.0);
    step(4);
    traffic(10, 4, 0);
    step(60);
    req_queue.delete();
    fill_queue.delete();
    test_mode = 0;
    rst_n = 0;
    frst_n = 0;
    step(2);
    checks_paused = 0;
    #(RESET_MIN_NS);
    rst_n = 1;
    frst_n = 1;
    after_core_reset("after test mode");
    refill();
    traffic(20, 8, 1);
  endtask

  // Resets from random states
  task automatic test_reset_random();
    for (int trial = 0; trial < 10; trial++) begin
      int kind;
      real length;
      refill();
      traffic(10 + rng.below(30), rng.below(12), 0);
      if (rng.chance(30)) begin
        step(rng.below(40));
        pwr_down_req = 1;
      end
      step(rng.below(60));
      #(clk_period * rng.below(100) / 100.0);
      kind = rng.below(3);
      length = RESET_MIN_NS + rng.below(20);
      progress($sformatf("trial %0d: %s for %0.1f ns", trial, kind == 0 ? "rst_n" : kind == 1 ? "frst_n" : "both resets", length));
      case (kind)
        0: core_reset(length);
        1: fabric_reset(length);
        default: both_reset(length);
      endcase
      if (kind != 1) begin
        req_queue.delete();
        fill_queue.delete();
        armed = 0;
      end
      step(40);
      pwr_down_req = 0;
      if (kind != 1) after_core_reset("after a random reset");
      ahb_expect(ADDR_ID, ID_VALUE, "ID after a random reset");
      ahb_write(ADDR_CONFIG, 32'h1);
      drain();
      wait_powered();
    end
    refill();
    traffic(60, 20, 1);
    check_fault_regs("at the end");
  endtask

  // AHB transfers and status crossings around resets, in parts that +part=N runs alone
  task automatic test_ahb_reset();
    int part;
    part = 0;
    void'($value$plusargs("part=%d", part));
    refill();
    if (part == 0 || part == 1) begin
      stalled_transfer(1);
      stalled_transfer(0);
    end
    if (part == 0 || part == 2) clear_in_fault_stream();
    if (part == 0 || part == 3) fabric_reset_near_clk();
    if (part == 0 || part == 4) core_reset_near_fclk();
  endtask

  // Put up a transfer while rst_n alone stalls the slave, with HREADY from another slave
  task automatic stalled_transfer(bit write);
    string what;
    logic [31:0] data;
    real start;
    real released;
    int id;
    int waited;
    what = write ? "CONFIG write taken in rst_n" : "ID read taken in rst_n";
    progress($sformatf("part 1: %s", what));
    ahb_write(ADDR_CONFIG, 32'h1);
    traffic(30, 10, 0);
    step(20);

    // Assert rst_n in traffic and wait until hreadyout is low
    #(clk_period * 0.4);
    start = $realtime;
    rst_n = 0;
    fstep(3);

    // Take the address phase at an edge where another slave ends its data phase
    id = ahb_post(write, write ? ADDR_CONFIG : ADDR_ID, 32'h0, 3'd2, 2'b10, 1, 0, 1);
    waited = 0;
    while (!(dp_valid && dp_id == id) && waited < 8) begin
      fstep();
      waited++;
    end
    if (!(dp_valid && dp_id == id)) fail($sformatf("%s: address phase not taken", what));
    else if (!dp_from_stall) fail($sformatf("%s: address phase taken while hreadyout was 1", what));
    while ($realtime < start + RESET_MIN_NS + 2.0) step();
    req_queue.delete();
    fill_queue.delete();
    armed = 0;
    if (!(dp_valid && dp_id == id)) fail($sformatf("%s: data phase ended while rst_n was asserted", what));
    released = $realtime;
    rst_n = 1;

    // Wait for the data phase to end after the release
    ahb_wait(id, data);
    if (ahb_time.exists(id)) begin
      progress($sformatf("part 1: data phase ended %0.1f ns after the release of a %0.1f ns rst_n", ahb_time[id] - released,
                         released - start));
    end
    if (write) begin
      ahb_read(ADDR_CONFIG, data);
      if (data !== 32'h0) fail($sformatf("%s: CONFIG reads %h after the release, expected 0", what, data));
    end else if (data !== ID_VALUE) begin
      fail($sformatf("%s: returned %h, expected %h", what, data, ID_VALUE));
    end
    ahb_write(ADDR_CONFIG, 32'h1);
    after_core_reset(what);
  endtask

  // Clear FAULT_STATUS while a faulting result is sampled in every cycle, and read FAULT_COUNT right behind
  task automatic clear_in_fault_stream();
    logic [255:0] elem;
    logic [31:0] behind;
    logic [31:0] status;
    logic [31:0] count;
    real times[$];
    logic [31:0] counts[$];
    real write_time;
    real behind_time;
    longint first;
    int stream;
    int write_id;
    int read_id;
    int k;
    int late;
    string what;
    what = "clear in a fault stream";
    stream = 100;
    progress($sformatf("part 2: %s of %0d gathers", what, stream));
    core_reset(RESET_MIN_NS + 2.0);
    req_queue.delete();
    fill_queue.delete();
    armed = 0;
    after_core_reset({what, ", after rst_n"});
    refill();

    // Send the stream and clear 40 cycles after its first gather
    start_fault_log();
    first = accept_seq;
    for (int i = 0; i < stream; i++) begin
      elem = distinct_gather(4);
      elem[16 * rng.below(16) + 14] = 1;
      send_req(elem);
    end
    while (accept_seq == first) step();
    step(40);
    write_id = ahb_post(1, ADDR_FAULT_STATUS, 32'h1, 3'd2, 2'b10, 1, 0);
    read_id = ahb_post(0, ADDR_FAULT_COUNT, 32'h0, 3'd2, 2'b10, 1, 0);
    ahb_wait(read_id, behind);
    drain();
    fault_log_on = 0;

    // Read both registers once the last result has crossed
    if (log_time.size() > 0) begin
      while ($realtime < log_time[log_time.size() - 1] + 27.0) step();
    end
    ahb_read(ADDR_FAULT_STATUS, status);
    ahb_read(ADDR_FAULT_COUNT, count);
    regs.fault_valid = status[0];
    regs.fault_tag = status[13:8];
    regs.fault_index = status[19:16];
    regs.fault_count = int'(count[15:0]);

    // Find the clear's edge from the final count
    if (log_tag.size() != stream) fail($sformatf("%s: %0d faulting results, expected %0d", what, log_tag.size(), stream));
    if (!ahb_time.exists(write_id) || !ahb_time.exists(read_id)) begin
      fail($sformatf("%s: clear or FAULT_COUNT read not seen", what));
      return;
    end
    write_time = ahb_time[write_id];
    behind_time = ahb_time[read_id];
    if (behind_time - write_time > FCLK_NS + 0.01) begin
      fail($sformatf("%s: FAULT_COUNT read ended %0.1f ns after the clear, not in the next cycle", what, behind_time - write_time));
      return;
    end
    k = log_tag.size() - int'(count[15:0]);
    if (!status[0] || count[15:0] == 0 || k < 0) begin
      fail($sformatf("%s: final FAULT_STATUS %h and FAULT_COUNT %0d name no result of the stream", what, status, count));
      return;
    end
    progress($sformatf("part 2: clear met result %0d, %0.1f ns after the write; FAULT_COUNT read %0d right behind the write",
                       k, log_time[k] - write_time, behind));

    // Check the first result counted and the clear's edge against the write
    if (status[13:8] !== log_tag[k] || status[19:16] !== log_index[k]) begin
      fail($sformatf("%s: final TAG %0d INDEX %0d, expected %0d and %0d of result %0d, the first one counted", what,
                     status[13:8], status[19:16], log_tag[k], log_index[k], k));
    end
    if (log_time[k] <= write_time) fail($sformatf("%s: result %0d, sampled before the clear was written, is counted", what, k));
    if (k > 0 && log_time[k - 1] > write_time + STATUS_NS + 2.0 * clk_period) begin
      fail($sformatf("%s: clear took effect after result %0d, %0.1f ns after the write", what, k - 1, log_time[k - 1] - write_time));
    end

    // Rebuild FAULT_COUNT in the clk domain, with a cleared count only where a gap in the stream allows one
    times.push_back(trace_time[0]);
    counts.push_back(trace_count[0]);
    for (int i = 0; i < k; i++) begin
      times.push_back(log_time[i]);
      counts.push_back(trace_count[0] + 32'(i + 1));
    end
    if (k == 0) begin
      times.push_back(write_time);
      counts.push_back(32'h0);
    end else if (log_time[k] - log_time[k - 1] > 1.5 * clk_period) begin
      times.push_back(log_time[k - 1] + clk_period);
      counts.push_back(32'h0);
    end
    for (int i = k; i < log_tag.size(); i++) begin
      times.push_back(log_time[i]);
      counts.push_back(32'(i - k + 1));
    end

    // Check the read behind the clear, and that no result after a cleared read is lost
    if (!value_held(behind, behind_time, times, counts)) begin
      fail($sformatf("%s: FAULT_COUNT read %0d at %0.3f ns right behind the clear, a value the clk domain never held in the %0.0f ns before",
                     what, behind, behind_time, STATUS_NS));
    end
    if (behind == 0) begin
      late = 0;
      for (int i = 0; i < k; i++) begin
        if (log_time[i] > behind_time) late++;
      end
      if (late > 0) begin
        fail($sformatf("%s: FAULT_COUNT read 0 at %0.3f ns right behind the clear, and %0d faulting results sampled after that read are not counted",
                       what, behind_time, late));
      end
    end
  endtask

  // Assert frst_n alone 40 ps before a clk edge, with one handshake's acknowledge taking the reset an edge late
  task automatic skewed_fabric_reset(bit clear_side, string what, output real released);
    real start;
    bit reported;
    @(posedge clk);
    #(clk_period - 0.040);
    start = $realtime;

    // Ask the skew wrapper to hold the handshake's acknowledge over the next clk edge
    if (skew_wanted) begin
      skew_clear_side = clear_side;
      skew_held = 1'bx;
      -> skew_begin;
      #0;
      if (skew_held !== 1'b1) fail($sformatf("%s: acknowledge not held at 1 by the skew wrapper (%b)", what, skew_held));
    end
    frst_n = 0;
    progress($sformatf("%s: frst_n asserted 40 ps before a clk edge%s", what, skew_wanted ? ", acknowledge held" : ""));

    // Release the acknowledge after the first clk edge only, where the reset net itself would arrive
    @(posedge clk);
    #(DRIVE_NS);
    if (skew_wanted) -> skew_end;

    // Release after 10 ns and watch fill_ready for a BIST hold meanwhile
    reported = 0;
    fork
      begin
        #(start + RESET_MIN_NS - $realtime);
        frst_n = 1;
      end
      begin
        for (int i = 0; i < 60; i++) begin
          step();
          if (!fill_ready && !reported) begin
            fail($sformatf("%s: fill_ready low %0d cycles after frst_n alone, a BIST hold", what, i + 1));
            reported = 1;
          end
        end
      end
    join
    released = start + RESET_MIN_NS;
  endtask

  // frst_n alone close to a clk edge keeps the clk domain as it was
  task automatic fabric_reset_near_clk();
    int rows[4];
    logic [255:0] elem;
    progress("part 3: frst_n alone 40 ps before a clk edge");
    core_reset(RESET_MIN_NS + 2.0);
    req_queue.delete();
    fill_queue.delete();
    armed = 0;
    after_core_reset("frst_n near a clk edge, after rst_n");
    for (int b = 0; b < BANKS; b++) rows[b] = rng.below(ROWS);

    // Skew the clear handshake, then the START handshake. Each frst_n clears both handshakes, so each
    // case first takes them to toggle state 1 again.
    for (int side = 1; side >= 0; side--) begin
      string what;
      real released;
      what = side ? "frst_n near a clk edge, clear handshake late" : "frst_n near a clk edge, START handshake late";
      progress($sformatf("part 3: %s", what));
      if (!side) bist_run(what);
      clear_faults();

      // Fill one line in each bank and read them back
      for (int b = 0; b < BANKS; b++) send_fill(b, rows[b], 0);
      drain();
      send_req(four_bank_gather(rows));
      drain();

      // Count one fault
      elem = distinct_gather(4);
      elem[16 * 6 + 14] = 1;
      send_req(elem);
      drain();
      check_fault_regs({what, ", before"});

      // Check status, BIST and bank contents after the reset
      skewed_fabric_reset(side, what, released);
      status_settle(released);
      check_fault_regs(what);
      ahb_expect(ADDR_BIST_STATUS, regs.read(ADDR_BIST_STATUS), {what, " BIST_STATUS"});
      send_req(four_bank_gather(rows));
      drain();
      progress($sformatf("part 3: %s, gather on the filled lines done", what));
    end
    ahb_expect(ADDR_CONFIG, 32'h1, "frst_n near a clk edge, CONFIG");
  endtask

  // rst_n alone 43 ps before the fclk edge that ends a CONFIG write, with a BIST START behind it
  task automatic core_reset_near_fclk();
    logic [31:0] data;
    real start;
    int config_id;
    int start_id;
    string what;
    what = "rst_n 43 ps before an fclk edge";
    progress($sformatf("part 4: %s, with a CONFIG write in its data phase and a START behind it", what));
    ahb_write(ADDR_CONFIG, 32'h1);
    drain();
    fstep(2);

    // Put up the write and the START back to back
    @(posedge fclk);
    #(2.0 * DRIVE_NS);
    config_id = ahb_post(1, ADDR_CONFIG, 32'h0, 3'd2, 2'b10, 1, 0);
    start_id = ahb_post(1, ADDR_BIST_CTRL, 32'h1, 3'd2, 2'b10, 1, 0);
    @(posedge fclk);
    @(posedge fclk);
    #(FCLK_NS - 0.043);
    if (!(dp_valid && dp_write && dp_id == config_id && ap_active && ap_op.id == start_id)) begin
      fail($sformatf("%s: CONFIG write not in its data phase with the START behind it", what));
    end

    // Assert rst_n alone and let the master and the slave see HREADY 1 at the edge. This changes nothing
    // while hreadyout is still 1 there, and stands in for a reset that reaches hreadyout after the master samples it.
    start = $realtime;
    rst_n = 0;
    force hready = 1'b1;
    @(posedge fclk);
    #(DRIVE_NS / 2.0);
    release hready;
    while ($realtime < start + RESET_MIN_NS + 2.0) step();
    req_queue.delete();
    fill_queue.delete();
    armed = 0;
    rst_n = 1;
    ahb_wait(start_id, data);
    if (!ahb_time.exists(config_id) || ahb_time[config_id] > start + 0.05) begin
      fail($sformatf("%s: CONFIG write did not end at the edge after the reset", what));
    end else begin
      progress($sformatf("part 4: CONFIG write ended %0.3f ns and START %0.3f ns after rst_n fell", ahb_time[config_id] - start,
                         ahb_time[start_id] - start));
    end

    // Check that the write ended, the START did not run, and the START data stayed out of CONFIG
    after_core_reset(what);
    ahb_read(ADDR_CONFIG, data);
    if (data !== 32'h0) fail($sformatf("%s: CONFIG reads %h after the release, expected 0 from the write that ended at the edge", what, data));
    for (int b = 0; b < BANKS; b++) send_fill(b, b, 0);
    drain();
    step(100);
    status_settle($realtime);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, {what, " BIST_STATUS"});
    ahb_write(ADDR_CONFIG, 32'h1);
    refill();
    traffic(20, 4, 1);
  endtask

  // Run

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    skew_wanted = $test$plusargs("skew");
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    latency = new();
    pipe = new();
    regs = new();
    progress($sformatf("seed %0d", seed));
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "conflict": test_conflict();
      "fault": test_fault();
      "order": test_order();
      "ahb": test_ahb();
      "bist": test_bist();
      "power": test_power();
      "reset": test_reset();
      "reset_random": test_reset_random();
      "ahb_reset": test_ahb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    step(10);
    progress($sformatf("%0d gathers, %0d fills, %0d cycles, %0d result edges checked", accept_seq, fills_accepted, cycle, timed_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
