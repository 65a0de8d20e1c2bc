// Control, status and event-counter registers in the core clock domain.
module phc_regs
  import phc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ACCESS
  input  logic              acc_valid,
  input  logic              acc_we,
  // The byte offset is ignored, so acc_addr[1:0] has no load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       acc_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       acc_wdata,
  output logic [31:0]       acc_rdata,

  // EVENTS
  input  logic [SLICES-1:0] ev_hit,
  input  logic [SLICES-1:0] ev_miss,
  input  logic [SLICES-1:0] ev_store_retry,
  input  logic [SLICES-1:0] ev_fill,
  input  logic [SLICES-1:0] ev_writeback,
  input  logic [SLICES-1:0] ev_prefetch_drop,
  input  logic              ev_prefetch_issued,
  input  logic              ev_dispatch,

  output logic              prefetch_enable
);

  localparam int SLICE_EVENTS = 6;
  localparam int COUNTERS = SLICES * SLICE_EVENTS + 2;
  localparam int PREFETCH_ISSUED_INDEX = SLICES * SLICE_EVENTS;
  localparam int DISPATCH_INDEX = PREFETCH_ISSUED_INDEX + 1;
  localparam logic [31:0] ID_VALUE = 32'h5048_4301;

  // WORD ADDRESSES
  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] CONTROL_WORD = 14'h0001;
  localparam logic [13:0] SCRATCH_WORD = 14'h0002;
  localparam logic [13:0] PREFETCH_ISSUED_WORD = 14'h0060;
  localparam logic [13:0] DISPATCH_WORD = 14'h0061;

  logic [13:0]          word;
  logic                 write;
  logic [COUNTERS-1:0]  event_pulse;
  logic [COUNTERS-1:0]  counter_hit;
  logic [31:0]          counter [COUNTERS];
  logic [31:0]          scratch;
  logic [31:0]          read_value;

  assign word = acc_addr[15:2];
  assign write = acc_valid && acc_we;

  // EVENT INPUT REGISTERS
  // Events are registered once before they count, because they cross the spine from the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        event_pulse[SLICE_EVENTS*s + 0] <= ev_hit[s];
        event_pulse[SLICE_EVENTS*s + 1] <= ev_miss[s];
        event_pulse[SLICE_EVENTS*s + 2] <= ev_store_retry[s];
        event_pulse[SLICE_EVENTS*s + 3] <= ev_fill[s];
        event_pulse[SLICE_EVENTS*s + 4] <= ev_writeback[s];
        event_pulse[SLICE_EVENTS*s + 5] <= ev_prefetch_drop[s];
      end
      event_pulse[PREFETCH_ISSUED_INDEX] <= ev_prefetch_issued;
      event_pulse[DISPATCH_INDEX] <= ev_dispatch;
    end
  end

  // COUNTER DECODE
  // Slice s, event e sits at 0x100 + 0x20*s + 4*e.
  always_comb begin
    counter_hit = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < SLICE_EVENTS; e++) begin
        counter_hit[SLICE_EVENTS*s + e] = word == 14'(64 + 8*s + e);
      end
    end
    counter_hit[PREFETCH_ISSUED_INDEX] = word == PREFETCH_ISSUED_WORD;
    counter_hit[DISPATCH_INDEX] = word == DISPATCH_WORD;
  end

  // EVENT COUNTERS
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] count;

    assign clear = write && counter_hit[c];

    phc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || event_pulse[c]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A write clears the counter whatever its data, and wins over an event in the same cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[c] = count;
  end

  // CONTROL AND SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_enable <= 1'b1;
      scratch <= 32'd0;
    end else begin
      if (write && word == CONTROL_WORD) begin
        prefetch_enable <= acc_wdata[0];
      end
      if (write && word == SCRATCH_WORD) begin
        scratch <= acc_wdata;
      end
    end
  end

  // READ
  always_comb begin
    read_value = 32'd0;
    if (word == ID_WORD) begin
      read_value = ID_VALUE;
    end
    if (word == CONTROL_WORD) begin
      read_value = {31'd0, prefetch_enable};
    end
    if (word == SCRATCH_WORD) begin
      read_value = scratch;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (counter_hit[c]) begin
        read_value = counter[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_rdata <= 32'd0;
    end else if (acc_valid) begin
      acc_rdata <= read_value;
    end
  end

endmodule
