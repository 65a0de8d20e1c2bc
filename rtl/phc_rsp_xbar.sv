// Response crossbar: every engine takes the slice answer that names it.
module phc_rsp_xbar
  import phc_pkg::*;
(
  // SLICE RESPONSE REGISTERS
  input  logic [SLICES-1:0]                  rsp_valid,
  input  logic [SLICES-1:0][ENGINE_W-1:0]    rsp_engine,
  input  logic [SLICES-1:0][THREAD_W-1:0]    rsp_thread,
  input  logic [SLICES-1:0][1:0]             rsp_status,
  input  logic [SLICES-1:0][31:0]            rsp_data,
  input  logic [SLICES-1:0]                  rsp_last,

  // ENGINE PORTS
  output logic [ENGINES-1:0]                 answer_valid,
  output logic [ENGINES-1:0][THREAD_W-1:0]   answer_thread,
  output logic [ENGINES-1:0][1:0]            answer_status,
  output logic [ENGINES-1:0][31:0]           answer_data,
  output logic [ENGINES-1:0]                 answer_last
);

  typedef struct packed {
    logic [THREAD_W-1:0] thread;
    logic [1:0]          status;
    logic [31:0]         data;
    logic                last;
  } answer_t;

  answer_t offer [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign offer[s] = {rsp_thread[s], rsp_status[s], rsp_data[s], rsp_last[s]};
  end

  // No arbitration is needed. An engine is granted at most once a cycle and every slice
  // answers a fixed time after the grant, so at most one slice names an engine in a cycle.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [SLICES-1:0] match;
    answer_t selected;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign match[s] = rsp_valid[s] & (rsp_engine[s] == ENGINE_W'(k));
    end

    // AND-OR SELECT
    always_comb begin
      selected = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected = selected | ({$bits(answer_t){match[s]}} & offer[s]);
      end
    end

    assign answer_valid[k] = |match;
    assign answer_thread[k] = selected.thread;
    assign answer_status[k] = selected.status;
    assign answer_data[k] = selected.data;
    assign answer_last[k] = selected.last;
  end

endmodule
