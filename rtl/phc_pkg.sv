// Shared widths and encodings of the packet head cache.
package phc_pkg;

  // ADDRESSING
  localparam int HANDLE_W = 18;
  localparam int WORD_W = 7;          // 32-bit word within the 512-byte head
  localparam int LINE_W = 21;         // {handle, line}
  localparam int SET_W = 6;
  localparam int TAG_W = 21;          // the whole line address
  localparam int WAYS = 4;
  localparam int SLICES = 4;
  localparam int ENGINES = 8;
  localparam int THREAD_W = 3;
  localparam int ENGINE_W = 3;

  // MISS-STATUS ENTRIES
  localparam int MSHR_ID_W = 5;
  localparam int MSHR_DEFAULT = 8;          // set by trial synthesis, 8 to 24
  localparam int MSHR_USED_W = $clog2(MSHR_DEFAULT);

  // ENGINE REQUEST AND RESPONSE
  localparam int REQ_W = 66;
  localparam int RSP_W = 37;
  localparam int LENGTH_W = 14;

  // PACKET BUFFER
  localparam int BEAT_W = 256;

  // SCAN
  localparam int TOP_CHAINS = 24;
  localparam int SLICE_CHAINS = 4;

  // request operations on the engine ports
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // on the slice request bus the reserved code carries prefetches
  localparam logic [1:0] SOP_LOAD = 2'd0;
  localparam logic [1:0] SOP_STORE = 2'd1;
  localparam logic [1:0] SOP_RELEASE = 2'd2;
  localparam logic [1:0] SOP_PREFETCH = 2'd3;

  // response status
  localparam logic [1:0] ST_HIT = 2'd0;
  localparam logic [1:0] ST_MISS = 2'd1;
  localparam logic [1:0] ST_RELEASED = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

endpackage
