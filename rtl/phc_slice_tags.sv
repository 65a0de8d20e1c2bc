// Tag arrays of the four ways of a slice.
module phc_slice_tags
  import phc_pkg::*;
(
  input  logic                       clk,
  input  logic                       lookup,         // read every way
  input  logic [SET_W-1:0]           lookup_set,
  input  logic                       install,        // write one way
  input  logic [1:0]                 install_way,
  input  logic [SET_W-1:0]           install_set,
  input  logic [TAG_W-1:0]           install_tag,
  output logic [WAYS-1:0][TAG_W-1:0] tag             // the cycle after a lookup
);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic write;
    logic enable;
    logic [SET_W-1:0] address;

    assign write = install && (install_way == 2'(w));
    assign enable = lookup || write;
    assign address = install ? install_set : lookup_set;

    phc_sram_64x21 u_tag_ram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (install_tag),
      .rdata (tag[w])
    );
  end

endmodule
