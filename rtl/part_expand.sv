module part_expand
  import hpxl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             next_valid,
  input  logic [COV_W-1:0]                 next_items,
  input  logic [3:0]                       next_centres,
  input  logic [5:0]                       next_samples,
  input  logic [5:0]                       next_rows,
  input  logic [POS_W-1:0]                 next_qx,
  input  logic [POS_W-1:0]                 next_qy,
  input  logic [ID_W-1:0]                  next_id,
  input  logic [1:0]                       next_rate,
  input  logic                             next_pixel,
  input  logic                             next_buffer,
  input  logic [1:0][PLANE_W-1:0]          buffer_i,
  input  logic [1:0][PLANE_W-1:0]          buffer_j,
  input  logic                             quads_pending,
  input  logic                             head_blocked,
  input  logic                             config_valid,
  input  logic [CFG_INDEX_W-1:0]           config_index,
  input  logic [31:0]                      config_value,
  output logic                             take,
  output logic                             busy,
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][SPOS_W-1:0]     lane_x,
  output logic [LANES-1:0][SPOS_W-1:0]     lane_y,
  output logic [LANES-1:0][PLANE_W-1:0]    lane_plane_i,
  output logic [LANES-1:0][PLANE_W-1:0]    lane_plane_j,
  output logic [LANES-1:0][LANE_TAG_W-1:0] lane_tag,
  output logic                             header_valid,
  output logic [4:0]                       header_addr,
  output logic [HDR_W-1:0]                 header_data,
  output logic                             record_valid,
  output logic [5:0]                       record_samples,
  output logic [4:0]                       record_entries,
  output logic [4:0]                       record_quads,
  output logic [7:0]                       record_rows,
  output logic                             close_valid,
  output logic [4:0]                       close_quads
);

  localparam logic [5:0] WAVE_SIZE = 6'(WAVE_SAMPLES);
  localparam int SAMPLE_WORDS = (TABLE_ENTRIES + 3) / 4;
  localparam logic [1:0] LANE_LIMIT = 2'(LANES);
  localparam logic [127:0] SAMPLE_RESET = 128'h0097_73F9_5BBD_153F_D162_2AE6_AECC_4400;
  localparam logic [7:0] IDLE_RESET = 8'd8;

  logic [31:0]             sample_word [SAMPLE_WORDS];
  logic [8*TABLE_ENTRIES-1:0] positions;
  logic                    launch_enable;
  logic                    launch_clk;
  logic                    force_launch;
  logic [7:0]              idle_limit;

  logic                    quad_valid;
  logic [COV_W-1:0]        quad_items;
  logic [5:0]              quad_left;
  logic [4:0]              quad_rank;
  logic [3:0]              quad_centres;
  logic [5:0]              quad_rows;
  logic [POS_W-1:0]        quad_qx;
  logic [POS_W-1:0]        quad_qy;
  logic [ID_W-1:0]         quad_id;
  logic [1:0]              quad_rate;
  logic                    quad_pixel;
  logic                    quad_buffer;
  logic                    quad_resume;

  logic [5:0]              fill;
  logic [5:0]              room;
  logic                    quad_few;
  logic                    quad_within;
  logic                    room_within;
  logic                    room_few;
  logic                    next_ready;
  logic [4:0]              entries;
  logic [4:0]              quads;
  logic [7:0]              rows;
  logic                    announced;
  logic [7:0]              quiet;
  logic [4:0]              header_ptr;

  logic [COV_W-1:0]        quad_rest [LANES+1];
  logic [COV_W-1:0]        next_rest [LANES+1];
  logic [4:0]              quad_bit [LANES];
  logic [4:0]              next_bit [LANES];
  logic [1:0]              quad_cap;
  logic [1:0]              room_cap;
  logic [1:0]              next_cap;
  logic [1:0]              quad_take;
  logic [1:0]              next_take;
  logic [1:0]              lanes_left;
  logic [1:0]              step;
  logic [3:0]              room_small;
  logic [3:0]              quad_small;
  logic [3:0]              quad_short;
  logic [3:0]              next_small;
  logic [3:0]              next_short;
  logic [3:0]              next_lanes;
  logic [3:0]              next_fits;
  logic [3:0]              next_covers;
  logic                    few_after;
  logic                    short_after;
  logic                    within_after;
  logic                    room_within_after;
  logic                    room_few_after;
  logic                    quad_done;
  logic                    next_done;
  logic                    quad_full;
  logic                    next_full;
  logic                    quad_close;
  logic                    next_close;
  logic                    drained;
  logic                    quiet_due;
  logic                    idle_close;
  logic                    close;
  logic [5:0]              fill_after;
  logic [5:0]              room_after;
  logic [5:0]              room_next;
  logic [5:0]              left_after;
  logic                    valid_after;
  logic                    resume_after;
  logic [5:0]              room_for_next;
  logic                    quad_part;
  logic                    announce;
  logic [HDR_W-1:0]        entry;
  logic [4:0]              entries_new;
  logic [4:0]              quads_new;
  logic [7:0]              rows_new;
  logic [7:0]              rows_quad;
  logic [7:0]              rows_next;
  logic [7:0]              rows_both;

  logic [LANES-1:0]        choice_valid;
  logic [4:0]              choice_index [LANES];
  logic                    choice_next [LANES];

  logic [LANES-1:0]        pick_valid;
  logic [4:0]              pick_index [LANES];
  logic                    pick_centre [LANES];
  logic [POS_W-1:0]        pick_qx [LANES];
  logic [POS_W-1:0]        pick_qy [LANES];
  logic [1:0]              pick_rate [LANES];
  logic                    pick_buffer [LANES];
  logic [4:0]              pick_position [LANES];

  function automatic logic [COV_W-1:0] drop_lowest(input logic [COV_W-1:0] bits);
    logic [COV_W-1:0] seen;
    seen = bits;
    for (int span = 1; span < COV_W; span = span * 2)
      seen = seen | (seen << span);
    return bits & {seen[COV_W-2:0], 1'b0};
  endfunction

  function automatic logic [4:0] encode(input logic [COV_W-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int b = 0; b < COV_W; b++)
      if (onehot[b])
        index = index | 5'(b);
    return index;
  endfunction

  // sample table and launch settings, each word on its own gated clock
  for (genvar w = 0; w < SAMPLE_WORDS; w++) begin : g_sample
    logic        enable;
    logic        word_clk;
    logic [31:0] word;

    assign enable = !rst_n || (config_valid && config_index == CFG_SAMPLE0 + CFG_INDEX_W'(w));

    hpxl_cg u_cg (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        word <= SAMPLE_RESET[32*w +: 32];
      else
        word <= config_value;
    end

    assign sample_word[w] = word;
  end

  assign positions = {sample_word[3][23:0], sample_word[2], sample_word[1], sample_word[0]};

  assign launch_enable = !rst_n || (config_valid && config_index == CFG_LAUNCH);

  hpxl_cg u_cg_launch (
    .clk     (clk),
    .en      (launch_enable),
    .test_en (scan_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      force_launch <= 1'b0;
      idle_limit <= IDLE_RESET;
    end
    else begin
      force_launch <= config_value[0];
      idle_limit <= config_value[15:8];
    end
  end

  // lowest remaining samples of the current and the next quad
  always_comb begin
    quad_rest[0] = quad_items;
    next_rest[0] = next_items;
    for (int k = 0; k < LANES; k++) begin
      quad_rest[k+1] = drop_lowest(quad_rest[k]);
      next_rest[k+1] = drop_lowest(next_rest[k]);
      quad_bit[k] = encode(quad_rest[k] & ~quad_rest[k+1]);
      next_bit[k] = encode(next_rest[k] & ~next_rest[k+1]);
    end
  end

  // comparisons against every count a cycle can take, ready before the
  // counts themselves, so that the flags below stay a few gates deep
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_small[k] = room <= 6'(LANES + k);
      quad_small[k] = quad_left <= 6'(LANES + k);
      quad_short[k] = quad_left < 6'(LANES + k);
      next_small[k] = next_samples <= 6'(LANES + k);
      next_short[k] = next_samples < 6'(LANES + k);
      next_lanes[k] = 7'(next_samples) + 7'(k) <= 7'(LANES);
      next_fits[k] = 7'(next_samples) + 7'(k) <= 7'(room);
      next_covers[k] = 7'(next_samples) + 7'(k) >= 7'(room);
    end
  end

  // samples this cycle
  // a wave ends a cycle, so that its last row and the next wave's first row
  // never meet in one bank
  assign quad_cap = quad_few ? quad_left[1:0] : LANE_LIMIT;
  assign room_cap = room_few ? room[1:0] : LANE_LIMIT;
  assign quad_take = !quad_valid ? 2'd0 : (quad_cap < room_cap) ? quad_cap : room_cap;
  assign quad_done = quad_valid && quad_few && quad_within;
  assign quad_full = quad_valid && room_few && room_within;
  assign quad_close = quad_full || (force_launch && quad_done);

  // the next quad starts in the lanes left over, one header entry a cycle
  assign take = next_valid && next_ready;
  assign next_cap = next_small[0] ? next_samples[1:0] : LANE_LIMIT;
  assign lanes_left = room_cap - quad_take;
  assign next_take = !take ? 2'd0 : (next_cap < lanes_left) ? next_cap : lanes_left;
  assign next_done = take && next_lanes[quad_take] && next_fits[quad_take];
  assign next_full = take && room_few && next_covers[quad_take];
  assign next_close = next_full || (force_launch && next_done);
  assign step = quad_take + next_take;

  // closes between quads once every issued sample is in the wave
  assign drained = !quads_pending && !quad_valid;
  assign quiet_due = quiet >= ((idle_limit == '0) ? 8'd0 : idle_limit - 8'd1);
  assign idle_close = drained && fill != '0 && (head_blocked || quiet_due || config_valid);
  assign close = quad_close || next_close || idle_close;

  // state after this cycle
  assign fill_after = fill + 6'(step);
  assign room_after = room - 6'(step);
  assign room_next = close ? WAVE_SIZE : room_after;
  assign left_after = take ? next_samples - 6'(next_take) : quad_left - 6'(quad_take);
  assign valid_after = (take && !next_done) || (quad_valid && !quad_done);
  assign resume_after = take ? next_close : quad_close;
  assign room_for_next = room - 6'(quad_take);
  assign few_after = take ? next_small[next_take] : quad_small[quad_take];
  assign short_after = take ? next_short[next_take] : quad_short[quad_take];
  assign within_after = close || (take ? next_fits[quad_take] : quad_within);
  assign room_within_after = !close && (take ? next_covers[quad_take] : room_within);
  assign room_few_after = !close && room_small[step];

  // header entry of a quad's part in the wave
  assign quad_part = quad_valid && quad_resume;

  always_comb begin
    entry = '0;
    if (take) begin
      entry[HDR_QX_LSB +: POS_W] = next_qx;
      entry[HDR_QY_LSB +: POS_W] = next_qy;
      entry[HDR_ID_LSB +: ID_W] = next_id;
      entry[HDR_COUNT_LSB +: 6] = (next_samples < room_for_next) ? next_samples : room_for_next;
      entry[HDR_RATE_LSB +: 2] = next_rate;
      entry[HDR_PIXEL_BIT] = next_pixel;
    end
    else begin
      entry[HDR_QX_LSB +: POS_W] = quad_qx;
      entry[HDR_QY_LSB +: POS_W] = quad_qy;
      entry[HDR_ID_LSB +: ID_W] = quad_id;
      entry[HDR_FIRST_LSB +: 5] = quad_rank;
      entry[HDR_COUNT_LSB +: 6] = quad_left;
      entry[HDR_RATE_LSB +: 2] = quad_rate;
      entry[HDR_PIXEL_BIT] = quad_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_ptr <= '0;
    end
    else begin
      header_valid <= take || quad_part;
      if (take || quad_part)
        header_ptr <= header_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take || quad_part) begin
      header_addr <= header_ptr;
      header_data <= entry;
    end
  end

  // wave record, sent at the close or, with forced launch, as the quad starts
  assign entries_new = entries + 5'(take) + 5'(quad_part);
  assign quads_new = quads + 5'(quad_done) + 5'(next_done);
  assign rows_quad = rows + 8'(quad_rows);
  assign rows_next = rows + 8'(next_rows);
  assign rows_both = rows_quad + 8'(next_rows);

  always_comb begin
    case ({quad_done, next_done})
      2'b10: rows_new = rows_quad;
      2'b01: rows_new = rows_next;
      2'b11: rows_new = rows_both;
      default: rows_new = rows;
    endcase
  end
  assign announce = force_launch && take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else
      record_valid <= announce || (close && !announced);
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      record_samples <= next_samples;
      record_entries <= 5'd1;
      record_quads <= 5'd1;
      record_rows <= 8'(next_rows);
    end
    else if (close) begin
      record_samples <= fill_after;
      record_entries <= entries_new;
      record_quads <= quads_new;
      record_rows <= rows_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      close_valid <= 1'b0;
    else
      close_valid <= close;
  end

  always_ff @(posedge clk) begin
    if (close)
      close_quads <= quads_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      room <= WAVE_SIZE;
      quad_few <= 1'b0;
      quad_within <= 1'b0;
      room_within <= 1'b0;
      room_few <= 1'b0;
      next_ready <= 1'b1;
      entries <= '0;
      quads <= '0;
      rows <= '0;
      announced <= 1'b0;
      quiet <= '0;
    end
    else begin
      fill <= close ? 6'd0 : fill_after;
      room <= room_next;
      quad_few <= few_after;
      quad_within <= within_after;
      room_within <= room_within_after;
      room_few <= room_few_after;
      next_ready <= !valid_after || (short_after && within_after && !room_within_after && !force_launch && !resume_after);
      if (close) begin
        entries <= '0;
        quads <= '0;
        rows <= '0;
        announced <= 1'b0;
      end
      else begin
        entries <= entries_new;
        quads <= quads_new;
        rows <= rows_new;
        announced <= announced || announce;
      end
      if (close || step != '0)
        quiet <= '0;
      else if (fill != '0 && quiet != 8'hFF)
        quiet <= quiet + 8'd1;
    end
  end

  // current quad
  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_valid <= 1'b0;
    else
      quad_valid <= valid_after;
  end

  always_ff @(posedge clk) begin
    quad_left <= left_after;
    quad_resume <= resume_after;
    if (take) begin
      quad_items <= next_rest[0];
      quad_rank <= 5'(next_take);
      quad_centres <= next_centres;
      quad_rows <= next_rows;
      quad_qx <= next_qx;
      quad_qy <= next_qy;
      quad_id <= next_id;
      quad_rate <= next_rate;
      quad_pixel <= next_pixel;
      quad_buffer <= next_buffer;
      for (int k = 1; k <= LANES; k++)
        if (next_take == 2'(k))
          quad_items <= next_rest[k];
    end
    else if (quad_valid) begin
      quad_rank <= quad_rank + 5'(quad_take);
      for (int k = 1; k <= LANES; k++)
        if (quad_take == 2'(k))
          quad_items <= quad_rest[k];
    end
  end

  assign busy = quad_valid;

  // current quad first in the lanes, then the start of the next
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      choice_valid[k] = 1'b0;
      choice_index[k] = quad_bit[k];
      choice_next[k] = 1'b0;
      if (2'(k) < quad_take) begin
        choice_valid[k] = 1'b1;
      end
      else begin
        for (int m = 0; m < LANES; m++) begin
          if (m <= k && 2'(k - m) == quad_take && 2'(m) < next_take) begin
            choice_valid[k] = 1'b1;
            choice_index[k] = next_bit[m];
            choice_next[k] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= '0;
    else
      pick_valid <= choice_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (choice_valid[k]) begin
        pick_index[k] <= choice_index[k];
        pick_position[k] <= 5'(fill) + 5'(k);
        if (choice_next[k]) begin
          pick_centre[k] <= next_centres[choice_index[k][4:3]];
          pick_qx[k] <= next_qx;
          pick_qy[k] <= next_qy;
          pick_rate[k] <= next_rate;
          pick_buffer[k] <= next_buffer;
        end
        else begin
          pick_centre[k] <= quad_centres[choice_index[k][4:3]];
          pick_qx[k] <= quad_qx;
          pick_qy[k] <= quad_qy;
          pick_rate[k] <= quad_rate;
          pick_buffer[k] <= quad_buffer;
        end
      end
    end
  end

  // sample positions and lane inputs
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= pick_valid;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_out
    logic [3:0] table_entry;
    logic [7:0] offset;

    assign table_entry = 4'((5'd1 << pick_rate[k]) - 5'd1) + 4'(pick_index[k][2:0]);
    assign offset = pick_centre[k] ? 8'h00 : positions[8*table_entry +: 8];

    always_ff @(posedge clk) begin
      if (pick_valid[k]) begin
        lane_x[k] <= {pick_qx[k], pick_index[k][3], !offset[3], offset[2:0]};
        lane_y[k] <= {pick_qy[k], pick_index[k][4], !offset[7], offset[6:4]};
        lane_plane_i[k] <= buffer_i[pick_buffer[k]];
        lane_plane_j[k] <= buffer_j[pick_buffer[k]];
        lane_tag[k] <= LANE_TAG_W'(pick_position[k]);
      end
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  part_reset_seen u_reset_seen (.clk, .rst_n, .seen (reset_seen));

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(take && next_samples == '0));
      assert (!(announce && fill != '0));
      assert (fill + room == WAVE_SIZE);
      assert (!quad_valid || quad_few == (quad_left <= 6'(LANES)));
      assert (!quad_valid || quad_within == (quad_left <= room));
      assert (!quad_valid || room_within == (room <= quad_left));
      assert (room_few == (room <= 6'(LANES)));
      assert (entries_new <= 5'(SB_ENTRIES));
    end
  end
`endif

endmodule
