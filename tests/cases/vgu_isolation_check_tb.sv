// Isolation check testbench

`timescale 1ns/1ps

module vgu_isolation_check_tb;

  localparam int POWER_DOWN_LIMIT = 40;
  localparam int POWER_UP_LIMIT = 40;
  localparam int OFF_CYCLES = 60;
  localparam real WATCHDOG_NS = 3000.0;

  bit idle_unknown = 1'b0;
  bit armed = 1'b0;
  int samples = 0;
  int reports = 0;

  `include "vgu_check_common.svh"
  `include "vgu_isolation_region.svh"

  // Check the outputs, the flops outside the region and the macro pins after every edge
  always @(clk or fclk) begin
    int unknown;
    string names;
    #SAMPLE_NS;
    if (armed) begin
      samples++;
      unknown = unknown_past_clamps(1'b0);
      names = unknown_outputs();
      if (names != "") begin
        fail($sformatf("unknown output:%s", names));
      end
      if (pwr_down_ack === 1'b1 && (res_valid !== 1'b0 || req_ready !== 1'b0)) begin
        fail($sformatf("res_valid %b req_ready %b while pwr_down_ack is 1", res_valid, req_ready));
      end
      if (pwr_down_ack === 1'b1 && $isunknown(scan_out & REGION_SCAN_OUTPUTS)) begin
        fail($sformatf("scan_out %b of the region's chains unknown while pwr_down_ack is 1", scan_out));
      end
      if (unknown != 0) begin
        fail($sformatf("%0d flops or macros past the clamps are unknown", unknown));
        if (reports < 2) begin
          reports++;
          void'(unknown_past_clamps(1'b1));
        end
      end
    end
  end

  // Count the cycles until the acknowledge reaches a level
  task automatic wait_ack(input logic level, input int limit);
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (pwr_down_ack !== level && cycles <= limit);
    if (pwr_down_ack !== level) begin
      fail($sformatf("pwr_down_ack not %b after %0d cycles", level, limit));
    end else begin
      $display("%0.3f ns: pwr_down_ack %b after %0d cycles", $realtime, level, cycles);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0][5:0] rows_on;
    logic [3:0][5:0] rows_off;

    rows_on = {6'd4, 6'd3, 6'd2, 6'd1};
    rows_off = {6'd13, 6'd12, 6'd11, 6'd10};
    idle_requests();
    idle_fills();
    idle_bus();
    $display("%0.3f ns: %0d region outputs, %0d region flops, %0d flops outside, %0d macros", $realtime,
             REGION_OUTPUTS, REGION_FLOPS, OUTSIDE_FLOPS, MACROS);

    // Reset and power up
    repeat (3) @(posedge clk);
    reset_both();
    wait_ready(1'b0);
    $display("%0.3f ns: powered up, req_ready 1", $realtime);

    // Fill and gather with VDDG on
    for (int bank = 0; bank < 4; bank++) begin
      fill_line(bank, rows_on[bank], 0);
    end
    repeat (4) @(posedge clk);
    gather(rows_on, 0, 1);

    // Power down
    @(posedge clk);
    #DRIVE_NS;
    pwr_down_req = 1'b1;
    $display("%0.3f ns: pwr_down_req raised", $realtime);
    wait_ack(1'b1, POWER_DOWN_LIMIT);
    if (unknown_past_clamps(1'b1) != 0) begin
      fail("unknown past the clamps before VDDG went off");
    end

    // Switch VDDG off: region outputs and flops unknown
    corrupt_region_flops();
    force_region_outputs();
    #SAMPLE_NS;
    if (region_outputs_known() != 0 || region_flops_known(1'b0) != 0) begin
      fail($sformatf("%0d region outputs and %0d region flops still known after VDDG off",
                     region_outputs_known(), region_flops_known(1'b1)));
    end
    armed = 1'b1;
    $display("%0.3f ns: VDDG off, region outputs forced to X, region flops set to X, checking", $realtime);

    // Offer a gather on lines that are filled while VDDG is off
    fork
      gather(rows_off, 1, 2);
      begin
        for (int bank = 0; bank < 4; bank++) begin
          fill_line(bank, rows_off[bank], 1);
        end
        $display("%0.3f ns: four fills accepted with VDDG off", $realtime);
        ahb_read(12'h000, value);
        if (value !== 32'h5647_0001) begin
          fail($sformatf("ID read %h with VDDG off", value));
        end
        ahb_read(12'h010, value);
        if (value !== 32'h0000_0002) begin
          fail($sformatf("POWER_STATUS read %h with VDDG off, expected 2", value));
        end
        ahb_read(12'h008, value);
        $display("%0.3f ns: AHB reads done with VDDG off, POWER_STATUS 2", $realtime);
        repeat (OFF_CYCLES) @(posedge clk);
        if (req_ready !== 1'b0) begin
          fail("req_ready not 0 with VDDG off");
        end

        // Bring the rail back with unknown state and power up
        corrupt_region_flops();
        release_region_outputs();
        $display("%0.3f ns: VDDG on, forces released with every region flop at X", $realtime);
        @(posedge clk);
        #DRIVE_NS;
        pwr_down_req = 1'b0;
        wait_ack(1'b0, POWER_UP_LIMIT);
      end
    join

    // Gather again from lines filled before and while VDDG was off
    gather(rows_on, 0, 3);
    gather(rows_off, 1, 4);

    repeat (30) @(posedge clk);
    $display("%0.3f ns: %0d samples taken", $realtime, samples);
    if (errors == 0) begin
      $display("ISOLATION CHECK PASS");
    end else begin
      $display("ISOLATION CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #WATCHDOG_NS;
    $display("ISOLATION CHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
