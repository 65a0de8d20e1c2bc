// Packet-buffer interface: read requests and refills on one side, writebacks on the other.
module phc_pb_if
  import phc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // FILL REQUESTS
  input  logic [SLICES-1:0]           miss_valid,
  output logic [SLICES-1:0]           miss_ready,
  input  logic [SLICES*LINE_W-1:0]    miss_line,
  input  logic [SLICES*MSHR_ID_W-1:0] miss_entry,

  // FILL BUS
  output logic [SLICES-1:0]           fill_valid,
  input  logic [SLICES-1:0]           fill_ready,
  output logic [MSHR_ID_W-1:0]        fill_entry,
  output logic                        fill_beat,
  output logic [BEAT_W-1:0]           fill_data,

  // WRITEBACK BUSES
  input  logic [SLICES-1:0]           wb_valid,
  output logic [SLICES-1:0]           wb_ready,
  input  logic [SLICES*LINE_W-1:0]    wb_line,
  input  logic [SLICES-1:0]           wb_beat,
  input  logic [SLICES*BEAT_W-1:0]    wb_data,
  output logic [SLICES-1:0]           wb_done,

  // PACKET BUFFER READ CHANNEL
  output logic                        pb_rd_valid,
  output logic [LINE_W-1:0]           pb_rd_addr,
  input  logic                        pb_rd_credit,
  input  logic                        pb_rdata_valid,
  input  logic [BEAT_W-1:0]           pb_rdata,

  // PACKET BUFFER WRITE CHANNEL
  output logic                        pb_wr_valid,
  output logic [LINE_W-1:0]           pb_wr_addr,
  output logic                        pb_wr_last,
  output logic [BEAT_W-1:0]           pb_wr_data,
  input  logic                        pb_wr_credit
);

  logic              refill_ce;
  logic              refill_we;
  logic [5:0]        refill_addr;
  logic [BEAT_W-1:0] refill_wdata;
  logic [BEAT_W-1:0] refill_rdata;
  logic              wb_ce;
  logic              wb_we;
  logic [5:0]        wb_addr;
  logic [BEAT_W-1:0] wb_wdata;
  logic [BEAT_W-1:0] wb_rdata;

  // READ SIDE

  phc_pb_if_read u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_line      (miss_line),
    .miss_entry     (miss_entry),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .pb_rd_valid    (pb_rd_valid),
    .pb_rd_addr     (pb_rd_addr),
    .pb_rd_credit   (pb_rd_credit),
    .pb_rdata_valid (pb_rdata_valid),
    .pb_rdata       (pb_rdata),
    .ram_ce         (refill_ce),
    .ram_we         (refill_we),
    .ram_addr       (refill_addr),
    .ram_wdata      (refill_wdata),
    .ram_rdata      (refill_rdata)
  );

  phc_sram_64x256 u_refill_ram (
    .clk   (clk),
    .ce    (refill_ce),
    .we    (refill_we),
    .addr  (refill_addr),
    .wdata (refill_wdata),
    .rdata (refill_rdata)
  );

  // WRITE SIDE

  phc_pb_if_write u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_line      (wb_line),
    .wb_beat      (wb_beat),
    .wb_data      (wb_data),
    .wb_done      (wb_done),
    .pb_wr_valid  (pb_wr_valid),
    .pb_wr_addr   (pb_wr_addr),
    .pb_wr_last   (pb_wr_last),
    .pb_wr_data   (pb_wr_data),
    .pb_wr_credit (pb_wr_credit),
    .ram_ce       (wb_ce),
    .ram_we       (wb_we),
    .ram_addr     (wb_addr),
    .ram_wdata    (wb_wdata),
    .ram_rdata    (wb_rdata)
  );

  phc_sram_64x256 u_wb_ram (
    .clk   (clk),
    .ce    (wb_ce),
    .we    (wb_we),
    .addr  (wb_addr),
    .wdata (wb_wdata),
    .rdata (wb_rdata)
  );

endmodule
