// Dispatch prefetcher: a descriptor queue that issues the head lines of every dispatched packet.
module phc_prefetch
  import phc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // DISPATCH
  input  logic              disp_valid,
  output logic              disp_ready,
  input  logic [31:0]       disp_desc,          // {length, handle}
  input  logic              prefetch_enable,

  // PREFETCH OPERATIONS
  output logic              pf_valid,
  input  logic              pf_ready,           // granted this cycle
  output logic [1:0]        pf_slice,
  output logic [LINE_W-1:0] pf_line,

  // QUEUED DESCRIPTORS
  output logic [3:0]        queued_valid,       // one bit a queue entry
  output logic [3:0][HANDLE_W-1:0] queued_handle,

  // EVENTS
  output logic              ev_prefetch_issued,
  output logic              ev_dispatch
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]          slice;
    logic [HANDLE_W-1:0] handle;
    logic [2:0]          last_line;
  } entry_t;

  // DESCRIPTOR
  logic [HANDLE_W-1:0] handle;
  logic [LENGTH_W-1:0] length;
  logic [1:0] slice_hash;
  logic [2:0] last_line;

  assign handle = disp_desc[HANDLE_W-1:0];
  assign length = disp_desc[HANDLE_W +: LENGTH_W];

  always_comb begin
    slice_hash = '0;
    for (int i = 0; i < HANDLE_W; i += 2) begin
      slice_hash = slice_hash ^ handle[i +: 2];
    end
  end

  // The packet covers ceil(length / 64) lines, at most eight, and the queue keeps the
  // index of the last one. A zero length is never queued.
  always_comb begin
    if (length[LENGTH_W-1:9] != '0) begin
      last_line = 3'd7;
    end else if (length[5:0] != '0) begin
      last_line = length[8:6];
    end else begin
      last_line = length[8:6] - 3'd1;
    end
  end

  // QUEUE
  entry_t queue [DEPTH];
  logic [DEPTH-1:0] queued;             // descriptors with operations still to issue
  logic [DEPTH-1:0] queued_next;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic accept;
  logic push;
  logic pop;
  entry_t head;
  logic [2:0] line;
  logic ready_q;

  assign accept = disp_valid & disp_ready;
  assign push = accept & prefetch_enable & (length != '0);
  assign head = queue[read_ptr];
  assign pop = pf_ready & (line == head.last_line);
  assign queued_next = (queued | (DEPTH'(push) << write_ptr)) & ~(DEPTH'(pop) << read_ptr);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= {slice_hash, handle, last_line};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      line <= '0;
      ready_q <= 1'b0;
      ev_prefetch_issued <= 1'b0;
      ev_dispatch <= 1'b0;
    end else begin
      queued <= queued_next;
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      if (pf_ready) begin
        line <= pop ? 3'd0 : line + 3'd1;
      end
      ready_q <= queued_next != '1;
      ev_prefetch_issued <= pf_ready;
      ev_dispatch <= accept;
    end
  end

  assign disp_ready = ready_q;

  // PREFETCH OPERATION
  assign pf_valid = queued != '0;
  assign pf_slice = head.slice;
  assign pf_line = {head.handle, line};

  // QUEUED DESCRIPTORS
  // The head stays queued until its last operation is granted, so every prefetch
  // operation is granted from an entry that is visible here.
  assign queued_valid = queued;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queued
    assign queued_handle[i] = queue[i].handle;
  end

endmodule
