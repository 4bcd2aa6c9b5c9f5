// One PDU segment of a beat: boundary, byte classes, header save and decode.
module rxe_parse_slice #(
  parameter bit CONTINUES = 1'b1   // 0 when the segment begins a PDU and only collects header bytes
) (
  input  logic [255:0]     beat_data,           // beat as registered, byte k in lane k
  input  logic [5:0]       beat_bytes,
  input  logic [5:0]       start,               // beat lane of the segment start
  input  logic [31:0]      start_lane,          // one-hot start[4:0]
  input  logic [5:0]       available,           // beat_bytes - start
  input  logic [3:0][31:0] lane_type,           // lanes holding type 0x00, 0x02, 0x04, 0x06

  input  logic [1:0]       state_in,
  input  logic             header_digest,
  input  logic [15:0]      offset_in,           // PDU bytes before the segment
  input  logic [575:0]     header_in,           // saved header, byte q at [8q+7:8q]
  input  logic [4:0]       lane_in,             // destination lane of the next data byte
  input  logic [4:0]       residue_first_in,

  input  logic             allow_tag,
  input  logic             allow_sqe,
  input  logic             allow_high_header,   // header bytes 32 and up may be saved

  output logic             used,
  output logic [5:0]       segment_end,
  output logic             segment_done,        // the segment ends the beat
  output logic [31:0]      next_start_lane,     // one-hot segment_end[4:0], where the segment leaves bytes over
  output logic [5:0]       next_available,      // beat_bytes - segment_end, where the segment leaves bytes over
  output logic             header_stops,        // a header pass may end before the beat does
  output logic             body_stops,          // a body pass ends its PDU before the beat does
  output logic [5:0]       body_left,           // PDU bytes left, where the PDU ends in the segment
  output logic             second_fits,         // a PDU ending here leaves room for the next one

  output logic [1:0]       state_out,
  output logic [15:0]      offset_out,
  output logic [4:0]       lane_out,
  output logic [4:0]       residue_first_out,
  output logic [255:0]     header_out,          // header byte q is in lane q mod 32
  output logic [71:0]      header_write,

  output logic             header_range,        // digested header bytes in the segment
  output logic             data_range,          // digested data bytes in the segment
  output logic [5:0]       header_low,
  output logic [5:0]       header_high,
  output logic [5:0]       header_count,        // header_high - header_low, formed in parallel
  output logic             header_init,
  output logic             header_check,
  output logic [5:0]       data_high,
  output logic [5:0]       data_count,
  output logic             data_init,
  output logic             data_check,
  output logic [1:0]       crc_end,             // 0 none, 1 header engine, 2 data engine

  output logic             write_valid,
  output logic             write_start,
  output logic             write_end,
  output logic [4:0]       rotate_amount,
  output logic [4:0]       merge_lane,
  output logic [4:0]       merge_first,
  output logic             merge_full,
  output logic             merge_second,
  output logic [4:0]       merge_last,
  output logic [4:0]       merge_second_last,

  output logic             header_complete,
  output logic [63:0]      common_header,       // bytes 0 to 7 of the completed header
  output logic             tag_request,
  output logic [15:0]      tag,
  output logic [31:0]      data_offset,
  output logic [31:0]      data_length,
  output logic             sqe_now,
  output logic             sqe_has_data,
  output logic [511:0]     sqe,

  output logic [1:0]       event_count,
  output logic             event_error,
  output logic             event_transfer,
  output logic [127:8]     event_fields,        // header bytes 1 to 15 for the event words
  output logic [7:0]       pdu_type
);

  localparam logic [7:0] TYPE_ICREQ = 8'h00;
  localparam logic [7:0] TYPE_TERM = 8'h02;
  localparam logic [7:0] TYPE_CAPSULE = 8'h04;
  localparam logic [7:0] TYPE_DATA = 8'h06;

  logic [15:0]  offset;
  logic [575:0] header;
  logic [16:0]  natural_end;
  logic [8:0]   near_end;            // natural_end when the offset is below 256
  logic         far;                 // the offset is 256 or more, past every header end
  logic         at_start;
  logic         live;

  assign offset = CONTINUES ? offset_in : 16'd0;
  assign header = CONTINUES ? header_in : 576'b0;
  assign natural_end = {1'b0, offset} + {11'b0, available};

  // Header ends lie below 256, so the header compares use a short sum.
  assign near_end = {1'b0, offset[7:0]} + {3'b0, available};
  assign far = |offset[15:8];
  assign at_start = offset == 16'd0;
  assign live = state_in == 2'd1 || state_in == 2'd2;

  // PDU TYPE
  // Every lane's type byte is decoded as the beat is registered, and the
  // one-hot segment start picks one lane, so the type classes are ready a
  // few gates after the registers.
  logic [31:0] lane_icreq;
  logic [31:0] lane_term;
  logic [31:0] lane_capsule;
  logic [31:0] lane_data;
  logic [7:0]  beat_type;

  assign lane_icreq = lane_type[TYPE_ICREQ / 2];
  assign lane_term = lane_type[TYPE_TERM / 2];
  assign lane_capsule = lane_type[TYPE_CAPSULE / 2];
  assign lane_data = lane_type[TYPE_DATA / 2];

  always_comb begin
    beat_type = 8'd0;
    for (int lane = 0; lane < 32; lane++)
      beat_type = beat_type | (beat_data[8*lane +: 8] & {8{start_lane[lane]}});
  end

  logic is_icreq;
  logic is_term;
  logic is_capsule;
  logic is_data;
  logic is_other;
  logic allowed;
  logic type_error;
  logic header_digested;

  assign pdu_type = at_start ? beat_type : header[7:0];
  assign is_icreq = at_start ? |(start_lane & lane_icreq) : header[7:0] == TYPE_ICREQ;
  assign is_term = at_start ? |(start_lane & lane_term) : header[7:0] == TYPE_TERM;
  assign is_capsule = at_start ? |(start_lane & lane_capsule) : header[7:0] == TYPE_CAPSULE;
  assign is_data = at_start ? |(start_lane & lane_data) : header[7:0] == TYPE_DATA;
  assign is_other = !is_icreq && !is_capsule && !is_data;
  assign allowed = state_in == 2'd1 ? is_icreq : (is_term || is_capsule || is_data);
  assign type_error = live && at_start && !allowed;
  assign header_digested = (is_capsule || is_data) && header_digest;

  // HEADER BYTES
  // One rotation puts header byte q in lane q mod 32.
  logic [4:0]   shift;
  logic [255:0] aligned;
  logic [575:8] merged;        // header bytes 1 to 71 for a header that completes here

  assign shift = start[4:0] - offset[4:0];

  always_comb begin
    aligned = beat_data;
    for (int level = 0; level < 5; level++) begin
      if (shift[level])
        aligned = (aligned >> (8 << level)) | (aligned << (256 - (8 << level)));
    end
  end

  assign header_out = aligned;

  // Header bytes 3 to 7 decide whether a PDU ends with its header. Their
  // tests are made in every lane and picked by a one-hot lane select of
  // their own, which skips the wide rotation and its select buffers.
  logic [31:0] field_lane;             // lane of header byte 0, one-hot
  logic [31:0] lane_zero;
  logic [31:0] lane_24;
  logic [7:3]  field_zero;             // header byte q is 0
  logic        length_24;              // header byte 4 is 24

  always_comb begin
    field_lane = start_lane;
    for (int level = 0; level < 5; level++) begin
      if (offset[level])
        field_lane = (field_lane >> (1 << level)) | (field_lane << (32 - (1 << level)));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_zero[lane] = beat_data[8*lane +: 8] == 8'd0;
      lane_24[lane] = beat_data[8*lane +: 8] == 8'd24;
    end
    for (int q = 3; q < 8; q++) begin
      if (16'(q) < offset)
        field_zero[q] = header[8*q +: 8] == 8'd0;
      else
        field_zero[q] = |(lane_zero & ((field_lane << q) | (field_lane >> (32 - q))));
    end
    if (16'd4 < offset)
      length_24 = header[39:32] == 8'd24;
    else
      length_24 = |(lane_24 & ((field_lane << 4) | (field_lane >> 28)));
  end

  // A header that completes in this segment holds every byte from the
  // offset on, so the fields need no write mask and no type.
  always_comb begin
    for (int q = 1; q < 72; q++)
      merged[8*q +: 8] = 16'(q) >= offset ? aligned[8*(q % 32) +: 8] : header[8*q +: 8];
  end

  // HEADER FIELDS
  logic        header_only;       // the PDU ends with its header

  assign common_header = {merged[63:8], pdu_type};
  assign tag = merged[95:80];
  assign data_offset = merged[127:96];
  assign data_length = merged[159:128];
  assign sqe = merged[575:64];
  assign event_fields = merged[127:8];

  assign header_only = is_icreq || (is_capsule && field_zero[3])
                       || (is_term && length_24 && field_zero[5] && field_zero[6] && field_zero[7]);

  // EVENTS
  // The pipeline builds the event words from the header fields.
  logic pdu_end;

  assign event_error = type_error;
  assign event_count = pdu_end ? (is_icreq ? 2'd2 : 2'd1) : 2'd0;
  assign event_transfer = pdu_end && is_data;

  if (CONTINUES) begin : g_continue
    // HEADER WINDOW
    // A pass ends with the header, so the body is parsed from saved fields.
    // Holding the header one byte short of complete defers the tag access or
    // SQE to a later pass. Header bytes 32 to 63 share their storage with
    // the residue, so they also wait while the pass just ahead may still read
    // a residue there.
    // Every quantity below is formed for each type class from registers, and
    // the type only selects among them, because it is the last to arrive.
    logic [7:0] saved_size;
    logic       header_open;

    always_comb begin
      if (header[7:0] == TYPE_ICREQ)
        saved_size = 8'd128;
      else if (header[7:0] == TYPE_CAPSULE)
        saved_size = header_digest ? 8'd76 : 8'd72;
      else if (header[7:0] == TYPE_DATA)
        saved_size = header_digest ? 8'd28 : 8'd24;
      else
        saved_size = 8'd24;
    end

    assign header_open = at_start || offset < {8'b0, saved_size};

    // Per class: 0 ICReq, 1 CapsuleCmd, 2 H2CData, 3 any other type
    logic [3:0]       class_hot;
    logic [3:0][7:0]  class_size;
    logic [3:0][7:0]  class_stop;
    logic [3:0]       class_blocked;     // held or clamped short of complete
    logic [3:0]       past_size;
    logic [3:0]       past_stop;
    logic [3:0][16:0] take_end;
    logic [3:0][5:0]  end_lane;
    logic [3:0][5:0]  end_count;         // end_lane - start
    logic [3:0]       end_done;
    logic [3:0][71:0] stop_mask;

    assign class_hot = {is_other, is_data, is_capsule, is_icreq};

    assign class_size[0] = 8'd128;
    assign class_size[1] = header_digest ? 8'd76 : 8'd72;
    assign class_size[2] = header_digest ? 8'd28 : 8'd24;
    assign class_size[3] = 8'd24;

    assign class_stop[0] = allow_high_header ? class_size[0] : 8'd32;
    assign class_stop[1] = !allow_high_header ? 8'd32 : (allow_sqe ? class_size[1] : class_size[1] - 8'd1);
    assign class_stop[2] = allow_tag ? class_size[2] : class_size[2] - 8'd1;
    assign class_stop[3] = class_size[3];

    assign class_blocked = {1'b0, !allow_tag, !allow_high_header || !allow_sqe, !allow_high_header};

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        past_size[c] = far || near_end >= {1'b0, class_size[c]};
        past_stop[c] = far || near_end >= {1'b0, class_stop[c]};
        take_end[c] = past_stop[c] ? {9'b0, class_stop[c]} : natural_end;
        end_lane[c] = past_stop[c] ? class_stop[c][5:0] + start - offset[5:0] : beat_bytes;
        end_count[c] = past_stop[c] ? class_stop[c][5:0] - offset[5:0] : available;
        end_done[c] = end_lane[c] >= beat_bytes;
        for (int q = 0; q < 72; q++)
          stop_mask[c][q] = 8'(q) < class_stop[c];
      end
    end

    logic        end_past_size;
    logic        completes;
    logic [16:0] header_take_end;
    logic [5:0]  header_end_lane;
    logic [5:0]  header_end_count;
    logic        header_taken_any;
    logic        header_live;

    assign end_past_size = |(class_hot & past_size);
    assign completes = header_live && |(class_hot & past_size & ~class_blocked);
    assign header_live = live && !type_error && header_open;

    always_comb begin
      header_take_end = '0;
      header_end_lane = '0;
      header_end_count = '0;
      for (int c = 0; c < 4; c++) begin
        header_take_end = header_take_end | (take_end[c] & {17{class_hot[c]}});
        header_end_lane = header_end_lane | (end_lane[c] & {6{class_hot[c]}});
        header_end_count = header_end_count | (end_count[c] & {6{class_hot[c]}});
      end
    end

    assign header_taken_any = header_take_end[5:0] != offset[5:0];
    assign header_stops = live && header_open && (end_past_size || (!allow_high_header && (far || near_end > 9'd32)));

    // The bytes from the offset to the beat end are candidates, and the stop
    // of the type class trims them.
    logic [71:0] window;

    always_comb begin
      for (int q = 0; q < 72; q++) begin
        window[q] = !far && 8'(q) >= offset[7:0] && 9'(q) < near_end;
        header_write[q] = header_live && window[q]
                          && |(class_hot & {stop_mask[3][q], stop_mask[2][q], stop_mask[1][q], stop_mask[0][q]});
      end
    end

    // BODY
    // Every body field comes from the saved header, which is complete here.
    logic [15:0] held_length;
    logic [7:0]  held_pad_offset;
    logic        held_data_flag;
    logic        held_has_data;
    logic [16:0] pdu_left;
    logic        passed;              // PLEN was already passed
    logic        left_short;
    logic [5:0]  body_length;
    logic [16:0] pad_left;
    logic [16:0] data_left;
    logic [5:0]  write_from;
    logic [5:0]  write_to;
    logic [5:0]  write_count;
    logic [4:0]  data_low;
    logic        body;
    logic        data_digested;

    assign held_length = header[47:32];
    assign held_pad_offset = header[31:24];
    assign held_data_flag = header[9];
    assign held_has_data = is_data || (is_capsule && held_pad_offset != 8'd0);
    assign body = live && !type_error && !header_open;

    // The PDU end is compared with the segment's natural end, so PLEN, which
    // comes from the saved header, meets no subtraction first.
    assign pdu_left = {1'b0, held_length} - {1'b0, offset};
    assign passed = held_length < offset;
    assign left_short = {1'b0, held_length} <= natural_end;
    assign body_length = left_short ? (passed ? 6'd0 : pdu_left[5:0]) : available;
    assign body_stops = live && !header_open && {1'b0, held_length} < natural_end;
    assign body_left = pdu_left[5:0];
    assign second_fits = !passed && {1'b0, start} + {1'b0, pdu_left[5:0]} > 7'd8;

    assign pad_left = {9'b0, held_pad_offset} - {1'b0, offset};
    assign data_left = {1'b0, held_length} - (held_data_flag ? 17'd4 : 17'd0) - {1'b0, offset};

    // The data and its digest end no later than the PDU, so the beat end
    // bounds them as well as the body length does.
    always_comb begin
      if (pad_left[16])
        write_from = 6'd0;
      else if (pad_left[15:0] > {10'b0, available})
        write_from = available;
      else
        write_from = pad_left[5:0];
      if (data_left[16])
        write_to = 6'd0;
      else if (data_left[15:0] > {10'b0, available})
        write_to = available;
      else
        write_to = data_left[5:0];
    end

    // NEXT START
    // Formed beside the segment end from the stop of each type class and
    // from the PDU bytes left, so the decode runs in parallel with the
    // compares that choose the end. A segment that leaves bytes over is a
    // header stopped at its class stop or a body that ends its PDU.
    logic [31:0] header_next_lane;
    logic [31:0] body_next_lane;
    logic [5:0]  header_next_available;
    logic [5:0]  body_next_available;

    always_comb begin
      header_next_lane = '0;
      header_next_available = '0;
      for (int c = 0; c < 4; c++) begin
        header_next_lane = header_next_lane | ((32'd1 << (class_stop[c][4:0] + shift)) & {32{class_hot[c]}});
        header_next_available = header_next_available | ((near_end[5:0] - class_stop[c][5:0]) & {6{class_hot[c]}});
      end
    end

    assign body_next_lane = passed ? start_lane : 32'd1 << (start[4:0] + pdu_left[4:0]);
    assign body_next_available = passed ? available : natural_end[5:0] - held_length[5:0];
    assign next_start_lane = header_open ? header_next_lane : body_next_lane;
    assign next_available = header_open ? header_next_available : body_next_available;

    // SEGMENT END
    logic consume_all;

    assign consume_all = !live || type_error;
    assign segment_end = consume_all ? beat_bytes : (header_open ? header_end_lane : start + body_length);
    assign segment_done = consume_all || (header_open ? |(class_hot & end_done) : start + body_length >= beat_bytes);
    assign pdu_end = live && !type_error && (header_open ? completes && header_only : left_short);
    assign used = live;

    // NEXT STATE
    always_comb begin
      if (!live)
        state_out = state_in;
      else if (type_error || (pdu_end && is_term))
        state_out = 2'd3;
      else if (completes && is_icreq)
        state_out = 2'd2;
      else
        state_out = state_in;
    end

    always_comb begin
      if (!live)
        offset_out = offset;
      else if (pdu_end || type_error)
        offset_out = 16'd0;
      else if (header_open)
        offset_out = header_take_end[15:0];
      else
        offset_out = natural_end[15:0];
    end

    // DIGEST RANGES
    assign header_range = header_live && header_digested && header_taken_any;
    assign header_low = start;
    assign header_high = header_end_lane;
    assign header_count = header_end_count;
    assign header_init = at_start;
    assign header_check = completes && header_digested;

    assign data_digested = body && held_has_data && held_data_flag;
    assign data_range = data_digested && body_length > write_from;
    assign data_low = start[4:0] + write_from[4:0];
    assign data_high = start + body_length;
    assign data_count = body_length - write_from;
    assign data_init = !pad_left[16];
    assign data_check = pdu_end && data_digested;

    always_comb begin
      if (consume_all || pdu_end)
        crc_end = 2'd0;
      else if (header_open)
        crc_end = header_digested && !completes ? 2'd1 : 2'd0;
      else if (data_digested && (pad_left[16] || {11'b0, body_length} > pad_left))
        crc_end = 2'd2;
      else
        crc_end = 2'd0;
    end

    // PAYLOAD
    logic [4:0] start_lane_of_data;
    logic [5:0] merge_end;

    assign write_count = write_to - write_from;
    assign write_valid = body && held_has_data && write_to > write_from;
    assign write_start = !pad_left[16];
    assign write_end = !data_left[16] && data_left[15:0] <= {10'b0, body_length};

    assign start_lane_of_data = is_data ? header[100:96] : 5'd0;
    assign merge_lane = write_start ? start_lane_of_data : lane_in;
    assign merge_first = write_start ? start_lane_of_data : residue_first_in;
    assign merge_end = {1'b0, merge_lane} + write_count;
    assign rotate_amount = merge_lane - data_low;
    assign merge_full = merge_end[5];
    assign merge_second = merge_end > 6'd32 && write_end;
    assign merge_last = merge_end[5] ? 5'd31 : merge_end[4:0] - 5'd1;
    assign merge_second_last = merge_end[4:0] - 5'd1;
    assign lane_out = write_valid ? merge_end[4:0] : lane_in;
    assign residue_first_out = write_valid ? (merge_end[5] ? 5'd0 : merge_first) : residue_first_in;

    // HEADER ACTIONS
    assign header_complete = completes;
    assign tag_request = completes && is_data;
    assign sqe_now = completes && is_capsule;
    assign sqe_has_data = !field_zero[3];
  end else begin : g_first
    // HEADER START
    // This segment follows a PDU end at byte 9 or later, so no header can
    // complete in it: every byte left in the beat is a header byte.
    assign header_stops = 1'b0;
    assign body_stops = 1'b0;
    assign body_left = 6'd0;
    assign second_fits = 1'b0;

    always_comb begin
      for (int q = 0; q < 72; q++)
        header_write[q] = live && !type_error && q < 32 && 6'(q) < available;
    end

    assign segment_end = beat_bytes;
    assign segment_done = 1'b1;
    assign next_start_lane = start_lane;
    assign next_available = available;
    assign pdu_end = 1'b0;
    assign used = live;

    assign state_out = type_error ? 2'd3 : state_in;
    assign offset_out = live && !type_error ? {10'b0, available} : 16'd0;

    assign header_range = live && !type_error && header_digested;
    assign header_low = start;
    assign header_high = beat_bytes;
    assign header_count = available;
    assign header_init = 1'b1;
    assign header_check = 1'b0;
    assign data_range = 1'b0;
    assign data_high = 6'd0;
    assign data_count = 6'd0;
    assign data_init = 1'b1;
    assign data_check = 1'b0;
    assign crc_end = header_range ? 2'd1 : 2'd0;

    assign write_valid = 1'b0;
    assign write_start = 1'b0;
    assign write_end = 1'b0;
    assign rotate_amount = 5'd0;
    assign merge_lane = lane_in;
    assign merge_first = residue_first_in;
    assign merge_full = 1'b0;
    assign merge_second = 1'b0;
    assign merge_last = 5'd0;
    assign merge_second_last = 5'd0;
    assign lane_out = lane_in;
    assign residue_first_out = residue_first_in;

    assign header_complete = 1'b0;
    assign tag_request = 1'b0;
    assign sqe_now = 1'b0;
    assign sqe_has_data = 1'b0;
  end

endmodule
