// Event queue with its fixed release delay and the event port.
module rxe_events (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_all,
  input  logic             scan_en,

  input  logic [1:0]       event_push,       // [1] only with [0]
  input  logic [1:0][63:0] event_data,
  output logic             event_room,

  input  logic [7:0]       lines_closed,
  input  logic [7:0]       lines_accepted,

  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [63:0]      evt_data
);

  localparam int DEPTH = 32;
  localparam int ROOM = 16;

  // An event seen at edge 6 enters the delay line at edge 7 and counts as
  // ripe from edge 23, ready for the port register to load at edge 24.
  localparam int DELAY = 16;

  // LINE COUNTS
  // Both counts come from across the strip and are registered here first.
  logic [7:0] closed_seen;
  logic [7:0] accepted_seen;

  always_ff @(posedge clk) begin
    closed_seen <= lines_closed;
    accepted_seen <= lines_accepted;
  end

  // QUEUE POINTERS
  logic [5:0] head;             // the low five bits index the entries
  logic [4:0] tail;
  logic [5:0] count;
  logic [5:0] count_next;
  logic [1:0] push_count;
  logic       pop;

  // evt_ready arrives late from the port, so every register that depends on
  // the pop is formed for both outcomes and the pop only selects.
  logic [5:0] count_kept;
  logic [5:0] count_left;

  assign push_count = {1'b0, event_push[0]} + {1'b0, event_push[1]};
  assign count_kept = count + {4'b0, push_count};
  assign count_left = count_kept - 6'd1;
  assign count_next = pop ? count_left : count_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 6'd0;
      tail <= 5'd0;
      count <= 6'd0;
      event_room <= 1'b1;
    end else begin
      if (pop)
        head <= head + 6'd1;
      tail <= tail + {3'b0, push_count};
      count <= count_next;
      event_room <= pop ? count_left <= 6'(DEPTH - ROOM) : count_kept <= 6'(DEPTH - ROOM);
    end
  end

  // QUEUE ENTRIES
  // The two events of a cycle land in neighbouring entries, one even and one
  // odd. Their order is swapped once here instead of in every entry.
  logic [63:0] even_data;
  logic [63:0] odd_data;

  assign even_data = tail[0] ? event_data[1] : event_data[0];
  assign odd_data = tail[0] ? event_data[0] : event_data[1];

  // Entries pushed three cycles ago take the closed count, which counts the
  // lines closed up to their PDU's end from the cycle after that.
  logic [4:0] mark_tail;
  logic [1:0] mark_count;
  logic [4:0] wait_tail;
  logic [1:0] wait_count;
  logic [4:0] closing_tail;
  logic [1:0] closing_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_count <= 2'd0;
      wait_count <= 2'd0;
      closing_count <= 2'd0;
    end else begin
      mark_count <= push_count;
      wait_count <= mark_count;
      closing_count <= wait_count;
    end
  end

  always_ff @(posedge clk) begin
    mark_tail <= tail;
    wait_tail <= mark_tail;
    closing_tail <= wait_tail;
  end

  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][7:0]  entry_closed;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic takes_first;
    logic takes_second;
    logic takes_closed;

    assign takes_first = event_push[0] && tail == 5'(k);
    assign takes_second = event_push[1] && tail + 5'd1 == 5'(k);
    assign takes_closed = (closing_count != 2'd0 && closing_tail == 5'(k))
                          || (closing_count == 2'd2 && closing_tail + 5'd1 == 5'(k));

    logic        data_clock;
    logic        closed_clock;
    logic [63:0] data_value;
    logic [7:0]  closed_value;

    rxe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (takes_first || takes_second),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    rxe_clock_gate u_closed_gate (
      .clk         (clk),
      .enable      (takes_closed),
      .test_enable (scan_en),
      .gated_clk   (closed_clock)
    );

    always_ff @(posedge data_clock) begin
      data_value <= (k % 2 == 1) ? odd_data : even_data;
    end

    always_ff @(posedge closed_clock) begin
      closed_value <= closed_seen;
    end

    assign entry_data[k] = data_value;
    assign entry_closed[k] = closed_value;
  end

  // RELEASE DELAY
  // Push counts per cycle, then a count of the events that have become ripe.
  // An event waits at the head while this count is ahead of the head, so the
  // pop moves only the head pointer.
  logic [DELAY-1:0][1:0] delay_count;
  logic [5:0]            ripe_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_count <= '0;
      ripe_mark <= 6'd0;
    end else begin
      delay_count <= {delay_count[DELAY-2:0], push_count};
      ripe_mark <= ripe_mark + {4'b0, delay_count[DELAY-1]};
    end
  end

  // EVENT PORT
  // Counts are modulo 256 and never more than 64 lines apart. The head may
  // leave once its closed count minus the accepted count is zero or negative.
  logic [7:0] head_closed;
  logic [7:0] lines_short;
  logic       lines_done;
  logic       release_head;
  logic       port_load;

  // The head entry's closed count is copied into a register at the edge
  // that makes it the head, so the release decision starts at a flop. An
  // event is ripe only long after its count was written, so the copy is
  // never older than the entry when it is used.
  always_ff @(posedge clk) begin
    head_closed <= pop ? entry_closed[head[4:0] + 5'd1] : entry_closed[head[4:0]];
  end

  assign lines_short = head_closed - accepted_seen;
  assign lines_done = lines_short == 8'd0 || lines_short[7];
  assign release_head = ripe_mark != head && lines_done && !rst;
  assign port_load = !evt_valid || evt_ready;
  assign pop = evt_ready ? release_head : !evt_valid && release_head;

  // Only a power-up reset clears evt_valid. The event on the port when the
  // core is reset alone is still sent, and then the port stays idle.
  always_ff @(posedge clk) begin
    if (rst_all)
      evt_valid <= 1'b0;
    else if (port_load)
      evt_valid <= release_head;
  end

  // The port word loads through a clock gate, so evt_ready drives one gate
  // enable and not the 64 flops.
  logic port_clock;

  rxe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    evt_data <= entry_data[head[4:0]];
  end

endmodule
