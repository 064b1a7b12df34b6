module part_launch
  import hpxl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 sample_valid,
  input  logic [LANES-1:0][FP_W-1:0]       sample_i,
  input  logic [LANES-1:0][FP_W-1:0]       sample_j,
  input  logic [LANES-1:0][LANE_TAG_W-1:0] sample_tag,
  input  logic                             header_valid,
  input  logic [4:0]                       header_addr,
  input  logic [HDR_W-1:0]                 header_data,
  input  logic                             record_valid,
  input  logic [5:0]                       record_samples,
  input  logic [4:0]                       record_entries,
  input  logic [4:0]                       record_quads,
  input  logic [7:0]                       record_rows,
  input  logic                             retire,
  output logic                             wave_valid,
  output logic                             wave_hdr,
  output logic                             wave_last,
  output logic [WAVE_W-1:0]                wave_data,
  output logic                             free_valid,
  output logic [4:0]                       free_quads,
  output logic [7:0]                       free_rows
);

  localparam int BANK_ADDR_W = $clog2(BANK_ROWS);
  localparam int ROW_W = BANK_ADDR_W + 1;
  localparam int RECORDS = SB_ENTRIES;
  localparam int RECORD_PTR_W = $clog2(RECORDS) + 1;
  localparam int STAGE = LANES + 2;
  localparam int CREDIT_W = $clog2(WAVE_CREDITS + 1);
  localparam int BEAT_SAMPLES = WAVE_W / SAMPLE_W;
  localparam int BEAT_ENTRIES = BEAT_COUNT_LSB / HDR_W;
  localparam logic [5:0] LANE_COUNT = 6'(LANES);
  localparam logic [1:0] PHASE_WAIT = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_SAMPLE = 2'd2;

  // wave records, one per closed wave until its last beat
  logic [5:0]              kept_samples [RECORDS];
  logic [4:0]              kept_entries [RECORDS];
  logic [4:0]              kept_quads [RECORDS];
  logic [7:0]              kept_rows [RECORDS];
  logic [RECORD_PTR_W-1:0] record_put;
  logic [RECORD_PTR_W-1:0] header_wave;
  logic [RECORD_PTR_W-1:0] done_wave;

  // bank writes
  logic [RECORD_PTR_W-1:0] write_wave;
  logic [5:0]              write_count;
  logic [ROW_W-1:0]        write_base;
  logic [ROW_W-1:0]        next_base;
  logic [4:0]              first_position;
  logic                    new_wave;
  logic [5:0]              lanes_used;
  logic [ROW_W-1:0]        base;
  logic [5:0]              count_after;
  logic [1:0]              lane_bank [LANES];
  logic [ROW_W-1:0]        lane_row [LANES];
  logic [SAMPLE_W-1:0]     lane_sample [LANES];
  logic [LANES-1:0]        bank_write;
  logic [BANK_ADDR_W-1:0]  bank_waddr [LANES];
  logic [SAMPLE_W-1:0]     bank_wdata [LANES];
  logic [ROW_W-1:0]        bank_row [LANES];

  // bank reads
  logic [RECORD_PTR_W-1:0] wave_after;
  logic [5:0]              written_after;
  logic [RECORD_PTR_W-1:0] read_wave;
  logic [5:0]              read_samples;
  logic [ROW_W-1:0]        read_row;
  logic [5:0]              read_count;
  logic [5:0]              read_need;
  logic [RECORD_PTR_W-1:0] write_lead;
  logic                    read_written;
  logic                    read_ready;
  logic                    command_load;
  logic                    command_valid;
  logic [ROW_W-1:0]        command_row;
  logic [1:0]              command_samples;
  logic                    command_last;
  logic                    read_go;
  logic [LANES-1:0]        bank_read;
  logic [SAMPLE_W-1:0]     bank_rdata [LANES];
  logic                    pending;
  logic [1:0]              pending_samples;
  logic                    pending_last;
  logic                    move;

  // read data register
  logic                    row_valid;
  logic [1:0]              row_count;
  logic                    row_end;
  logic [SAMPLE_W-1:0]     row_data [LANES];

  // staging register that packs sample beats
  logic [SAMPLE_W-1:0]     stage [STAGE];
  logic [2:0]              stage_count;
  logic                    stage_end;
  logic [SAMPLE_W-1:0]     stage_next [STAGE];
  logic                    row_same;
  logic                    use_row;
  logic                    fresh;
  logic                    row_take;
  logic [3:0]              total;
  logic                    end_in;
  logic                    sample_emit;
  logic [3:0]              emitted;
  logic                    sample_last;
  logic [WAVE_W-1:0]       sample_beat;

  // header beats
  logic                    head_active;
  logic [4:0]              head_left;
  logic [2:0]              head_target;
  logic [2:0]              head_asked;
  logic [2:0]              head_got;
  logic                    head_first;
  logic [5:0]              head_samples;
  logic                    head_pending;
  logic [4:0]              head_ptr;
  logic [HDR_W-1:0]        head_entry [BEAT_ENTRIES];
  logic [HDR_W-1:0]        head_rdata;
  logic                    head_activate;
  logic                    head_ask;
  logic                    head_ready;
  logic                    head_last;
  logic [WAVE_W-1:0]       header_beat;

  // link
  logic [1:0]              phase;
  logic [CREDIT_W-1:0]     credits;
  logic                    retire_seen;
  logic                    header_emit;
  logic                    wave_start;
  logic [ROW_W-1:0]        unread_row;

  function automatic logic [5:0] ceil_rows(input logic [5:0] samples);
    return 6'((samples + LANE_COUNT - 6'd1) / LANE_COUNT);
  endfunction

  // records
  always_ff @(posedge clk) begin
    if (record_valid) begin
      kept_samples[record_put[RECORD_PTR_W-2:0]] <= record_samples;
      kept_entries[record_put[RECORD_PTR_W-2:0]] <= record_entries;
      kept_quads[record_put[RECORD_PTR_W-2:0]] <= record_quads;
      kept_rows[record_put[RECORD_PTR_W-2:0]] <= record_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_put <= '0;
    else if (record_valid)
      record_put <= record_put + 1'b1;
  end

  // sample n of a wave to bank n mod LANES
  assign first_position = sample_tag[0][4:0];
  assign new_wave = sample_valid[0] && first_position == '0;
  assign base = new_wave ? next_base : write_base;

  always_comb begin
    lanes_used = '0;
    for (int k = 0; k < LANES; k++)
      lanes_used = lanes_used + 6'(sample_valid[k]);
  end

  assign count_after = (new_wave ? 6'd0 : write_count) + lanes_used;

  for (genvar k = 0; k < LANES; k++) begin : g_sample
    assign lane_bank[k] = 2'(sample_tag[k][4:0] % 5'(LANES));
    assign lane_row[k] = base + ROW_W'(sample_tag[k][4:0] / 5'(LANES));
    assign lane_sample[k] = {sample_j[k], sample_i[k]};
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_write[b] = 1'b0;
      bank_row[b] = lane_row[0];
      bank_wdata[b] = lane_sample[0];
      for (int k = 0; k < LANES; k++) begin
        if (sample_valid[k] && lane_bank[k] == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_row[b] = lane_row[k];
          bank_wdata[b] = lane_sample[k];
        end
      end
      bank_waddr[b] = bank_row[b][BANK_ADDR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wave <= '1;
      write_count <= '0;
      write_base <= '0;
      next_base <= '0;
    end
    else if (sample_valid[0]) begin
      if (new_wave)
        write_wave <= write_wave + 1'b1;
      write_count <= count_after;
      write_base <= base;
      next_base <= base + ROW_W'(ceil_rows(count_after));
    end
  end

  // the next row to read is chosen one cycle ahead, from the samples
  // written by the end of this cycle, so that it is read in the next
  assign wave_after = new_wave ? write_wave + 1'b1 : write_wave;
  assign written_after = sample_valid[0] ? count_after : write_count;
  assign read_count = kept_samples[read_wave[RECORD_PTR_W-2:0]];
  assign read_need = (read_samples + LANE_COUNT < read_count) ? read_samples + LANE_COUNT : read_count;
  assign write_lead = wave_after - read_wave;
  assign read_written = (write_lead == '0) ? written_after >= read_need : write_lead <= RECORD_PTR_W'(RECORDS);
  assign read_ready = read_wave != record_put && read_written;
  assign command_load = read_ready && (!command_valid || read_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wave <= '0;
      read_samples <= '0;
      read_row <= '0;
      command_valid <= 1'b0;
    end
    else begin
      if (command_load) begin
        read_row <= read_row + 1'b1;
        if (read_need == read_count) begin
          read_wave <= read_wave + 1'b1;
          read_samples <= '0;
        end
        else begin
          read_samples <= read_need;
        end
      end
      command_valid <= command_load || (command_valid && !read_go);
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_row <= read_row;
      command_samples <= 2'(read_need - read_samples);
      command_last <= read_need == read_count;
    end
  end

  // read, then the macro holds the data until the read data register is free
  assign move = pending && (!row_valid || row_take);
  assign read_go = command_valid && (!pending || move);

  always_comb begin
    for (int b = 0; b < LANES; b++)
      bank_read[b] = read_go && 2'(b) < command_samples;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= read_go || (pending && !move);
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      pending_samples <= command_samples;
      pending_last <= command_last;
    end
  end

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    hpxl_rf_128x64 u_bank (
      .clk     (clk),
      .test_en (scan_en),
      .wen     (bank_write[b]),
      .waddr   (bank_waddr[b]),
      .wdata   (bank_wdata[b]),
      .ren     (bank_read[b]),
      .raddr   (command_row[BANK_ADDR_W-1:0]),
      .rdata   (bank_rdata[b])
    );
  end

  // read data in its own register
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= move || (row_valid && !row_take);
  end

  always_ff @(posedge clk) begin
    if (move) begin
      row_count <= pending_samples;
      row_end <= pending_last;
      for (int b = 0; b < LANES; b++)
        row_data[b] <= bank_rdata[b];
    end
  end

  // staged samples first, then the row behind them
  assign row_same = row_valid && !stage_end;
  assign use_row = (phase == PHASE_SAMPLE) ? row_same : row_same && 4'(stage_count) + 4'(row_count) <= 4'(STAGE);
  assign total = 4'(stage_count) + (use_row ? 4'(row_count) : 4'd0);
  assign end_in = stage_end || (use_row && row_end);
  assign sample_emit = phase == PHASE_SAMPLE && (total >= 4'(BEAT_SAMPLES) || (end_in && total != '0));
  assign emitted = !sample_emit ? 4'd0 : (total > 4'(BEAT_SAMPLES)) ? 4'(BEAT_SAMPLES) : total;
  assign sample_last = sample_emit && end_in && total <= 4'(BEAT_SAMPLES);
  assign fresh = sample_last && stage_end && row_valid;
  assign row_take = use_row || fresh;

  // each beat and staging slot takes a staged sample or one of the row's,
  // chosen by one-hot selects so that the data pass a single and-or level
  always_comb begin
    for (int j = 0; j < BEAT_SAMPLES; j++) begin
      sample_beat[SAMPLE_W*j +: SAMPLE_W] = '0;
      if (j < STAGE && 3'(j) < stage_count && 4'(j) < emitted)
        sample_beat[SAMPLE_W*j +: SAMPLE_W] = stage[j];
      for (int b = 0; b < LANES; b++)
        if (use_row && 4'(j) == 4'(stage_count) + 4'(b) && 4'(j) < emitted)
          sample_beat[SAMPLE_W*j +: SAMPLE_W] = sample_beat[SAMPLE_W*j +: SAMPLE_W] | row_data[b];
    end
  end

  always_comb begin
    for (int j = 0; j < STAGE; j++) begin
      stage_next[j] = '0;
      for (int e = 0; e <= BEAT_SAMPLES; e++)
        if (j + e < STAGE && !fresh && emitted == 4'(e) && 3'(j + e) < stage_count)
          stage_next[j] = stage_next[j] | stage[j + e];
      for (int b = 0; b < LANES; b++)
        if (fresh ? b == j : use_row && 4'(j) + emitted == 4'(stage_count) + 4'(b))
          stage_next[j] = stage_next[j] | row_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_end <= 1'b0;
    end
    else if (fresh) begin
      stage_count <= 3'(row_count);
      stage_end <= row_end;
    end
    else begin
      stage_count <= 3'(total - emitted);
      stage_end <= end_in && !sample_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < STAGE; j++)
      stage[j] <= stage_next[j];
  end

  // header beats, read ahead of the wave's turn on the link
  assign head_activate = !head_active && header_wave != record_put;
  assign head_ask = head_active && head_asked != head_target;
  assign head_ready = head_active && head_got == head_target;
  assign head_last = head_left == '0;

  hpxl_rf_32x46 u_hdr (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (header_valid),
    .waddr   (header_addr),
    .wdata   (header_data),
    .ren     (head_ask),
    .raddr   (head_ptr),
    .rdata   (head_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_active <= 1'b0;
      head_pending <= 1'b0;
      head_ptr <= '0;
      header_wave <= '0;
    end
    else begin
      head_pending <= head_ask;
      if (head_ask)
        head_ptr <= head_ptr + 1'b1;
      if (head_activate)
        head_active <= 1'b1;
      else if (header_emit && head_last) begin
        head_active <= 1'b0;
        header_wave <= header_wave + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_activate) begin
      head_left <= kept_entries[header_wave[RECORD_PTR_W-2:0]];
      head_target <= (kept_entries[header_wave[RECORD_PTR_W-2:0]] > 5'(BEAT_ENTRIES)) ? 3'(BEAT_ENTRIES) : 3'(kept_entries[header_wave[RECORD_PTR_W-2:0]]);
      head_samples <= kept_samples[header_wave[RECORD_PTR_W-2:0]];
      head_asked <= '0;
      head_got <= '0;
      head_first <= 1'b1;
    end
    else if (header_emit) begin
      head_target <= (head_left > 5'(BEAT_ENTRIES)) ? 3'(BEAT_ENTRIES) : 3'(head_left);
      head_asked <= '0;
      head_got <= '0;
      head_first <= 1'b0;
    end
    else begin
      if (head_ask) begin
        head_asked <= head_asked + 1'b1;
        head_left <= head_left - 1'b1;
      end
      if (head_pending) begin
        head_entry[head_got[1:0]] <= head_rdata;
        head_got <= head_got + 1'b1;
      end
    end
  end

  always_comb begin
    header_beat = '0;
    for (int e = 0; e < BEAT_ENTRIES; e++)
      if (3'(e) < head_target)
        header_beat[HDR_W*e +: HDR_W] = head_entry[e];
    header_beat[BEAT_COUNT_LSB +: 6] = head_samples;
    header_beat[BEAT_ENTRIES_LSB +: 2] = 2'(head_target - 3'd1);
  end

  // one wave at a time on the link, header beats first
  assign header_emit = head_ready && (phase == PHASE_HEADER || (phase == PHASE_WAIT && credits != '0));
  assign wave_start = header_emit && phase == PHASE_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_WAIT;
      credits <= CREDIT_W'(WAVE_CREDITS);
      retire_seen <= 1'b0;
      wave_valid <= 1'b0;
      wave_hdr <= 1'b0;
      wave_last <= 1'b0;
      free_valid <= 1'b0;
      done_wave <= '0;
    end
    else begin
      retire_seen <= retire;
      credits <= credits - CREDIT_W'(wave_start) + CREDIT_W'(retire_seen);
      if (header_emit)
        phase <= head_last ? PHASE_SAMPLE : PHASE_HEADER;
      else if (sample_last)
        phase <= PHASE_WAIT;
      wave_valid <= header_emit || sample_emit;
      wave_hdr <= header_emit;
      wave_last <= sample_last;
      free_valid <= sample_last;
      if (sample_last)
        done_wave <= done_wave + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_emit)
      wave_data <= header_beat;
    else if (sample_emit)
      wave_data <= sample_beat;
  end

  always_ff @(posedge clk) begin
    if (sample_last) begin
      free_quads <= kept_quads[done_wave[RECORD_PTR_W-2:0]];
      free_rows <= kept_rows[done_wave[RECORD_PTR_W-2:0]];
    end
  end

  assign unread_row = command_valid ? command_row : read_row;

`ifndef SYNTHESIS
  logic reset_seen;

  part_reset_seen u_reset_seen (.clk, .rst_n, .seen (reset_seen));

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(header_valid && head_ask && header_addr == head_ptr));
      assert (credits <= CREDIT_W'(WAVE_CREDITS));
      assert (!(wave_start && !head_first));
      assert (RECORD_PTR_W'(record_put - done_wave) <= RECORD_PTR_W'(RECORDS));
      for (int b = 0; b < LANES; b++) begin
        assert (!(bank_write[b] && bank_read[b] && bank_waddr[b] == command_row[BANK_ADDR_W-1:0]));
        assert (!(bank_write[b] && ROW_W'(bank_row[b] - unread_row) >= ROW_W'(BANK_ROWS)));
      end
    end
  end
`endif

endmodule
