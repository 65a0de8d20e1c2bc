// Engine port: request skid buffer, hop stage with release expansion, and the response register.
module phc_engine_port
  import phc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ENGINE PINS
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_W-1:0]    req,
  output logic                rsp_valid,
  output logic [RSP_W-1:0]    rsp,

  // HOP STAGE TO THE REQUEST CROSSBAR
  output logic [SLICES-1:0]   hop_request,        // one-hot slice, zero when idle
  output logic [1:0]          hop_op,
  output logic [THREAD_W-1:0] hop_thread,
  output logic [LINE_W-1:0]   hop_line,
  output logic [3:0]          hop_word,
  output logic [3:0]          hop_mask,
  output logic [31:0]         hop_data,
  output logic                hop_last,
  input  logic                hop_grant,

  // SLICE ANSWER FROM THE RESPONSE CROSSBAR
  input  logic                answer_valid,
  input  logic [THREAD_W-1:0] answer_thread,
  input  logic [1:0]          answer_status,
  input  logic [31:0]         answer_data,
  input  logic                answer_last,

  // PREFETCHER QUEUE
  input  logic [3:0]          prefetch_queued,
  input  logic [3:0][HANDLE_W-1:0] prefetch_handle
);

  localparam int ANSWER_DELAY = 4;      // hop issue to slice answer

  typedef struct packed {
    logic [1:0]          op;
    logic [THREAD_W-1:0] thread;
    logic [HANDLE_W-1:0] handle;
    logic [WORD_W-1:0]   word;
    logic [3:0]          mask;
    logic [31:0]         data;
  } request_t;

  typedef struct packed {
    logic [1:0] slice;
    request_t   request;
  } entry_t;

  // SLICE HASH
  request_t pins;
  entry_t incoming;
  logic [HANDLE_W-1:0] handle;
  logic [1:0] slice_hash;

  assign pins = req;
  assign handle = pins.handle;

  always_comb begin
    slice_hash = '0;
    for (int i = 0; i < HANDLE_W; i += 2) begin
      slice_hash = slice_hash ^ handle[i +: 2];
    end
  end

  assign incoming = {slice_hash, pins};

  // SKID BUFFER
  entry_t skid_entry [2];
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_write_ptr;
  logic skid_read_ptr;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_load;
  logic [1:0] skid_clk;

  assign skid_push = req_valid & req_ready;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    entry_t entry;

    assign skid_load[i] = skid_push & (skid_write_ptr == 1'(i));

    phc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[i]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    always_ff @(posedge skid_clk[i]) begin
      entry <= incoming;
    end

    assign skid_entry[i] = entry;
  end

  // HOP CREDITS
  // The skid buffer keeps its own count of free hop entries and gets them back from a
  // registered pop. The grant is decided at the spine, and this keeps it from having to
  // reach the engine strip in the same cycle.
  logic [1:0] hop_credits;
  logic hop_credit_return;
  logic hop_space;

  assign hop_space = (hop_credits != 2'd0) | hop_credit_return;
  assign skid_pop = (skid_count != 2'd0) & hop_space;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // READY
  // A release shuts the port until its answer has left. The synchronized reset also masks
  // ready, so that no transfer is taken at the edge where the reset reaches the flops.
  logic ready_q;
  logic release_held;
  logic release_held_next;
  logic release_done;
  entry_t skid_head;

  assign skid_head = skid_entry[skid_read_ptr];
  assign release_held_next = (release_held & !release_done) | (skid_push & (pins.op == OP_RELEASE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      hop_credits <= 2'd2;
      release_held <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_ptr <= skid_write_ptr ^ skid_push;
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
      hop_credits <= hop_credits + 2'(hop_credit_return) - 2'(skid_pop);
      release_held <= release_held_next;
      ready_q <= (skid_count_next != 2'd2) & !release_held_next;
    end
  end

  assign req_ready = ready_q;

  // HOP STAGE
  entry_t hop_entry [2];
  entry_t head;
  logic [1:0] hop_count;
  logic hop_write_ptr;
  logic hop_read_ptr;
  logic hop_pop;
  logic [1:0] hop_load;
  logic [1:0] hop_clk;
  logic head_valid;
  logic head_release;
  logic head_error;
  logic error_issue;
  logic [2:0] release_line;

  for (genvar i = 0; i < 2; i++) begin : g_hop
    entry_t entry;

    assign hop_load[i] = skid_pop & (hop_write_ptr == 1'(i));

    phc_clock_gate u_hop_gate (
      .clk         (clk),
      .enable      (hop_load[i]),
      .test_enable (scan_en),
      .gated_clk   (hop_clk[i])
    );

    always_ff @(posedge hop_clk[i]) begin
      entry <= skid_head;
    end

    assign hop_entry[i] = entry;
  end

  assign head = hop_entry[hop_read_ptr];
  assign head_valid = hop_count != 2'd0;
  assign head_release = head.request.op == OP_RELEASE;
  assign head_error = head.request.op == OP_RESERVED;

  assign hop_request = (head_valid & !head_error) ? (SLICES'(1) << head.slice) : '0;

  assign hop_op = head.request.op;
  assign hop_thread = head.request.thread;
  assign hop_line = {head.request.handle, head_release ? release_line : head.request.word[6:4]};
  assign hop_word = head.request.word[3:0];
  assign hop_mask = head.request.mask;
  assign hop_data = head.request.data;
  assign hop_last = head_release & (release_line == 3'd7);

  // Reserved operations never go to a slice. They leave the hop stage at once and
  // are answered after the same delay as a slice access, which keeps the order.
  assign error_issue = head_valid & head_error;
  assign hop_pop = (hop_grant & (!head_release | hop_last)) | error_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_count <= '0;
      hop_write_ptr <= 1'b0;
      hop_read_ptr <= 1'b0;
      hop_credit_return <= 1'b0;
      release_line <= '0;
    end else begin
      hop_count <= hop_count + 2'(skid_pop) - 2'(hop_pop);
      hop_write_ptr <= hop_write_ptr ^ skid_pop;
      hop_read_ptr <= hop_read_ptr ^ hop_pop;
      hop_credit_return <= hop_pop;
      if (hop_grant & head_release) begin
        release_line <= release_line + 3'd1;
      end
    end
  end

  // PREFETCHES OF THE RELEASED HANDLE
  // A prefetch of the handle granted after one of its line operations would bring back
  // the old packet's line once the handle is reused. The release therefore answers 1 if
  // the prefetcher holds a descriptor of the handle in any cycle from the first line
  // grant up to the last answer. Every prefetch operation is granted from a queued
  // descriptor, so this covers the grants in that window as well.
  logic [HANDLE_W-1:0] release_handle;
  logic [3:0] prefetch_match;
  logic release_waiting;
  logic prefetch_seen;
  logic prefetch_conflict;

  // Ready stays low from the acceptance of a release to its answer, so the release is
  // the entry loaded last into the hop stage over the whole window.
  assign release_handle = hop_entry[!hop_write_ptr].request.handle;

  for (genvar i = 0; i < 4; i++) begin : g_prefetch_match
    assign prefetch_match[i] = prefetch_queued[i] & (prefetch_handle[i] == release_handle);
  end

  // The record restarts in every cycle the release waits for its first grant, and
  // the grant cycle itself counts.
  assign release_waiting = head_valid & head_release & (release_line == 3'd0);
  assign prefetch_conflict = prefetch_seen | (prefetch_match != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_seen <= 1'b0;
    end else begin
      prefetch_seen <= (prefetch_seen & !release_waiting) | (prefetch_match != '0);
    end
  end

  // ISSUE RECORD
  logic [ANSWER_DELAY-1:0] mark_error;
  logic [ANSWER_DELAY-1:0] mark_release;
  logic [THREAD_W-1:0] mark_thread [ANSWER_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_error <= '0;
      mark_release <= '0;
    end else begin
      mark_error <= {mark_error[ANSWER_DELAY-2:0], error_issue};
      mark_release <= {mark_release[ANSWER_DELAY-2:0], hop_grant & head_release};
    end
  end

  always_ff @(posedge clk) begin
    mark_thread[0] <= head.request.thread;
    for (int i = 1; i < ANSWER_DELAY; i++) begin
      mark_thread[i] <= mark_thread[i-1];
    end
  end

  // RESPONSE REGISTER
  logic error_answer;
  logic release_answer;
  logic release_ok;                     // every line so far came back released
  logic rsp_valid_q;
  logic rsp_valid_next;
  logic [1:0] rsp_status_next;
  logic [THREAD_W-1:0] rsp_thread_next;

  assign error_answer = mark_error[ANSWER_DELAY-1];
  assign release_answer = answer_valid & mark_release[ANSWER_DELAY-1];
  assign rsp_valid_next = (answer_valid & !mark_release[ANSWER_DELAY-1]) | (release_answer & answer_last) | error_answer;
  assign rsp_thread_next = error_answer ? mark_thread[ANSWER_DELAY-1] : answer_thread;

  always_comb begin
    if (error_answer) begin
      rsp_status_next = ST_ERROR;
    end else if (mark_release[ANSWER_DELAY-1]) begin
      rsp_status_next = (release_ok & (answer_status == ST_RELEASED) & !prefetch_conflict) ? ST_RELEASED : ST_MISS;
    end else begin
      rsp_status_next = answer_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      release_ok <= 1'b1;
      release_done <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid_next;
      release_done <= release_answer & answer_last;
      if (release_answer) begin
        release_ok <= answer_last | (release_ok & (answer_status == ST_RELEASED));
      end
    end
  end

  assign rsp_valid = rsp_valid_q;

  // The crossbar gives zero data when no slice answers this engine, which covers
  // reserved operations and idle cycles.
  always_ff @(posedge clk) begin
    rsp <= {rsp_thread_next, rsp_status_next, answer_data};
  end

endmodule
