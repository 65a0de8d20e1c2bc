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

endmodule
