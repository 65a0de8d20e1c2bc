// One cache slice: 16 KB, four ways, phased lookup in three stages.
module phc_slice
  import phc_pkg::*;
#(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,              // synchronized at the top
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // REQUESTS FROM THE SPINE
  input  logic                 req_valid,
  output logic                 req_ready,          // registered
  input  logic [1:0]           req_op,             // SOP_*
  input  logic [ENGINE_W-1:0]  req_engine,
  input  logic [THREAD_W-1:0]  req_thread,
  input  logic [LINE_W-1:0]    req_line,
  input  logic [3:0]           req_word,
  input  logic [3:0]           req_mask,
  input  logic [31:0]          req_data,
  input  logic                 req_last,           // last line operation of a release

  // RESPONSES, FIXED LATENCY
  output logic                 rsp_valid,
  output logic [ENGINE_W-1:0]  rsp_engine,
  output logic [THREAD_W-1:0]  rsp_thread,
  output logic [1:0]           rsp_status,
  output logic [31:0]          rsp_data,
  output logic                 rsp_last,

  // FILL REQUESTS
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [LINE_W-1:0]    miss_line,
  output logic [MSHR_ID_W-1:0] miss_entry,

  // FILL BUS
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [MSHR_ID_W-1:0] fill_entry,
  input  logic                 fill_beat,
  input  logic [BEAT_W-1:0]    fill_data,

  // WRITEBACK BUS
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [LINE_W-1:0]    wb_line,
  output logic                 wb_beat,
  output logic [BEAT_W-1:0]    wb_data,
  input  logic                 wb_done,            // a line of this slice has left the staging

  // EVENT PULSES
  output logic                 ev_hit,
  output logic                 ev_miss,
  output logic                 ev_store_retry,
  output logic                 ev_fill,
  output logic                 ev_writeback,
  output logic                 ev_prefetch_drop
);

endmodule
