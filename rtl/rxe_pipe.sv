// Receive pipeline from the TOE input to chunks, events and SQEs (edges 0 to 5).
module rxe_pipe #(
  parameter int PARSE_SLICES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                toe_valid,
  output logic                toe_ready,
  input  logic [7:0]          toe_conn,
  input  logic [5:0]          toe_bytes,
  input  logic [255:0]        toe_data,

  output logic [1:0]          chunk_valid,
  output logic [58:0]         chunk_addr,
  output logic [1:0][4:0]     chunk_first,
  output logic [1:0][4:0]     chunk_last,
  output logic [1:0][255:0]   chunk_data,
  output logic [7:0]          chunk_conn,
  output logic                chunk_close,
  input  logic                staging_room,

  output logic [1:0]          event_push,
  output logic [1:0][63:0]    event_data,
  input  logic                event_room,

  output logic                sqe_valid,
  output logic [511:0]        sqe_data,
  output logic [7:0]          sqe_conn,
  output logic                sqe_has_data,
  input  logic [63:12]        page_head,
  input  logic [4:0]          page_count,
  input  logic                capsule_room,

  input  logic                fw_ctx_req,
  input  logic                fw_ctx_write,
  input  logic [7:0]          fw_ctx_index,
  input  logic [127:0]        fw_ctx_wdata,
  output logic                fw_ctx_done,
  output logic [127:0]        fw_ctx_rdata,

  input  logic                fw_tag_req,
  input  logic                fw_tag_write,
  input  logic [7:0]          fw_tag_index,
  input  logic [127:0]        fw_tag_wdata,
  output logic                fw_tag_done,
  output logic [127:0]        fw_tag_rdata,

  output logic                sweep_busy
);

  // Slice 1 signals exist in every build and are tied off with one slice.
  localparam int SLICES = 2;

  // INGRESS
  logic         beat_valid;
  logic [7:0]   beat_conn;
  logic [5:0]   beat_bytes;
  logic [5:0]   beat_start;
  logic [255:0] beat_data;
  logic [1:0]   context_state;
  logic         context_header_digest;
  logic         context_data_digest;
  logic [15:0]  context_offset;
  logic [4:0]   context_lane;
  logic [4:0]   context_residue_first;
  logic [31:0]  context_crc;
  logic [575:0] context_header;

  logic         pass_used;
  logic [5:0]   pass_end;
  logic         pass_claim;
  logic [1:0]   next_state;
  logic [15:0]  next_offset;
  logic [4:0]   next_lane;
  logic [4:0]   next_residue_first;
  logic [575:0] next_header;
  logic [71:0]  next_header_write;

  logic         late_valid;
  logic [31:0]  late_crc;
  logic         late_residue_write;
  logic [255:0] late_residue;
  logic         late_chunk_write;
  logic [58:0]  late_chunk;
  logic         late_complete_write;
  logic         late_complete;
  logic         late_stop;
  logic [255:0] read_residue;
  logic [58:0]  read_chunk;
  logic         read_complete;

  logic         sweep_active;
  logic [7:0]   sweep_index;
  logic [2:0]   page_claims;

  logic         stage3_valid;
  logic [7:0]   stage3_conn;
  logic         stage4_valid;
  logic [7:0]   stage4_conn;

  rxe_ingress u_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .toe_valid             (toe_valid),
    .toe_ready             (toe_ready),
    .toe_conn              (toe_conn),
    .toe_bytes             (toe_bytes),
    .toe_data              (toe_data),
    .room                  (staging_room && event_room && capsule_room),
    .page_count            (page_count),
    .page_claims           (page_claims),
    .beat_valid            (beat_valid),
    .beat_conn             (beat_conn),
    .beat_bytes            (beat_bytes),
    .beat_start            (beat_start),
    .beat_data             (beat_data),
    .context_state         (context_state),
    .context_header_digest (context_header_digest),
    .context_data_digest   (context_data_digest),
    .context_offset        (context_offset),
    .context_lane          (context_lane),
    .context_residue_first (context_residue_first),
    .context_crc           (context_crc),
    .context_header        (context_header),
    .pass_used             (pass_used),
    .pass_end              (pass_end),
    .pass_claim            (pass_claim),
    .next_state            (next_state),
    .next_offset           (next_offset),
    .next_lane             (next_lane),
    .next_residue_first    (next_residue_first),
    .next_header           (next_header),
    .next_header_write     (next_header_write),
    .late_valid            (late_valid),
    .late_conn             (stage4_conn),
    .late_crc              (late_crc),
    .late_residue_write    (late_residue_write),
    .late_residue          (late_residue),
    .late_chunk_write      (late_chunk_write),
    .late_chunk            (late_chunk),
    .late_complete_write   (late_complete_write),
    .late_complete         (late_complete),
    .late_stop             (late_stop),
    .read_conn             (stage4_conn),
    .read_residue          (read_residue),
    .read_chunk            (read_chunk),
    .read_complete         (read_complete),
    .stage3_valid          (stage3_valid),
    .stage3_conn           (stage3_conn),
    .stage4_valid          (stage4_valid),
    .stage4_conn           (stage4_conn),
    .fw_ctx_req            (fw_ctx_req),
    .fw_ctx_write          (fw_ctx_write),
    .fw_ctx_index          (fw_ctx_index),
    .fw_ctx_wdata          (fw_ctx_wdata),
    .fw_ctx_done           (fw_ctx_done),
    .fw_ctx_rdata          (fw_ctx_rdata),
    .sweep_busy            (sweep_busy),
    .sweep_active          (sweep_active),
    .sweep_index           (sweep_index)
  );

  // EDGE-3 REGISTERS
  logic                        late_fail;
  logic                        stage3_kill;
  logic [31:0]                 stage3_crc;
  logic [SLICES-1:0]           stage3_slice;
  logic [1:0][5:0]             stage3_engine_low;
  logic [1:0][5:0]             stage3_engine_high;
  logic                        stage3_engine_init;
  logic [1:0]                  stage3_engine_check;
  logic [1:0]                  stage3_engine_data;     // 0 header range, 1 data range
  logic [1:0]                  stage3_engine_slice;
  logic [1:0]                  stage3_crc_end;         // valid, engine
  logic [SLICES-1:0]           stage3_late_check;
  logic [SLICES-1:0]           stage3_capsule_too_long;
  logic [SLICES-1:0]           stage3_tag_request;
  logic [SLICES-1:0]           stage3_start_known;
  logic                        stage3_start_capsule;
  logic [SLICES-1:0][1:0]      stage3_event_count;
  logic [SLICES-1:0]           stage3_event_error;
  logic [SLICES-1:0]           stage3_event_transfer;
  logic [SLICES-1:0][63:0]     stage3_event_first;
  logic [31:0]                 stage3_event_maxr2t;
  logic [SLICES-1:0][7:0]      stage3_pdu_type;
  logic                        stage3_write;
  logic                        stage3_write_slice;
  logic                        stage3_write_start;
  logic                        stage3_write_end;
  logic                        stage3_merge_full;
  logic                        stage3_merge_second;
  logic [4:0]                  stage3_merge_first;
  logic [4:0]                  stage3_merge_last;
  logic [4:0]                  stage3_merge_second_last;
  logic                        stage3_sqe_has_data;
  logic [255:0]                stage3_data;

  // PARSE SLICES
  logic [SLICES-1:0]            slice_used;
  logic [SLICES-1:0][5:0]       slice_segment_end;
  logic [SLICES-1:0]            slice_pdu_end;
  logic [SLICES-1:0]            slice_icreq_end;
  logic [SLICES-1:0][1:0]       slice_state;
  logic [SLICES-1:0][15:0]      slice_offset;
  logic [SLICES-1:0][4:0]       slice_lane;
  logic [SLICES-1:0][4:0]       slice_residue_first;
  logic [SLICES-1:0][575:0]     slice_header;
  logic [SLICES-1:0][71:0]      slice_header_write;
  logic [SLICES-1:0]            slice_header_range;
  logic [SLICES-1:0]            slice_data_range;
  logic [SLICES-1:0][5:0]       slice_header_low;
  logic [SLICES-1:0][5:0]       slice_header_high;
  logic [SLICES-1:0]            slice_header_init;
  logic [SLICES-1:0]            slice_header_check;
  logic [SLICES-1:0][5:0]       slice_data_low;
  logic [SLICES-1:0][5:0]       slice_data_high;
  logic [SLICES-1:0]            slice_data_init;
  logic [SLICES-1:0]            slice_data_check;
  logic [SLICES-1:0][1:0]       slice_crc_end;
  logic [SLICES-1:0]            slice_write_valid;
  logic [SLICES-1:0]            slice_write_start;
  logic [SLICES-1:0]            slice_write_end;
  logic [SLICES-1:0][4:0]       slice_rotate_amount;
  logic [SLICES-1:0][4:0]       slice_merge_lane;
  logic [SLICES-1:0][4:0]       slice_merge_first;
  logic [SLICES-1:0]            slice_merge_full;
  logic [SLICES-1:0]            slice_merge_second;
  logic [SLICES-1:0][4:0]       slice_merge_last;
  logic [SLICES-1:0][4:0]       slice_merge_second_last;
  logic [SLICES-1:0]            slice_late_check;
  logic [SLICES-1:0]            slice_tag_request;
  logic [SLICES-1:0][15:0]      slice_tag;
  logic [SLICES-1:0][31:0]      slice_data_offset;
  logic [SLICES-1:0][31:0]      slice_data_length;
  logic [SLICES-1:0]            slice_capsule_too_long;
  logic [SLICES-1:0]            slice_sqe_now;
  logic [SLICES-1:0]            slice_sqe_has_data;
  logic [SLICES-1:0][511:0]     slice_sqe;
  logic [SLICES-1:0][1:0]       slice_event_count;
  logic [SLICES-1:0]            slice_event_error;
  logic [SLICES-1:0]            slice_event_transfer;
  logic [SLICES-1:0][1:0][63:0] slice_event_data;
  logic [SLICES-1:0][7:0]       slice_pdu_type;

  logic allow_tag;
  logic allow_sqe;
  logic tag_lookup_pending;
  logic tag_fw_block;
  logic stage3_sqe;
  logic stage4_sqe;

  // A lookup at edge 4 right after one whose progress is written at edge 5
  // would meet it on the single tag port, so it waits a pass.
  assign allow_tag = !tag_lookup_pending && !tag_fw_block;
  assign allow_sqe = !stage3_sqe && !stage4_sqe;

  rxe_parse_slice #(
    .CONTINUES (1'b1)
  ) u_slice0 (
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .start             (beat_start),
    .state_in          (context_state),
    .header_digest     (context_header_digest),
    .data_digest       (context_data_digest),
    .offset_in         (context_offset),
    .header_in         (context_header),
    .lane_in           (context_lane),
    .residue_first_in  (context_residue_first),
    .allow_data        (1'b1),
    .allow_tag         (allow_tag),
    .allow_sqe         (allow_sqe),
    .allow_high_header (!(stage3_write && stage3_conn == beat_conn)),
    .digest_budget     (2'd2),
    .used              (slice_used[0]),
    .segment_end       (slice_segment_end[0]),
    .pdu_end           (slice_pdu_end[0]),
    .icreq_end         (slice_icreq_end[0]),
    .state_out         (slice_state[0]),
    .offset_out        (slice_offset[0]),
    .lane_out          (slice_lane[0]),
    .residue_first_out (slice_residue_first[0]),
    .header_out        (slice_header[0]),
    .header_write      (slice_header_write[0]),
    .header_range      (slice_header_range[0]),
    .data_range        (slice_data_range[0]),
    .header_low        (slice_header_low[0]),
    .header_high       (slice_header_high[0]),
    .header_init       (slice_header_init[0]),
    .header_check      (slice_header_check[0]),
    .data_low          (slice_data_low[0]),
    .data_high         (slice_data_high[0]),
    .data_init         (slice_data_init[0]),
    .data_check        (slice_data_check[0]),
    .crc_end           (slice_crc_end[0]),
    .write_valid       (slice_write_valid[0]),
    .write_start       (slice_write_start[0]),
    .write_end         (slice_write_end[0]),
    .rotate_amount     (slice_rotate_amount[0]),
    .merge_lane        (slice_merge_lane[0]),
    .merge_first       (slice_merge_first[0]),
    .merge_full        (slice_merge_full[0]),
    .merge_second      (slice_merge_second[0]),
    .merge_last        (slice_merge_last[0]),
    .merge_second_last (slice_merge_second_last[0]),
    .late_check        (slice_late_check[0]),
    .tag_request       (slice_tag_request[0]),
    .tag               (slice_tag[0]),
    .data_offset       (slice_data_offset[0]),
    .data_length       (slice_data_length[0]),
    .capsule_too_long  (slice_capsule_too_long[0]),
    .sqe_now           (slice_sqe_now[0]),
    .sqe_has_data      (slice_sqe_has_data[0]),
    .sqe               (slice_sqe[0]),
    .event_count       (slice_event_count[0]),
    .event_error       (slice_event_error[0]),
    .event_transfer    (slice_event_transfer[0]),
    .event_data        (slice_event_data[0]),
    .pdu_type          (slice_pdu_type[0])
  );

  if (PARSE_SLICES > 1) begin : g_second_slice
    rxe_parse_slice #(
      .CONTINUES (1'b0)
    ) u_slice1 (
      .beat_data         (beat_data),
      .beat_bytes        (beat_bytes),
      .start             (slice_segment_end[0]),
      .state_in          (slice_state[0]),
      .header_digest     (context_header_digest),
      .data_digest       (context_data_digest),
      .offset_in         (16'd0),
      .header_in         (576'b0),
      .lane_in           (slice_lane[0]),
      .residue_first_in  (slice_residue_first[0]),
      .allow_data        (!slice_write_valid[0]),
      .allow_tag         (allow_tag && !slice_tag_request[0]),
      .allow_sqe         (allow_sqe && !slice_sqe_now[0]),
      .allow_high_header (1'b1),
      .digest_budget     (2'd2 - {1'b0, slice_header_range[0]} - {1'b0, slice_data_range[0]}),
      .used              (slice_used[1]),
      .segment_end       (slice_segment_end[1]),
      .pdu_end           (slice_pdu_end[1]),
      .icreq_end         (slice_icreq_end[1]),
      .state_out         (slice_state[1]),
      .offset_out        (slice_offset[1]),
      .lane_out          (slice_lane[1]),
      .residue_first_out (slice_residue_first[1]),
      .header_out        (slice_header[1]),
      .header_write      (slice_header_write[1]),
      .header_range      (slice_header_range[1]),
      .data_range        (slice_data_range[1]),
      .header_low        (slice_header_low[1]),
      .header_high       (slice_header_high[1]),
      .header_init       (slice_header_init[1]),
      .header_check      (slice_header_check[1]),
      .data_low          (slice_data_low[1]),
      .data_high         (slice_data_high[1]),
      .data_init         (slice_data_init[1]),
      .data_check        (slice_data_check[1]),
      .crc_end           (slice_crc_end[1]),
      .write_valid       (slice_write_valid[1]),
      .write_start       (slice_write_start[1]),
      .write_end         (slice_write_end[1]),
      .rotate_amount     (slice_rotate_amount[1]),
      .merge_lane        (slice_merge_lane[1]),
      .merge_first       (slice_merge_first[1]),
      .merge_full        (slice_merge_full[1]),
      .merge_second      (slice_merge_second[1]),
      .merge_last        (slice_merge_last[1]),
      .merge_second_last (slice_merge_second_last[1]),
      .late_check        (slice_late_check[1]),
      .tag_request       (slice_tag_request[1]),
      .tag               (slice_tag[1]),
      .data_offset       (slice_data_offset[1]),
      .data_length       (slice_data_length[1]),
      .capsule_too_long  (slice_capsule_too_long[1]),
      .sqe_now           (slice_sqe_now[1]),
      .sqe_has_data      (slice_sqe_has_data[1]),
      .sqe               (slice_sqe[1]),
      .event_count       (slice_event_count[1]),
      .event_error       (slice_event_error[1]),
      .event_transfer    (slice_event_transfer[1]),
      .event_data        (slice_event_data[1]),
      .pdu_type          (slice_pdu_type[1])
    );
  end else begin : g_one_slice
    assign slice_used[1] = 1'b0;
    assign slice_segment_end[1] = slice_segment_end[0];
    assign slice_pdu_end[1] = 1'b0;
    assign slice_icreq_end[1] = 1'b0;
    assign slice_state[1] = slice_state[0];
    assign slice_offset[1] = slice_offset[0];
    assign slice_lane[1] = slice_lane[0];
    assign slice_residue_first[1] = slice_residue_first[0];
    assign slice_header[1] = slice_header[0];
    assign slice_header_write[1] = slice_header_write[0];
    assign slice_header_range[1] = 1'b0;
    assign slice_data_range[1] = 1'b0;
    assign slice_header_low[1] = 6'd0;
    assign slice_header_high[1] = 6'd0;
    assign slice_header_init[1] = 1'b1;
    assign slice_header_check[1] = 1'b0;
    assign slice_data_low[1] = 6'd0;
    assign slice_data_high[1] = 6'd0;
    assign slice_data_init[1] = 1'b1;
    assign slice_data_check[1] = 1'b0;
    assign slice_crc_end[1] = 2'd0;
    assign slice_write_valid[1] = 1'b0;
    assign slice_write_start[1] = 1'b0;
    assign slice_write_end[1] = 1'b0;
    assign slice_rotate_amount[1] = 5'd0;
    assign slice_merge_lane[1] = 5'd0;
    assign slice_merge_first[1] = 5'd0;
    assign slice_merge_full[1] = 1'b0;
    assign slice_merge_second[1] = 1'b0;
    assign slice_merge_last[1] = 5'd0;
    assign slice_merge_second_last[1] = 5'd0;
    assign slice_late_check[1] = 1'b0;
    assign slice_tag_request[1] = 1'b0;
    assign slice_tag[1] = 16'd0;
    assign slice_data_offset[1] = 32'd0;
    assign slice_data_length[1] = 32'd0;
    assign slice_capsule_too_long[1] = 1'b0;
    assign slice_sqe_now[1] = 1'b0;
    assign slice_sqe_has_data[1] = 1'b0;
    assign slice_sqe[1] = 512'b0;
    assign slice_event_count[1] = 2'd0;
    assign slice_event_error[1] = 1'b0;
    assign slice_event_transfer[1] = 1'b0;
    assign slice_event_data[1] = 128'b0;
    assign slice_pdu_type[1] = 8'd0;
  end

  // PASS
  // The second slice runs on the PDU that starts where the first one ended.
  // Whatever the pass leaves over stays in the beat register for another pass.
  logic               second_runs;
  logic [SLICES-1:0]  pass_slice;
  logic               write_slice;

  assign second_runs = PARSE_SLICES > 1 && slice_pdu_end[0] && slice_segment_end[0] < beat_bytes && !slice_icreq_end[0];
  assign pass_slice = {second_runs && slice_used[1], slice_used[0]};
  assign pass_used = beat_valid && |pass_slice;
  assign pass_end = second_runs ? slice_segment_end[1] : slice_segment_end[0];
  assign pass_claim = beat_valid && slice_sqe_now[0] && slice_sqe_has_data[0];
  assign write_slice = !slice_write_valid[0];

  assign next_state = second_runs ? slice_state[1] : slice_state[0];
  assign next_offset = second_runs ? slice_offset[1] : slice_offset[0];
  assign next_lane = second_runs ? slice_lane[1] : slice_lane[0];
  assign next_residue_first = second_runs ? slice_residue_first[1] : slice_residue_first[0];
  assign next_header = second_runs ? slice_header[1] : slice_header[0];
  assign next_header_write = second_runs ? slice_header_write[1] : slice_header_write[0];

  // EDGE 3
  // DIGEST RANGES
  // The digested ranges of a pass, in byte order, go to the two engines. The
  // slices keep a pass to two such ranges.
  logic [3:0]      range_valid;
  logic [3:0][5:0] range_low;
  logic [3:0][5:0] range_high;
  logic [3:0]      range_init;
  logic [3:0]      range_check;
  logic [1:0]      first_range;
  logic [1:0]      second_range;
  logic [1:0]      last_range;
  logic [1:0]      crc_end_code;

  assign range_valid = {slice_data_range[1] && second_runs, slice_header_range[1] && second_runs,
                        slice_data_range[0], slice_header_range[0]};
  assign range_low = {slice_data_low[1], slice_header_low[1], slice_data_low[0], slice_header_low[0]};
  assign range_high = {slice_data_high[1], slice_header_high[1], slice_data_high[0], slice_header_high[0]};
  assign range_init = {slice_data_init[1], slice_header_init[1], slice_data_init[0], slice_header_init[0]};
  assign range_check = {slice_data_check[1], slice_header_check[1], slice_data_check[0], slice_header_check[0]};

  always_comb begin
    first_range = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (range_valid[r])
        first_range = 2'(r);
    end
    second_range = first_range;
    for (int r = 3; r >= 0; r--) begin
      if (range_valid[r] && 2'(r) > first_range)
        second_range = 2'(r);
    end
  end

  // Engine holding the connection's CRC register at the end of the pass
  always_comb begin
    if (second_runs)
      last_range = slice_crc_end[1] == 2'd2 ? 2'd3 : 2'd2;
    else
      last_range = slice_crc_end[0] == 2'd2 ? 2'd1 : 2'd0;
    crc_end_code = {(second_runs ? slice_crc_end[1] : slice_crc_end[0]) != 2'd0, last_range != first_range};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_sqe <= 1'b0;
    end else begin
      stage3_valid <= pass_used;
      stage3_sqe <= pass_used && slice_sqe_now[0];
    end
  end

  always_ff @(posedge clk) begin
    stage3_kill <= late_fail && beat_conn == stage4_conn;
    stage3_conn <= beat_conn;
    stage3_crc <= context_crc;
    stage3_slice <= pass_slice;
    stage3_engine_low <= {range_low[second_range], range_low[first_range]};
    stage3_engine_high <= {range_valid[second_range] && second_range != first_range ? range_high[second_range] : range_low[second_range],
                           range_valid[first_range] ? range_high[first_range] : range_low[first_range]};
    stage3_engine_init <= range_init[first_range];
    stage3_engine_check <= {range_check[second_range] && second_range != first_range, range_check[first_range] && range_valid[first_range]};
    stage3_engine_data <= {second_range[0], first_range[0]};
    stage3_engine_slice <= {second_range[1], first_range[1]};
    stage3_crc_end <= crc_end_code;
    stage3_late_check <= slice_late_check;
    stage3_capsule_too_long <= slice_capsule_too_long;
    stage3_tag_request <= slice_tag_request & pass_slice;
    stage3_start_known <= (slice_tag_request | (slice_sqe_now & slice_sqe_has_data)) & pass_slice;
    stage3_start_capsule <= slice_sqe_now[0];
    stage3_event_count <= slice_event_count;
    stage3_event_error <= slice_event_error;
    stage3_event_transfer <= slice_event_transfer;
    stage3_event_first <= {slice_event_data[1][0], slice_event_data[0][0]};
    stage3_event_maxr2t <= slice_event_data[0][1][47:16];
    stage3_pdu_type <= slice_pdu_type;
    stage3_write <= pass_used && |(slice_write_valid & pass_slice);
    stage3_write_slice <= write_slice;
    stage3_write_start <= slice_write_start[write_slice];
    stage3_write_end <= slice_write_end[write_slice];
    stage3_merge_full <= slice_merge_full[write_slice];
    stage3_merge_second <= slice_merge_second[write_slice];
    stage3_merge_first <= slice_merge_first[write_slice];
    stage3_merge_last <= slice_merge_last[write_slice];
    stage3_merge_second_last <= slice_merge_second_last[write_slice];
    stage3_sqe_has_data <= slice_sqe_has_data[0];
  end

  logic beat_clock;

  rxe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pass_used),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    stage3_data <= beat_data;
  end

  // SQE is held from edge 3, so no other SQE may pass the parse stage until
  // this one has left at edge 5.
  logic sqe_clock;

  rxe_clock_gate u_sqe_gate (
    .clk         (clk),
    .enable      (beat_valid && slice_sqe_now[0]),
    .test_enable (scan_en),
    .gated_clk   (sqe_clock)
  );

  always_ff @(posedge sqe_clock) begin
    sqe_data <= slice_sqe[0];
  end

  // DIGESTS
  logic              stage5_valid;
  logic [7:0]        stage5_conn;
  logic [31:0]       stage5_crc;
  logic [31:0]       stage4_crc;
  logic [31:0]       carried_crc;
  logic [1:0][31:0]  engine_state;
  logic [1:0]        engine_match;

  // The connection's CRC register comes from the pass ahead when it is of
  // the same connection, because its write-back lands only at edge 5.
  always_comb begin
    if (stage4_valid && stage4_conn == stage3_conn)
      carried_crc = stage4_crc;
    else if (stage5_valid && stage5_conn == stage3_conn)
      carried_crc = stage5_crc;
    else
      carried_crc = stage3_crc;
  end

  rxe_digest u_digest (
    .clk           (clk),
    .beat_data     (stage3_data),
    .carried_state (carried_crc),
    .primary_low     (stage3_engine_low[0]),
    .primary_high    (stage3_engine_high[0]),
    .primary_init    (stage3_engine_init),
    .secondary_low   (stage3_engine_low[1]),
    .secondary_high  (stage3_engine_high[1]),
    .primary_state   (engine_state[0]),
    .secondary_state (engine_state[1]),
    .primary_match   (engine_match[0]),
    .secondary_match (engine_match[1])
  );

  // ROTATE AND MERGE
  logic         chunk_load;
  logic         residue_from_rotated;
  logic [255:0] merge_residue;
  logic [255:0] merge_residue_in;
  logic         stage5_residue_valid;
  logic [255:0] stage5_residue;

  // The residue of the pass just ahead comes straight from its edge-5
  // register. That pass skips the connection write when this one follows at
  // once, because a third pass of the connection may be saving header bytes
  // over the residue area in the same cycle.
  assign merge_residue_in = (stage5_residue_valid && stage5_conn == stage4_conn) ? stage5_residue : read_residue;

  rxe_rotate_merge u_rotate_merge (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .parse_write          (|(slice_write_valid & pass_slice) && beat_valid),
    .parse_amount         (slice_rotate_amount[write_slice]),
    .parse_lane           (slice_merge_lane[write_slice]),
    .beat_data            (stage3_data),
    .residue_in           (merge_residue_in),
    .chunk_load           (chunk_load),
    .residue_from_rotated (residue_from_rotated),
    .residue_out          (merge_residue),
    .chunk_data           (chunk_data)
  );

  // TAGS
  logic        tag_slice;
  logic        tag_update;
  logic [3:0]  tag_status;
  logic        tag_complete;
  logic [58:0] tag_start_chunk;

  assign tag_slice = !(slice_tag_request[0] && pass_slice[0]);

  rxe_tag u_tag (
    .clk            (clk),
    .rst            (rst),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .parse_lookup   (beat_valid && |(slice_tag_request & pass_slice)),
    .parse_tag      (slice_tag[tag_slice]),
    .parse_conn     (beat_conn),
    .parse_offset   (slice_data_offset[tag_slice]),
    .parse_length   (slice_data_length[tag_slice]),
    .lookup_pending (tag_lookup_pending),
    .fw_block       (tag_fw_block),
    .update         (tag_update),
    .status         (tag_status),
    .complete       (tag_complete),
    .start_chunk    (tag_start_chunk),
    .fw_tag_req     (fw_tag_req),
    .fw_tag_write   (fw_tag_write),
    .fw_tag_index   (fw_tag_index),
    .fw_tag_wdata   (fw_tag_wdata),
    .fw_tag_done    (fw_tag_done),
    .fw_tag_rdata   (fw_tag_rdata)
  );

  // EDGE 4
  logic                        stage4_kill;
  logic [SLICES-1:0]           stage4_slice;
  logic [1:0]                  stage4_engine_check;
  logic [1:0]                  stage4_engine_data;
  logic [1:0]                  stage4_engine_slice;
  logic [1:0]                  stage4_crc_end;
  logic [SLICES-1:0]           stage4_late_check;
  logic [SLICES-1:0]           stage4_capsule_too_long;
  logic [SLICES-1:0]           stage4_tag_request;
  logic [SLICES-1:0]           stage4_start_known;
  logic                        stage4_start_capsule;
  logic [SLICES-1:0][1:0]      stage4_event_count;
  logic [SLICES-1:0]           stage4_event_error;
  logic [SLICES-1:0]           stage4_event_transfer;
  logic [SLICES-1:0][63:0]     stage4_event_first;
  logic [31:0]                 stage4_event_maxr2t;
  logic [SLICES-1:0][7:0]      stage4_pdu_type;
  logic                        stage4_write;
  logic                        stage4_write_slice;
  logic                        stage4_write_start;
  logic                        stage4_write_end;
  logic                        stage4_merge_full;
  logic                        stage4_merge_second;
  logic [4:0]                  stage4_merge_first;
  logic [4:0]                  stage4_merge_last;
  logic [4:0]                  stage4_merge_second_last;
  logic                        stage4_sqe_has_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_sqe <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_sqe <= stage3_sqe;
    end
  end

  always_ff @(posedge clk) begin
    stage4_kill <= stage3_kill || (late_fail && stage3_conn == stage4_conn);
    stage4_conn <= stage3_conn;
    stage4_slice <= stage3_slice;
    stage4_engine_check <= stage3_engine_check;
    stage4_engine_data <= stage3_engine_data;
    stage4_engine_slice <= stage3_engine_slice;
    stage4_crc_end <= stage3_crc_end;
    stage4_late_check <= stage3_late_check;
    stage4_capsule_too_long <= stage3_capsule_too_long;
    stage4_tag_request <= stage3_tag_request;
    stage4_start_known <= stage3_start_known;
    stage4_start_capsule <= stage3_start_capsule;
    stage4_event_count <= stage3_event_count;
    stage4_event_error <= stage3_event_error;
    stage4_event_transfer <= stage3_event_transfer;
    stage4_event_first <= stage3_event_first;
    stage4_event_maxr2t <= stage3_event_maxr2t;
    stage4_pdu_type <= stage3_pdu_type;
    stage4_write <= stage3_write;
    stage4_write_slice <= stage3_write_slice;
    stage4_write_start <= stage3_write_start;
    stage4_write_end <= stage3_write_end;
    stage4_merge_full <= stage3_merge_full;
    stage4_merge_second <= stage3_merge_second;
    stage4_merge_first <= stage3_merge_first;
    stage4_merge_last <= stage3_merge_last;
    stage4_merge_second_last <= stage3_merge_second_last;
    stage4_sqe_has_data <= stage3_sqe_has_data;
  end

  assign stage4_crc = engine_state[stage4_crc_end[0]];

  // LATE CHECKS
  // Header digest, then transfer tag, then capsule data length. A failure
  // stops the connection and silences the rest of the pass and every later
  // pass of the connection already in the pipeline.
  logic [SLICES-1:0]      slice_live;
  logic [SLICES-1:0][3:0] late_status;
  logic [SLICES-1:0]      slice_fail;
  logic [SLICES-1:0]      slice_good;
  logic [SLICES-1:0]      data_bad;

  logic [SLICES-1:0]      header_bad;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      header_bad[k] = 1'b0;
      data_bad[k] = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (stage4_engine_check[e] && stage4_engine_slice[e] == 1'(k) && !engine_match[e]) begin
          if (stage4_engine_data[e])
            data_bad[k] = 1'b1;
          else
            header_bad[k] = 1'b1;
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (header_bad[k])
        late_status[k] = 4'd2;
      else if (stage4_tag_request[k] && tag_status != 4'd0)
        late_status[k] = tag_status;
      else if (stage4_capsule_too_long[k])
        late_status[k] = 4'd8;
      else
        late_status[k] = 4'd0;
    end
    slice_live[0] = stage4_valid && !stage4_kill && stage4_slice[0];
    slice_fail[0] = slice_live[0] && stage4_late_check[0] && late_status[0] != 4'd0;
    slice_live[1] = stage4_valid && !stage4_kill && stage4_slice[1] && !slice_fail[0];
    slice_fail[1] = slice_live[1] && stage4_late_check[1] && late_status[1] != 4'd0;
    slice_good = slice_live & ~slice_fail;
  end

  assign late_fail = |slice_fail;
  assign tag_update = |(slice_good & stage4_tag_request);

  // EVENTS
  logic [SLICES-1:0][1:0]  slice_events;
  logic [SLICES-1:0][63:0] slice_event_word;
  logic [63:0]             maxr2t_word;

  always_comb begin
    logic [63:0] word;
    for (int k = 0; k < SLICES; k++) begin
      slice_events[k] = 2'd0;
      word = stage4_event_first[k];
      if (stage4_event_error[k]) begin
        slice_events[k] = slice_live[k] ? 2'd1 : 2'd0;
      end else if (slice_fail[k]) begin
        slice_events[k] = 2'd1;
        word = {40'b0, stage4_pdu_type[k], 8'b0, late_status[k], 4'd6};
      end else if (slice_good[k]) begin
        slice_events[k] = stage4_event_count[k];
        if (data_bad[k])
          word[7:4] = 4'd1;
        if (stage4_event_transfer[k])
          word[49] = stage4_tag_request[k] ? tag_complete : read_complete;
      end
      word[15:8] = stage4_conn;
      slice_event_word[k] = word;
    end
  end

  assign maxr2t_word = {16'b0, stage4_event_maxr2t, stage4_conn, 4'd0, 4'd2};

  logic [1:0]       event_push_next;
  logic [1:0][63:0] event_data_next;

  always_comb begin
    event_data_next[0] = slice_events[0] != 2'd0 ? slice_event_word[0] : slice_event_word[1];
    event_data_next[1] = slice_events[0] == 2'd2 ? maxr2t_word : slice_event_word[1];
    case ({1'b0, slice_events[0]} + {1'b0, slice_events[1]})
      3'd0:    event_push_next = 2'b00;
      3'd1:    event_push_next = 2'b01;
      default: event_push_next = 2'b11;
    endcase
  end

  // CHUNKS AND HOST ADDRESS
  // In-capsule data starts at offset 0 of the head page, which the capsule
  // unit pops at edge 6 for this pass's SQE. The SQE rule at the parse stage
  // keeps any earlier pop out of this cycle.
  logic                    write_live;
  logic                    header_slice;
  logic                    start_here;
  logic [SLICES-1:0][58:0] start_chunk;
  logic [58:0]             chunk_base;
  logic [58:0]             chunk_next;

  assign start_chunk[0] = stage4_start_capsule ? {page_head[63:12], 7'b0} : tag_start_chunk;
  assign start_chunk[1] = tag_start_chunk;
  assign write_live = stage4_write && slice_good[stage4_write_slice];
  assign header_slice = stage4_start_known[1] && slice_good[1];
  assign start_here = stage4_start_known[header_slice] && slice_good[header_slice];
  assign chunk_base = (stage4_write_start && stage4_start_known[stage4_write_slice]) ? start_chunk[stage4_write_slice] : read_chunk;
  assign chunk_next = chunk_base + {58'b0, stage4_merge_full};
  assign chunk_load = write_live;
  assign residue_from_rotated = stage4_merge_full;

  // LATE WRITE TO THE CONNECTION
  assign late_valid = stage4_valid && !stage4_kill;
  assign late_crc = stage4_crc;
  assign late_stop = late_fail;
  assign late_complete_write = tag_update;
  assign late_complete = tag_complete;
  assign late_residue_write = write_live && !stage4_write_end && !(stage3_valid && stage3_conn == stage4_conn);
  assign late_residue = merge_residue;
  assign late_chunk_write = start_here || (write_live && !stage4_write_end);
  assign late_chunk = (start_here && !(write_live && stage4_write_slice == header_slice)) ? start_chunk[header_slice] : chunk_next;

  // EDGE 5: OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 2'b00;
      chunk_close <= 1'b0;
      event_push <= 2'b00;
      sqe_valid <= 1'b0;
      sqe_has_data <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_residue_valid <= 1'b0;
    end else begin
      stage5_residue_valid <= write_live && !stage4_write_end;
      chunk_valid <= {write_live && stage4_merge_second, write_live && (stage4_merge_full || stage4_write_end)};
      chunk_close <= write_live && stage4_write_end;
      event_push <= event_push_next;
      sqe_valid <= stage4_sqe && slice_good[0];
      sqe_has_data <= stage4_sqe && slice_good[0] && stage4_sqe_has_data;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_live) begin
      chunk_addr <= chunk_base;
      chunk_conn <= stage4_conn;
      chunk_first[0] <= stage4_merge_first;
      chunk_last[0] <= stage4_merge_last;
      chunk_first[1] <= 5'd0;
      chunk_last[1] <= stage4_merge_second_last;
    end
    if (|event_push_next)
      event_data <= event_data_next;
    if (stage4_sqe)
      sqe_conn <= stage4_conn;
    stage5_conn <= stage4_conn;
    stage5_crc <= stage4_crc;
  end

  logic residue_clock;

  rxe_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (write_live),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    stage5_residue <= merge_residue;
  end

  // PAGE CLAIMS
  assign page_claims = {2'b0, sqe_has_data} + {2'b0, stage4_sqe && stage4_sqe_has_data}
                       + {2'b0, stage3_sqe && stage3_sqe_has_data} + {2'b0, pass_claim};

endmodule
