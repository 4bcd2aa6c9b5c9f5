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
  output logic [1:0][3:0]     chunk_banks,         // staging bank of each valid chunk, one-hot
  output logic [3:0][3:0]     chunk_first_groups,  // chunk_banks[0][bank] again, one copy per 64-bit group
  output logic [58:0]         chunk_addr,
  output logic [56:0]         chunk_next_host,     // with chunk 0 valid, the host line after chunk_addr's
  output logic [1:0][4:0]     chunk_first,
  output logic [1:0][4:0]     chunk_last,
  output logic [1:0][255:0]   chunk_data,
  output logic [7:0]          chunk_conn,
  output logic                chunk_close,
  output logic                chunk_line_end,      // chunk 0 is valid and its line closes with it
  output logic                chunk_update,        // chunk_addr, chunk_conn and chunk_first[0] load the values below
  output logic [58:0]         chunk_addr_update,
  output logic [7:0]          chunk_conn_update,
  output logic [4:0]          chunk_first_update,
  input  logic                staging_room,

  output logic [1:0]          event_push,
  output logic [1:0][63:0]    event_data,
  input  logic                event_room,

  output logic                sqe_valid,
  output logic [511:0]        sqe_data,
  output logic [7:0]          sqe_conn,
  output logic                sqe_has_data,
  input  logic                sqe_ready,
  input  logic [63:12]        page_head,
  input  logic [4:0]          page_count,
  input  logic                capsule_room,

  input  logic                fw_ctx_req,
  input  logic                fw_ctx_write,
  input  logic [7:0]          fw_ctx_index,
  input  logic [127:0]        fw_ctx_wdata,
  output logic                fw_ctx_done,
  output logic [127:0]        fw_ctx_rdata,
  output logic                flush_request,
  input  logic                flush_closing,
  input  logic                flush_done,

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
  logic         beat_conn_stays;
  logic [5:0]   beat_bytes;
  logic [5:0]   beat_start;
  logic [31:0]  beat_start_lane;
  logic [5:0]   beat_available;
  logic [3:0][31:0] beat_lane_type;
  logic [255:0] beat_data;
  logic [255:0] beat_parse_data;
  logic [1:0]   context_state;
  logic         context_header_digest;
  logic         context_data_digest;
  logic [15:0]  context_offset;
  logic [4:0]   context_lane;
  logic [4:0]   context_residue_first;
  logic [31:0]  context_crc;
  logic [575:0] context_header;

  logic         pass_used;
  logic         pass_more;
  logic [5:0]   pass_end;
  logic [31:0]  pass_end_lane;
  logic [5:0]   pass_available;
  logic         pass_done;
  logic         pass_claim;
  logic [1:0]   next_state;
  logic [15:0]  next_offset;
  logic [4:0]   next_lane;
  logic [4:0]   next_residue_first;
  logic [255:0] next_header;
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

  logic         fence_clear;
  logic         tag_fw_block;
  logic         tag_fw_block_next;

  logic         stage3_valid;
  logic         stage3_write;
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
    .beat_conn_stays       (beat_conn_stays),
    .beat_bytes            (beat_bytes),
    .beat_start            (beat_start),
    .beat_start_lane       (beat_start_lane),
    .beat_available        (beat_available),
    .beat_lane_type        (beat_lane_type),
    .beat_data             (beat_data),
    .beat_parse_data       (beat_parse_data),
    .context_state         (context_state),
    .context_header_digest (context_header_digest),
    .context_data_digest   (context_data_digest),
    .context_offset        (context_offset),
    .context_lane          (context_lane),
    .context_residue_first (context_residue_first),
    .context_crc           (context_crc),
    .context_header        (context_header),
    .pass_used             (pass_used),
    .pass_more             (pass_more),
    .pass_end              (pass_end),
    .pass_end_lane         (pass_end_lane),
    .pass_available        (pass_available),
    .pass_done             (pass_done),
    .pass_claim            (pass_claim),
    .next_state            (next_state),
    .next_offset           (next_offset),
    .next_lane             (next_lane),
    .next_residue_first    (next_residue_first),
    .next_header           (next_header),
    .next_header_write     (next_header_write),
    .late_valid            (late_valid),
    .late_crc              (late_crc),
    .late_residue_write    (late_residue_write),
    .late_residue          (late_residue),
    .late_chunk_write      (late_chunk_write),
    .late_chunk            (late_chunk),
    .late_complete_write   (late_complete_write),
    .late_complete         (late_complete),
    .late_stop             (late_stop),
    .read_residue          (read_residue),
    .read_chunk            (read_chunk),
    .read_complete         (read_complete),
    .stage3_valid          (stage3_valid),
    .stage3_write          (stage3_write),
    .stage3_conn           (stage3_conn),
    .stage4_valid          (stage4_valid),
    .stage4_conn           (stage4_conn),
    .fw_ctx_req            (fw_ctx_req),
    .fw_ctx_write          (fw_ctx_write),
    .fw_ctx_index          (fw_ctx_index),
    .fw_ctx_wdata          (fw_ctx_wdata),
    .fw_ctx_done           (fw_ctx_done),
    .fw_ctx_rdata          (fw_ctx_rdata),
    .flush_request         (flush_request),
    .flush_closing         (flush_closing),
    .flush_done            (flush_done),
    .tag_fw_block          (tag_fw_block),
    .tag_fw_block_next     (tag_fw_block_next),
    .fence_clear           (fence_clear),
    .sweep_busy            (sweep_busy),
    .sweep_active          (sweep_active),
    .sweep_index           (sweep_index)
  );

  // EDGE-3 REGISTERS
  logic                        late_fail;
  logic                        stage3_kill;
  logic                        stage3_same_conn;       // the pass just ahead is of the same connection
  logic [31:0]                 stage3_crc;
  logic [SLICES-1:0]           stage3_slice;
  logic [3:0][5:0]             stage3_primary_count;   // one copy per group of eight CRC bits
  logic [5:0]                  stage3_secondary_count;
  logic [7:0][5:0]             stage3_primary_high;    // one copy per group of four lanes
  logic [5:0]                  stage3_secondary_high;
  logic                        stage3_engine_init;
  logic [1:0]                  stage3_engine_check;
  logic [1:0]                  stage3_engine_data;     // 0 header range, 1 data range
  logic [1:0]                  stage3_engine_slice;
  logic [1:0]                  stage3_crc_end;         // valid, engine
  logic                        stage3_late_check;
  logic [63:0]                 stage3_common_header;
  logic [31:0]                 stage3_data_length;
  logic [1:0]                  stage3_digests;
  logic                        stage3_tag_request;
  logic                        stage3_start_known;
  logic                        stage3_start_capsule;
  logic [SLICES-1:0][1:0]      stage3_event_count;
  logic [SLICES-1:0]           stage3_event_error;
  logic [SLICES-1:0]           stage3_event_transfer;
  logic [127:0]                stage3_event_header;
  logic [SLICES-1:0][7:0]      stage3_pdu_type;
  logic                        stage3_write_end;
  logic                        stage3_merge_full;
  logic                        stage3_merge_second;
  logic [4:0]                  stage3_merge_first;
  logic [4:0]                  stage3_merge_last;
  logic [4:0]                  stage3_merge_second_last;
  logic                        stage3_sqe_has_data;
  logic [255:0]                stage3_data;

  // PARSE SLICES
  // Only the first slice continues a PDU, so only it completes headers,
  // writes payload, reads tags and delivers SQEs. The second one collects the
  // first header bytes of the PDU that starts where the first slice ended.
  logic [SLICES-1:0]            slice_used;
  logic [SLICES-1:0][5:0]       slice_segment_end;
  logic [SLICES-1:0]            slice_segment_done;
  logic [SLICES-1:0][31:0]      slice_next_lane;
  logic [SLICES-1:0][5:0]       slice_next_available;
  logic [SLICES-1:0]            slice_header_stops;
  logic [SLICES-1:0]            slice_body_stops;
  logic [SLICES-1:0][1:0]       slice_state;
  logic [SLICES-1:0][15:0]      slice_offset;
  logic [SLICES-1:0][4:0]       slice_lane;
  logic [SLICES-1:0][4:0]       slice_residue_first;
  logic [SLICES-1:0][255:0]     slice_header;
  logic [SLICES-1:0][71:0]      slice_header_write;
  logic [SLICES-1:0]            slice_header_range;
  logic [SLICES-1:0]            slice_data_range;
  logic [SLICES-1:0][5:0]       slice_header_low;
  logic [SLICES-1:0][5:0]       slice_header_high;
  logic [SLICES-1:0][5:0]       slice_header_count;
  logic [SLICES-1:0]            slice_header_init;
  logic [SLICES-1:0]            slice_header_check;
  logic [SLICES-1:0][5:0]       slice_data_high;
  logic [SLICES-1:0][5:0]       slice_data_count;
  logic [SLICES-1:0]            slice_data_init;
  logic [SLICES-1:0]            slice_data_check;
  logic [SLICES-1:0][1:0]       slice_crc_end;
  logic [SLICES-1:0][1:0]       slice_event_count;
  logic [SLICES-1:0]            slice_event_error;
  logic [SLICES-1:0]            slice_event_transfer;
  logic [SLICES-1:0][7:0]       slice_pdu_type;

  logic         write_valid;
  logic         write_end;
  logic [4:0]   rotate_amount;
  logic [4:0]   merge_lane;
  logic [4:0]   merge_first;
  logic         merge_full;
  logic         merge_second;
  logic [4:0]   merge_last;
  logic [4:0]   merge_second_last;
  logic         header_complete;
  logic [63:0]  common_header;
  logic [127:8] event_fields;
  logic [5:0]   body_left;
  logic [5:0]   second_start;
  logic         second_fits;
  logic         tag_request;
  logic [15:0]  tag;
  logic [31:0]  data_offset;
  logic [31:0]  data_length;
  logic         sqe_now;
  logic         sqe_has_data_now;
  logic [511:0] sqe_now_data;

  logic allow_tag;
  logic allow_sqe;
  logic high_header_held;
  logic tag_lookup_pending;
  logic stage3_sqe;
  logic stage4_sqe;

  // A lookup within two cycles of one whose progress is written at edge 6
  // would meet it on the single tag port, so it waits a pass.
  assign allow_tag = !tag_lookup_pending;

  // The capsule unit takes the SQE from sqe_data a row a cycle after
  // sqe_valid, so another SQE passes only with none in flight and with
  // sqe_ready.
  assign allow_sqe = !stage3_sqe && !stage4_sqe && !sqe_valid && sqe_ready;

  // SEGMENTS
  // The second slice runs only where the first one ends a PDU, so its start
  // comes from the PDU bytes left, and its state is the first slice's state
  // after a body that ends its PDU, both formed from registers.
  logic [1:0] second_state;

  assign second_start = beat_start + body_left;
  assign second_state = (context_state != 2'd0 && context_header[7:0] == 8'h02) ? 2'd3 : context_state;

  rxe_parse_slice #(
    .CONTINUES (1'b1)
  ) u_slice0 (
    .beat_data         (beat_parse_data),
    .beat_bytes        (beat_bytes),
    .start             (beat_start),
    .start_lane        (beat_start_lane),
    .available         (beat_available),
    .lane_type         (beat_lane_type),
    .state_in          (context_state),
    .header_digest     (context_header_digest),
    .offset_in         (context_offset),
    .header_in         (context_header),
    .lane_in           (context_lane),
    .residue_first_in  (context_residue_first),
    .allow_tag         (allow_tag),
    .allow_sqe         (allow_sqe),
    .allow_high_header (!high_header_held),
    .used              (slice_used[0]),
    .segment_end       (slice_segment_end[0]),
    .segment_done      (slice_segment_done[0]),
    .next_start_lane   (slice_next_lane[0]),
    .next_available    (slice_next_available[0]),
    .header_stops      (slice_header_stops[0]),
    .body_stops        (slice_body_stops[0]),
    .body_left         (body_left),
    .second_fits       (second_fits),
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
    .header_count      (slice_header_count[0]),
    .header_init       (slice_header_init[0]),
    .header_check      (slice_header_check[0]),
    .data_high         (slice_data_high[0]),
    .data_count        (slice_data_count[0]),
    .data_init         (slice_data_init[0]),
    .data_check        (slice_data_check[0]),
    .crc_end           (slice_crc_end[0]),
    .write_valid       (write_valid),
    .write_start       (),
    .write_end         (write_end),
    .rotate_amount     (rotate_amount),
    .merge_lane        (merge_lane),
    .merge_first       (merge_first),
    .merge_full        (merge_full),
    .merge_second      (merge_second),
    .merge_last        (merge_last),
    .merge_second_last (merge_second_last),
    .header_complete   (header_complete),
    .common_header     (common_header),
    .tag_request       (tag_request),
    .tag               (tag),
    .data_offset       (data_offset),
    .data_length       (data_length),
    .sqe_now           (sqe_now),
    .sqe_has_data      (sqe_has_data_now),
    .sqe               (sqe_now_data),
    .event_count       (slice_event_count[0]),
    .event_error       (slice_event_error[0]),
    .event_transfer    (slice_event_transfer[0]),
    .event_fields      (event_fields),
    .pdu_type          (slice_pdu_type[0])
  );

  if (PARSE_SLICES > 1) begin : g_second_slice
    rxe_parse_slice #(
      .CONTINUES (1'b0)
    ) u_slice1 (
      .beat_data         (beat_parse_data),
      .beat_bytes        (beat_bytes),
      .start             (second_start),
      .start_lane        (32'd1 << second_start[4:0]),
      .available         (beat_bytes - second_start),
      .lane_type         (beat_lane_type),
      .state_in          (second_state),
      .header_digest     (context_header_digest),
      .offset_in         (16'd0),
      .header_in         (576'b0),
      .lane_in           (slice_lane[0]),
      .residue_first_in  (slice_residue_first[0]),
      .allow_tag         (1'b1),
      .allow_sqe         (1'b1),
      .allow_high_header (1'b1),
      .used              (slice_used[1]),
      .segment_end       (slice_segment_end[1]),
      .segment_done      (slice_segment_done[1]),
      .next_start_lane   (slice_next_lane[1]),
      .next_available    (slice_next_available[1]),
      .header_stops      (slice_header_stops[1]),
      .body_stops        (slice_body_stops[1]),
      .body_left         (),
      .second_fits       (),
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
      .header_count      (slice_header_count[1]),
      .header_init       (slice_header_init[1]),
      .header_check      (slice_header_check[1]),
      .data_high         (slice_data_high[1]),
      .data_count        (slice_data_count[1]),
      .data_init         (slice_data_init[1]),
      .data_check        (slice_data_check[1]),
      .crc_end           (slice_crc_end[1]),
      .write_valid       (),
      .write_start       (),
      .write_end         (),
      .rotate_amount     (),
      .merge_lane        (),
      .merge_first       (),
      .merge_full        (),
      .merge_second      (),
      .merge_last        (),
      .merge_second_last (),
      .header_complete   (),
      .common_header     (),
      .tag_request       (),
      .tag               (),
      .data_offset       (),
      .data_length       (),
      .sqe_now           (),
      .sqe_has_data      (),
      .sqe               (),
      .event_count       (slice_event_count[1]),
      .event_error       (slice_event_error[1]),
      .event_transfer    (slice_event_transfer[1]),
      .event_fields      (),
      .pdu_type          (slice_pdu_type[1])
    );
  end else begin : g_one_slice
    assign slice_used[1] = 1'b0;
    assign slice_segment_end[1] = slice_segment_end[0];
    assign slice_segment_done[1] = slice_segment_done[0];
    assign slice_next_lane[1] = slice_next_lane[0];
    assign slice_next_available[1] = slice_next_available[0];
    assign slice_header_stops[1] = 1'b0;
    assign slice_body_stops[1] = 1'b0;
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
    assign slice_header_count[1] = 6'd0;
    assign slice_header_init[1] = 1'b1;
    assign slice_header_check[1] = 1'b0;
    assign slice_data_high[1] = 6'd0;
    assign slice_data_count[1] = 6'd0;
    assign slice_data_init[1] = 1'b1;
    assign slice_data_check[1] = 1'b0;
    assign slice_crc_end[1] = 2'd0;
    assign slice_event_count[1] = 2'd0;
    assign slice_event_error[1] = 1'b0;
    assign slice_event_transfer[1] = 1'b0;
    assign slice_pdu_type[1] = 8'd0;
  end

  // PASS
  // The second slice runs on the PDU that starts where a body ended, from
  // byte 9 of the beat on. Whatever the pass leaves over stays in the beat
  // register for another pass. The input moves on under the early estimate
  // pass_more, which is never 0 for a pass that leaves bytes over.
  logic              second_runs;
  logic              second_possible;
  logic [SLICES-1:0] pass_slice;

  assign second_possible = PARSE_SLICES > 1 && second_fits;
  assign second_runs = second_possible && slice_body_stops[0];
  assign pass_slice = {second_runs && slice_used[1], slice_used[0]};
  assign pass_used = beat_valid && slice_used[0];
  assign pass_end = second_runs ? slice_segment_end[1] : slice_segment_end[0];
  assign pass_done = second_runs ? slice_segment_done[1] : slice_segment_done[0];
  assign pass_more = slice_header_stops[0] || (slice_body_stops[0] && !second_possible);
  // The second slice always ends the beat, so only the first one gives a next start.
  assign pass_end_lane = slice_next_lane[0];
  assign pass_available = slice_next_available[0];
  // A completing capsule counts as a page claim for this cycle whatever its
  // data flag, which is decoded too late for the input ready.
  assign pass_claim = beat_valid && sqe_now;

  assign next_state = second_runs ? slice_state[1] : slice_state[0];
  assign next_offset = second_runs ? slice_offset[1] : slice_offset[0];
  assign next_lane = second_runs ? slice_lane[1] : slice_lane[0];
  assign next_residue_first = second_runs ? slice_residue_first[1] : slice_residue_first[0];
  assign next_header = second_runs ? slice_header[1] : slice_header[0];
  assign next_header_write = second_runs ? slice_header_write[1] : slice_header_write[0];

  // EDGE 3
  // DIGEST RANGES
  // A pass has at most two digested ranges: the first slice's header or
  // data range, and the second slice's header range. The primary engine
  // takes the first of them and continues the connection's CRC, the
  // secondary one starts a CRC for the second.
  logic       first_header;
  logic       first_range;
  logic [5:0] first_high;
  logic [5:0] first_count;
  logic       first_init;
  logic       first_check;
  logic       second_range;
  logic [1:0] crc_end_code;

  assign first_header = slice_header_range[0];
  assign first_range = slice_header_range[0] || slice_data_range[0];
  assign first_high = first_header ? slice_header_high[0] : slice_data_high[0];
  assign first_count = first_header ? slice_header_count[0] : slice_data_count[0];
  assign first_init = first_header ? slice_header_init[0] : slice_data_init[0];
  assign first_check = first_header ? slice_header_check[0] : slice_data_check[0];
  assign second_range = second_runs && slice_header_range[1];

  // Engine holding the connection's CRC register at the end of the pass
  assign crc_end_code = second_runs ? {slice_crc_end[1] != 2'd0, first_range} : {slice_crc_end[0] != 2'd0, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_sqe <= 1'b0;
    end else begin
      stage3_valid <= pass_used;
      stage3_sqe <= pass_used && sqe_now;
    end
  end

  always_ff @(posedge clk) begin
    stage3_kill <= late_fail && beat_conn == stage4_conn;
    stage3_conn <= beat_conn;
    stage3_same_conn <= beat_conn == stage3_conn;
    stage3_crc <= context_crc;
    stage3_slice <= pass_slice;
    stage3_secondary_count <= second_range && first_range ? slice_header_count[1] : 6'd0;
    stage3_secondary_high <= second_range && first_range ? slice_header_high[1] : slice_header_low[1];
    stage3_engine_init <= first_range ? first_init : second_range;
    stage3_engine_check <= {1'b0, first_range && first_check};
    stage3_engine_data <= {1'b0, !first_header};
    stage3_engine_slice <= {1'b1, !first_range};
    stage3_crc_end <= crc_end_code;
    stage3_late_check <= header_complete && pass_slice[0];
    // Qualified by pass_used, so that without a pass the request is 0 and not a function of
    // the beat registers, which have no reset. Unqualified, it reached evt_valid through the
    // tag check's select of the event push as an unknown after reset in the gate netlist's
    // four-state simulation (route-9), where the RTL's mux hid it.
    stage3_tag_request <= pass_used && tag_request && pass_slice[0];
    stage3_start_known <= (tag_request || (sqe_now && sqe_has_data_now)) && pass_slice[0];
    stage3_start_capsule <= sqe_now;
    stage3_event_count <= slice_event_count;
    stage3_event_error <= slice_event_error;
    stage3_event_transfer <= slice_event_transfer;
    stage3_event_header <= {event_fields, slice_pdu_type[0]};
    stage3_pdu_type <= slice_pdu_type;
    stage3_write <= pass_used && write_valid && pass_slice[0];
    stage3_write_end <= write_end;
    stage3_merge_full <= merge_full;
    stage3_merge_second <= merge_second;
    stage3_merge_first <= merge_first;
    stage3_merge_last <= merge_last;
    stage3_merge_second_last <= merge_second_last;
    stage3_sqe_has_data <= sqe_has_data_now;
  end

  // Header bytes 32 and up wait while the pass at stage 3 writes payload of
  // the same connection. The compare is registered from the values that
  // stage 3 and the parse stage take, so the header stops start at a flop.
  always_ff @(posedge clk) begin
    high_header_held <= pass_used && write_valid && pass_slice[0] && beat_conn_stays;
  end

  // The primary range end selects the digest's frame rotation across the
  // whole beat, and its length selects the state matrix of every CRC bit,
  // so every four lanes have their own kept copy of the end, and every
  // eight CRC bits their own copy of the length.
  logic [5:0] primary_high_next;
  logic [5:0] primary_count_next;

  assign primary_high_next = first_range ? first_high : (second_range ? slice_header_high[1] : slice_header_low[1]);
  assign primary_count_next = first_range ? first_count : (second_range ? slice_header_count[1] : 6'd0);

  for (genvar g = 0; g < 8; g++) begin : g_primary_high
    (* keep *)
    always_ff @(posedge clk) begin
      stage3_primary_high[g] <= primary_high_next;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_primary_count
    (* keep *)
    always_ff @(posedge clk) begin
      stage3_primary_count[g] <= primary_count_next;
    end
  end

  // Header fields for the checks after the parse stage. They load every
  // cycle and are read only after a pass that completed a header.
  always_ff @(posedge clk) begin
    stage3_common_header <= common_header;
    stage3_data_length <= data_length;
    stage3_digests <= {context_data_digest, context_header_digest};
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

  // SQE is held from edge 3 until the capsule unit has taken its rows, so no
  // other SQE may pass the parse stage before sqe_ready returns. The register
  // loads at every pass that could complete an SQE, because the header
  // completion is too late for the clock gate.
  logic sqe_clock;

  rxe_clock_gate u_sqe_gate (
    .clk         (clk),
    .enable      (beat_valid && allow_sqe),
    .test_enable (scan_en),
    .gated_clk   (sqe_clock)
  );

  always_ff @(posedge sqe_clock) begin
    sqe_data <= sqe_now_data;
  end

  // HEADER CHECKS
  // Length fields and digest flags of a completed header, against the PDU
  // type and the connection's digest enables.
  logic [7:0]  check_type;
  logic [2:0]  check_flags;
  logic [7:0]  check_header_length;
  logic [7:0]  check_pad_offset;
  logic [31:0] check_pdu_length;
  logic [15:0] check_length;
  logic        check_length_high;
  logic        check_header_digest;
  logic        check_data_digest;
  logic [7:0]  check_header_size;
  logic [17:0] check_data_bytes;
  logic        check_data_positive;
  logic        check_plain;
  logic        fields_right;
  logic        stage4_fields_bad;
  logic        stage4_capsule_too_long;

  assign check_type = stage3_common_header[7:0];
  assign check_flags = stage3_common_header[10:8];
  assign check_header_length = stage3_common_header[23:16];
  assign check_pad_offset = stage3_common_header[31:24];
  assign check_pdu_length = stage3_common_header[63:32];
  assign check_length = check_pdu_length[15:0];
  assign check_length_high = |check_pdu_length[31:16];
  assign check_header_digest = stage3_digests[0];
  assign check_data_digest = stage3_digests[1];
  assign check_header_size = check_type == 8'h04 ? (check_header_digest ? 8'd76 : 8'd72)
                                                 : (check_header_digest ? 8'd28 : 8'd24);
  assign check_data_bytes = {2'b0, check_length} - {10'b0, check_pad_offset} - (check_flags[1] ? 18'd4 : 18'd0);
  assign check_data_positive = !check_data_bytes[17] && check_data_bytes != 18'd0;
  assign check_plain = check_pad_offset == 8'd0;

  always_comb begin
    case (check_type)
      8'h00:
        fields_right = check_header_length == 8'd128 && check_pdu_length == 32'd128;
      8'h02:
        fields_right = check_header_length == 8'd24 && !check_length_high && check_length >= 16'd24
                       && check_length <= 16'd152;
      8'h04:
        fields_right = check_header_length == 8'd72 && check_flags[0] == check_header_digest && !check_length_high
                       && (check_plain ? check_length == {8'b0, check_header_size} && !check_flags[1]
                                       : check_flags[1] == check_data_digest && check_pad_offset >= check_header_size
                                         && check_data_positive);
      default:
        fields_right = check_header_length == 8'd24 && check_flags[0] == check_header_digest
                       && check_flags[1] == check_data_digest && check_pad_offset >= check_header_size
                       && !check_length_high && check_data_positive
                       && stage3_data_length == {14'b0, check_data_bytes};
    endcase
  end

  always_ff @(posedge clk) begin
    stage4_fields_bad <= !fields_right;
    stage4_capsule_too_long <= check_type == 8'h04 && !check_plain && check_data_bytes > 18'd4096;
  end

  // DIGESTS
  logic              stage4_same_conn;    // the pass ahead of stage 4 is of the same connection
  logic [31:0]       stage5_crc;
  logic [31:0]       stage4_crc;
  logic [31:0]       carried_crc;
  logic [1:0][31:0]  engine_state;
  logic [1:0]        engine_match;

  // The connection's CRC register comes from the pass ahead when it is of
  // the same connection, because its write-back lands only at edge 5. The
  // selects are registered a cycle early and one-hot, from the valid bits
  // and engine choice that stages 4 and 5 will take, so the state loop
  // starts at flops and passes one AND-OR. Every eight CRC bits have their
  // own copy of the selects, like the count.
  logic [3:0][3:0] carry_select;    // per group: primary, secondary, stage 5, stage 3
  logic [3:0]      carry_select_next;
  logic            carry_ahead_next;
  logic            carry_two_next;

  assign carry_ahead_next = stage3_valid && beat_conn == stage3_conn;
  assign carry_two_next = stage4_valid && beat_conn == stage4_conn;
  assign carry_select_next = {!carry_ahead_next && !carry_two_next,
                              !carry_ahead_next && carry_two_next,
                              carry_ahead_next && stage3_crc_end[0],
                              carry_ahead_next && !stage3_crc_end[0]};

  for (genvar g = 0; g < 4; g++) begin : g_carry_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        carry_select[g] <= 4'b1000;
      else
        carry_select[g] <= carry_select_next;
    end

    assign carried_crc[8*g +: 8] = ({8{carry_select[g][0]}} & engine_state[0][8*g +: 8])
                                   | ({8{carry_select[g][1]}} & engine_state[1][8*g +: 8])
                                   | ({8{carry_select[g][2]}} & stage5_crc[8*g +: 8])
                                   | ({8{carry_select[g][3]}} & stage3_crc[8*g +: 8]);
  end

  rxe_digest u_digest (
    .clk           (clk),
    .beat_data     (stage3_data),
    .carried_state (carried_crc),
    .primary_count   (stage3_primary_count),
    .primary_high    (stage3_primary_high),
    .primary_init    (stage3_engine_init),
    .secondary_count (stage3_secondary_count),
    .secondary_high  (stage3_secondary_high),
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
  assign merge_residue_in = (stage5_residue_valid && stage4_same_conn) ? stage5_residue : read_residue;

  rxe_rotate_merge u_rotate_merge (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .parse_write          (pass_used && write_valid && pass_slice[0]),
    .parse_amount         (rotate_amount),
    .parse_lane           (merge_lane),
    .beat_data            (stage3_data),
    .residue_in           (merge_residue_in),
    .chunk_load           (chunk_load),
    .residue_from_rotated (residue_from_rotated),
    .residue_out          (merge_residue),
    .chunk_data           (chunk_data)
  );

  // TAGS
  logic        tag_update;
  logic [3:0]  tag_status;
  logic        tag_complete;
  logic [58:0] tag_start_chunk;

  rxe_tag u_tag (
    .clk            (clk),
    .rst            (rst),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .parse_lookup   (beat_valid && tag_request && pass_slice[0]),
    .parse_tag      (tag),
    .parse_conn     (beat_conn),
    .parse_offset   (data_offset),
    .parse_length   (data_length),
    .lookup_pending (tag_lookup_pending),
    .fw_block       (tag_fw_block),
    .fw_block_next  (tag_fw_block_next),
    .fence_clear    (fence_clear),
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

  // EVENT WORDS
  // Built from the registered header bytes, with the connection and any late
  // status filled in at edge 4.
  logic [SLICES-1:0][63:0] event_first;
  logic [7:0]              event_type;
  logic [127:0]            event_header;
  logic [17:0]             capsule_bytes;
  logic [12:0]             capsule_length;

  assign event_header = stage3_event_header;
  assign event_type = event_header[7:0];
  assign capsule_bytes = {2'b0, event_header[47:32]} - {10'b0, event_header[31:24]} - (event_header[9] ? 18'd4 : 18'd0);
  assign capsule_length = event_header[31:24] == 8'd0 ? 13'd0 : capsule_bytes[12:0];

  function automatic logic [63:0] type_error_word(input logic [7:0] pdu_type);
    logic known;
    known = pdu_type == 8'h00 || pdu_type == 8'h02 || pdu_type == 8'h04 || pdu_type == 8'h06;
    return {40'b0, pdu_type, 8'b0, known ? 4'd5 : 4'd4, 4'd6};
  endfunction

  always_comb begin
    if (stage3_event_error[0])
      event_first[0] = type_error_word(event_type);
    else if (event_type == 8'h00)
      event_first[0] = {16'b0, event_header[95:88], event_header[87:80], event_header[79:64], 8'b0, 4'd0, 4'd1};
    else if (event_type == 8'h02)
      event_first[0] = {event_header[111:80], event_header[79:64], 8'b0, 4'd0, 4'd3};
    else if (event_type == 8'h04)
      event_first[0] = {19'b0, capsule_length, event_header[95:80], 8'b0, 4'd0, 4'd4};
    else
      event_first[0] = {14'b0, 1'b0, event_header[10], event_header[95:80], event_header[79:64], 8'b0, 4'd0, 4'd5};
    event_first[1] = type_error_word(stage3_pdu_type[1]);
  end

  // EDGE 4
  logic                        stage4_kill;
  logic [SLICES-1:0]           stage4_slice;
  logic [1:0]                  stage4_engine_check;
  logic [1:0]                  stage4_engine_data;
  logic [1:0]                  stage4_engine_slice;
  logic [1:0]                  stage4_crc_end;
  logic                        stage4_late_check;
  logic                        stage4_tag_request;
  logic                        stage4_start_known;
  logic                        stage4_start_capsule;
  logic [SLICES-1:0][1:0]      stage4_event_count;
  logic [SLICES-1:0]           stage4_event_error;
  logic [SLICES-1:0]           stage4_event_transfer;
  logic [SLICES-1:0][63:0]     stage4_event_first;
  logic [31:0]                 stage4_event_maxr2t;
  logic [SLICES-1:0][7:0]      stage4_pdu_type;
  logic                        stage4_write;
  logic                        stage4_write_end;
  logic                        stage4_merge_full;
  logic                        stage4_merge_second;
  logic [4:0]                  stage4_merge_first;
  logic [4:0]                  stage4_merge_last;
  logic [4:0]                  stage4_merge_second_last;
  logic                        stage4_sqe_has_data;

  // The residue write of the edge-4 pass steers every residue byte of the
  // slots, so all its terms but the kill are registered together one edge
  // early. It is skipped when the pass that follows is of the same connection.
  logic residue_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_sqe <= 1'b0;
      stage4_tag_request <= 1'b0;
      residue_due <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_sqe <= stage3_sqe;
      stage4_tag_request <= stage3_tag_request;
      residue_due <= stage3_valid && stage3_write && stage3_slice[0] && !stage3_write_end
                     && !(pass_used && beat_conn == stage3_conn);
    end
  end

  always_ff @(posedge clk) begin
    stage4_kill <= stage3_kill || (late_fail && stage3_same_conn);
    stage4_conn <= stage3_conn;
    stage4_same_conn <= stage3_same_conn;
    stage4_slice <= stage3_slice;
    stage4_engine_check <= stage3_engine_check;
    stage4_engine_data <= stage3_engine_data;
    stage4_engine_slice <= stage3_engine_slice;
    stage4_crc_end <= stage3_crc_end;
    stage4_late_check <= stage3_late_check;
    stage4_start_known <= stage3_start_known;
    stage4_start_capsule <= stage3_start_capsule;
    stage4_event_count <= stage3_event_count;
    stage4_event_error <= stage3_event_error;
    stage4_event_transfer <= stage3_event_transfer;
    stage4_event_first <= event_first;
    stage4_event_maxr2t <= stage3_event_header[127:96];
    stage4_pdu_type <= stage3_pdu_type;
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
  // Length fields and digest flags, header digest, transfer tag, then
  // capsule data length, all of a header that completed in the first slice.
  // A failure stops the connection and silences the rest of the pass and
  // every later pass of the connection already in the pipeline.
  logic [SLICES-1:0] slice_live;
  logic [3:0]        late_status;
  logic              header_fail;
  logic              header_bad;
  logic              data_bad;
  logic              first_good;

  always_comb begin
    header_bad = 1'b0;
    data_bad = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (stage4_engine_check[e] && stage4_engine_slice[e] == 1'b0 && !engine_match[e]) begin
        if (stage4_engine_data[e])
          data_bad = 1'b1;
        else
          header_bad = 1'b1;
      end
    end
    if (stage4_fields_bad)
      late_status = 4'd3;
    else if (header_bad)
      late_status = 4'd2;
    else if (stage4_tag_request && tag_status != 4'd0)
      late_status = tag_status;
    else if (stage4_capsule_too_long)
      late_status = 4'd8;
    else
      late_status = 4'd0;
    slice_live[0] = stage4_valid && !stage4_kill && stage4_slice[0];
    header_fail = slice_live[0] && stage4_late_check && late_status != 4'd0;
    slice_live[1] = stage4_valid && !stage4_kill && stage4_slice[1];
    first_good = slice_live[0] && !header_fail;
  end

  assign late_fail = header_fail;
  assign tag_update = first_good && stage4_tag_request;

  // EVENTS
  // The first word is formed for a tag check that passes and for one that
  // fails, and both are registered with the outcome, which picks one after
  // the edge, because the tag status comes from the SRAM late in the cycle.
  // The second word needs no pair: a tag lookup comes only with an H2CData
  // header, and its pass never pushes two events of its own.
  logic [63:0]      second_event_word;
  logic             second_event;
  logic [63:0]      maxr2t_word;
  logic             tag_failed;
  logic [1:0][1:0]  case_events;
  logic [1:0][1:0]  case_push;
  logic [1:0][63:0] case_first;

  assign second_event_word = {stage4_event_first[1][63:16], stage4_conn, stage4_event_first[1][7:0]};
  assign second_event = stage4_event_error[1] && slice_live[1];
  assign maxr2t_word = {16'b0, stage4_event_maxr2t, stage4_conn, 4'd0, 4'd2};
  assign tag_failed = stage4_tag_request && tag_status != 4'd0;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [3:0]  status;
      logic        fail;
      logic [1:0]  events;
      logic [63:0] word;
      if (stage4_fields_bad)
        status = 4'd3;
      else if (header_bad)
        status = 4'd2;
      else if (t == 1)
        status = tag_status;
      else if (stage4_capsule_too_long)
        status = 4'd8;
      else
        status = 4'd0;
      // The failed-tag case is used only when the status is not 0, so it
      // leaves the late status out of the failure decision.
      fail = slice_live[0] && stage4_late_check && (t == 1 || status != 4'd0);

      events = 2'd0;
      word = stage4_event_first[0];
      if (stage4_event_error[0]) begin
        events = slice_live[0] ? 2'd1 : 2'd0;
      end else if (fail) begin
        events = 2'd1;
        word = {40'b0, stage4_pdu_type[0], 8'b0, status, 4'd6};
      end else if (slice_live[0]) begin
        events = stage4_event_count[0];
        if (data_bad)
          word[7:4] = 4'd1;
        if (stage4_event_transfer[0])
          word[49] = stage4_tag_request ? tag_complete : read_complete;
      end
      word[15:8] = stage4_conn;

      case_events[t] = events;
      case_first[t] = events != 2'd0 ? word : second_event_word;
      case ({1'b0, events} + {2'b0, second_event})
        3'd0:    case_push[t] = 2'b00;
        3'd1:    case_push[t] = 2'b01;
        default: case_push[t] = 2'b11;
      endcase
    end
  end

  logic [1:0]       event_push_next;
  logic [63:0]      event_second_next;
  logic [1:0][63:0] event_first_pair;    // first word if the tag check passes, if it fails
  logic             event_tag_failed;
  logic [63:0]      event_second;

  assign event_push_next = case_push[tag_failed];
  assign event_second_next = case_events[0] == 2'd2 ? maxr2t_word : second_event_word;

  // CHUNKS AND HOST ADDRESS
  // In-capsule data starts at offset 0 of the head page, which the capsule
  // unit pops at edge 6 for this pass's SQE. The SQE rule at the parse stage
  // keeps any earlier pop out of this cycle. The chunk registers load for
  // every write pass, and only the valid bits wait for the checks.
  logic        write_live;
  logic        start_here;
  logic [58:0] start_chunk;
  logic [58:0] chunk_next;

  // A pass either completes a header or writes payload, never both. So the
  // header checks never gate a payload write, and a write pass always finds
  // its chunk pointer in the connection, where the header pass put the start.
  assign start_chunk = stage4_start_capsule ? {page_head[63:12], 7'b0} : tag_start_chunk;
  assign write_live = stage4_write && slice_live[0];
  assign start_here = stage4_start_known && slice_live[0];
  assign chunk_next = read_chunk + {58'b0, stage4_merge_full};
  assign chunk_load = stage4_write;
  assign residue_from_rotated = stage4_merge_full;

  // LATE WRITE TO THE CONNECTION
  // The start pointer and the transfer flag are written whether or not the
  // header checks pass, because the tag SRAM read leaves no time for them.
  // A failed header stops the connection, so nothing reads those fields again.
  assign late_valid = stage4_valid && !stage4_kill;
  assign late_crc = stage4_crc;
  assign late_stop = late_fail;
  assign late_complete_write = slice_live[0] && stage4_tag_request;
  assign late_complete = tag_complete;
  assign late_residue_write = residue_due && !stage4_kill;
  assign late_residue = merge_residue;
  assign late_chunk_write = start_here || (write_live && !stage4_write_end);
  assign late_chunk = start_here ? start_chunk : chunk_next;

  // EDGE 5: OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 2'b00;
      chunk_banks <= '0;
      chunk_close <= 1'b0;
      chunk_line_end <= 1'b0;
      event_push <= 2'b00;
      sqe_valid <= 1'b0;
      sqe_has_data <= 1'b0;
      stage5_residue_valid <= 1'b0;
    end else begin
      stage5_residue_valid <= write_live && !stage4_write_end;
      chunk_valid <= {write_live && stage4_merge_second, write_live && (stage4_merge_full || stage4_write_end)};
      for (int q = 0; q < 4; q++) begin
        chunk_banks[0][q] <= write_live && (stage4_merge_full || stage4_write_end) && read_chunk[1:0] == 2'(q);
        chunk_banks[1][q] <= write_live && stage4_merge_second && read_chunk[1:0] + 2'd1 == 2'(q);
      end
      chunk_close <= write_live && stage4_write_end;
      chunk_line_end <= write_live && (stage4_write_end || (stage4_merge_full && read_chunk[1:0] == 2'd3));
      event_push <= event_push_next;
      sqe_valid <= stage4_sqe && first_good;
      sqe_has_data <= stage4_sqe && first_good && stage4_sqe_has_data;
    end
  end

  // Copies of chunk_banks[0], one for each 64-bit group of a bank's write data, so
  // that no flag selects all 256 bits of its bank. With one flag, the selects were
  // driven through five buffers in series, about 550 ps at the slow corner (runs,
  // route-9). The staging bank asserts that every copy equals its flag.
  for (genvar q = 0; q < 4; q++) begin : g_bank_copy
    for (genvar g = 0; g < 4; g++) begin : g_group_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          chunk_first_groups[q][g] <= 1'b0;
        else
          chunk_first_groups[q][g] <= write_live && (stage4_merge_full || stage4_write_end) && read_chunk[1:0] == 2'(q);
      end
    end
  end

  // The staging unit looks up its open-line table a cycle ahead. It keeps
  // its lookup when the chunk registers hold, so the load flag only picks a
  // result there, and it has a register of its own. Both are kept processes,
  // because synthesis merges identical flops.
  logic stage4_update;

  (* keep *)
  always_ff @(posedge clk) begin
    stage4_write <= stage3_write;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage4_update <= stage3_write;
  end

  assign chunk_update = stage4_update;
  assign chunk_addr_update = read_chunk;
  assign chunk_conn_update = stage4_conn;
  assign chunk_first_update = stage4_merge_first;

  always_ff @(posedge clk) begin
    if (stage4_write) begin
      chunk_addr <= read_chunk;
      chunk_conn <= stage4_conn;
      chunk_first[0] <= stage4_merge_first;
      chunk_last[0] <= stage4_merge_last;
      chunk_first[1] <= 5'd0;
      chunk_last[1] <= stage4_merge_second_last;
    end
    if (stage4_valid) begin
      event_first_pair <= case_first;
      event_tag_failed <= tag_failed;
      event_second <= event_second_next;
    end
    if (stage4_sqe)
      sqe_conn <= stage4_conn;
    stage5_crc <= stage4_crc;
    chunk_next_host <= chunk_next[58:2];
  end

  assign event_data[0] = event_first_pair[event_tag_failed];
  assign event_data[1] = event_second;

  logic residue_clock;

  rxe_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (stage4_write),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    stage5_residue <= merge_residue;
  end

  // PAGE CLAIMS
  assign page_claims = {2'b0, sqe_has_data} + {2'b0, stage4_sqe && stage4_sqe_has_data}
                       + {2'b0, stage3_sqe && stage3_sqe_has_data};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage4_write && stage4_start_known));
      assert (!beat_valid || beat_start_lane == 32'd1 << beat_start[4:0]);
      assert (!beat_valid || beat_available == beat_bytes - beat_start);
      assert (!(stage4_valid && stage4_tag_request && stage4_event_count[0] == 2'd2));
    end
  end

endmodule
