// Read side of the packet-buffer interface: fill requests, read issue, refill staging and the fill bus.
module phc_pb_if_read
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

  // PACKET BUFFER READ CHANNEL
  output logic                        pb_rd_valid,
  output logic [LINE_W-1:0]           pb_rd_addr,
  input  logic                        pb_rd_credit,
  input  logic                        pb_rdata_valid,
  input  logic [BEAT_W-1:0]           pb_rdata,

  // STAGING MEMORY
  output logic                        ram_ce,
  output logic                        ram_we,
  output logic [5:0]                  ram_addr,
  output logic [BEAT_W-1:0]           ram_wdata,
  input  logic [BEAT_W-1:0]           ram_rdata
);

  localparam int STAGE_LINES = 32;
  localparam int STAGE_ROWS = 2 * STAGE_LINES;
  localparam int FILL_TAG_W = 2 + MSHR_ID_W;         // {slice, entry}

  // MISS QUEUES, TWO ENTRIES A SLICE
  logic [1:0]           miss_count [SLICES];
  logic [LINE_W-1:0]    queued_line [SLICES][2];
  logic [MSHR_ID_W-1:0] queued_entry [SLICES][2];
  logic [SLICES-1:0]    miss_waiting;
  logic [SLICES-1:0]    miss_pop;

  // READ ISSUE
  logic [5:0]           read_credit;
  logic                 credit_return;
  logic [5:0]           lines_reserved;              // issued and not yet accepted on the fill bus
  logic [1:0]           last_grant;
  logic [1:0]           grant;
  logic                 grant_found;
  logic                 issue;
  logic                 line_done;

  // TAG QUEUE
  logic [FILL_TAG_W-1:0] tag_queue [STAGE_LINES];
  logic [4:0]           tag_write_ptr;
  logic [4:0]           tag_read_ptr;
  logic                 load_beat;                   // beat of the next one into the output queue

  // ARRIVAL
  logic                 arrival_valid;
  logic [BEAT_W-1:0]    arrival_data;

  // STAGING
  logic [5:0]           row_order [STAGE_ROWS];      // rows in use from order_head, free rows from order_tail
  logic [5:0]           order_head;
  logic [5:0]           order_tail;
  logic [5:0]           head_row;
  logic [5:0]           free_row;
  logic [6:0]           stage_count;
  logic                 read_pending;

  // OUTPUT QUEUE, THE FILL REGISTER AND TWO SPARES
  logic                 fill_held;
  logic                 fill_pop;
  logic                 fill_free;
  logic [1:0]           spare_count;
  logic                 spare_write_ptr;
  logic                 spare_read_ptr;
  logic [1:0]           spare_slice [2];
  logic [MSHR_ID_W-1:0] spare_entry [2];
  logic                 spare_beat [2];
  logic [BEAT_W-1:0]    spare_first_data;
  logic [BEAT_W-1:0]    spare_second_data;
  logic [BEAT_W-1:0]    spare_head_data;
  logic [1:0]           occupancy;

  // STEP CONTROL
  logic                 staged_any;
  logic                 path_busy;
  logic                 arrival_to_output;
  logic                 arrival_store;
  logic                 read_go;
  logic                 output_load;
  logic [BEAT_W-1:0]    load_data;
  logic [1:0]           load_slice;
  logic [MSHR_ID_W-1:0] load_entry;
  logic                 fill_load;
  logic                 spare_push;
  logic                 spare_pop;
  logic                 spare_first_load;
  logic                 spare_second_load;

  // GATED CLOCKS
  logic                 spare_first_clk;
  logic                 spare_second_clk;
  logic                 fill_clk;

  // MISS QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_miss
    logic       push;
    logic [1:0] remain;
    logic [1:0] count_next;

    assign push = miss_valid[s] & miss_ready[s];
    assign remain = miss_count[s] - {1'b0, miss_pop[s]};
    assign count_next = remain + {1'b0, push};
    assign miss_waiting[s] = miss_count[s] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_count[s] <= 2'd0;
        miss_ready[s] <= 1'b0;
      end else begin
        miss_count[s] <= count_next;
        miss_ready[s] <= count_next != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (miss_pop[s] && miss_count[s] == 2'd2) begin
        queued_line[s][0] <= queued_line[s][1];
        queued_entry[s][0] <= queued_entry[s][1];
      end
      if (push && remain == 2'd0) begin
        queued_line[s][0] <= miss_line[LINE_W*s +: LINE_W];
        queued_entry[s][0] <= miss_entry[MSHR_ID_W*s +: MSHR_ID_W];
      end
      if (push && remain == 2'd1) begin
        queued_line[s][1] <= miss_line[LINE_W*s +: LINE_W];
        queued_entry[s][1] <= miss_entry[MSHR_ID_W*s +: MSHR_ID_W];
      end
    end
  end

  // ROUND-ROBIN GRANT
  always_comb begin
    grant = last_grant;
    grant_found = 1'b0;
    for (int i = 1; i <= SLICES; i++) begin
      if (!grant_found && miss_waiting[2'(last_grant + 2'(i))]) begin
        grant = 2'(last_grant + 2'(i));
        grant_found = 1'b1;
      end
    end
  end

  // A read needs a credit and staging room for its whole line.
  assign issue = grant_found && read_credit != 6'd0 && lines_reserved != 6'(STAGE_LINES);

  always_comb begin
    miss_pop = '0;
    miss_pop[grant] = issue;
  end

  assign line_done = fill_pop & fill_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      read_credit <= 6'd0;
      lines_reserved <= 6'd0;
      last_grant <= 2'd0;
      pb_rd_valid <= 1'b0;
      tag_write_ptr <= 5'd0;
    end else begin
      credit_return <= pb_rd_credit;
      read_credit <= read_credit + {5'd0, credit_return} - {5'd0, issue};
      lines_reserved <= lines_reserved + {5'd0, issue} - {5'd0, line_done};
      pb_rd_valid <= issue;
      if (issue) begin
        last_grant <= grant;
        tag_write_ptr <= tag_write_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pb_rd_addr <= queued_line[grant][0];
      tag_queue[tag_write_ptr] <= {grant, queued_entry[grant][0]};
    end
  end

  // ARRIVAL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= pb_rdata_valid;
    end
  end

  // Port registers stay on the ungated clock, so that they keep to the port-register skew budget.
  always_ff @(posedge clk) begin
    arrival_data <= pb_rdata;
  end

  // STEP CONTROL
  // A beat that cannot go straight to the output queue is stored. A store and a read in one cycle
  // share a row, because the SRAM reads the oldest beat first and the new beat takes its place, so a
  // backlog left by a fill stall still moves a beat a cycle.
  // These steps see only registered state and assume that no beat leaves in this cycle, so the late
  // fill_ready reaches only the output queue.
  assign occupancy = {1'b0, fill_held} + spare_count;
  assign staged_any = stage_count != 7'd0;
  assign path_busy = staged_any || read_pending;
  assign arrival_to_output = arrival_valid && !path_busy && occupancy != 2'd3;
  assign arrival_store = arrival_valid && !arrival_to_output;

  // A staging read lands in the output queue next cycle, so it needs room for itself and the beat
  // landing now.
  assign read_go = staged_any && {1'b0, occupancy} + {2'd0, read_pending} <= 3'd2;

  assign output_load = read_pending || arrival_to_output;
  assign load_data = read_pending ? ram_rdata : arrival_data;

  assign {load_slice, load_entry} = tag_queue[tag_read_ptr];

  // OUTPUT QUEUE MOVES
  assign fill_held = fill_valid != '0;
  assign fill_pop = (fill_valid & fill_ready) != '0;
  assign fill_free = !fill_held || fill_pop;
  assign fill_load = fill_free && (spare_count != 2'd0 || output_load);
  assign spare_pop = fill_free && spare_count != 2'd0;
  assign spare_push = output_load && !(fill_free && spare_count == 2'd0);
  assign spare_first_load = spare_push && !spare_write_ptr;
  assign spare_second_load = spare_push && spare_write_ptr;
  assign spare_head_data = spare_read_ptr ? spare_second_data : spare_first_data;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 7'd0;
      order_head <= 6'd0;
      order_tail <= 6'd0;
      read_pending <= 1'b0;
      tag_read_ptr <= 5'd0;
      load_beat <= 1'b0;
      spare_count <= 2'd0;
      spare_write_ptr <= 1'b0;
      spare_read_ptr <= 1'b0;
      fill_valid <= '0;
      fill_beat <= 1'b0;
    end else begin
      stage_count <= stage_count + {6'd0, arrival_store} - {6'd0, read_go};
      if (arrival_store) begin
        order_tail <= order_tail + 6'd1;
      end
      if (read_go) begin
        order_head <= order_head + 6'd1;
      end
      read_pending <= read_go;
      if (output_load) begin
        load_beat <= !load_beat;
      end
      if (output_load && load_beat) begin
        tag_read_ptr <= tag_read_ptr + 5'd1;
      end
      spare_count <= spare_count + {1'b0, spare_push} - {1'b0, spare_pop};
      if (spare_push) begin
        spare_write_ptr <= !spare_write_ptr;
      end
      if (spare_pop) begin
        spare_read_ptr <= !spare_read_ptr;
      end
      if (fill_load && spare_count != 2'd0) begin
        fill_valid <= 4'b0001 << spare_slice[spare_read_ptr];
        fill_beat <= spare_beat[spare_read_ptr];
      end else if (fill_load) begin
        fill_valid <= 4'b0001 << load_slice;
        fill_beat <= load_beat;
      end else if (fill_pop) begin
        fill_valid <= '0;
      end
    end
  end

  // FILL BUS FIELDS
  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_entry <= spare_count != 2'd0 ? spare_entry[spare_read_ptr] : load_entry;
    end
    if (spare_push) begin
      spare_slice[spare_write_ptr] <= load_slice;
      spare_entry[spare_write_ptr] <= load_entry;
      spare_beat[spare_write_ptr] <= load_beat;
    end
  end

  // WIDE DATA REGISTERS
  phc_clock_gate u_spare_first_gate (
    .clk         (clk),
    .enable      (spare_first_load),
    .test_enable (scan_en),
    .gated_clk   (spare_first_clk)
  );

  always_ff @(posedge spare_first_clk) begin
    spare_first_data <= load_data;
  end

  phc_clock_gate u_spare_second_gate (
    .clk         (clk),
    .enable      (spare_second_load),
    .test_enable (scan_en),
    .gated_clk   (spare_second_clk)
  );

  always_ff @(posedge spare_second_clk) begin
    spare_second_data <= load_data;
  end

  phc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // The late fill_ready reaches only the clock-gate enables, and the data select is registered.
  always_ff @(posedge fill_clk) begin
    fill_data <= spare_count != 2'd0 ? spare_head_data : load_data;
  end

  // ROW ORDER
  // The entries always hold each row once. A store and a read in one cycle swap the head entry
  // with the first free one, so the row just read becomes the newest in use.
  assign head_row = row_order[order_head];
  assign free_row = row_order[order_tail];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < STAGE_ROWS; r++) begin
        row_order[r] <= 6'(r);
      end
    end else if (read_go && arrival_store) begin
      row_order[order_tail] <= head_row;
      row_order[order_head] <= free_row;
    end
  end

  // REFILL STAGING
  assign ram_ce = read_go || arrival_store;
  assign ram_we = arrival_store;
  assign ram_wdata = arrival_data;
  assign ram_addr = read_go ? head_row : free_row;

endmodule
