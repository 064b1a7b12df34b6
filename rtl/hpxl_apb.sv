module hpxl_apb
  import hpxl_pkg::*;
(
  input  logic                       apb_pclk,
  input  logic                       apb_rst_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_ADDR_W-1:0]      apb_paddr,
  input  logic [APB_DATA_W-1:0]      apb_pwdata,
  output logic [APB_DATA_W-1:0]      apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [15:0]                error_count,
  input  logic [15:0]                empty_count,
  output logic                       cfg_new,
  output logic                       cfg_force,
  output logic [1:0]                 cfg_tile,
  output logic [7:0]                 cfg_idle,
  output logic [TABLE_ENTRIES*8-1:0] cfg_samples
);

  typedef struct packed {
    logic [TABLE_ENTRIES*8-1:0] samples;
    logic [7:0]                 idle;
    logic [1:0]                 tile;
    logic                       force_launch;
  } config_t;

  // customary sample table, IDLE 8, TILE 1, FORCE 0
  localparam config_t CONFIG_RESET = {120'h9773f9_5bbd153f_d1622ae6_aecc4400, 8'h08, 2'd1, 1'b0};

  localparam logic [APB_ADDR_W-1:0] ADDR_CTRL = 12'h000;
  localparam logic [APB_ADDR_W-1:0] ADDR_LAUNCH_IDLE = 12'h004;
  localparam logic [APB_ADDR_W-1:0] ADDR_COMMIT = 12'h008;
  localparam logic [APB_ADDR_W-1:0] ADDR_ERR_QUADS = 12'h00c;
  localparam logic [APB_ADDR_W-1:0] ADDR_EMPTY_QUADS = 12'h010;
  localparam logic [APB_ADDR_W-1:0] ADDR_SAMPLE0 = 12'h020;
  localparam logic [APB_ADDR_W-1:0] ADDR_SAMPLE1 = 12'h024;
  localparam logic [APB_ADDR_W-1:0] ADDR_SAMPLE2 = 12'h028;
  localparam logic [APB_ADDR_W-1:0] ADDR_SAMPLE3 = 12'h02c;

  config_t               regs;
  config_t               holding;
  config_t               transfer;
  config_t               copy;
  logic [15:0]           error_quads;
  logic [15:0]           empty_quads;
  logic [31:0]           count_hold;

  logic                  access;
  logic                  mapped;
  logic                  read_only;
  logic                  refused;
  logic                  write;
  logic [APB_DATA_W-1:0] read_data;
  logic                  regs_write;
  logic                  busy;
  logic                  commit_start;
  logic                  refresh_start;
  logic                  transfer_start;
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  refresh;
  logic                  refresh_sync;
  logic                  apb_running;
  logic                  capture;

  logic                  regs_clk;
  logic                  holding_clk;
  logic                  transfer_clk;
  logic                  copy_clk;

  // no access completes while the synchronized reset is asserted
  assign apb_pready = apb_rst_n;
  assign access = apb_psel && apb_penable && apb_pready;

  // address decode and read data
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    case (apb_paddr)
      ADDR_CTRL: read_data = {29'd0, regs.tile, regs.force_launch};
      ADDR_LAUNCH_IDLE: read_data = {24'd0, regs.idle};
      ADDR_COMMIT: read_data = {31'd0, busy};
      ADDR_ERR_QUADS: begin
        read_data = {16'd0, error_quads};
        read_only = 1'b1;
      end
      ADDR_EMPTY_QUADS: begin
        read_data = {16'd0, empty_quads};
        read_only = 1'b1;
      end
      ADDR_SAMPLE0: read_data = regs.samples[31:0];
      ADDR_SAMPLE1: read_data = regs.samples[63:32];
      ADDR_SAMPLE2: read_data = regs.samples[95:64];
      ADDR_SAMPLE3: read_data = {8'd0, regs.samples[119:96]};
      default: mapped = 1'b0;
    endcase
  end

  assign refused = !mapped || apb_pwrite && (read_only || apb_paddr == ADDR_COMMIT && busy);
  assign write = access && apb_pwrite && !refused;
  assign apb_pslverr = access && refused;
  assign apb_prdata = refused ? '0 : read_data;

  // register file
  assign regs_write = write && apb_paddr != ADDR_COMMIT;

  hpxl_cg u_cg_regs (
    .clk     (apb_pclk),
    .en      (regs_write || !apb_rst_n),
    .test_en (scan_en),
    .gclk    (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!apb_rst_n) begin
      regs <= CONFIG_RESET;
    end
    else if (regs_write) begin
      if (apb_paddr == ADDR_CTRL) begin
        regs.force_launch <= apb_pwdata[0];
        regs.tile <= apb_pwdata[2:1];
      end
      else if (apb_paddr == ADDR_LAUNCH_IDLE) begin
        regs.idle <= apb_pwdata[7:0];
      end
      else if (apb_paddr == ADDR_SAMPLE0) begin
        regs.samples[31:0] <= apb_pwdata;
      end
      else if (apb_paddr == ADDR_SAMPLE1) begin
        regs.samples[63:32] <= apb_pwdata;
      end
      else if (apb_paddr == ADDR_SAMPLE2) begin
        regs.samples[95:64] <= apb_pwdata;
      end
      else begin
        regs.samples[119:96] <= apb_pwdata[23:0];
      end
    end
  end

  // commit and refresh
  // a refresh after a clk reset sends the committed holding registers, never
  // the register file, which software may be halfway through rewriting
  assign busy = request || acknowledge_sync;
  assign commit_start = write && apb_paddr == ADDR_COMMIT && apb_pwdata[0];
  assign refresh_start = refresh_sync && !busy && !commit_start;
  assign transfer_start = commit_start || refresh_start;

  hpxl_cg u_cg_holding (
    .clk     (apb_pclk),
    .en      (commit_start || !apb_rst_n),
    .test_en (scan_en),
    .gclk    (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!apb_rst_n) begin
      holding <= CONFIG_RESET;
    end
    else if (commit_start) begin
      holding <= regs;
    end
  end

  // the transfer register has no reset, so that an APB reset during a commit
  // leaves the clk side either the old committed values or nothing
  hpxl_cg u_cg_transfer (
    .clk     (apb_pclk),
    .en      (transfer_start),
    .test_en (scan_en),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (commit_start) begin
      transfer <= regs;
    end
    else if (refresh_start) begin
      transfer <= holding;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end
    else if (transfer_start) begin
      request <= 1'b1;
    end
    else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // counters at the last commit
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      error_quads <= '0;
      empty_quads <= '0;
    end
    else if (request && acknowledge_sync) begin
      error_quads <= count_hold[31:16];
      empty_quads <= count_hold[15:0];
    end
  end

  // crossings
  hpxl_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  hpxl_sync u_sync_acknowledge (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  hpxl_sync u_sync_refresh (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (refresh),
    .q     (refresh_sync)
  );

  // request has a synchronous reset, so it keeps its power-up value while
  // apb_pclk is stopped; the clk side takes no request or data until the
  // APB domain is out of reset
  hpxl_sync u_sync_apb_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  // clk side
  // refresh is set by a clk reset and asks the APB side for a fresh copy
  assign capture = request_sync && apb_running && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      refresh <= 1'b1;
      cfg_new <= 1'b0;
    end
    else begin
      cfg_new <= capture;
      if (capture) begin
        acknowledge <= 1'b1;
        refresh <= 1'b0;
      end
      else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  hpxl_cg u_cg_copy (
    .clk     (clk),
    .en      (capture || !rst_n),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy <= CONFIG_RESET;
    end
    else if (capture) begin
      copy <= transfer;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (capture) begin
      count_hold <= {error_count, empty_count};
    end
  end

  assign cfg_force = copy.force_launch;
  assign cfg_tile = copy.tile;
  assign cfg_idle = copy.idle;
  assign cfg_samples = copy.samples;

endmodule
