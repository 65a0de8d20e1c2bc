// Victim buffer, writeback bus and the tracking of written-back lines until the staging reports them done.
module phc_slice_victim_buffer
  import phc_pkg::*;
#(
  parameter int ENTRIES = 5,                         // victim lines
  parameter int TRACK_ENTRIES = 8,                   // a power of two
  localparam int SLOT_W = $clog2(ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ALLOCATE IN S2
  input  logic                 allocate,
  input  logic [LINE_W-1:0]    allocate_line,
  output logic                 room,
  output logic [SLOT_W-1:0]    allocate_slot,

  // LINE DATA IN S3
  input  logic                 write,
  input  logic [SLOT_W-1:0]    write_slot,
  input  logic [2*BEAT_W-1:0]  write_data,

  // MATCH IN S2
  input  logic [LINE_W-1:0]    match_line,
  output logic                 line_busy,           // in the buffer, on the bus or tracked
  output logic                 handle_busy,         // some line of the handle is

  // WRITEBACK BUS
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [LINE_W-1:0]    wb_line,
  output logic                 wb_beat,
  output logic [BEAT_W-1:0]    wb_data,
  input  logic                 wb_done,
  output logic                 sent                 // a line's last beat was taken
);

  localparam int TRACK_W = $clog2(TRACK_ENTRIES);

  logic [ENTRIES-1:0]             valid_q;
  logic [ENTRIES-1:0]             loaded_q;         // line data written
  logic [LINE_W-1:0]              line_q [ENTRIES];
  logic [SLOT_W-1:0]              tail_q;
  logic [SLOT_W-1:0]              head_q;

  logic [TRACK_ENTRIES-1:0]              track_valid_q;
  logic [LINE_W-1:0]                     track_line_q [TRACK_ENTRIES];
  logic [TRACK_W-1:0]                    track_head_q;
  logic [TRACK_W-1:0]                    track_tail_q;
  logic [TRACK_W:0]                      track_count_q;
  logic [TRACK_W:0]                      track_count_next;

  logic                           wb_valid_q;
  logic                           wb_beat_q;
  logic [LINE_W-1:0]              wb_line_q;
  logic [BEAT_W-1:0]              wb_data_q;

  logic                           take;
  logic                           line_end;
  logic [SLOT_W-1:0]              next_head;
  logic                           start;

  // ALLOCATE
  assign room = !valid_q[tail_q];
  assign allocate_slot = tail_q;

  // MATCH
  always_comb begin
    line_busy = 1'b0;
    handle_busy = 1'b0;
    for (int s = 0; s < ENTRIES; s++) begin
      if (valid_q[s] && (line_q[s] == match_line)) begin
        line_busy = 1'b1;
      end
      if (valid_q[s] && (line_q[s][LINE_W-1:3] == match_line[LINE_W-1:3])) begin
        handle_busy = 1'b1;
      end
    end
    for (int t = 0; t < TRACK_ENTRIES; t++) begin
      if (track_valid_q[t] && (track_line_q[t] == match_line)) begin
        line_busy = 1'b1;
      end
      if (track_valid_q[t] && (track_line_q[t][LINE_W-1:3] == match_line[LINE_W-1:3])) begin
        handle_busy = 1'b1;
      end
    end
  end

  // LINE DATA
  logic [2*BEAT_W-1:0] data_q [ENTRIES];

  for (genvar s = 0; s < ENTRIES; s++) begin : g_slot
    logic load;
    logic gated_clk;

    assign load = write && (write_slot == SLOT_W'(s));

    phc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [2*BEAT_W-1:0] line_data_q;

    always_ff @(posedge gated_clk) begin
      line_data_q <= write_data;
    end

    assign data_q[s] = line_data_q;
  end

  // BUS SEQUENCE
  assign take = wb_valid_q && wb_ready;
  assign line_end = take && wb_beat_q;
  assign next_head = line_end ? ((head_q == SLOT_W'(ENTRIES - 1)) ? '0 : head_q + 1'b1) : head_q;
  assign track_count_next = track_count_q + (TRACK_W + 1)'(line_end) - (TRACK_W + 1)'(wb_done);

  // A line starts only when its tracking entry is certain, so the push at its last beat never overflows.
  assign start = (!wb_valid_q || line_end) && loaded_q[next_head] && valid_q[next_head] && (track_count_next < (TRACK_W + 1)'(TRACK_ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      loaded_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      wb_valid_q <= 1'b0;
      wb_beat_q <= 1'b0;
      wb_line_q <= '0;
    end else begin
      if (allocate) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= (tail_q == SLOT_W'(ENTRIES - 1)) ? '0 : tail_q + 1'b1;
      end
      if (write) begin
        loaded_q[write_slot] <= 1'b1;
      end
      if (line_end) begin
        valid_q[head_q] <= 1'b0;
        loaded_q[head_q] <= 1'b0;
      end
      head_q <= next_head;

      if (start) begin
        wb_valid_q <= 1'b1;
        wb_beat_q <= 1'b0;
        wb_line_q <= line_q[next_head];
      end else if (take && !wb_beat_q) begin
        wb_beat_q <= 1'b1;
      end else if (line_end) begin
        wb_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      line_q[tail_q] <= allocate_line;
    end
    if (start) begin
      wb_data_q <= data_q[next_head][BEAT_W-1:0];
    end else if (take && !wb_beat_q) begin
      wb_data_q <= data_q[head_q][2*BEAT_W-1:BEAT_W];
    end
  end

  assign wb_valid = wb_valid_q;
  assign wb_beat = wb_beat_q;
  assign wb_line = wb_line_q;
  assign wb_data = wb_data_q;
  assign sent = line_end;

  // TRACKING UNTIL DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_q <= '0;
      track_head_q <= '0;
      track_tail_q <= '0;
      track_count_q <= '0;
    end else begin
      track_count_q <= track_count_next;
      if (line_end) begin
        track_valid_q[track_tail_q] <= 1'b1;
        track_tail_q <= track_tail_q + 1'b1;
      end
      if (wb_done) begin
        track_valid_q[track_head_q] <= 1'b0;
        track_head_q <= track_head_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      track_line_q[track_tail_q] <= wb_line_q;
    end
  end

  // The checks start at the first reset. Until then the registers hold what power-up left, and the
  // top's reset synchronizer, whose stages start at random too, may not yet pass the reset on.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!allocate || room);
    end
  end
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!wb_done || (track_count_q != '0));
    end
  end
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!write || (valid_q[write_slot] && !loaded_q[write_slot]));
    end
  end

endmodule
