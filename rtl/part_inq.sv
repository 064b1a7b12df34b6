module part_inq
  import hpxl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              qd_valid,
  input  logic [QD_W-1:0]   qd_data,
  input  logic              pop,
  input  logic              drained,
  output logic              head_valid,
  output logic [QD_W-1:0]   head_data,
  output logic [3:0]        head_pixels,
  output logic [5:0]        head_rows,
  output logic              qd_credit,
  output logic              idle
);

  localparam int BEHIND = QUEUE_DEPTH - 1;
  localparam int PTR_W = $clog2(BEHIND);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 1;
  localparam int ENTRY_W = QD_W + 10;
  localparam int COUNTED_W = COV_W + 8;

  logic               in_valid;
  logic [QD_W-1:0]    in_data;
  logic [COV_W-1:0]   coverage;
  logic [1:0]         frequency;
  logic [3:0]         pixels;
  logic [COV_W-1:0]   counted;
  logic [5:0]         rows;
  logic [ENTRY_W-1:0] arriving;
  logic [ENTRY_W-1:0] entry [BEHIND];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               head_free;
  logic               from_behind;
  logic               to_behind;
  logic [COUNT_W-1:0] owed;
  logic               send;

  function automatic logic [5:0] count_ones(input logic [COUNTED_W-1:0] bits);
    logic [5:0] partial [2*COUNTED_W];
    for (int b = 0; b < COUNTED_W; b++)
      partial[COUNTED_W + b] = 6'(bits[b]);
    for (int n = COUNTED_W - 1; n >= 1; n--)
      partial[n] = partial[2*n] + partial[2*n + 1];
    return partial[1];
  endfunction

  // input register at the pin
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= qd_valid;
  end

  always_ff @(posedge clk) begin
    if (qd_valid)
      in_data <= qd_data;
  end

  // pixel mask and bank rows of a quad
  assign coverage = in_data[QUAD_COV_LSB +: COV_W];
  assign frequency = in_data[QUAD_MODE_LSB + MODE_FREQ_LSB +: 2];

  always_comb begin
    for (int p = 0; p < 4; p++)
      pixels[p] = |coverage[8*p +: 8];
  end

  // rows are ceil(samples / LANES) + 1, with the constant counted in the tree
  assign counted = (frequency == FREQ_SAMPLE) ? coverage : COV_W'(pixels);
  assign rows = count_ones({8'((1 << (2*LANES - 1)) - 1), counted}) / 6'(LANES);

  // the oldest entry waits in a register of its own, which keeps the read
  // multiplexer out of the scoreboard lookup
  assign arriving = {rows, pixels, in_data};
  assign head_free = !head_valid || pop;
  assign from_behind = head_free && count != '0;
  assign to_behind = in_valid && !(head_free && count == '0);

  // Every arrival is written at the write pointer, which always names a free
  // entry, and only the pointer waits for the pop. That keeps the scoreboard's
  // pop out of the entries' write enables.
  always_ff @(posedge clk) begin
    if (in_valid)
      entry[write_ptr] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end
    else begin
      if (to_behind)
        write_ptr <= (write_ptr == PTR_W'(BEHIND - 1)) ? '0 : write_ptr + 1'b1;
      if (from_behind)
        read_ptr <= (read_ptr == PTR_W'(BEHIND - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(to_behind) - COUNT_W'(from_behind);
      head_valid <= !head_free || count != '0 || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_behind)
      {head_rows, head_pixels, head_data} <= entry[read_ptr];
    else if (head_free && in_valid)
      {head_rows, head_pixels, head_data} <= arriving;
  end

  // credits and idle leave from the same stage
  assign send = (owed != '0) || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(QUEUE_DEPTH);
      qd_credit <= 1'b0;
      idle <= 1'b1;
    end
    else begin
      owed <= owed + COUNT_W'(pop) - COUNT_W'(send);
      qd_credit <= send;
      idle <= !in_valid && !head_valid && count == '0 && drained;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  part_reset_seen u_reset_seen (.clk, .rst_n, .seen (reset_seen));

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(to_behind && count == COUNT_W'(BEHIND) && !from_behind));
      assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
