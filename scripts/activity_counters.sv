module activity_port_counter #(
  parameter string WRAPPER = ""
) (
  input logic clk,
  input logic wen,
  input logic ren
);

  longint unsigned edges = 0;
  longint unsigned write_edges = 0;
  longint unsigned read_edges = 0;

  initial begin
    $display("ACTIVITY start %s %m", WRAPPER);
  end

  // The enables are sampled on the rising edge, where the gate's latch
  // closes, so an edge counted here is an edge that the gated clock passes.
  always @(posedge clk) begin
    edges <= edges + 1;
    if (wen === 1'b1)
      write_edges <= write_edges + 1;
    if (ren === 1'b1)
      read_edges <= read_edges + 1;
  end

  final begin
    $display("ACTIVITY count %s %m write %0d %0d", WRAPPER, write_edges, edges);
    $display("ACTIVITY count %s %m read %0d %0d", WRAPPER, read_edges, edges);
  end

endmodule

module activity_gate_counter #(
  parameter string WRAPPER = ""
) (
  input logic clk,
  input logic en,
  input logic test_en
);

  longint unsigned edges = 0;
  longint unsigned open_edges = 0;

  initial begin
    $display("ACTIVITY start %s %m", WRAPPER);
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (en === 1'b1 || test_en === 1'b1)
      open_edges <= open_edges + 1;
  end

  final begin
    $display("ACTIVITY count %s %m gate %0d %0d", WRAPPER, open_edges, edges);
  end

endmodule

// register file ports
bind hpxl_rf_64x64 activity_port_counter #(.WRAPPER("hpxl_rf_64x64")) u_activity (
  .clk (clk),
  .wen (wen),
  .ren (ren)
);

bind hpxl_rf_128x64 activity_port_counter #(.WRAPPER("hpxl_rf_128x64")) u_activity (
  .clk (clk),
  .wen (wen),
  .ren (ren)
);

bind hpxl_rf_32x46 activity_port_counter #(.WRAPPER("hpxl_rf_32x46")) u_activity (
  .clk (clk),
  .wen (wen),
  .ren (ren)
);

// clock gates
bind hpxl_cg activity_gate_counter #(.WRAPPER("hpxl_cg")) u_activity (
  .clk     (clk),
  .en      (en),
  .test_en (test_en)
);
