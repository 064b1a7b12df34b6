module hpxl_part
  import hpxl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bc_valid,
  input  logic [BC_W-1:0]             bc_data,
  input  logic                        qd_valid,
  input  logic [QD_W-1:0]             qd_data,
  output logic                        qd_credit,
  output logic                        rel_valid,
  output logic [SLOT_W-1:0]           rel_slot,
  output logic                        idle,
  output logic                        wave_valid,
  output logic                        wave_hdr,
  output logic                        wave_last,
  output logic [WAVE_W-1:0]           wave_data,
  input  logic                        retire,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  logic                             reset_n;

  logic                             head_valid;
  logic [QD_W-1:0]                  head_data;
  logic [3:0]                       head_pixels;
  logic [5:0]                       head_rows;
  logic                             pop;
  logic                             drained;

  logic                             issue_valid;
  logic                             config_valid;
  logic                             head_blocked;
  logic                             sb_empty;

  logic                             plane_ready;
  logic                             quads_pending;
  logic                             holding;
  logic                             next_valid;
  logic [COV_W-1:0]                 next_items;
  logic [3:0]                       next_centres;
  logic [5:0]                       next_samples;
  logic [5:0]                       next_rows;
  logic [POS_W-1:0]                 next_qx;
  logic [POS_W-1:0]                 next_qy;
  logic [ID_W-1:0]                  next_id;
  logic [1:0]                       next_rate;
  logic                             next_pixel;
  logic                             next_buffer;
  logic [1:0][PLANE_W-1:0]          buffer_i;
  logic [1:0][PLANE_W-1:0]          buffer_j;

  logic                             take;
  logic                             expand_busy;
  logic                             quads_busy;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][SPOS_W-1:0]     lane_x;
  logic [LANES-1:0][SPOS_W-1:0]     lane_y;
  logic [LANES-1:0][PLANE_W-1:0]    lane_plane_i;
  logic [LANES-1:0][PLANE_W-1:0]    lane_plane_j;
  logic [LANES-1:0][LANE_TAG_W-1:0] lane_tag;
  logic                             header_valid;
  logic [4:0]                       header_addr;
  logic [HDR_W-1:0]                 header_data;
  logic                             record_valid;
  logic [5:0]                       record_samples;
  logic [4:0]                       record_entries;
  logic [4:0]                       record_quads;
  logic [7:0]                       record_rows;
  logic                             close_valid;
  logic [4:0]                       close_quads;

  logic [LANES-1:0]                 sample_valid;
  logic [LANES-1:0][FP_W-1:0]       sample_i;
  logic [LANES-1:0][FP_W-1:0]       sample_j;
  logic [LANES-1:0][LANE_TAG_W-1:0] sample_tag;

  logic                             free_valid;
  logic [4:0]                       free_quads;
  logic [7:0]                       free_rows;

  // scan chains are stitched after placement
  assign scan_out = '0;

  hpxl_rst u_rst (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (reset_n)
  );

  assign drained = sb_empty && !holding;
  assign quads_busy = quads_pending || expand_busy;

  part_inq u_inq (
    .clk          (clk),
    .rst_n        (reset_n),
    .qd_valid     (qd_valid),
    .qd_data      (qd_data),
    .pop          (pop),
    .drained      (drained),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pixels  (head_pixels),
    .head_rows    (head_rows),
    .qd_credit    (qd_credit),
    .idle         (idle)
  );

  part_sb u_sb (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_kind     (head_data[QD_KIND_LSB +: 2]),
    .head_qx       (head_data[QUAD_QX_LSB +: POS_W]),
    .head_qy       (head_data[QUAD_QY_LSB +: POS_W]),
    .head_pixels   (head_pixels),
    .head_rows     (head_rows),
    .plane_ready   (plane_ready),
    .quads_pending (quads_busy),
    .close_valid   (close_valid),
    .close_quads   (close_quads),
    .free_valid    (free_valid),
    .free_quads    (free_quads),
    .free_rows     (free_rows),
    .pop           (pop),
    .issue_valid   (issue_valid),
    .config_valid  (config_valid),
    .head_blocked  (head_blocked),
    .empty         (sb_empty)
  );

  part_planes u_planes (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .issue_valid   (issue_valid),
    .issue_data    (head_data),
    .issue_rows    (head_rows),
    .take          (take),
    .ready         (plane_ready),
    .quads_pending (quads_pending),
    .holding       (holding),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .next_valid    (next_valid),
    .next_items    (next_items),
    .next_centres  (next_centres),
    .next_samples  (next_samples),
    .next_rows     (next_rows),
    .next_qx       (next_qx),
    .next_qy       (next_qy),
    .next_id       (next_id),
    .next_rate     (next_rate),
    .next_pixel    (next_pixel),
    .next_buffer   (next_buffer),
    .buffer_i      (buffer_i),
    .buffer_j      (buffer_j)
  );

  part_expand u_expand (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .next_valid     (next_valid),
    .next_items     (next_items),
    .next_centres   (next_centres),
    .next_samples   (next_samples),
    .next_rows      (next_rows),
    .next_qx        (next_qx),
    .next_qy        (next_qy),
    .next_id        (next_id),
    .next_rate      (next_rate),
    .next_pixel     (next_pixel),
    .next_buffer    (next_buffer),
    .buffer_i       (buffer_i),
    .buffer_j       (buffer_j),
    .quads_pending  (quads_pending),
    .head_blocked   (head_blocked),
    .config_valid   (config_valid),
    .config_index   (head_data[CFG_INDEX_LSB +: CFG_INDEX_W]),
    .config_value   (head_data[31:0]),
    .take           (take),
    .busy           (expand_busy),
    .lane_valid     (lane_valid),
    .lane_x         (lane_x),
    .lane_y         (lane_y),
    .lane_plane_i   (lane_plane_i),
    .lane_plane_j   (lane_plane_j),
    .lane_tag       (lane_tag),
    .header_valid   (header_valid),
    .header_addr    (header_addr),
    .header_data    (header_data),
    .record_valid   (record_valid),
    .record_samples (record_samples),
    .record_entries (record_entries),
    .record_quads   (record_quads),
    .record_rows    (record_rows),
    .close_valid    (close_valid),
    .close_quads    (close_quads)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    part_lane u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[k]),
      .in_x       (lane_x[k]),
      .in_y       (lane_y[k]),
      .in_plane_i (lane_plane_i[k]),
      .in_plane_j (lane_plane_j[k]),
      .in_tag     (lane_tag[k]),
      .out_valid  (sample_valid[k]),
      .out_i      (sample_i[k]),
      .out_j      (sample_j[k]),
      .out_tag    (sample_tag[k])
    );
  end

  part_launch u_launch (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_j       (sample_j),
    .sample_tag     (sample_tag),
    .header_valid   (header_valid),
    .header_addr    (header_addr),
    .header_data    (header_data),
    .record_valid   (record_valid),
    .record_samples (record_samples),
    .record_entries (record_entries),
    .record_quads   (record_quads),
    .record_rows    (record_rows),
    .retire         (retire),
    .wave_valid     (wave_valid),
    .wave_hdr       (wave_hdr),
    .wave_last      (wave_last),
    .wave_data      (wave_data),
    .free_valid     (free_valid),
    .free_quads     (free_quads),
    .free_rows      (free_rows)
  );

endmodule
