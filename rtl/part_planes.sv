module part_planes
  import hpxl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bc_valid,
  input  logic [BC_W-1:0]          bc_data,
  input  logic                     issue_valid,
  input  logic [QD_W-1:0]          issue_data,
  input  logic [5:0]               issue_rows,
  input  logic                     take,
  output logic                     ready,
  output logic                     quads_pending,
  output logic                     holding,
  output logic                     rel_valid,
  output logic [SLOT_W-1:0]        rel_slot,
  output logic                     next_valid,
  output logic [COV_W-1:0]         next_items,
  output logic [3:0]               next_centres,
  output logic [5:0]               next_samples,
  output logic [5:0]               next_rows,
  output logic [POS_W-1:0]         next_qx,
  output logic [POS_W-1:0]         next_qy,
  output logic [ID_W-1:0]          next_id,
  output logic [1:0]               next_rate,
  output logic                     next_pixel,
  output logic                     next_buffer,
  output logic [1:0][PLANE_W-1:0]  buffer_i,
  output logic [1:0][PLANE_W-1:0]  buffer_j
);

  logic                  write_valid;
  logic [BC_W-1:0]       write_data;
  logic [SLOT_W-1:0]     write_slot;
  logic [SLOTS-1:0]      written;
  logic [BC_W-1:0]       read_data;

  logic                  entry_valid;
  logic                  entry_close;
  logic [QUAD_W-1:0]     entry_data;
  logic [3:0]            pixels;
  logic [5:0]            samples;
  logic [5:0]            entry_rows;
  logic [SLOT_W-1:0]     entry_slot;
  logic                  entry_written;
  logic [SLOT_W-1:0]     issue_slot;
  logic [COV_W-1:0]      coverage;
  logic [1:0]            rate;
  logic [1:0]            frequency;
  logic [7:0]            rate_bits;
  logic [COV_W-1:0]      items;
  logic [3:0]            centres;
  logic                  next_free;
  logic                  entry_go;
  logic                  read_enable;
  logic                  read_done;
  logic                  fill_buffer;

  // broadcast register and write
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= bc_valid;
  end

  always_ff @(posedge clk) begin
    if (bc_valid)
      write_data <= bc_data;
  end

  assign write_slot = write_data[BC_ID_LSB +: SLOT_W];

  // entry waiting at the plane read
  assign entry_slot = entry_data[QUAD_ID_LSB +: SLOT_W];
  assign next_free = !next_valid || take;
  assign entry_go = entry_valid && entry_written && (entry_close || next_free);
  assign read_enable = entry_go && !entry_close;
  assign ready = !entry_valid || entry_go;
  assign quads_pending = (entry_valid && !entry_close) || next_valid;
  assign holding = entry_valid || next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else if (issue_valid)
      entry_valid <= 1'b1;
    else if (entry_go)
      entry_valid <= 1'b0;
  end

  // written bit of the waiting entry's slot, kept in a register of its own
  // so that the issue decision does not pass the 64-way multiplexer
  assign issue_slot = issue_data[QUAD_ID_LSB +: SLOT_W];

  // the entry registers load whenever the stage is free, which keeps the
  // issue decision off their enables, and only the valid bit waits for it
  always_ff @(posedge clk) begin
    if (ready)
      entry_written <= written[issue_slot] || (write_valid && write_slot == issue_slot);
    else
      entry_written <= entry_written || (write_valid && write_slot == entry_slot);
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      entry_close <= issue_data[QD_KIND_LSB +: 2] == KIND_CLOSE;
      entry_data <= issue_data[QUAD_W-1:0];
      entry_rows <= issue_rows;
    end
  end

  // a marker clears the written bit and releases its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      rel_valid <= 1'b0;
    end
    else begin
      if (write_valid)
        written[write_slot] <= 1'b1;
      if (entry_go && entry_close)
        written[entry_slot] <= 1'b0;
      rel_valid <= entry_go && entry_close;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_go && entry_close)
      rel_slot <= entry_slot;
  end

  // plane store
  hpxl_rf_64x64 u_rf0 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (write_valid),
    .waddr   (write_slot),
    .wdata   (write_data[0 +: 64]),
    .ren     (read_enable),
    .raddr   (entry_slot),
    .rdata   (read_data[0 +: 64])
  );

  hpxl_rf_64x64 u_rf1 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (write_valid),
    .waddr   (write_slot),
    .wdata   (write_data[64 +: 64]),
    .ren     (read_enable),
    .raddr   (entry_slot),
    .rdata   (read_data[64 +: 64])
  );

  hpxl_rf_64x64 u_rf2 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (write_valid),
    .waddr   (write_slot),
    .wdata   (write_data[128 +: 64]),
    .ren     (read_enable),
    .raddr   (entry_slot),
    .rdata   (read_data[128 +: 64])
  );

  hpxl_rf_64x64 u_rf3 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (write_valid),
    .waddr   (write_slot),
    .wdata   (write_data[192 +: 64]),
    .ren     (read_enable),
    .raddr   (entry_slot),
    .rdata   (read_data[192 +: 64])
  );

  function automatic logic [5:0] count_ones(input logic [COV_W-1:0] bits);
    logic [5:0] partial [2*COV_W];
    for (int b = 0; b < COV_W; b++)
      partial[COV_W + b] = 6'(bits[b]);
    for (int n = COV_W - 1; n >= 1; n--)
      partial[n] = partial[2*n] + partial[2*n + 1];
    return partial[1];
  endfunction

  // samples to emit: covered samples, or one per covered pixel
  assign coverage = entry_data[QUAD_COV_LSB +: COV_W];
  assign rate = entry_data[QUAD_MODE_LSB + MODE_RATE_LSB +: 2];
  assign frequency = entry_data[QUAD_MODE_LSB + MODE_FREQ_LSB +: 2];
  assign rate_bits = 8'((9'd1 << (4'd1 << rate)) - 9'd1);

  always_comb begin
    for (int p = 0; p < 4; p++)
      pixels[p] = |coverage[8*p +: 8];
  end

  assign samples = (frequency == FREQ_SAMPLE) ? count_ones(coverage) : count_ones(COV_W'(pixels));

  always_comb begin
    items = '0;
    centres = '0;
    for (int p = 0; p < 4; p++) begin
      if (frequency == FREQ_SAMPLE) begin
        items[8*p +: 8] = coverage[8*p +: 8];
      end
      else begin
        for (int s = 7; s >= 0; s--) begin
          if (coverage[8*p + s]) begin
            items[8*p +: 8] = 8'd1 << s;
          end
        end
        centres[p] = frequency != FREQ_CENTROID || coverage[8*p +: 8] == rate_bits;
      end
    end
  end

  // quad whose planes are being read, next in line for the expander
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (read_enable)
      next_valid <= 1'b1;
    else if (take)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (next_free) begin
      next_items <= items;
      next_centres <= centres;
      next_samples <= samples;
      next_rows <= entry_rows;
      next_qx <= entry_data[QUAD_QX_LSB +: POS_W];
      next_qy <= entry_data[QUAD_QY_LSB +: POS_W];
      next_id <= entry_data[QUAD_ID_LSB +: ID_W];
      next_rate <= rate;
      next_pixel <= frequency != FREQ_SAMPLE;
    end
  end

  // plane registers, one per quad in the expander, loaded in the cycle after
  // the read
  // a buffer is free by then, because the quad two ahead has left the
  // expander once the quad ahead has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      fill_buffer <= 1'b0;
    end
    else begin
      read_done <= read_enable;
      if (read_enable)
        fill_buffer <= !fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      next_buffer <= fill_buffer;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      buffer_i[next_buffer] <= read_data[BC_I_LSB +: PLANE_W];
      buffer_j[next_buffer] <= read_data[BC_J_LSB +: PLANE_W];
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  part_reset_seen u_reset_seen (.clk, .rst_n, .seen (reset_seen));

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_valid && read_enable && write_slot == entry_slot));
      assert (!(entry_go && entry_close && !written[entry_slot]));
      assert (!(write_valid && written[write_slot]));
      assert (!(issue_valid && entry_valid && !entry_go));
      assert (!(entry_valid && entry_written != written[entry_slot]));
      assert (!(issue_valid && entry_go && entry_close && issue_slot == entry_slot));
    end
  end
`endif

endmodule
