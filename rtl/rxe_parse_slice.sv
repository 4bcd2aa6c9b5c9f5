// One PDU segment of a beat: boundary, byte classes, header save and checks.
module rxe_parse_slice #(
  parameter bit CONTINUES = 1'b1   // 0 when the segment always begins a PDU
) (
  input  logic [255:0]     beat_data,
  input  logic [5:0]       beat_bytes,
  input  logic [5:0]       start,               // first lane of the segment

  input  logic [1:0]       state_in,
  input  logic             header_digest,
  input  logic             data_digest,
  input  logic [15:0]      offset_in,           // PDU bytes before the segment
  input  logic [575:0]     header_in,           // saved header, byte q at [8q+7:8q]
  input  logic [4:0]       lane_in,             // destination lane of the next data byte
  input  logic [4:0]       residue_first_in,

  input  logic             allow_data,
  input  logic             allow_tag,
  input  logic             allow_sqe,
  input  logic             allow_high_header,   // header bytes 32 and up may be saved
  input  logic [1:0]       digest_budget,       // digest engines left for this segment

  output logic             used,
  output logic [5:0]       segment_end,
  output logic             pdu_end,
  output logic             icreq_end,

  output logic [1:0]       state_out,
  output logic [15:0]      offset_out,
  output logic [4:0]       lane_out,
  output logic [4:0]       residue_first_out,
  output logic [575:0]     header_out,
  output logic [71:0]      header_write,

  output logic             header_range,        // digested header bytes in the segment
  output logic             data_range,          // digested data bytes in the segment
  output logic [5:0]       header_low,
  output logic [5:0]       header_high,
  output logic             header_init,
  output logic             header_check,
  output logic [5:0]       data_low,
  output logic [5:0]       data_high,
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

  output logic             late_check,
  output logic             tag_request,
  output logic [15:0]      tag,
  output logic [31:0]      data_offset,
  output logic [31:0]      data_length,
  output logic             capsule_too_long,
  output logic             sqe_now,
  output logic             sqe_has_data,
  output logic [511:0]     sqe,

  output logic [1:0]       event_count,
  output logic             event_error,
  output logic             event_transfer,
  output logic [1:0][63:0] event_data,
  output logic [7:0]       pdu_type
);

  localparam logic [7:0] TYPE_ICREQ = 8'h00;
  localparam logic [7:0] TYPE_TERM = 8'h02;
  localparam logic [7:0] TYPE_CAPSULE = 8'h04;
  localparam logic [7:0] TYPE_DATA = 8'h06;

  logic [15:0]  offset;
  logic [575:0] header;
  logic [5:0]   available;
  logic [7:0]   start_byte;
  logic         at_start;
  logic         live;
  logic         is_icreq;
  logic         is_term;
  logic         is_capsule;
  logic         is_data;
  logic         allowed;
  logic         type_error;
  logic         header_digested;
  logic [7:0]   header_size;

  assign offset = CONTINUES ? offset_in : 16'd0;
  assign header = CONTINUES ? header_in : 576'b0;

  // PDU TYPE
  assign available = beat_bytes - start;
  assign start_byte = beat_data[{start[4:0], 3'b000} +: 8];
  assign at_start = offset == 16'd0;
  assign pdu_type = at_start ? start_byte : header[7:0];
  assign live = state_in == 2'd1 || state_in == 2'd2;
  assign is_icreq = pdu_type == TYPE_ICREQ;
  assign is_term = pdu_type == TYPE_TERM;
  assign is_capsule = pdu_type == TYPE_CAPSULE;
  assign is_data = pdu_type == TYPE_DATA;
  assign allowed = state_in == 2'd1 ? is_icreq : (is_term || is_capsule || is_data);
  assign type_error = live && at_start && !allowed;

  assign header_digested = (is_capsule || is_data) && header_digest;

  always_comb begin
    if (is_icreq)
      header_size = 8'd128;
    else if (is_capsule)
      header_size = header_digest ? 8'd76 : 8'd72;
    else if (is_data)
      header_size = header_digest ? 8'd28 : 8'd24;
    else
      header_size = 8'd24;
  end

  // HEADER WINDOW
  // Holding the header one byte short of complete defers the tag access or
  // SQE to a later pass without splitting any other state. Header bytes 32
  // to 63 share their storage with the residue, so they also wait while the
  // pass just ahead may still read a residue there.
  logic [16:0] natural_end;
  logic        header_open;
  logic        hold_header;
  logic [16:0] header_stop;
  logic [16:0] header_take_end;
  logic        completes;

  assign natural_end = {1'b0, offset} + {11'b0, available};
  assign header_open = offset < {8'b0, header_size};
  assign hold_header = header_open && ((!allow_tag && is_data) || (!allow_sqe && is_capsule));
  always_comb begin
    header_stop = hold_header ? {9'b0, header_size} - 17'd1 : {9'b0, header_size};
    if (!allow_high_header && header_stop > 17'd32)
      header_stop = 17'd32;
    if (header_digested && digest_budget == 2'd0)
      header_stop = {1'b0, offset};
  end
  assign header_take_end = natural_end < header_stop ? natural_end : header_stop;
  assign completes = live && !type_error && header_open && header_stop == {9'b0, header_size} && natural_end >= {9'b0, header_size};
  assign header_range = live && !type_error && header_open && header_digested && header_take_end > {1'b0, offset};

  // HEADER MERGE
  logic [4:0]   shift;
  logic [255:0] aligned;
  logic [575:8] merged;        // header bytes 1 to 71 as seen after this segment

  assign shift = start[4:0] - offset[4:0];

  always_comb begin
    aligned = beat_data;
    for (int level = 0; level < 5; level++) begin
      if (shift[level])
        aligned = (aligned >> (8 << level)) | (aligned << (256 - (8 << level)));
    end
  end

  always_comb begin
    for (int q = 0; q < 72; q++) begin
      header_write[q] = live && !type_error && header_open && 17'(q) >= {1'b0, offset} && 17'(q) < header_take_end;
      header_out[8*q +: 8] = aligned[8*(q % 32) +: 8];
    end
    for (int q = 1; q < 72; q++) begin
      merged[8*q +: 8] = header_write[q] ? aligned[8*(q % 32) +: 8] : header[8*q +: 8];
    end
  end

  // HEADER FIELDS
  logic [2:0]  flags;
  logic [7:0]  header_length;
  logic [7:0]  data_pad_offset;
  logic [31:0] pdu_length_field;
  logic [15:0] pdu_length;
  logic        pdu_length_high;
  logic        header_flag;
  logic        data_flag;
  logic [17:0] data_bytes;          // PLEN - PDO - data digest, may be negative
  logic        data_bytes_positive;
  logic        capsule_plain;       // capsule without data

  assign flags = merged[10:8];
  assign header_length = merged[23:16];
  assign data_pad_offset = merged[31:24];
  assign pdu_length_field = merged[63:32];
  assign pdu_length = pdu_length_field[15:0];
  assign pdu_length_high = |pdu_length_field[31:16];
  assign header_flag = flags[0];
  assign data_flag = flags[1];
  assign tag = merged[95:80];
  assign data_offset = merged[127:96];
  assign data_length = merged[159:128];

  assign data_bytes = {2'b0, pdu_length} - {10'b0, data_pad_offset} - (data_flag ? 18'd4 : 18'd0);
  assign data_bytes_positive = !data_bytes[17] && data_bytes != 18'd0;
  assign capsule_plain = data_pad_offset == 8'd0;

  // HEADER CHECKS
  logic icreq_right;
  logic term_right;
  logic capsule_right;
  logic data_right;
  logic fields_right;
  logic field_error;
  logic header_done;         // header complete, fields right

  assign icreq_right = header_length == 8'd128 && pdu_length_field == 32'd128;
  assign term_right = header_length == 8'd24 && !pdu_length_high && pdu_length >= 16'd24 && pdu_length <= 16'd152;
  assign capsule_right = header_length == 8'd72 && header_flag == header_digest && !pdu_length_high
                         && (capsule_plain ? pdu_length == {8'b0, header_size} && !data_flag
                                           : data_flag == data_digest && data_pad_offset >= header_size && data_bytes_positive);
  assign data_right = header_length == 8'd24 && header_flag == header_digest && data_flag == data_digest
                      && data_pad_offset >= header_size && !pdu_length_high && data_bytes_positive
                      && data_length == {14'b0, data_bytes};

  always_comb begin
    if (is_icreq)
      fields_right = icreq_right;
    else if (is_term)
      fields_right = term_right;
    else if (is_capsule)
      fields_right = capsule_right;
    else
      fields_right = data_right;
  end

  assign field_error = completes && !fields_right;
  assign header_done = completes && fields_right;

  // SEGMENT END
  logic        body;                // header complete and right
  logic        has_data;
  logic [16:0] data_start;
  logic [16:0] data_end;
  logic [16:0] body_end;
  logic [16:0] end_offset;
  logic        consume_all;
  logic [5:0]  segment_length;

  assign body = live && !type_error && (!header_open || header_done);
  assign has_data = is_data || (is_capsule && !capsule_plain);
  assign data_start = {9'b0, data_pad_offset};
  assign data_end = {1'b0, pdu_length} - (data_flag ? 17'd4 : 17'd0);

  // One data segment per pass, and a digest engine for its bytes
  always_comb begin
    body_end = natural_end < {1'b0, pdu_length} ? natural_end : {1'b0, pdu_length};
    if ((!allow_data || (data_flag && digest_budget == {1'b0, header_range})) && has_data && data_start < body_end)
      body_end = data_start;
  end

  assign consume_all = !live || type_error || field_error;
  assign end_offset = body ? body_end : header_take_end;
  assign segment_length = 6'(end_offset - {1'b0, offset});
  assign segment_end = consume_all ? beat_bytes : start + segment_length;
  assign pdu_end = body && end_offset == {1'b0, pdu_length};
  assign icreq_end = pdu_end && is_icreq;
  assign used = live && (type_error || field_error || segment_length != 6'd0);

  // NEXT STATE
  always_comb begin
    if (type_error || field_error || (pdu_end && is_term))
      state_out = 2'd3;
    else if (header_done && is_icreq)
      state_out = 2'd2;
    else
      state_out = state_in;
  end

  always_comb begin
    if (!live)
      offset_out = offset;
    else if (pdu_end || type_error || field_error)
      offset_out = 16'd0;
    else
      offset_out = end_offset[15:0];
  end

  // DIGEST RANGES
  logic [16:0] header_digest_end;
  logic        data_digested;
  logic [16:0] data_from;

  assign header_digest_end = end_offset < {9'b0, header_size} ? end_offset : {9'b0, header_size};
  assign header_low = start;
  assign header_high = start + 6'(header_digest_end - {1'b0, offset});
  assign header_init = at_start;
  assign header_check = header_done && header_digested;

  assign data_digested = body && has_data && data_flag;
  assign data_from = {1'b0, offset} > data_start ? {1'b0, offset} : data_start;
  assign data_range = data_digested && end_offset > data_from;
  assign data_low = start + 6'(data_from - {1'b0, offset});
  assign data_high = start + segment_length;
  assign data_init = {1'b0, offset} <= data_start;
  assign data_check = pdu_end && data_digested;

  always_comb begin
    if (consume_all || pdu_end)
      crc_end = 2'd0;
    else if (end_offset < {9'b0, header_size})
      crc_end = header_digested ? 2'd1 : 2'd0;
    else if (data_digested && end_offset > data_start)
      crc_end = 2'd2;
    else
      crc_end = 2'd0;
  end

  // PAYLOAD
  logic [16:0] write_from;
  logic [16:0] write_to;
  logic [5:0]  write_low;
  logic [5:0]  write_count;
  logic [4:0]  start_lane;
  logic [5:0]  merge_end;

  assign write_from = data_from;
  assign write_to = end_offset < data_end ? end_offset : data_end;
  assign write_low = data_low;
  assign write_valid = body && has_data && write_to > write_from;
  assign write_count = 6'(write_to - write_from);
  assign write_start = {1'b0, offset} <= data_start;
  assign write_end = write_to == data_end;

  assign start_lane = is_data ? data_offset[4:0] : 5'd0;
  assign merge_lane = write_start ? start_lane : lane_in;
  assign merge_first = write_start ? start_lane : residue_first_in;
  assign merge_end = {1'b0, merge_lane} + write_count;
  assign rotate_amount = merge_lane - write_low[4:0];
  assign merge_full = merge_end[5];
  assign merge_second = merge_end > 6'd32 && write_end;
  assign merge_last = merge_end[5] ? 5'd31 : merge_end[4:0] - 5'd1;
  assign merge_second_last = merge_end[4:0] - 5'd1;
  assign lane_out = write_valid ? merge_end[4:0] : lane_in;
  assign residue_first_out = write_valid ? (merge_end[5] ? 5'd0 : merge_first) : residue_first_in;

  // HEADER ACTIONS
  logic [12:0] capsule_data_length;

  assign capsule_data_length = capsule_plain ? 13'd0 : data_bytes[12:0];
  assign capsule_too_long = is_capsule && !capsule_plain && data_bytes > 18'd4096;
  assign late_check = header_done && (header_digested || is_data || capsule_too_long);
  assign tag_request = header_done && is_data;
  assign sqe_now = header_done && is_capsule;
  assign sqe_has_data = !capsule_plain;
  assign sqe = merged[575:64];

  // EVENTS
  // Connection bits 15:8 are filled in by the pipeline.
  assign event_error = type_error || field_error;
  assign event_count = pdu_end ? (is_icreq ? 2'd2 : 2'd1) : 2'd0;
  assign event_transfer = pdu_end && is_data;

  always_comb begin
    event_data[1] = {16'b0, merged[127:96], 8'b0, 4'd0, 4'd2};
    if (event_error)
      event_data[0] = {40'b0, pdu_type, 8'b0, (type_error ? (is_icreq || is_term || is_capsule || is_data ? 4'd5 : 4'd4) : 4'd3), 4'd6};
    else if (is_icreq)
      event_data[0] = {16'b0, merged[95:88], merged[87:80], merged[79:64], 8'b0, 4'd0, 4'd1};
    else if (is_term)
      event_data[0] = {merged[111:80], merged[79:64], 8'b0, 4'd0, 4'd3};
    else if (is_capsule)
      event_data[0] = {19'b0, capsule_data_length, merged[95:80], 8'b0, 4'd0, 4'd4};
    else
      event_data[0] = {14'b0, 1'b0, flags[2], merged[95:80], merged[79:64], 8'b0, 4'd0, 4'd5};
  end

endmodule
