// Two-line fill buffer between the fill bus and the install operation.
module phc_slice_fill_buffer
  import phc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FILL BUS
  input  logic                 fill_valid,
  output logic                 fill_ready,           // registered
  input  logic [MSHR_ID_W-1:0] fill_entry,
  input  logic                 fill_beat,
  input  logic [BEAT_W-1:0]    fill_data,

  // INSTALL SCHEDULE
  output logic                 waiting,              // a whole line not yet scheduled
  output logic                 waiting_slot,
  output logic [MSHR_ID_W-1:0] waiting_entry,
  input  logic                 schedule,

  // INSTALL OPERATION
  input  logic                 install_s1,
  input  logic                 install_s1_slot,
  input  logic                 install_s2,           // frees the slot at the end of S2
  input  logic                 install_s2_slot,
  output logic [2*BEAT_W-1:0]  line_data             // of the slot in S2
);

  localparam int SLOTS = 2;
  localparam int INSTALL_BOUND = 16;                 // cycles from a whole line to its install

  logic [SLOTS-1:0]                 full_q;
  logic [SLOTS-1:0]                 scheduled_q;
  logic [SLOTS-1:0][MSHR_ID_W-1:0]  entry_q;
  logic                             write_slot_q;
  logic                             schedule_slot_q;
  logic                             fill_ready_q;

  logic                             accept;
  logic                             line_done;
  logic [SLOTS-1:0]                 full_next;
  logic                             write_slot_next;

  // BEAT ACCEPT
  assign accept = fill_valid && fill_ready_q;
  assign line_done = accept && fill_beat;
  assign write_slot_next = write_slot_q ^ line_done;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      full_next[s] = (full_q[s] || (line_done && (write_slot_q == 1'(s)))) && !(install_s2 && (install_s2_slot == 1'(s)));
    end
  end

  // A slot whose install is in S1 is read in the next cycle and freed at its end, so a first beat can be
  // written into it in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= !full_next[write_slot_next] || (install_s1 && (install_s1_slot == write_slot_next));
    end
  end

  assign fill_ready = fill_ready_q;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      scheduled_q <= '0;
      entry_q <= '0;
      write_slot_q <= 1'b0;
      schedule_slot_q <= 1'b0;
    end else begin
      full_q <= full_next;
      write_slot_q <= write_slot_next;
      if (accept) begin
        entry_q[write_slot_q] <= fill_entry;
      end
      if (schedule) begin
        scheduled_q[schedule_slot_q] <= 1'b1;
        schedule_slot_q <= !schedule_slot_q;
      end
      if (install_s2) begin
        scheduled_q[install_s2_slot] <= 1'b0;
      end
    end
  end

  // Schedule on the last beat itself, so that two slots keep up with a line every two cycles.
  assign waiting = (full_q[schedule_slot_q] && !scheduled_q[schedule_slot_q]) || (line_done && (write_slot_q == schedule_slot_q));
  assign waiting_slot = schedule_slot_q;
  assign waiting_entry = entry_q[schedule_slot_q];

  // LINE DATA
  logic [SLOTS-1:0][1:0][BEAT_W-1:0] data_q;          // slot, beat

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic load;
      logic gated_clk;

      assign load = accept && (write_slot_q == 1'(s)) && (fill_beat == 1'(h));

      phc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [BEAT_W-1:0] half_q;

      always_ff @(posedge gated_clk) begin
        half_q <= fill_data;
      end

      assign data_q[s][h] = half_q;
    end
  end

  assign line_data = data_q[install_s2_slot];

  // INSTALL BOUND
  // Installs go ahead of every request, so a whole line waits at most for the other slot's install
  // (three cycles) and its own; sixteen cycles leaves room for a change of the schedule.
  logic [SLOTS-1:0][4:0] age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        age_q[s] <= full_q[s] ? age_q[s] + 5'd1 : 5'd0;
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

  for (genvar s = 0; s < SLOTS; s++) begin : g_bound
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (age_q[s] < 5'(INSTALL_BOUND));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!accept || !full_q[write_slot_q] || (install_s2 && (install_s2_slot == write_slot_q)));
    end
  end

endmodule
