// Packet head cache of one engine cluster: crossbars, prefetcher, packet-buffer interface and four slices.
module phc_top
  import phc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out,

  // ENGINE PORTS
  input  logic [ENGINES-1:0]        eng_req_valid,
  output logic [ENGINES-1:0]        eng_req_ready,
  input  logic [ENGINES*REQ_W-1:0]  eng_req,
  output logic [ENGINES-1:0]        eng_rsp_valid,
  output logic [ENGINES*RSP_W-1:0]  eng_rsp,

  // DISPATCH
  input  logic                      disp_valid,
  output logic                      disp_ready,
  input  logic [31:0]               disp_desc,         // {length[13:0], handle[17:0]}

  // PACKET BUFFER READ CHANNEL
  output logic                      pb_rd_valid,
  output logic [LINE_W-1:0]         pb_rd_addr,
  input  logic                      pb_rd_credit,
  input  logic                      pb_rdata_valid,
  input  logic [BEAT_W-1:0]         pb_rdata,

  // PACKET BUFFER WRITE CHANNEL
  output logic                      pb_wr_valid,
  output logic [LINE_W-1:0]         pb_wr_addr,
  output logic                      pb_wr_last,
  output logic [BEAT_W-1:0]         pb_wr_data,
  input  logic                      pb_wr_credit,

  // REGISTER PORT
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata
);

  // RESETS
  logic core_rst_n;
  logic reg_domain_rst_n;

  phc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  phc_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // ENGINE PORTS
  logic [ENGINES-1:0][SLICES-1:0]    hop_request;
  logic [ENGINES-1:0][1:0]           hop_op;
  logic [ENGINES-1:0][THREAD_W-1:0]  hop_thread;
  logic [ENGINES-1:0][LINE_W-1:0]    hop_line;
  logic [ENGINES-1:0][3:0]           hop_word;
  logic [ENGINES-1:0][3:0]           hop_mask;
  logic [ENGINES-1:0][31:0]          hop_data;
  logic [ENGINES-1:0]                hop_last;
  logic [ENGINES-1:0]                hop_grant;
  logic [ENGINES-1:0]                answer_valid;
  logic [ENGINES-1:0][THREAD_W-1:0]  answer_thread;
  logic [ENGINES-1:0][1:0]           answer_status;
  logic [ENGINES-1:0][31:0]          answer_data;
  logic [ENGINES-1:0]                answer_last;
  logic [3:0]                        prefetch_queued;
  logic [3:0][HANDLE_W-1:0]          prefetch_handle;

  phc_engine_port u_eng0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[0]),
    .req_ready       (eng_req_ready[0]),
    .req             (eng_req[REQ_W*0 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[0]),
    .rsp             (eng_rsp[RSP_W*0 +: RSP_W]),
    .hop_request     (hop_request[0]),
    .hop_op          (hop_op[0]),
    .hop_thread      (hop_thread[0]),
    .hop_line        (hop_line[0]),
    .hop_word        (hop_word[0]),
    .hop_mask        (hop_mask[0]),
    .hop_data        (hop_data[0]),
    .hop_last        (hop_last[0]),
    .hop_grant       (hop_grant[0]),
    .answer_valid    (answer_valid[0]),
    .answer_thread   (answer_thread[0]),
    .answer_status   (answer_status[0]),
    .answer_data     (answer_data[0]),
    .answer_last     (answer_last[0]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[1]),
    .req_ready       (eng_req_ready[1]),
    .req             (eng_req[REQ_W*1 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[1]),
    .rsp             (eng_rsp[RSP_W*1 +: RSP_W]),
    .hop_request     (hop_request[1]),
    .hop_op          (hop_op[1]),
    .hop_thread      (hop_thread[1]),
    .hop_line        (hop_line[1]),
    .hop_word        (hop_word[1]),
    .hop_mask        (hop_mask[1]),
    .hop_data        (hop_data[1]),
    .hop_last        (hop_last[1]),
    .hop_grant       (hop_grant[1]),
    .answer_valid    (answer_valid[1]),
    .answer_thread   (answer_thread[1]),
    .answer_status   (answer_status[1]),
    .answer_data     (answer_data[1]),
    .answer_last     (answer_last[1]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[2]),
    .req_ready       (eng_req_ready[2]),
    .req             (eng_req[REQ_W*2 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[2]),
    .rsp             (eng_rsp[RSP_W*2 +: RSP_W]),
    .hop_request     (hop_request[2]),
    .hop_op          (hop_op[2]),
    .hop_thread      (hop_thread[2]),
    .hop_line        (hop_line[2]),
    .hop_word        (hop_word[2]),
    .hop_mask        (hop_mask[2]),
    .hop_data        (hop_data[2]),
    .hop_last        (hop_last[2]),
    .hop_grant       (hop_grant[2]),
    .answer_valid    (answer_valid[2]),
    .answer_thread   (answer_thread[2]),
    .answer_status   (answer_status[2]),
    .answer_data     (answer_data[2]),
    .answer_last     (answer_last[2]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[3]),
    .req_ready       (eng_req_ready[3]),
    .req             (eng_req[REQ_W*3 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[3]),
    .rsp             (eng_rsp[RSP_W*3 +: RSP_W]),
    .hop_request     (hop_request[3]),
    .hop_op          (hop_op[3]),
    .hop_thread      (hop_thread[3]),
    .hop_line        (hop_line[3]),
    .hop_word        (hop_word[3]),
    .hop_mask        (hop_mask[3]),
    .hop_data        (hop_data[3]),
    .hop_last        (hop_last[3]),
    .hop_grant       (hop_grant[3]),
    .answer_valid    (answer_valid[3]),
    .answer_thread   (answer_thread[3]),
    .answer_status   (answer_status[3]),
    .answer_data     (answer_data[3]),
    .answer_last     (answer_last[3]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[4]),
    .req_ready       (eng_req_ready[4]),
    .req             (eng_req[REQ_W*4 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[4]),
    .rsp             (eng_rsp[RSP_W*4 +: RSP_W]),
    .hop_request     (hop_request[4]),
    .hop_op          (hop_op[4]),
    .hop_thread      (hop_thread[4]),
    .hop_line        (hop_line[4]),
    .hop_word        (hop_word[4]),
    .hop_mask        (hop_mask[4]),
    .hop_data        (hop_data[4]),
    .hop_last        (hop_last[4]),
    .hop_grant       (hop_grant[4]),
    .answer_valid    (answer_valid[4]),
    .answer_thread   (answer_thread[4]),
    .answer_status   (answer_status[4]),
    .answer_data     (answer_data[4]),
    .answer_last     (answer_last[4]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[5]),
    .req_ready       (eng_req_ready[5]),
    .req             (eng_req[REQ_W*5 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[5]),
    .rsp             (eng_rsp[RSP_W*5 +: RSP_W]),
    .hop_request     (hop_request[5]),
    .hop_op          (hop_op[5]),
    .hop_thread      (hop_thread[5]),
    .hop_line        (hop_line[5]),
    .hop_word        (hop_word[5]),
    .hop_mask        (hop_mask[5]),
    .hop_data        (hop_data[5]),
    .hop_last        (hop_last[5]),
    .hop_grant       (hop_grant[5]),
    .answer_valid    (answer_valid[5]),
    .answer_thread   (answer_thread[5]),
    .answer_status   (answer_status[5]),
    .answer_data     (answer_data[5]),
    .answer_last     (answer_last[5]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[6]),
    .req_ready       (eng_req_ready[6]),
    .req             (eng_req[REQ_W*6 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[6]),
    .rsp             (eng_rsp[RSP_W*6 +: RSP_W]),
    .hop_request     (hop_request[6]),
    .hop_op          (hop_op[6]),
    .hop_thread      (hop_thread[6]),
    .hop_line        (hop_line[6]),
    .hop_word        (hop_word[6]),
    .hop_mask        (hop_mask[6]),
    .hop_data        (hop_data[6]),
    .hop_last        (hop_last[6]),
    .hop_grant       (hop_grant[6]),
    .answer_valid    (answer_valid[6]),
    .answer_thread   (answer_thread[6]),
    .answer_status   (answer_status[6]),
    .answer_data     (answer_data[6]),
    .answer_last     (answer_last[6]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  phc_engine_port u_eng7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (eng_req_valid[7]),
    .req_ready       (eng_req_ready[7]),
    .req             (eng_req[REQ_W*7 +: REQ_W]),
    .rsp_valid       (eng_rsp_valid[7]),
    .rsp             (eng_rsp[RSP_W*7 +: RSP_W]),
    .hop_request     (hop_request[7]),
    .hop_op          (hop_op[7]),
    .hop_thread      (hop_thread[7]),
    .hop_line        (hop_line[7]),
    .hop_word        (hop_word[7]),
    .hop_mask        (hop_mask[7]),
    .hop_data        (hop_data[7]),
    .hop_last        (hop_last[7]),
    .hop_grant       (hop_grant[7]),
    .answer_valid    (answer_valid[7]),
    .answer_thread   (answer_thread[7]),
    .answer_status   (answer_status[7]),
    .answer_data     (answer_data[7]),
    .answer_last     (answer_last[7]),
    .prefetch_queued (prefetch_queued),
    .prefetch_handle (prefetch_handle)
  );

  // PREFETCHER
  logic              prefetch_enable;
  logic              pf_valid;
  logic              pf_ready;
  logic [1:0]        pf_slice;
  logic [LINE_W-1:0] pf_line;
  logic              ev_prefetch_issued;
  logic              ev_dispatch;

  phc_prefetch u_prefetch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_desc          (disp_desc),
    .prefetch_enable    (prefetch_enable),
    .pf_valid           (pf_valid),
    .pf_ready           (pf_ready),
    .pf_slice           (pf_slice),
    .pf_line            (pf_line),
    .queued_valid       (prefetch_queued),
    .queued_handle      (prefetch_handle),
    .ev_prefetch_issued (ev_prefetch_issued),
    .ev_dispatch        (ev_dispatch)
  );

  // REQUEST CROSSBAR
  logic [SLICES-1:0]                slice_req_valid;
  logic [SLICES-1:0]                slice_req_ready;
  logic [SLICES-1:0][1:0]           slice_req_op;
  logic [SLICES-1:0][ENGINE_W-1:0]  slice_req_engine;
  logic [SLICES-1:0][THREAD_W-1:0]  slice_req_thread;
  logic [SLICES-1:0][LINE_W-1:0]    slice_req_line;
  logic [SLICES-1:0][3:0]           slice_req_word;
  logic [SLICES-1:0][3:0]           slice_req_mask;
  logic [SLICES-1:0][31:0]          slice_req_data;
  logic [SLICES-1:0]                slice_req_last;

  phc_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .eng_request (hop_request),
    .eng_op      (hop_op),
    .eng_thread  (hop_thread),
    .eng_line    (hop_line),
    .eng_word    (hop_word),
    .eng_mask    (hop_mask),
    .eng_data    (hop_data),
    .eng_last    (hop_last),
    .eng_grant   (hop_grant),
    .pf_valid    (pf_valid),
    .pf_ready    (pf_ready),
    .pf_slice    (pf_slice),
    .pf_line     (pf_line),
    .req_valid   (slice_req_valid),
    .req_ready   (slice_req_ready),
    .req_op      (slice_req_op),
    .req_engine  (slice_req_engine),
    .req_thread  (slice_req_thread),
    .req_line    (slice_req_line),
    .req_word    (slice_req_word),
    .req_mask    (slice_req_mask),
    .req_data    (slice_req_data),
    .req_last    (slice_req_last)
  );

  // RESPONSE CROSSBAR
  logic [SLICES-1:0]                slice_rsp_valid;
  logic [SLICES-1:0][ENGINE_W-1:0]  slice_rsp_engine;
  logic [SLICES-1:0][THREAD_W-1:0]  slice_rsp_thread;
  logic [SLICES-1:0][1:0]           slice_rsp_status;
  logic [SLICES-1:0][31:0]          slice_rsp_data;
  logic [SLICES-1:0]                slice_rsp_last;

  phc_rsp_xbar u_rsp_xbar (
    .rsp_valid     (slice_rsp_valid),
    .rsp_engine    (slice_rsp_engine),
    .rsp_thread    (slice_rsp_thread),
    .rsp_status    (slice_rsp_status),
    .rsp_data      (slice_rsp_data),
    .rsp_last      (slice_rsp_last),
    .answer_valid  (answer_valid),
    .answer_thread (answer_thread),
    .answer_status (answer_status),
    .answer_data   (answer_data),
    .answer_last   (answer_last)
  );

  // SLICES
  logic [SLICES-1:0]                 miss_valid;
  logic [SLICES-1:0]                 miss_ready;
  logic [SLICES-1:0][LINE_W-1:0]     miss_line;
  logic [SLICES-1:0][MSHR_ID_W-1:0]  miss_entry;
  logic [SLICES-1:0][MSHR_ID_W-1:0]  miss_entry_used;
  logic [SLICES-1:0]                 fill_valid;
  logic [SLICES-1:0]                 fill_ready;
  logic [MSHR_ID_W-1:0]              fill_entry;
  logic                              fill_beat;
  logic [BEAT_W-1:0]                 fill_data;
  logic [SLICES-1:0]                 wb_valid;
  logic [SLICES-1:0]                 wb_ready;
  logic [SLICES-1:0][LINE_W-1:0]     wb_line;
  logic [SLICES-1:0]                 wb_beat;
  logic [SLICES-1:0][BEAT_W-1:0]     wb_data;
  logic [SLICES-1:0]                 wb_done;
  logic [SLICES-1:0]                 ev_hit;
  logic [SLICES-1:0]                 ev_miss;
  logic [SLICES-1:0]                 ev_store_retry;
  logic [SLICES-1:0]                 ev_fill;
  logic [SLICES-1:0]                 ev_writeback;
  logic [SLICES-1:0]                 ev_prefetch_drop;

  // Slice s carries scan chains 4s to 4s+3.
  phc_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .req_valid        (slice_req_valid[0]),
    .req_ready        (slice_req_ready[0]),
    .req_op           (slice_req_op[0]),
    .req_engine       (slice_req_engine[0]),
    .req_thread       (slice_req_thread[0]),
    .req_line         (slice_req_line[0]),
    .req_word         (slice_req_word[0]),
    .req_mask         (slice_req_mask[0]),
    .req_data         (slice_req_data[0]),
    .req_last         (slice_req_last[0]),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_engine       (slice_rsp_engine[0]),
    .rsp_thread       (slice_rsp_thread[0]),
    .rsp_status       (slice_rsp_status[0]),
    .rsp_data         (slice_rsp_data[0]),
    .rsp_last         (slice_rsp_last[0]),
    .miss_valid       (miss_valid[0]),
    .miss_ready       (miss_ready[0]),
    .miss_line        (miss_line[0]),
    .miss_entry       (miss_entry[0]),
    .fill_valid       (fill_valid[0]),
    .fill_ready       (fill_ready[0]),
    .fill_entry       (fill_entry),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .wb_valid         (wb_valid[0]),
    .wb_ready         (wb_ready[0]),
    .wb_line          (wb_line[0]),
    .wb_beat          (wb_beat[0]),
    .wb_data          (wb_data[0]),
    .wb_done          (wb_done[0]),
    .ev_hit           (ev_hit[0]),
    .ev_miss          (ev_miss[0]),
    .ev_store_retry   (ev_store_retry[0]),
    .ev_fill          (ev_fill[0]),
    .ev_writeback     (ev_writeback[0]),
    .ev_prefetch_drop (ev_prefetch_drop[0])
  );

  phc_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .req_valid        (slice_req_valid[1]),
    .req_ready        (slice_req_ready[1]),
    .req_op           (slice_req_op[1]),
    .req_engine       (slice_req_engine[1]),
    .req_thread       (slice_req_thread[1]),
    .req_line         (slice_req_line[1]),
    .req_word         (slice_req_word[1]),
    .req_mask         (slice_req_mask[1]),
    .req_data         (slice_req_data[1]),
    .req_last         (slice_req_last[1]),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_engine       (slice_rsp_engine[1]),
    .rsp_thread       (slice_rsp_thread[1]),
    .rsp_status       (slice_rsp_status[1]),
    .rsp_data         (slice_rsp_data[1]),
    .rsp_last         (slice_rsp_last[1]),
    .miss_valid       (miss_valid[1]),
    .miss_ready       (miss_ready[1]),
    .miss_line        (miss_line[1]),
    .miss_entry       (miss_entry[1]),
    .fill_valid       (fill_valid[1]),
    .fill_ready       (fill_ready[1]),
    .fill_entry       (fill_entry),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .wb_valid         (wb_valid[1]),
    .wb_ready         (wb_ready[1]),
    .wb_line          (wb_line[1]),
    .wb_beat          (wb_beat[1]),
    .wb_data          (wb_data[1]),
    .wb_done          (wb_done[1]),
    .ev_hit           (ev_hit[1]),
    .ev_miss          (ev_miss[1]),
    .ev_store_retry   (ev_store_retry[1]),
    .ev_fill          (ev_fill[1]),
    .ev_writeback     (ev_writeback[1]),
    .ev_prefetch_drop (ev_prefetch_drop[1])
  );

  phc_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .req_valid        (slice_req_valid[2]),
    .req_ready        (slice_req_ready[2]),
    .req_op           (slice_req_op[2]),
    .req_engine       (slice_req_engine[2]),
    .req_thread       (slice_req_thread[2]),
    .req_line         (slice_req_line[2]),
    .req_word         (slice_req_word[2]),
    .req_mask         (slice_req_mask[2]),
    .req_data         (slice_req_data[2]),
    .req_last         (slice_req_last[2]),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_engine       (slice_rsp_engine[2]),
    .rsp_thread       (slice_rsp_thread[2]),
    .rsp_status       (slice_rsp_status[2]),
    .rsp_data         (slice_rsp_data[2]),
    .rsp_last         (slice_rsp_last[2]),
    .miss_valid       (miss_valid[2]),
    .miss_ready       (miss_ready[2]),
    .miss_line        (miss_line[2]),
    .miss_entry       (miss_entry[2]),
    .fill_valid       (fill_valid[2]),
    .fill_ready       (fill_ready[2]),
    .fill_entry       (fill_entry),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .wb_valid         (wb_valid[2]),
    .wb_ready         (wb_ready[2]),
    .wb_line          (wb_line[2]),
    .wb_beat          (wb_beat[2]),
    .wb_data          (wb_data[2]),
    .wb_done          (wb_done[2]),
    .ev_hit           (ev_hit[2]),
    .ev_miss          (ev_miss[2]),
    .ev_store_retry   (ev_store_retry[2]),
    .ev_fill          (ev_fill[2]),
    .ev_writeback     (ev_writeback[2]),
    .ev_prefetch_drop (ev_prefetch_drop[2])
  );

  phc_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .req_valid        (slice_req_valid[3]),
    .req_ready        (slice_req_ready[3]),
    .req_op           (slice_req_op[3]),
    .req_engine       (slice_req_engine[3]),
    .req_thread       (slice_req_thread[3]),
    .req_line         (slice_req_line[3]),
    .req_word         (slice_req_word[3]),
    .req_mask         (slice_req_mask[3]),
    .req_data         (slice_req_data[3]),
    .req_last         (slice_req_last[3]),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_engine       (slice_rsp_engine[3]),
    .rsp_thread       (slice_rsp_thread[3]),
    .rsp_status       (slice_rsp_status[3]),
    .rsp_data         (slice_rsp_data[3]),
    .rsp_last         (slice_rsp_last[3]),
    .miss_valid       (miss_valid[3]),
    .miss_ready       (miss_ready[3]),
    .miss_line        (miss_line[3]),
    .miss_entry       (miss_entry[3]),
    .fill_valid       (fill_valid[3]),
    .fill_ready       (fill_ready[3]),
    .fill_entry       (fill_entry),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .wb_valid         (wb_valid[3]),
    .wb_ready         (wb_ready[3]),
    .wb_line          (wb_line[3]),
    .wb_beat          (wb_beat[3]),
    .wb_data          (wb_data[3]),
    .wb_done          (wb_done[3]),
    .ev_hit           (ev_hit[3]),
    .ev_miss          (ev_miss[3]),
    .ev_store_retry   (ev_store_retry[3]),
    .ev_fill          (ev_fill[3]),
    .ev_writeback     (ev_writeback[3]),
    .ev_prefetch_drop (ev_prefetch_drop[3])
  );

  // TOP SCAN CHAINS
  // The flow stitches the last four chains through the top's own flops, so their inputs
  // have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-SLICES*SLICE_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_CHAINS-1:SLICES*SLICE_CHAINS];
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // PACKET-BUFFER INTERFACE
  // The slices drive the entry bits above their MSHR count as constants, so the
  // interface carries only the bits in use and needs no registers for the rest.
  for (genvar s = 0; s < SLICES; s++) begin : g_entry
    assign miss_entry_used[s] = MSHR_ID_W'(miss_entry[s][MSHR_USED_W-1:0]);
  end

  phc_pb_if u_pb_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_line      (miss_line),
    .miss_entry     (miss_entry_used),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_line        (wb_line),
    .wb_beat        (wb_beat),
    .wb_data        (wb_data),
    .wb_done        (wb_done),
    .pb_rd_valid    (pb_rd_valid),
    .pb_rd_addr     (pb_rd_addr),
    .pb_rd_credit   (pb_rd_credit),
    .pb_rdata_valid (pb_rdata_valid),
    .pb_rdata       (pb_rdata),
    .pb_wr_valid    (pb_wr_valid),
    .pb_wr_addr     (pb_wr_addr),
    .pb_wr_last     (pb_wr_last),
    .pb_wr_data     (pb_wr_data),
    .pb_wr_credit   (pb_wr_credit)
  );

  // REGISTER PORT
  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  phc_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_domain_rst_n),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  phc_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_we             (acc_we),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_store_retry     (ev_store_retry),
    .ev_fill            (ev_fill),
    .ev_writeback       (ev_writeback),
    .ev_prefetch_drop   (ev_prefetch_drop),
    .ev_prefetch_issued (ev_prefetch_issued),
    .ev_dispatch        (ev_dispatch),
    .prefetch_enable    (prefetch_enable)
  );

endmodule
