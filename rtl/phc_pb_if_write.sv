// Write side of the packet-buffer interface: writeback arbitration, writeback staging and the write channel.
module phc_pb_if_write
  import phc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // WRITEBACK BUSES
  input  logic [SLICES-1:0]        wb_valid,
  output logic [SLICES-1:0]        wb_ready,
  input  logic [SLICES*LINE_W-1:0] wb_line,
  input  logic [SLICES-1:0]        wb_beat,
  input  logic [SLICES*BEAT_W-1:0] wb_data,
  output logic [SLICES-1:0]        wb_done,

  // PACKET BUFFER WRITE CHANNEL
  output logic                     pb_wr_valid,
  output logic [LINE_W-1:0]        pb_wr_addr,
  output logic                     pb_wr_last,
  output logic [BEAT_W-1:0]        pb_wr_data,
  input  logic                     pb_wr_credit,

  // STAGING MEMORY
  output logic                     ram_ce,
  output logic                     ram_we,
  output logic [5:0]               ram_addr,
  output logic [BEAT_W-1:0]        ram_wdata,
  input  logic [BEAT_W-1:0]        ram_rdata
);

  localparam int STAGE_LINES = 32;
  localparam int STAGE_ROWS = 2 * STAGE_LINES;

  // INPUT SELECT
  logic [1:0]           owner;
  logic                 line_open;
  logic                 transfer;
  logic                 owner_beat;
  logic                 line_end;
  logic                 line_open_next;
  logic [1:0]           pick;
  logic                 pick_found;
  logic [1:0]           owner_next;
  logic                 ready_next;

  // INPUT REGISTER
  logic                 input_valid;
  logic                 input_last;
  logic [1:0]           input_slice;
  logic [LINE_W-1:0]    input_line;
  logic [BEAT_W-1:0]    input_data;

  // STAGING
  logic [6:0]           stage_count;
  logic [6:0]           stage_count_next;
  logic [5:0]           stage_write_ptr;
  logic [5:0]           stage_read_ptr;
  logic [LINE_W+1:0]    line_table [STAGE_LINES];    // {slice, line} of each staged line
  logic                 read_pending;
  logic                 read_last;
  logic [1:0]           read_slice;
  logic [LINE_W-1:0]    read_line;

  // CREDITS
  logic [5:0]           write_credit;
  logic [5:0]           write_credit_next;
  logic                 credit_return;
  logic                 credit_ready;

  // STEP CONTROL
  logic                 staged_any;
  logic                 path_busy;
  logic                 read_go;
  logic                 cut_go;
  logic                 write_go;
  logic                 send;
  logic                 send_last;
  logic [1:0]           send_slice;

  // GATED CLOCKS
  logic                 input_clk;

  // INPUT SELECT
  // A slice keeps the bus from its beat 0 to its beat 1, and the grant rotates between lines.
  assign transfer = (wb_valid & wb_ready) != '0;
  assign owner_beat = wb_beat[owner];
  assign line_end = transfer && owner_beat;
  assign line_open_next = line_open ? !line_end : (transfer && !owner_beat);

  always_comb begin
    pick = owner;
    pick_found = 1'b0;
    for (int i = 1; i <= SLICES; i++) begin
      if (!pick_found && wb_valid[2'(owner + 2'(i))]) begin
        pick = 2'(owner + 2'(i));
        pick_found = 1'b1;
      end
    end
  end

  // The grant moves on when a line ends, or when its slice has nothing to send.
  assign owner_next = line_open_next || (wb_valid[owner] && !line_end) ? owner : pick;

  // The input register must empty every cycle, so ready keeps room for two more rows. While staged
  // beats can be sent back to back, ready stays low so that the staging drains at one beat a cycle.
  assign ready_next = stage_count_next + {6'd0, transfer} < 7'(STAGE_ROWS - 1)
                   && (stage_count_next == 7'd0 || write_credit_next < 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 2'd0;
      line_open <= 1'b0;
      wb_ready <= '0;
      input_valid <= 1'b0;
    end else begin
      owner <= owner_next;
      line_open <= line_open_next;
      wb_ready <= ready_next ? 4'b0001 << owner_next : '0;
      input_valid <= transfer;
    end
  end

  phc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (wb_ready != '0),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_last <= owner_beat;
    input_slice <= owner;
    input_line <= wb_line[LINE_W*owner +: LINE_W];
    input_data <= wb_data[BEAT_W*owner +: BEAT_W];
  end

  // STEP CONTROL
  // Each beat leaves on one credit, so beat 1 may wait in the staging after beat 0 has gone.
  assign credit_ready = write_credit != 6'd0;
  assign staged_any = stage_count != 7'd0;
  assign path_busy = staged_any || read_pending;
  assign cut_go = input_valid && !path_busy && credit_ready;

  // A beat that cannot cut through is written at once, ahead of a staging read.
  assign write_go = input_valid && !cut_go;
  assign read_go = staged_any && credit_ready && !write_go;

  assign stage_count_next = stage_count + {6'd0, write_go} - {6'd0, read_go};
  assign write_credit_next = write_credit + {5'd0, credit_return} - {5'd0, read_go || cut_go};

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 7'd0;
      stage_write_ptr <= 6'd0;
      stage_read_ptr <= 6'd0;
      read_pending <= 1'b0;
      credit_return <= 1'b0;
      write_credit <= 6'd0;
    end else begin
      stage_count <= stage_count_next;
      // A beat that cuts through still steps both pointers over its row, so that every line
      // keeps an even and odd row pair and a beat 1 staged after its beat 0 has left lands on
      // the odd row.
      if (write_go || cut_go) begin
        stage_write_ptr <= stage_write_ptr + 6'd1;
      end
      if (read_go || cut_go) begin
        stage_read_ptr <= stage_read_ptr + 6'd1;
      end
      read_pending <= read_go;
      credit_return <= pb_wr_credit;
      write_credit <= write_credit_next;
    end
  end

  // WRITEBACK STAGING
  assign ram_ce = read_go || write_go;
  assign ram_we = write_go;
  assign ram_wdata = input_data;
  assign ram_addr = write_go ? stage_write_ptr : stage_read_ptr;

  // Both beats write the line entry, since beat 0 may have cut through. A beat 0 is written only
  // with two rows free, so the entry it takes is no longer in use.
  always_ff @(posedge clk) begin
    if (write_go) begin
      line_table[stage_write_ptr[5:1]] <= {input_slice, input_line};
    end
    if (read_go) begin
      read_last <= stage_read_ptr[0];
      {read_slice, read_line} <= line_table[stage_read_ptr[5:1]];
    end
  end

  // WRITE CHANNEL
  assign send = read_pending || cut_go;
  assign send_last = read_pending ? read_last : input_last;
  assign send_slice = read_pending ? read_slice : input_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_wr_valid <= 1'b0;
      pb_wr_last <= 1'b0;
      wb_done <= '0;
    end else begin
      pb_wr_valid <= send;
      if (send) begin
        pb_wr_last <= send_last;
      end
      wb_done <= send && send_last ? 4'b0001 << send_slice : '0;
    end
  end

  // Port registers stay on the ungated clock, so that they keep to the port-register skew budget.
  always_ff @(posedge clk) begin
    pb_wr_addr <= read_pending ? read_line : input_line;
    pb_wr_data <= read_pending ? ram_rdata : input_data;
  end

endmodule
