`timescale 1ns/1ps

module hpxl_reset_tb;

  import hpxl_pkg::*;

  localparam real CLK_NS = 0.889;
  localparam real PCLK_NS = 5.0;
  localparam int CONTROLS = 21;

  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;

  logic rast_prim_valid;
  logic rast_prim_ready;
  logic [PRIM_W-1:0] rast_prim_data;
  logic rast_quad_valid;
  logic rast_quad_ready;
  logic [QUAD_W-1:0] rast_quad_data;

  logic [3:0] wave_valid;
  logic [3:0] wave_hdr;
  logic [3:0] wave_last;
  logic [3:0][WAVE_W-1:0] wave_data;
  logic [3:0] retire;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [APB_ADDR_W-1:0] apb_paddr;
  logic [APB_DATA_W-1:0] apb_pwdata;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hpxl_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .rast_prim_valid (rast_prim_valid),
    .rast_prim_ready (rast_prim_ready),
    .rast_prim_data  (rast_prim_data),
    .rast_quad_valid (rast_quad_valid),
    .rast_quad_ready (rast_quad_ready),
    .rast_quad_data  (rast_quad_data),
    .sh0_wave_valid  (wave_valid[0]),
    .sh0_wave_hdr    (wave_hdr[0]),
    .sh0_wave_last   (wave_last[0]),
    .sh0_wave_data   (wave_data[0]),
    .sh0_retire      (retire[0]),
    .sh1_wave_valid  (wave_valid[1]),
    .sh1_wave_hdr    (wave_hdr[1]),
    .sh1_wave_last   (wave_last[1]),
    .sh1_wave_data   (wave_data[1]),
    .sh1_retire      (retire[1]),
    .sh2_wave_valid  (wave_valid[2]),
    .sh2_wave_hdr    (wave_hdr[2]),
    .sh2_wave_last   (wave_last[2]),
    .sh2_wave_data   (wave_data[2]),
    .sh2_retire      (retire[2]),
    .sh3_wave_valid  (wave_valid[3]),
    .sh3_wave_hdr    (wave_hdr[3]),
    .sh3_wave_last   (wave_last[3]),
    .sh3_wave_data   (wave_data[3]),
    .sh3_retire      (retire[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // apb_pclk stays low while apb_pclk_enable is low
  logic apb_pclk_enable = 1'b0;

  initial begin
    apb_pclk = 1'b0;
    forever begin
      #(PCLK_NS / 2.0) apb_pclk = apb_pclk_enable;
      #(PCLK_NS / 2.0) apb_pclk = 1'b0;
    end
  end

  // control outputs
  string phase;
  logic checking;
  logic [CONTROLS-1:0] unknown;
  int unknown_samples [CONTROLS];
  realtime first_seen [CONTROLS];
  int reports;

  function automatic string control_name(int index);
    case (index)
      0: return "rast_prim_ready";
      1: return "rast_quad_ready";
      2: return "sh0_wave_valid";
      3: return "sh0_wave_hdr";
      4: return "sh0_wave_last";
      5: return "sh1_wave_valid";
      6: return "sh1_wave_hdr";
      7: return "sh1_wave_last";
      8: return "sh2_wave_valid";
      9: return "sh2_wave_hdr";
      10: return "sh2_wave_last";
      11: return "sh3_wave_valid";
      12: return "sh3_wave_hdr";
      13: return "sh3_wave_last";
      14: return "apb_pready";
      15: return "apb_pslverr";
      16: return "scan_out[7:0]";
      17: return "scan_out[15:8]";
      18: return "scan_out[23:16]";
      19: return "scan_out[31:24]";
      default: return "scan_out[39:32]";
    endcase
  endfunction

  function automatic logic control_unknown(int index);
    case (index)
      0: return $isunknown(rast_prim_ready);
      1: return $isunknown(rast_quad_ready);
      2: return $isunknown(wave_valid[0]);
      3: return $isunknown(wave_hdr[0]);
      4: return $isunknown(wave_last[0]);
      5: return $isunknown(wave_valid[1]);
      6: return $isunknown(wave_hdr[1]);
      7: return $isunknown(wave_last[1]);
      8: return $isunknown(wave_valid[2]);
      9: return $isunknown(wave_hdr[2]);
      10: return $isunknown(wave_last[2]);
      11: return $isunknown(wave_valid[3]);
      12: return $isunknown(wave_hdr[3]);
      13: return $isunknown(wave_last[3]);
      14: return $isunknown(apb_pready);
      15: return $isunknown(apb_pslverr);
      16: return $isunknown(scan_out[7:0]);
      17: return $isunknown(scan_out[15:8]);
      18: return $isunknown(scan_out[23:16]);
      19: return $isunknown(scan_out[31:24]);
      default: return $isunknown(scan_out[39:32]);
    endcase
  endfunction

  // each change between known and unknown is reported with its time
  task automatic sample_controls(string clock_name);
    logic now;
    string change;
    for (int index = 0; index < CONTROLS; index++) begin
      now = control_unknown(index);
      if (now) begin
        if (unknown_samples[index] == 0) begin
          first_seen[index] = $realtime;
        end
        unknown_samples[index]++;
      end
      if (now != unknown[index]) begin
        change = "known again";
        if (now) begin
          change = "unknown";
        end
        if (reports < 400) begin
          $display("XCHECK %s %s at %0.3f ns, %s, sampled on %s", control_name(index), change, $realtime,
                   phase, clock_name);
        end
        reports++;
      end
      unknown[index] = now;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample_controls("clk");
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      sample_controls("apb_pclk");
    end
  end

  // stimulus
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic drive_idle();
    rast_prim_valid = 1'b0;
    rast_quad_valid = 1'b0;
    retire = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  int ready_cycles;

  // cycles from the release of rst_n until both rasterizer ports are ready
  task automatic wait_ready(int limit);
    ready_cycles = 0;
    while (!(rast_prim_ready === 1'b1 && rast_quad_ready === 1'b1) && ready_cycles < limit) begin
      clk_cycles(1);
      ready_cycles++;
    end
    if (ready_cycles < limit) begin
      $display("XCHECK note: rasterizer ports ready %0d clk cycles after release, %s", ready_cycles, phase);
    end
    else begin
      $display("XCHECK note: rasterizer ports not ready within %0d clk cycles, %s", limit, phase);
    end
  endtask

  // the rasterizer ports stay closed while the APB domain is held in reset
  int early_ready;

  task automatic hold_closed(int count);
    repeat (count) begin
      clk_cycles(1);
      if (rast_prim_ready !== 1'b0 || rast_quad_ready !== 1'b0) begin
        if (early_ready == 0) begin
          $display("XCHECK rasterizer ports not closed at %0.3f ns, %s: rast_prim_ready %b, rast_quad_ready %b",
                   $realtime, phase, rast_prim_ready, rast_quad_ready);
        end
        early_ready++;
      end
    end
  endtask

  int failed;

  initial begin
    checking = 1'b0;
    unknown = '0;
    reports = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
    end

    early_ready = 0;

    // both resets from time zero with apb_pclk stopped, every other input unknown until idle
    phase = "both resets, inputs unknown";
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    clk_cycles(16);

    // data inputs stay unknown, as their valids are low
    drive_idle();
    phase = "both resets, inputs idle";
    #(CLK_NS / 4.0);
    checking = 1'b1;
    clk_cycles(8);

    // rst_n first, and apb_pclk starts only some 2,000 cycles later
    #(CLK_NS * 0.3);
    rst_n = 1'b1;
    phase = "after rst_n release, apb_pclk stopped";
    hold_closed(2000);
    apb_pclk_enable = 1'b1;
    phase = "after rst_n release, apb_pclk running, apb_presetn asserted";
    hold_closed(56);

    #1.3;
    apb_presetn = 1'b1;
    phase = "after both resets";
    wait_ready(400);
    clk_cycles(64);

    // both resets in mid-idle, apb_presetn released first
    #(CLK_NS * 0.37);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    phase = "both resets asserted";
    pclk_cycles(8);
    #1.3;
    apb_presetn = 1'b1;
    phase = "after apb_presetn release, rst_n asserted";
    clk_cycles(16);
    #(CLK_NS * 0.3);
    rst_n = 1'b1;
    phase = "after both resets, apb_presetn first";
    wait_ready(400);
    clk_cycles(64);

    // rst_n alone in mid-idle
    #(CLK_NS * 0.37);
    rst_n = 1'b0;
    phase = "rst_n alone asserted";
    clk_cycles(16);
    #(CLK_NS * 0.21);
    rst_n = 1'b1;
    phase = "after rst_n alone";
    wait_ready(400);
    clk_cycles(64);

    // apb_presetn alone in mid-idle
    #0.7;
    apb_presetn = 1'b0;
    phase = "apb_presetn alone asserted";
    pclk_cycles(4);
    #1.9;
    apb_presetn = 1'b1;
    phase = "after apb_presetn alone";
    pclk_cycles(24);
    clk_cycles(4);

    checking = 1'b0;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("XCHECK unknown %s in %0d samples, first at %0.3f ns", control_name(index),
                 unknown_samples[index], first_seen[index]);
        failed++;
      end
    end
    if (reports > 400) begin
      $display("XCHECK %0d changes not shown", reports - 400);
    end
    if (early_ready > 0) begin
      $display("XCHECK FAIL: rasterizer ports not closed in %0d clk cycles with the APB domain in reset",
               early_ready);
    end
    if (failed > 0) begin
      $display("XCHECK FAIL: %0d control outputs unknown", failed);
    end
    if (early_ready == 0 && failed == 0) begin
      $display("XCHECK PASS: %0d control outputs known from idle inputs in reset to %0.3f ns", CONTROLS,
               $realtime);
    end
    $finish;
  end

endmodule
