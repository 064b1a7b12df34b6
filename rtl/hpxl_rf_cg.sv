// Clock gate of one register file port. The register file's view charges its
// energy on every clock edge, whether or not the port is enabled, so each
// port is clocked only in the cycles that access it. The gate drives the
// port's clock pin alone, 25 fF, and is sized for the clock slew limit at that
// load. test_en holds the gate open in scan shift.
module hpxl_rf_cg
  import hpxl_pkg::*;
(
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
