// Valid, dirty and pseudo-LRU bits of every set of a slice.
module phc_slice_line_state
  import phc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // READ AND UPDATE IN S2
  input  logic [SET_W-1:0] set,
  output logic [WAYS-1:0]  set_valid,
  output logic [WAYS-1:0]  set_dirty,        // includes a store committing in S3
  output logic [1:0]       lru_way,
  input  logic             invalidate,
  input  logic [1:0]       invalidate_way,
  input  logic             install,
  input  logic [1:0]       install_way,
  input  logic             touch,
  input  logic [1:0]       touch_way,

  // STORE COMMIT IN S3
  input  logic             mark_dirty,
  input  logic [SET_W-1:0] mark_set,
  input  logic [1:0]       mark_way
);

  localparam int SETS = 1 << SET_W;

  logic [SETS-1:0][WAYS-1:0] valid_q;
  logic [SETS-1:0][WAYS-1:0] dirty_q;
  logic [SETS-1:0][2:0]      lru_q;        // [0] pair, [1] ways 0 and 1, [2] ways 2 and 3, set for the upper

  logic [WAYS-1:0] invalidate_mask;
  logic [WAYS-1:0] install_mask;
  logic [WAYS-1:0] mark_mask;
  logic [2:0]      lru;
  logic [2:0]      lru_next;

  // READ
  assign invalidate_mask = invalidate ? (WAYS'(1) << invalidate_way) : '0;
  assign install_mask = install ? (WAYS'(1) << install_way) : '0;
  assign mark_mask = mark_dirty ? (WAYS'(1) << mark_way) : '0;

  assign set_valid = valid_q[set];
  assign lru = lru_q[set];

  // A store in S3 sets its dirty bit at the end of the cycle, so a victim or release read in S2 must see it now.
  assign set_dirty = dirty_q[set] | ((mark_set == set) ? mark_mask : '0);

  assign lru_way[1] = lru[0];
  assign lru_way[0] = lru[0] ? lru[2] : lru[1];

  // PSEUDO-LRU TOUCH
  always_comb begin
    lru_next = lru;
    lru_next[0] = !touch_way[1];
    if (touch_way[1]) begin
      lru_next[2] = !touch_way[0];
    end else begin
      lru_next[1] = !touch_way[0];
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      lru_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (s == int'(set)) begin
          valid_q[s] <= (valid_q[s] & ~invalidate_mask) | install_mask;
          dirty_q[s] <= (dirty_q[s] | ((s == int'(mark_set)) ? mark_mask : '0)) & ~invalidate_mask & ~install_mask;
          if (touch) begin
            lru_q[s] <= lru_next;
          end
        end else if (s == int'(mark_set)) begin
          dirty_q[s] <= dirty_q[s] | mark_mask;
        end
      end
    end
  end

endmodule
