// Miss-status entries of a slice and their fill requests.
module phc_slice_mshr
  import phc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // LOOKUP IN S2
  input  logic [LINE_W-1:0]    lookup_line,
  input  logic [SET_W-1:0]     lookup_set,
  output logic                 pending,             // the line has an entry
  output logic [WAYS-1:0]      reserved,            // ways of the set waiting for a fill or a first hit
  output logic                 available,           // a free entry
  input  logic                 allocate,
  input  logic [1:0]           allocate_way,
  input  logic                 drop,                // the matching entry's fill is not installed
  input  logic                 demand,              // a load or store looks the line up

  // FIRST HIT IN S3
  input  logic                 demand_hit,          // the load or store seen in S2 answered 0

  // INSTALL
  input  logic [MSHR_ID_W-1:0] read_entry,
  output logic [LINE_W-1:0]    read_line,
  output logic [1:0]           read_way,
  input  logic [MSHR_ID_W-1:0] tag_entry,           // install in S1
  output logic                 tag_drop,            // includes a mark made in this cycle
  input  logic [MSHR_ID_W-1:0] install_entry,       // install in S2
  output logic                 install_drop,
  input  logic                 release_entry,       // the install in S2 frees it

  // FILL REQUESTS
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [LINE_W-1:0]    miss_line,
  output logic [MSHR_ID_W-1:0] miss_entry
);

  logic [ENTRIES-1:0]              valid_q;
  logic [ENTRIES-1:0]              unsent_q;
  logic [ENTRIES-1:0]              drop_q;
  logic [ENTRIES-1:0]              demand_q;            // a load or store has asked for the line
  logic [ENTRIES-1:0]              installed_q;         // filled, held until the first hit
  logic [ENTRIES-1:0]              hit_match_q;
  logic [LINE_W-1:0]               line_q [ENTRIES];
  logic [1:0]                      way_q [ENTRIES];

  logic [ENTRIES-1:0]              match;
  logic [ENTRIES-1:0]              free_entry;
  logic [ENTRIES-1:0]              send_entry;
  logic [MSHR_ID_W-1:0]            send_index;
  logic [LINE_W-1:0]               send_line;
  logic                            send_load;

  logic                            miss_valid_q;
  logic [LINE_W-1:0]               miss_line_q;
  logic [MSHR_ID_W-1:0]            miss_entry_q;

  // LOOKUP
  always_comb begin
    reserved = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid_q[e] && (line_q[e] == lookup_line);
      if (valid_q[e] && ({line_q[e][5:3] ^ line_q[e][8:6], line_q[e][2:0]} == lookup_set)) begin
        reserved[way_q[e]] = 1'b1;
      end
    end
  end

  assign pending = |match;

  // FREE ENTRY
  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        free_entry = ENTRIES'(1) << e;
      end
    end
  end

  assign available = |free_entry;

  // INSTALL READS
  always_comb begin
    read_line = '0;
    read_way = '0;
    install_drop = 1'b0;
    tag_drop = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_entry == MSHR_ID_W'(e)) begin
        read_line = line_q[e];
        read_way = way_q[e];
      end
      if (tag_entry == MSHR_ID_W'(e)) begin
        tag_drop = drop_q[e] || (drop && match[e]);
      end
      if (install_entry == MSHR_ID_W'(e)) begin
        install_drop = drop_q[e];
      end
    end
  end

  // NEXT FILL REQUEST
  always_comb begin
    send_entry = '0;
    send_index = '0;
    send_line = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (unsent_q[e]) begin
        send_entry = ENTRIES'(1) << e;
        send_index = MSHR_ID_W'(e);
        send_line = line_q[e];
      end
    end
  end

  assign send_load = (|unsent_q) && (!miss_valid_q || miss_ready);

  // ENTRIES
  // A line filled for a load or store keeps its entry, and with it its way, until a load or store
  // answers 0 on it or a release takes it. Otherwise misses of other lines in the set could evict
  // it before its thread retries, and the threads of a full set could miss for ever.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      unsent_q <= '0;
      drop_q <= '0;
      demand_q <= '0;
      installed_q <= '0;
      hit_match_q <= '0;
    end else begin
      hit_match_q <= demand ? (match & installed_q) : '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_entry[e]) begin
          valid_q[e] <= 1'b1;
          unsent_q[e] <= 1'b1;
          drop_q[e] <= 1'b0;
          demand_q[e] <= demand;
          installed_q[e] <= 1'b0;
        end else begin
          if (release_entry && (install_entry == MSHR_ID_W'(e))) begin
            valid_q[e] <= demand_q[e] && !drop_q[e];
            installed_q[e] <= 1'b1;
          end
          if (send_load && send_entry[e]) begin
            unsent_q[e] <= 1'b0;
          end
          if (demand && match[e]) begin
            demand_q[e] <= 1'b1;
          end
          if (drop && match[e]) begin
            if (installed_q[e]) begin
              valid_q[e] <= 1'b0;
            end else begin
              drop_q[e] <= 1'b1;
            end
          end
          if (demand_hit && hit_match_q[e]) begin
            valid_q[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && free_entry[e]) begin
        line_q[e] <= lookup_line;
        way_q[e] <= allocate_way;
      end
    end
  end

  // FILL REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      miss_line_q <= '0;
      miss_entry_q <= '0;
    end else if (!miss_valid_q || miss_ready) begin
      miss_valid_q <= |unsent_q;
      miss_line_q <= send_line;
      miss_entry_q <= send_index;
    end
  end

  assign miss_valid = miss_valid_q;
  assign miss_line = miss_line_q;
  assign miss_entry = miss_entry_q;

  // CHECKS
  logic install_valid;
  logic install_unsent;

  always_comb begin
    install_valid = 1'b0;
    install_unsent = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (install_entry == MSHR_ID_W'(e)) begin
        install_valid = valid_q[e];
        install_unsent = unsent_q[e];
      end
    end
  end

  // The checks start at the first reset. Until then the registers hold what power-up left, and the
  // top's reset synchronizer, whose stages start at random too, may not yet pass the reset on.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!release_entry || (install_valid && !install_unsent));
    end
  end
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!allocate || (available && !pending));
    end
  end

endmodule
