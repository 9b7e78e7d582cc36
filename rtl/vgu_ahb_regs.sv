// AHB-Lite registers and status crossings

module vgu_ahb_regs
  import vgu_pkg::*;
(
  input  logic                 fclk,
  input  logic                 fabric_frst_n,
  input  logic                 fabric_rst_n,
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic                 hready,
  input  logic [31:0]          hwdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,
  output logic                 gather_en,

  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 core_frst_n,
  input  logic                 result_valid,
  input  logic                 result_fault,
  input  logic [TAG_BITS-1:0]  result_tag,
  input  logic [3:0]           result_fault_index,
  input  logic                 power_on,
  input  logic                 power_ack,
  input  logic                 power_busy,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [7:0]           bist_fail,
  output logic                 bist_start
);

  localparam logic [31:0] ID_VALUE = 32'h5647_0001;
  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] CONFIG_INDEX = 10'd1;
  localparam logic [9:0] FAULT_STATUS_INDEX = 10'd2;
  localparam logic [9:0] FAULT_COUNT_INDEX = 10'd3;
  localparam logic [9:0] POWER_STATUS_INDEX = 10'd4;
  localparam logic [9:0] BIST_CTRL_INDEX = 10'd5;
  localparam logic [9:0] BIST_STATUS_INDEX = 10'd6;

  logic                 bus_frst_n;
  logic                 bus_rst_n;
  logic                 status_frst_n;
  logic                 status_rst_n;
  logic                 fabric_handshake_rst_n;
  logic                 core_handshake_rst_n;

  logic                 transfer;
  logic                 write_q;
  logic                 read_q;
  logic [9:0]           index_q;
  logic                 write_commit;
  logic                 write_config;
  logic                 write_clear;
  logic                 write_start;
  logic [31:0]          read_value;

  logic                 clear_want;
  logic                 clear_idle;
  logic                 clear_event;
  logic                 start_want;
  logic                 start_idle;
  logic                 start_hold;
  logic                 start_fresh;
  logic                 snapshot_idle;
  logic                 snapshot_done;
  logic                 snapshot_event;

  logic                 fault_valid;
  logic [TAG_BITS-1:0]  fault_tag;
  logic [3:0]           fault_index;
  logic [15:0]          fault_count;

  logic                 snap_fault_valid;
  logic [TAG_BITS-1:0]  snap_fault_tag;
  logic [3:0]           snap_fault_index;
  logic [15:0]          snap_fault_count;
  logic [2:0]           snap_power;
  logic                 snap_bist_busy;
  logic                 snap_bist_done;
  logic [7:0]           snap_bist_fail;

  logic                 view_fault_valid;
  logic [TAG_BITS-1:0]  view_fault_tag;
  logic [3:0]           view_fault_index;
  logic [15:0]          view_fault_count;
  logic [2:0]           view_power;
  logic                 view_bist_busy;
  logic                 view_bist_done;
  logic [7:0]           view_bist_fail;
  logic                 shown_bist_busy;

  // Take both resets at a clock edge in each domain. The reset synchronisers clear their outputs
  // at any point of the cycle, so flops fed straight from them could take a reset one edge apart,
  // which would end a bus transfer that the master did not see end or raise a handshake event.
  vgu_sync #(
    .WIDTH (2)
  ) u_bus_reset_sync (
    .clk   (fclk),
    .rst_n (1'b1),
    .d     ({fabric_rst_n, fabric_frst_n}),
    .q     ({bus_rst_n, bus_frst_n})
  );

  vgu_sync #(
    .WIDTH (2)
  ) u_status_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_rst_n, core_frst_n}),
    .q     ({status_rst_n, status_frst_n})
  );

  // Reset every handshake half when either reset is asserted
  assign fabric_handshake_rst_n = bus_frst_n & bus_rst_n;
  assign core_handshake_rst_n = status_rst_n & status_frst_n;

  // Stall the bus while either reset is held
  assign hreadyout = bus_frst_n & bus_rst_n;
  assign hresp = 1'b0;

  // Register every address phase, also one that comes while this slave stalls in reset
  assign transfer = hsel & hready & htrans[1];

  always_ff @(posedge fclk) begin
    if (!bus_frst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      index_q <= '0;
    end else if (hready) begin
      write_q <= transfer & hwrite & (hsize == 3'd2);
      read_q <= transfer & ~hwrite;
      index_q <= haddr[11:2];
    end
  end

  // Decode writes in the data phase
  assign write_commit = write_q & hreadyout;
  assign write_config = write_commit && index_q == CONFIG_INDEX;
  assign write_clear = write_commit && index_q == FAULT_STATUS_INDEX && hwdata[0];
  assign write_start = write_commit && index_q == BIST_CTRL_INDEX && hwdata[0] && !shown_bist_busy;

  always_ff @(posedge fclk) begin
    if (!bus_frst_n) begin
      gather_en <= 1'b1;
    end else if (write_config) begin
      gather_en <= hwdata[0];
    end
  end

  // Send the fault-status clear
  always_ff @(posedge fclk) begin
    if (!fabric_handshake_rst_n) begin
      clear_want <= 1'b0;
    end else if (write_clear) begin
      clear_want <= 1'b1;
    end else if (clear_idle) begin
      clear_want <= 1'b0;
    end
  end

  vgu_handshake u_clear_handshake (
    .src_clk   (fclk),
    .src_rst_n (fabric_handshake_rst_n),
    .src_start (clear_want),
    .src_idle  (clear_idle),
    .src_done  (),
    .dst_clk   (clk),
    .dst_rst_n (core_handshake_rst_n),
    .dst_event (clear_event)
  );

  // Send the BIST start
  always_ff @(posedge fclk) begin
    if (!fabric_handshake_rst_n) begin
      start_want <= 1'b0;
    end else if (write_start) begin
      start_want <= 1'b1;
    end else if (start_idle) begin
      start_want <= 1'b0;
    end
  end

  vgu_handshake u_start_handshake (
    .src_clk   (fclk),
    .src_rst_n (fabric_handshake_rst_n),
    .src_start (start_want),
    .src_idle  (start_idle),
    .src_done  (),
    .dst_clk   (clk),
    .dst_rst_n (core_handshake_rst_n),
    .dst_event (bist_start)
  );

  // Request status snapshots continuously
  vgu_handshake u_snapshot_handshake (
    .src_clk   (fclk),
    .src_rst_n (fabric_handshake_rst_n),
    .src_start (1'b1),
    .src_idle  (snapshot_idle),
    .src_done  (snapshot_done),
    .dst_clk   (clk),
    .dst_rst_n (core_handshake_rst_n),
    .dst_event (snapshot_event)
  );

  // Show BIST busy from a start until a snapshot requested after it returns
  always_ff @(posedge fclk) begin
    if (!fabric_handshake_rst_n) begin
      start_hold <= 1'b0;
      start_fresh <= 1'b0;
    end else if (write_start) begin
      start_hold <= 1'b1;
      start_fresh <= 1'b0;
    end else begin
      if (snapshot_done && start_fresh) begin
        start_hold <= 1'b0;
      end
      if (snapshot_idle) begin
        start_fresh <= start_hold & ~start_want & start_idle;
      end
    end
  end

  // Keep the fault status in the core clock
  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      fault_valid <= 1'b0;
      fault_tag <= '0;
      fault_index <= '0;
      fault_count <= '0;
    end else begin
      if (clear_event) begin
        fault_valid <= 1'b0;
        fault_tag <= '0;
        fault_index <= '0;
        fault_count <= '0;
      end
      if (result_valid && result_fault) begin
        if (clear_event || !fault_valid) begin
          fault_valid <= 1'b1;
          fault_tag <= result_tag;
          fault_index <= result_fault_index;
        end
        if (clear_event) begin
          fault_count <= 16'd1;
        end else begin
          fault_count <= fault_count + {15'd0, ~&fault_count};
        end
      end
    end
  end

  // Hold a snapshot of the core status while it crosses. It has no reset, so that it changes only
  // on a snapshot event and never while the fabric side takes it; the view resets on its own side.
  always_ff @(posedge clk) begin
    if (snapshot_event) begin
      snap_fault_valid <= fault_valid;
      snap_fault_tag <= fault_tag;
      snap_fault_index <= fault_index;
      snap_fault_count <= fault_count;
      snap_power <= {power_busy, power_ack, power_on};
      snap_bist_busy <= bist_busy;
      snap_bist_done <= bist_done;
      snap_bist_fail <= bist_fail;
    end
  end

  // Take the snapshot into the fabric clock once acknowledged. Only rst_n clears it, so that the
  // first reads after frst_n alone show the last status taken rather than reset values.
  always_ff @(posedge fclk) begin
    if (!bus_rst_n) begin
      view_fault_valid <= 1'b0;
      view_fault_tag <= '0;
      view_fault_index <= '0;
      view_fault_count <= '0;
      view_power <= 3'b010;
      view_bist_busy <= 1'b0;
      view_bist_done <= 1'b0;
      view_bist_fail <= '0;
    end else if (snapshot_done) begin
      view_fault_valid <= snap_fault_valid;
      view_fault_tag <= snap_fault_tag;
      view_fault_index <= snap_fault_index;
      view_fault_count <= snap_fault_count;
      view_power <= snap_power;
      view_bist_busy <= snap_bist_busy;
      view_bist_done <= snap_bist_done;
      view_bist_fail <= snap_bist_fail;
    end
  end

  assign shown_bist_busy = start_hold | view_bist_busy;

  // Read the selected register in the data phase
  always_comb begin
    read_value = '0;
    case (index_q)
      ID_INDEX: begin
        read_value = ID_VALUE;
      end
      CONFIG_INDEX: begin
        read_value[0] = gather_en;
      end
      FAULT_STATUS_INDEX: begin
        read_value[0] = view_fault_valid;
        read_value[13:8] = view_fault_tag;
        read_value[19:16] = view_fault_index;
      end
      FAULT_COUNT_INDEX: begin
        read_value[15:0] = view_fault_count;
      end
      POWER_STATUS_INDEX: begin
        read_value[2:0] = view_power;
      end
      BIST_STATUS_INDEX: begin
        read_value[0] = shown_bist_busy;
        read_value[1] = view_bist_done & ~start_hold;
        read_value[15:8] = start_hold ? '0 : view_bist_fail;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  assign hrdata = read_q ? read_value : '0;

endmodule
