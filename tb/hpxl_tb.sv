module hpxl_tb;

  import hpxl_pkg::*;
  import hpxl_model_pkg::*;

  // The resets start high and fall at time zero. Gate-level runs give every
  // variable a random start, and only a falling edge makes the reset
  // synchronizers assert at once, before the first clock edge.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;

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

  // agents
  int board_errors;
  int apb_errors;
  int link_errors [4];
  int outstanding [4];
  int waves [4];
  logic [3:0] withhold;
  logic [3:0] stray_retire;
  int delay_min [4];
  int delay_max [4];

  hpxl_tb_rast u_rast (
    .clk        (clk),
    .prim_valid (rast_prim_valid),
    .prim_data  (rast_prim_data),
    .prim_ready (rast_prim_ready),
    .quad_valid (rast_quad_valid),
    .quad_data  (rast_quad_data),
    .quad_ready (rast_quad_ready)
  );

  hpxl_tb_apb u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .errors  (apb_errors)
  );

  hpxl_tb_board u_board (
    .clk        (clk),
    .rst_n      (rst_n),
    .prim_valid (rast_prim_valid),
    .prim_ready (rast_prim_ready),
    .prim_data  (rast_prim_data),
    .quad_valid (rast_quad_valid),
    .quad_ready (rast_quad_ready),
    .quad_data  (rast_quad_data),
    .wave_valid (wave_valid),
    .wave_hdr   (wave_hdr),
    .wave_last  (wave_last),
    .wave_data  (wave_data),
    .errors     (board_errors)
  );

  for (genvar n = 0; n < 4; n++) begin : g_shader
    hpxl_tb_shader u_shader (
      .clk          (clk),
      .rst_n        (rst_n),
      .link         (n),
      .wave_valid   (wave_valid[n]),
      .wave_last    (wave_last[n]),
      .withhold     (withhold[n]),
      .stray_retire (stray_retire[n]),
      .delay_min    (delay_min[n]),
      .delay_max    (delay_max[n]),
      .retire       (retire[n]),
      .outstanding  (outstanding[n]),
      .waves        (waves[n]),
      .errors       (link_errors[n])
    );
  end

  // clocks, apb_pclk on a phase of its own
  real period_ns;
  real clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // apb_pclk_enable stops apb_pclk low, and the pulses keep their phase when it starts again
  logic apb_pclk_enable = 1'b1;

  initial begin
    apb_pclk = 1'b0;
    #1.37;
    forever begin
      #2.5 apb_pclk = apb_pclk_enable;
      #2.5 apb_pclk = 1'b0;
    end
  end

  // error count and end of run
  int errors;
  int cycle;
  logic checking_outputs;
  string test;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endfunction

  function automatic int total_errors();
    return errors + board_errors + apb_errors + link_errors[0] + link_errors[1] + link_errors[2] + link_errors[3];
  endfunction

  task automatic finish_run();
    u_board.score.final_check();
    if (total_errors() == 0) begin
      $display("test %s done at cycle %0d", test, cycle);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: test %s, %0d errors", test, total_errors());
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (total_errors() > 20) begin
      $display("BENCH FAIL: test %s, too many errors", test);
      $finish;
    end
  end

  // no unknown output once out of reset
  always @(posedge clk) begin
    if (checking_outputs && rst_n) begin
      if ($isunknown({rast_prim_ready, rast_quad_ready, wave_valid, wave_hdr, wave_last, wave_data, scan_out})) begin
        fail("unknown value on a clk-domain output");
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (checking_outputs && apb_presetn && $isunknown({apb_prdata, apb_pready, apb_pslverr})) begin
      fail("unknown value on an APB output");
    end
  end

  // the rasterizer ports stay closed while the APB domain is held in reset
  logic apb_held;
  logic early_ready;
  int held_cycles;

  always @(posedge clk) begin
    if (!apb_held || !rst_n) begin
      held_cycles <= 0;
      early_ready <= 1'b0;
    end
    else begin
      held_cycles <= held_cycles + 1;
      if ((rast_prim_ready || rast_quad_ready) && !early_ready) begin
        early_ready <= 1'b1;
        fail($sformatf("rasterizer ready %0d clk cycles after rst_n while apb_presetn is asserted and apb_pclk %s",
                       held_cycles, apb_pclk_enable ? "runs" : "is stopped"));
      end
    end
  end

  int watchdog_cycles;

  initial begin
    watchdog_cycles = 60000;
    #1;
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  // stimulus state
  config_t active;
  config_t committed;
  logic [31:0] register_file [12'h030];
  int seed;
  hpxl_tb_traffic traffic;
  hpxl_tb_scoreboard score;

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic set_delays(int low, int high);
    for (int n = 0; n < 4; n++) begin
      delay_min[n] = low;
      delay_max[n] = high;
    end
  endtask

  task automatic wait_sent();
    while (u_rast.pending() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((u_rast.pending() != 0 || !score.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d items unsent, %0d quads in flight", limit,
                     u_rast.pending(), score.pending));
    end
    clk_cycles(4);
  endtask

  // registers
  function automatic void reset_register_file();
    for (int k = 0; k < 12'h030; k++) begin
      register_file[k] = 32'd0;
    end
    register_file[REG_CTRL] = CTRL_RESET;
    register_file[REG_LAUNCH_IDLE] = LAUNCH_IDLE_RESET;
    register_file[REG_SAMPLE0] = SAMPLE0_RESET;
    register_file[REG_SAMPLE1] = SAMPLE1_RESET;
    register_file[REG_SAMPLE2] = SAMPLE2_RESET;
    register_file[REG_SAMPLE3] = SAMPLE3_RESET;
  endfunction

  task automatic apb_write(logic [APB_ADDR_W-1:0] address, logic [31:0] data);
    logic error;
    u_apb.write(address, data, error);
    if (error) begin
      fail($sformatf("apb write of %h to %h answered with pslverr", data, address));
    end
    register_file[address] = data;
  endtask

  task automatic apb_expect(logic [APB_ADDR_W-1:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    logic error;
    u_apb.read(address, data, error);
    if (error) begin
      fail($sformatf("apb read of %h answered with pslverr", address));
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("apb read of %h gave %h, expected %h", address, data & mask, expected & mask));
    end
  endtask

  task automatic apb_refused(logic write, logic [APB_ADDR_W-1:0] address);
    logic [31:0] data;
    logic error;
    u_apb.access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error || data != 32'd0) begin
      fail($sformatf("apb %s of %h gave pslverr %0d and data %h", write ? "write" : "read", address, error, data));
    end
  endtask

  task automatic write_config(config_t next);
    apb_write(REG_CTRL, {29'd0, next.tile, next.force_launch});
    apb_write(REG_LAUNCH_IDLE, {24'd0, next.idle});
    apb_write(REG_SAMPLE0, hpxl_model::table_register(next.positions, 0));
    apb_write(REG_SAMPLE1, hpxl_model::table_register(next.positions, 1));
    apb_write(REG_SAMPLE2, hpxl_model::table_register(next.positions, 2));
    apb_write(REG_SAMPLE3, hpxl_model::table_register(next.positions, 3));
  endtask

  task automatic wait_commit();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      u_apb.read(REG_COMMIT, data, error);
      polls++;
    end while (data[0] && polls < 2000);
    if (data[0]) begin
      fail("COMMIT stayed busy");
    end
  endtask

  // quads taken while a commit is in flight may see either copy
  task automatic commit(config_t next);
    write_config(next);
    score.open_change(active, next);
    apb_write(REG_COMMIT, 32'd1);
    wait_commit();
    committed = next;
    active = next;
    score.set_config(next);
  endtask

  task automatic check_counters();
    logic [15:0] errors_expected;
    logic [15:0] empty_expected;
    errors_expected = 16'(score.err_count);
    empty_expected = 16'(score.empty_count);
    commit(active);
    apb_expect(REG_ERR_QUADS, {16'd0, errors_expected}, 32'h0000_FFFF);
    apb_expect(REG_EMPTY_QUADS, {16'd0, empty_expected}, 32'h0000_FFFF);
  endtask

  task automatic check_register_defaults();
    apb_expect(REG_CTRL, CTRL_RESET, 32'h0000_0007);
    apb_expect(REG_LAUNCH_IDLE, LAUNCH_IDLE_RESET, 32'h0000_00FF);
    apb_expect(REG_COMMIT, 32'd0, 32'h0000_0001);
    apb_expect(REG_ERR_QUADS, 32'd0, 32'h0000_FFFF);
    apb_expect(REG_EMPTY_QUADS, 32'd0, 32'h0000_FFFF);
    apb_expect(REG_SAMPLE0, SAMPLE0_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_SAMPLE1, SAMPLE1_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_SAMPLE2, SAMPLE2_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_SAMPLE3, SAMPLE3_RESET, 32'hFFFF_FFFF);
  endtask

  // resets
  task automatic clear_state();
    checking_outputs = 1'b0;
    apb_held = 1'b0;
    withhold = 4'b0000;
    stray_retire = 4'b0000;
    set_delays(32, 32);
    scan_en = 1'b0;
    scan_in = '0;
    active = CONFIG_RESET;
    committed = CONFIG_RESET;
    score.set_config(CONFIG_RESET);
    reset_register_file();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    clear_state();
    #23.3;
    apb_presetn = 1'b1;
    clk_cycles(12);
    #0.31;
    rst_n = 1'b1;
    clk_cycles(4);
    checking_outputs = 1'b1;
  endtask

  // Both resets fall at time zero with apb_pclk stopped, and rst_n is released
  // first, so the APB domain's flops keep their power-up values for 2,000 cycles.
  // Only the gate-level runs start them away from zero.
  task automatic start_up_pclk_late();
    apb_pclk_enable = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    clear_state();

    // offered from the first cycle
    traffic.prim(1'b1);
    traffic.quad(149, 180, 32'h0F0F_0F0F, 2'd2, FREQ_SAMPLE, 0);
    traffic.random(8, 30);

    clk_cycles(12);
    #0.31;
    rst_n = 1'b1;
    apb_held = 1'b1;
    clk_cycles(4);
    checking_outputs = 1'b1;
    clk_cycles(1996);
    apb_pclk_enable = 1'b1;
    pclk_cycles(10);
    #1.9;
    apb_presetn = 1'b1;
    apb_held = 1'b0;
    drain(20000);
  endtask

  // rst_n alone resets the shader models too, and the clk domain returns with the committed copy
  task automatic clk_reset(int length, logic with_stray_retire);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    u_rast.flush_request = 1'b1;
    clk_cycles(3);
    stray_retire = with_stray_retire ? 4'b1111 : 4'b0000;
    clk_cycles(3);
    stray_retire = 4'b0000;
    active = committed;
    score.set_config(committed);
    clk_cycles(length);
  endtask

  task automatic clk_release();
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int delay_pclk);
    pclk_cycles(delay_pclk);
    #0.73;
    apb_presetn = 1'b0;
    reset_register_file();
    committed = CONFIG_RESET;
    pclk_cycles(6);
    #1.9;
    apb_presetn = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    int blocks;
    int samples_per_kcycle;
    int span;
    blocks = 8;
    set_delays(32, 32);
    score.start_measure();
    traffic.workload(blocks);
    drain(20000);
    score.measuring = 1'b0;
    span = score.last_beat - score.first_beat + 1;
    if (score.sample_total != blocks * 256 * 16) begin
      fail($sformatf("workload counted %0d samples", score.sample_total));
    end
    samples_per_kcycle = span > 0 ? (score.sample_total * 1000) / span : 0;
    $display("FIGURE samples_per_kcycle %0d", samples_per_kcycle);
    $display("FIGURE cycles %0d", span);
  endtask

  task automatic run_latency();
    config_t next;
    logic [1:0] rates [12];
    logic [1:0] frequencies [12];
    logic [COV_W-1:0] coverages [12];
    int quads;
    rates = '{2'd3, 2'd3, 2'd0, 2'd0, 2'd1, 2'd2, 2'd2, 2'd2, 2'd3, 2'd1, 2'd3, 2'd0};
    frequencies = '{FREQ_SAMPLE, FREQ_SAMPLE, FREQ_SAMPLE, FREQ_CENTER, FREQ_CENTROID, FREQ_SAMPLE,
                    FREQ_CENTER, FREQ_CENTROID, FREQ_CENTROID, FREQ_SAMPLE, 2'd3, FREQ_CENTROID};
    coverages = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h0101_0101, 32'h0000_0100, 32'h0302_0100,
                  32'h0F0F_0F0F, 32'h0800_0000, 32'h0E0F_030F, 32'h8000_0001, 32'h0003_0000,
                  32'h00FF_0000, 32'h0000_0001};
    next = active;
    next.force_launch = 1'b1;
    commit(next);
    set_delays(2, 6);
    score.start_measure();

    // every partition, half the quads right behind their primitive
    quads = 96;
    for (int k = 0; k < quads; k++) begin
      int c;
      c = (k / 4) % 12;
      traffic.prim(1'b0);
      if (k % 3 == 0) begin
        wait_sent();
        clk_cycles(16);
      end
      traffic.quad(traffic.quad_x(k % 4, k, active.tile, 128), traffic.quad_y(k % 4, k, active.tile, 64),
                   coverages[c], rates[c], frequencies[c], 0);
      drain(400);
    end
    score.measuring = 1'b0;
    if (score.latency_quads != quads) begin
      fail($sformatf("latency measured on %0d quads", score.latency_quads));
    end
    $display("FIGURE quad_latency_cycles %0d", score.latency_max);
  endtask

  task automatic run_modes();
    config_t next;
    set_delays(4, 40);
    traffic.gap_percent = 10;
    traffic.gap_max = 4;

    // register file
    check_register_defaults();
    apb_write(REG_SAMPLE3, 32'hFF12_3456);
    apb_expect(REG_SAMPLE3, 32'h0012_3456, 32'hFFFF_FFFF);
    apb_refused(1'b0, 12'h014);
    apb_refused(1'b1, 12'h030);
    apb_refused(1'b0, 12'hFFC);
    apb_refused(1'b1, REG_ERR_QUADS);
    apb_refused(1'b1, REG_EMPTY_QUADS);

    // the default table, then two programmed ones
    for (int p = 0; p < 14; p++) begin
      traffic.modes(p);
    end
    drain(20000);
    check_counters();

    next = active;
    next.positions = traffic.random_table();
    next.idle = 8'd0;
    commit(next);
    for (int p = 14; p < 28; p++) begin
      traffic.modes(p);
    end
    drain(20000);

    // a second commit while one is busy is refused
    next.positions = traffic.random_table();
    next.idle = 8'd3;
    write_config(next);
    score.open_change(active, next);
    apb_write(REG_COMMIT, 32'd1);
    apb_refused(1'b1, REG_COMMIT);
    wait_commit();
    committed = next;
    active = next;
    score.set_config(next);
    for (int p = 28; p < 42; p++) begin
      traffic.modes(p);
    end
    drain(20000);
    check_counters();
    apb_expect(REG_SAMPLE0, hpxl_model::table_register(next.positions, 0), 32'hFFFF_FFFF);
  endtask

  task automatic run_overlap();
    config_t next;

    // IDs carry into bit 10
    traffic.next_id = 16'h03F0;
    next = active;
    next.idle = 8'd12;
    commit(next);
    traffic.gap_percent = 20;
    traffic.gap_max = 6;
    for (int n = 0; n < 4; n++) begin
      delay_min[n] = 4 + 10 * n;
      delay_max[n] = 20 + 20 * n;
    end
    for (int p = 0; p < 24; p++) begin
      traffic.overlap(32, 32);
    end
    drain(20000);
    next.idle = 8'd1;
    next.force_launch = 1'b1;
    commit(next);
    for (int p = 0; p < 24; p++) begin
      traffic.overlap(34, 33);
    end
    drain(20000);
  endtask

  task automatic run_rowwalk();
    int samples_per_kcycle;
    int span;
    set_delays(32, 32);
    score.start_measure();
    traffic.rowwalk(4, 64, 4);
    drain(20000);
    score.measuring = 1'b0;
    span = score.last_beat - score.first_beat + 1;
    samples_per_kcycle = span > 0 ? (score.sample_total * 1000) / span : 0;
    $display("FIGURE rowwalk_samples_per_kcycle %0d", samples_per_kcycle);
  endtask

  // a new tile size and table committed while the stream runs and one link has no credit,
  // so that quads taken before the commit still wait in the top
  task automatic tile_round(int tile, int held, int base);
    config_t next;
    logic done;
    next = active;
    next.tile = 2'(tile);
    next.positions = traffic.random_table();
    if (held >= 0) begin
      withhold[held] = 1'b1;
    end
    traffic.tile_traffic(base);
    clk_cycles(150 + $urandom_range(0, 60));
    done = 1'b0;
    fork
      begin
        commit(next);
        done = 1'b1;
      end
    join_none
    clk_cycles(300);
    withhold = 4'b0000;
    while (!done) begin
      @(posedge clk);
    end
    drain(20000);
  endtask

  task automatic run_tilesize();
    set_delays(8, 24);
    traffic.gap_percent = 5;
    traffic.gap_max = 3;
    tile_round(2, 0, 0);
    tile_round(0, 1, 40);
    tile_round(3, 2, 80);
    tile_round(1, 3, 120);
    tile_round(2, -1, 160);
  endtask

  // with credits withheld the link holds exactly its 8 waves, and nothing is lost
  task automatic withhold_round(int n, int count, logic [31:0] wide, logic [31:0] narrow);
    withhold[n] = 1'b1;
    traffic.partition_quads(n, count, wide, narrow, 2'd3, active.tile, 0, 128);
    clk_cycles(400);
    if (outstanding[n] != WAVE_CREDITS) begin
      fail($sformatf("link %0d holds %0d waves with its credits withheld", n, outstanding[n]));
    end
    withhold[n] = 1'b0;
    drain(20000);
  endtask

  task automatic run_withhold();
    config_t next;

    // IDs carry into bit 15
    traffic.next_id = 16'h7FF6;
    next = active;
    next.force_launch = 1'b1;
    commit(next);
    set_delays(3, 12);

    // 31 and 1 covered samples in turn, full quads
    withhold_round(0, 16, 32'h7FFF_FFFF, 32'h0000_0010);
    withhold_round(1, 16, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    withhold_round(3, 16, 32'hFFFF_FFFE, 32'h0100_0000);

    // one sample a quad, so that 16 quads fill the scoreboard long before the banks or the header table
    for (int n = 0; n < 4; n++) begin
      withhold_round(n, 64, 32'h0000_0100, 32'h0000_0001);
    end

    // without forced launch, every link held at once
    next.force_launch = 1'b0;
    commit(next);
    withhold = 4'b1111;
    for (int n = 0; n < 4; n++) begin
      traffic.partition_quads(n, 16, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2'd3, active.tile, 64, 64);
    end
    clk_cycles(600);
    for (int n = 0; n < 4; n++) begin
      if (outstanding[n] != WAVE_CREDITS) begin
        fail($sformatf("link %0d holds %0d waves with its credits withheld", n, outstanding[n]));
      end
    end
    withhold = 4'b0000;
    drain(20000);

    // quads of 30 and 23 samples split over waves while the banks fill
    withhold = 4'b1111;
    for (int n = 0; n < 4; n++) begin
      traffic.partition_quads(n, 16, 32'h7FFF_BFFF, 32'h00FF_FF7F, 2'd3, active.tile, 96, 96);
    end
    clk_cycles(600);
    for (int n = 0; n < 4; n++) begin
      if (outstanding[n] != WAVE_CREDITS) begin
        fail($sformatf("link %0d holds %0d waves with its credits withheld", n, outstanding[n]));
      end
    end
    withhold = 4'b0000;
    drain(20000);

    // with no idle close in sight, a wave of one-sample quads closes only when the scoreboard is full
    next.idle = 8'd255;
    commit(next);
    for (int n = 0; n < 4; n++) begin
      score.most_entries[n] = 0;
      traffic.partition_quads(n, 40, 32'h0000_0001, 32'h0000_1000, 2'd3, active.tile, 160, 160);
    end
    drain(20000);
    for (int n = 0; n < 4; n++) begin
      if (score.most_entries[n] != SB_ENTRIES) begin
        fail($sformatf("link %0d: the largest wave of one-sample quads held %0d quads, not %0d", n,
                       score.most_entries[n], SB_ENTRIES));
      end
    end

    close_rounds();
  endtask

  // waves on link 0 with forced launch off and IDLE at 255
  task automatic close_rounds();
    hpxl_tb_quad records [20];
    logic [ID_W-1:0] ids [20];
    int total;
    int qx;
    int qy;
    int start;

    // a steady stream of quads that the scoreboard never runs short of closes only full waves
    score.short_waves[0] = 0;
    total = traffic.packing(0, 16, active.tile, 0);
    drain(20000);
    if (score.short_waves[0] != ((total % WAVE_SAMPLES) != 0 ? 1 : 0)) begin
      fail($sformatf("link 0: %0d waves short of %0d samples in a stream of %0d", score.short_waves[0],
                     WAVE_SAMPLES, total));
    end

    // quads well inside the idle count share one wave
    traffic.prim(1'b0);
    for (int k = 0; k < 6; k++) begin
      traffic.quad(traffic.quad_x(0, k, active.tile, 32), traffic.quad_y(0, k, active.tile, 32),
                   traffic.sample_coverage(2), 2'd3, FREQ_SAMPLE, 40);
    end
    drain(20000);
    for (int k = 0; k < 6; k++) begin
      records[k] = score.find(traffic.current_id, traffic.quad_x(0, k, active.tile, 32),
                              traffic.quad_y(0, k, active.tile, 32));
      if (records[k] == null || records[k].first_wave != records[0].first_wave ||
          records[k].last_wave != records[0].first_wave) begin
        fail($sformatf("link 0: quads 40 cycles apart did not share one wave (quad %0d)", k));
      end
    end

    // a quad stalled by the open wave closes it long before the idle count runs out
    qx = traffic.quad_x(0, 0, active.tile, 64);
    qy = traffic.quad_y(0, 0, active.tile, 64);
    for (int k = 0; k < 20; k++) begin
      traffic.prim(1'b0);
      ids[k] = traffic.current_id;
      traffic.quad(qx, qy, traffic.sample_coverage(1 + k % 3), 2'd3, FREQ_SAMPLE, 0);
    end
    drain(20000);
    for (int k = 0; k < 20; k++) begin
      records[k] = score.find(ids[k], qx, qy);
      if (records[k] == null || records[k].first_beat < 0) begin
        fail($sformatf("link 0: quad %0d of the overlap chain was not seen", k));
        return;
      end
    end

    // each wave can start only once the one before has left and the next quad waits
    for (int k = 1; k < 19; k++) begin
      start = records[k + 1].accept_cycle > records[k - 1].first_beat ? records[k + 1].accept_cycle :
              records[k - 1].first_beat;
      if (records[k].first_beat - start > 128) begin
        fail($sformatf("link 0: %s left %0d cycles after the quad behind it stalled", records[k].name(),
                       records[k].first_beat - start));
      end
    end

    // a quad stalled only by a closed wave leaves the open wave open
    withhold[0] = 1'b1;
    traffic.partition_quads(0, 9, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2'd3, active.tile, 96, 96);
    clk_cycles(400);
    if (outstanding[0] != WAVE_CREDITS) begin
      fail($sformatf("link 0 holds %0d waves with its credits withheld", outstanding[0]));
    end
    ids[0] = traffic.current_id;
    traffic.quad(traffic.quad_x(0, 9, active.tile, 96), traffic.quad_y(0, 9, active.tile, 96), 32'h0000_000F, 2'd3,
                 FREQ_SAMPLE, 0);
    traffic.prim(1'b0);
    ids[1] = traffic.current_id;
    traffic.quad(traffic.quad_x(0, 8, active.tile, 96), traffic.quad_y(0, 8, active.tile, 96), 32'h0000_000F, 2'd3,
                 FREQ_SAMPLE, 0);
    clk_cycles(60);
    withhold[0] = 1'b0;
    drain(20000);
    records[0] = score.find(ids[0], traffic.quad_x(0, 9, active.tile, 96), traffic.quad_y(0, 9, active.tile, 96));
    records[1] = score.find(ids[1], traffic.quad_x(0, 8, active.tile, 96), traffic.quad_y(0, 8, active.tile, 96));
    if (records[0] == null || records[1] == null || records[0].first_wave != records[1].first_wave) begin
      fail("link 0: a quad stalled behind a closed wave did not join the open one");
    end
  endtask

  task automatic run_clkreset();
    config_t table_zero;
    logic [31:0] partial;
    set_delays(20, 40);
    traffic.gap_percent = 10;
    traffic.gap_max = 3;

    // reset in mid-traffic with stray retire pulses, then a transfer in the first cycle after
    for (int round = 0; round < 2; round++) begin
      int waited;
      traffic.random(30, 50);
      clk_cycles(300 + $urandom_range(0, 200));

      // inside a wave on link 0, so that its beats must stop with the reset
      waited = 0;
      while (!(wave_valid[0] && !wave_hdr[0] && !wave_last[0]) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail("no wave on link 0 to reset in");
      end
      clk_reset(12, 1'b1);
      traffic.prim(1'b1);
      traffic.quad(8, 8, 32'h0F0F_0F0F, 2'd2, FREQ_SAMPLE, 0);
      clk_release();
      fork
        apb_expect(REG_CTRL, register_file[REG_CTRL], 32'h0000_0007);
      join_none

      // a credit counted in reset would let a ninth wave out
      withhold = 4'b1111;
      for (int n = 0; n < 4; n++) begin
        traffic.partition_quads(n, 12, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2'd3, active.tile, 16, 16);
      end
      clk_cycles(600);
      for (int n = 0; n < 4; n++) begin
        if (outstanding[n] != WAVE_CREDITS) begin
          fail($sformatf("link %0d holds %0d waves after the reset with its credits withheld", n, outstanding[n]));
        end
      end
      withhold = 4'b0000;
      drain(20000);
    end

    // a half-written table is not used after a reset of the clk domain alone
    table_zero = active;
    table_zero.positions = traffic.random_table();
    table_zero.force_launch = 1'b1;
    commit(table_zero);
    partial = $urandom;
    apb_write(REG_SAMPLE1, partial);
    traffic.random(20, 30);
    clk_cycles(200);
    clk_reset(8, 1'b0);
    clk_release();
    traffic.random(20, 30);
    drain(20000);
    apb_expect(REG_SAMPLE1, partial, 32'hFFFF_FFFF);
  endtask

  // The copy asked for by a clk reset waits while rst_n is held, and apb_presetn is
  // then asserted with apb_pclk stopped. The request flop has a synchronous reset,
  // so it stays up with the committed values until apb_pclk runs again.
  task automatic stale_request();
    config_t stale;
    stale = CONFIG_RESET;
    stale.positions = traffic.random_table();
    stale.tile = 2'd2;
    stale.idle = 8'd2;
    stale.force_launch = 1'b1;
    commit(stale);
    clk_reset(8, 1'b0);
    pclk_cycles(6);

    apb_pclk_enable = 1'b0;
    #7.9;
    apb_presetn = 1'b0;
    reset_register_file();
    committed = CONFIG_RESET;
    active = CONFIG_RESET;
    score.set_config(CONFIG_RESET);

    // the holding registers return to their defaults, so the copy after both resets is the reset one
    traffic.prim(1'b1);
    traffic.quad(149, 180, 32'hFFFF_FFFF, 2'd3, FREQ_SAMPLE, 0);
    traffic.random(12, 30);
    clk_release();
    apb_held = 1'b1;
    clk_cycles(2000);
    apb_pclk_enable = 1'b1;
    pclk_cycles(10);
    #1.9;
    apb_presetn = 1'b1;
    apb_held = 1'b0;
    drain(20000);
    check_register_defaults();
  endtask

  task automatic run_apbreset();
    config_t first;
    config_t second;
    set_delays(10, 30);
    traffic.gap_percent = 10;
    traffic.gap_max = 3;
    stale_request();
    first = active;
    first.positions = traffic.random_table();
    first.tile = 2'd2;
    first.idle = 8'd5;
    commit(first);

    // a reset in mid-commit leaves the clk domain one copy or the other, never a mixture
    for (int round = 0; round < 3; round++) begin
      second = active;
      second.positions = traffic.random_table();
      traffic.random(12, 50);
      write_config(second);
      score.open_change(active, second);
      apb_write(REG_COMMIT, 32'd1);
      apb_reset(round);
      apb_write(REG_CTRL, {29'd0, 2'd1, 1'b1});
      apb_expect(REG_CTRL, {29'd0, 2'd1, 1'b1}, 32'h0000_0007);
      apb_write(REG_CTRL, CTRL_RESET);
      check_register_defaults();
      traffic.random(12, 50);
      drain(20000);
      commit(first);
    end

    // reset in mid-traffic alone
    traffic.random(12, 50);
    clk_cycles(100);
    apb_reset(0);
    apb_expect(REG_COMMIT, 32'd0, 32'h0000_0001);
    traffic.random(12, 50);
    drain(20000);

    // the holding registers are back at their defaults, so a clk reset now loads them
    clk_reset(6, 1'b0);
    clk_release();
    traffic.random(12, 50);
    drain(20000);

    // and a commit after both resets still works
    second = CONFIG_RESET;
    second.positions = traffic.random_table();
    second.tile = 2'd0;
    commit(second);
    traffic.random(12, 50);
    drain(20000);
  endtask

  // a full link holds the port, and the next primitive is offered while the last quad of its
  // predecessor still waits there
  task automatic early_round(int n, int base);
    int offered;
    offered = u_board.held_prims;
    withhold[n] = 1'b1;
    traffic.partition_quads(n, 48, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2'd3, active.tile, base, base);
    traffic.prim_early();
    for (int m = 1; m < 4; m++) begin
      traffic.quad(traffic.quad_x((n + m) % 4, 0, active.tile, base), traffic.quad_y((n + m) % 4, 0, active.tile, base),
                   32'h0000_00FF, 2'd3, FREQ_SAMPLE, 0);
    end
    clk_cycles(400);
    withhold[n] = 1'b0;
    drain(20000);
    if (u_board.held_prims == offered) begin
      fail($sformatf("link %0d: no primitive was offered while a quad of the one before waited", n));
    end
  endtask

  task automatic run_protocol();
    traffic.gap_percent = 15;
    traffic.gap_max = 3;
    set_delays(2, 30);
    traffic.next_id = 16'hFF80 + 16'(seed);
    early_round(0, 0);
    traffic.protocol(500);
    drain(20000);
    for (int n = 0; n < 4; n++) begin
      early_round(n, 64 + 32 * n);
    end
    check_counters();
  endtask

  // withholds and releases credits at random in the background
  task automatic random_withhold(int cycles);
    repeat (cycles / 50) begin
      clk_cycles(50);
      withhold = 4'($urandom) & 4'($urandom);
    end
    withhold = 4'b0000;
  endtask

  task automatic run_random(logic mixed_tiles);
    config_t next;
    for (int n = 0; n < 4; n++) begin
      delay_min[n] = $urandom_range(0, 20);
      delay_max[n] = delay_min[n] + $urandom_range(0, 60);
    end
    traffic.gap_percent = $urandom_range(0, 30);
    traffic.gap_max = $urandom_range(1, 8);
    for (int round = 0; round < 10; round++) begin
      traffic.random(15, 40);
      fork
        random_withhold(400);
      join_none
      clk_cycles($urandom_range(50, 300));
      next = active;
      next.positions = traffic.random_table();
      next.force_launch = 1'($urandom_range(0, 1));
      next.idle = 8'($urandom_range(0, 20));
      if (mixed_tiles) begin
        next.tile = 2'($urandom_range(0, 3));
      end
      commit(next);
      traffic.random(10, 60);
      clk_cycles(400);
    end
    drain(30000);
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    traffic = u_rast.traffic;
    score = u_board.score;
    traffic.next_id = 16'(seed * 977);
    if (test == "apbreset") begin
      start_up_pclk_late();
    end
    else begin
      start_up();
    end
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "modes": run_modes();
      "overlap": run_overlap();
      "rowwalk": run_rowwalk();
      "tilesize": run_tilesize();
      "withhold": run_withhold();
      "clkreset": run_clkreset();
      "apbreset": run_apbreset();
      "protocol": run_protocol();
      "random": run_random(1'b0);
      "mixed": run_random(1'b1);
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain(20000);
    finish_run();
  end

endmodule
