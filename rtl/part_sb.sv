module part_sb
  import hpxl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              head_valid,
  input  logic [1:0]        head_kind,
  input  logic [POS_W-1:0]  head_qx,
  input  logic [POS_W-1:0]  head_qy,
  input  logic [3:0]        head_pixels,
  input  logic [5:0]        head_rows,
  input  logic              plane_ready,
  input  logic              quads_pending,
  input  logic              close_valid,
  input  logic [4:0]        close_quads,
  input  logic              free_valid,
  input  logic [4:0]        free_quads,
  input  logic [7:0]        free_rows,
  output logic              pop,
  output logic              issue_valid,
  output logic              config_valid,
  output logic              head_blocked,
  output logic              empty
);

  localparam int PTR_W = $clog2(SB_ENTRIES);
  localparam int COUNT_W = PTR_W + 1;
  localparam int ROWS_W = $clog2(BANK_ROWS) + 1;

  logic [SB_ENTRIES-1:0] valid;
  logic [SB_ENTRIES-1:0] open;
  logic [POS_W-1:0]      entry_qx [SB_ENTRIES];
  logic [POS_W-1:0]      entry_qy [SB_ENTRIES];
  logic [3:0]            entry_pixels [SB_ENTRIES];
  logic [PTR_W-1:0]      oldest;
  logic [PTR_W-1:0]      first_open;
  logic [PTR_W-1:0]      newest;
  logic [COUNT_W-1:0]    count;
  logic [ROWS_W-1:0]     rows_free;

  logic [SB_ENTRIES-1:0] hit;
  logic [SB_ENTRIES-1:0] freed;
  logic [SB_ENTRIES-1:0] closed;
  logic [SB_ENTRIES-1:0] added;
  logic                  overlap;
  logic                  overlap_open;
  logic                  full;
  logic                  rows_short;
  logic                  is_quad;
  logic                  is_close;
  logic                  is_config;
  logic                  quad_go;
  logic                  close_go;
  logic [COUNT_W-1:0]    count_back;
  logic [ROWS_W-1:0]     rows_back;
  logic [ROWS_W-1:0]     rows_left;

  assign is_quad = head_kind == KIND_QUAD;
  assign is_close = head_kind == KIND_CLOSE;
  assign is_config = head_kind[1];

  // lookup
  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++)
      hit[e] = valid[e] && entry_qx[e] == head_qx && entry_qy[e] == head_qy && (entry_pixels[e] & head_pixels) != '0;
  end

  assign overlap = |hit;
  assign overlap_open = |(hit & open);
  assign full = count == COUNT_W'(SB_ENTRIES);
  assign rows_short = ROWS_W'(head_rows) > rows_free;

  // issue
  assign quad_go = head_valid && is_quad && !overlap && !full && !rows_short && plane_ready;
  assign close_go = head_valid && is_close && plane_ready;
  assign config_valid = head_valid && is_config && !quads_pending;
  assign issue_valid = quad_go || close_go;
  assign pop = issue_valid || config_valid;

  // entries are taken and freed in issue order
  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      logic [PTR_W-1:0] past_oldest;
      logic [PTR_W-1:0] past_open;
      past_oldest = PTR_W'(e) - oldest;
      past_open = PTR_W'(e) - first_open;
      freed[e] = free_valid && COUNT_W'(past_oldest) < COUNT_W'(free_quads);
      closed[e] = close_valid && COUNT_W'(past_open) < COUNT_W'(close_quads);
      added[e] = quad_go && PTR_W'(e) == newest;
    end
  end

  // returns are added before the issue decision arrives
  assign count_back = count - (free_valid ? COUNT_W'(free_quads) : '0);
  assign rows_back = rows_free + (free_valid ? free_rows : '0);
  assign rows_left = rows_back - ROWS_W'(head_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      open <= '0;
      oldest <= '0;
      first_open <= '0;
      newest <= '0;
      count <= '0;
      rows_free <= ROWS_W'(BANK_ROWS);
      head_blocked <= 1'b0;
    end
    else begin
      valid <= (valid & ~freed) | added;
      open <= (open & ~closed & ~freed) | added;
      if (free_valid)
        oldest <= oldest + PTR_W'(free_quads);
      if (close_valid)
        first_open <= first_open + PTR_W'(close_quads);
      if (quad_go)
        newest <= newest + 1'b1;
      count <= quad_go ? count_back + 1'b1 : count_back;
      rows_free <= quad_go ? rows_left : rows_back;
      head_blocked <= head_valid && is_quad && (overlap_open || full || rows_short);
    end
  end

  // the free entry at the tail takes the head's fields every cycle, and only
  // its valid bit waits for the issue decision
  always_ff @(posedge clk) begin
    if (!full) begin
      entry_qx[newest] <= head_qx;
      entry_qy[newest] <= head_qy;
      entry_pixels[newest] <= head_pixels;
    end
  end

  assign empty = count == '0;

`ifndef SYNTHESIS
  logic reset_seen;

  part_reset_seen u_reset_seen (.clk, .rst_n, .seen (reset_seen));

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(free_valid && COUNT_W'(free_quads) > count));
      assert (rows_free <= ROWS_W'(BANK_ROWS));
    end
  end
`endif

endmodule
