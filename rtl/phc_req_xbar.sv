// Request crossbar: a round-robin arbiter and the input register of every slice.
module phc_req_xbar
  import phc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ENGINE HOP STAGES
  input  logic [ENGINES-1:0][SLICES-1:0]     eng_request,
  input  logic [ENGINES-1:0][1:0]            eng_op,
  input  logic [ENGINES-1:0][THREAD_W-1:0]   eng_thread,
  input  logic [ENGINES-1:0][LINE_W-1:0]     eng_line,
  input  logic [ENGINES-1:0][3:0]            eng_word,
  input  logic [ENGINES-1:0][3:0]            eng_mask,
  input  logic [ENGINES-1:0][31:0]           eng_data,
  input  logic [ENGINES-1:0]                 eng_last,
  output logic [ENGINES-1:0]                 eng_grant,

  // PREFETCHER
  input  logic                               pf_valid,
  output logic                               pf_ready,
  input  logic [1:0]                         pf_slice,
  input  logic [LINE_W-1:0]                  pf_line,

  // SLICE INPUT REGISTERS
  output logic [SLICES-1:0]                  req_valid,
  input  logic [SLICES-1:0]                  req_ready,
  output logic [SLICES-1:0][1:0]             req_op,
  output logic [SLICES-1:0][ENGINE_W-1:0]    req_engine,
  output logic [SLICES-1:0][THREAD_W-1:0]    req_thread,
  output logic [SLICES-1:0][LINE_W-1:0]      req_line,
  output logic [SLICES-1:0][3:0]             req_word,
  output logic [SLICES-1:0][3:0]             req_mask,
  output logic [SLICES-1:0][31:0]            req_data,
  output logic [SLICES-1:0]                  req_last
);

  localparam int REQUESTERS = ENGINES + 1;
  localparam int PREFETCHER = ENGINES;  // last requester

  typedef struct packed {
    logic [ENGINE_W-1:0] engine;
    logic [THREAD_W-1:0] thread;
    logic [LINE_W-1:0]   line;
    logic [3:0]          word;
    logic [3:0]          mask;
    logic [31:0]         data;
  } payload_t;

  typedef struct packed {
    logic [1:0] op;
    logic       last;
    payload_t   payload;
  } offer_t;

  // OFFERS
  offer_t offer [REQUESTERS];

  for (genvar i = 0; i < ENGINES; i++) begin : g_engine
    assign offer[i] = {eng_op[i], eng_last[i], ENGINE_W'(i), eng_thread[i], eng_line[i], eng_word[i], eng_mask[i], eng_data[i]};
  end

  assign offer[PREFETCHER] = {SOP_PREFETCH, 1'b0, ENGINE_W'(0), THREAD_W'(0), pf_line, 4'd0, 4'd0, 32'd0};

  // PER SLICE
  logic [SLICES-1:0][REQUESTERS-1:0] grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [REQUESTERS-1:0] requests;
    logic [REQUESTERS-1:0] priority_mask;  // requesters after the last grant
    logic [REQUESTERS-1:0] candidates;
    logic [REQUESTERS-1:0] winner;
    logic [REQUESTERS-1:0] priority_next;
    logic any_request;
    offer_t selected;
    payload_t payload;
    logic valid;
    logic [1:0] op;
    logic last;
    logic payload_clk;

    // REQUESTS
    for (genvar i = 0; i < ENGINES; i++) begin : g_request
      assign requests[i] = eng_request[i][s];
    end

    assign requests[PREFETCHER] = pf_valid & (pf_slice == 2'(s));
    assign any_request = |requests;

    // ROUND-ROBIN ARBITER
    // The lowest candidate wins, and every requester above it has priority next time.
    assign candidates = ((requests & priority_mask) != '0) ? (requests & priority_mask) : requests;

    always_comb begin
      logic below;
      below = 1'b0;
      for (int i = 0; i < REQUESTERS; i++) begin
        winner[i] = candidates[i] & !below;
        priority_next[i] = below;
        below = below | candidates[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (any_request & req_ready[s]) begin
        priority_mask <= priority_next;
      end
    end

    assign grant[s] = winner;

    // SELECT
    always_comb begin
      selected = '0;
      for (int i = 0; i < REQUESTERS; i++) begin
        selected = selected | ({$bits(offer_t){winner[i]}} & offer[i]);
      end
    end

    // SLICE INPUT REGISTER
    // Valid, operation and last reload every cycle. The payload is clocked only when
    // some requester wants the slice and is don't-care without valid.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        op <= '0;
        last <= 1'b0;
      end else begin
        valid <= any_request & req_ready[s];
        op <= selected.op;
        last <= selected.last;
      end
    end

    phc_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (any_request),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload <= selected.payload;
    end

    assign req_valid[s] = valid;
    assign req_op[s] = op;
    assign req_last[s] = last;
    assign req_engine[s] = payload.engine;
    assign req_thread[s] = payload.thread;
    assign req_line[s] = payload.line;
    assign req_word[s] = payload.word;
    assign req_mask[s] = payload.mask;
    assign req_data[s] = payload.data;
  end

  // GRANTS
  // A grant only counts when the slice was ready in this cycle.
  for (genvar i = 0; i < REQUESTERS; i++) begin : g_grant
    logic [SLICES-1:0] taken;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign taken[s] = grant[s][i] & req_ready[s];
    end

    if (i == PREFETCHER) begin : g_prefetcher
      assign pf_ready = |taken;
    end else begin : g_engine
      assign eng_grant[i] = |taken;
    end
  end

endmodule
