// Four skewed data banks, with the operation in S2 ahead of the store-buffer drains.
module phc_slice_banks
  import phc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // OPERATION IN S2
  input  logic [WAYS-1:0]       op_use,              // late, after the tag compare
  input  logic                  op_write,            // install: every bank is written
  input  logic [WAYS-1:0][7:0]  op_address,
  input  logic [WAYS-1:0][127:0] op_data,

  // STORE-BUFFER DRAIN
  input  logic [WAYS-1:0]       drain_valid,
  input  logic [WAYS-1:0][7:0]  drain_address,
  input  logic [WAYS-1:0][127:0] drain_data,
  output logic [WAYS-1:0]       drain_done,

  output logic [WAYS-1:0][127:0] rdata
);

  for (genvar b = 0; b < WAYS; b++) begin : g_bank
    logic enable;
    logic write;
    logic [7:0] address;
    logic [127:0] data;

    assign drain_done[b] = drain_valid[b] && !op_use[b];
    assign enable = op_use[b] || drain_valid[b];
    assign write = (op_use[b] && op_write) || drain_done[b];
    assign address = op_use[b] ? op_address[b] : drain_address[b];

    // Select the write data on the early install flag, so that the late use signal only steers the address.
    assign data = op_write ? op_data[b] : drain_data[b];

    phc_sram_256x128 u_data_ram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (data),
      .rdata (rdata[b])
    );

  // The checks start at the first reset. Until then the registers hold what power-up left, and the
  // top's reset synchronizer, whose stages start at random too, may not yet pass the reset on.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

    // one writer a bank
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(op_use[b] && op_write && drain_done[b]));
      end
    end
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(op_write && !op_use[b]));
      end
    end
  end

endmodule
