module hpxl_rf_128x64
  import hpxl_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // each port clocked only in the cycles that access it
  logic wclk;
  logic rclk;

  hpxl_rf_cg u_cg_write (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (wclk)
  );

  hpxl_rf_cg u_cg_read (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (rclk)
  );

  fakeregfile_128x64 u_mem (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
