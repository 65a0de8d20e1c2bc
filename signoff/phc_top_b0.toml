include = "signoff/phc_top_b0.limits.toml"
name = "phc_top_b0"
design = "designs/phc_top.json"
patience = 4

# The flow variant whose results are judged, and the slice views it was built with
# (signoff run ... -D variant=NAME -D slice_views=FOLDER).
[vars]
variant = "b0"
slice_views = "build/phc_slice/views_b0"

[files]
# B0 keeps the netlist of A0, so equivalence is judged against A0's synthesis.
synth = "build/phc_top/results/asap7/phc_top/base/1_synth.v"
odb = "build/phc_top/results/asap7/phc_top/$variant/6_final.odb"
gds = "build/phc_top/results/asap7/phc_top/$variant/6_final.gds"

# MODES
# One SDC serves every mode; it reads SIGNOFF_MODE and sets the case analysis and periods. The B0
# SDC then sets the revised hold margin and transition limit.
[[mode]]
name = "func"
sdc = ["flow/phc_top/phc_top.sdc", "flow/phc_top/phc_top_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/phc_top/phc_top.sdc", "flow/phc_top/phc_top_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/phc_top/phc_top.sdc", "flow/phc_top/phc_top_b0.sdc"]

# B0 ECO
# The clock tree, macros, pins and outline of A0 stay as they are, and at most 2% of its standard
# cells may be added or moved.
[frozen]
start = "build/phc_top/results/asap7/phc_top/base/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 database that adds hold and slew buffers only"

[[goal]]
figure = "b0_changed_pct"
value = "(cells_added + cells_moved) * 100.0 / (placed_cells - cells_added)"
max = 2.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is the byte address of 32-bit registers, and the interface has its bits [1:0] ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement"

# CROSSINGS
# clk and reg_clk are asynchronous in every mode (the plan, Clocks and resets).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_reg"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1_reg"]
modes = ["func"]
reason = "reg_rst_n is asynchronous at the pin and is released through the two-flop reset synchronizer of reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode hands both reset pins straight to the flops in capture and shift, where the tester drives them as static inputs between captures"

[[crossing]]
scheme = "synchroniser"
from = ["reg_ack_reg", "u_reg_port.core_ack_reg", "u_reg_port.request_reg"]
reason = "the register port's four-phase handshake: request into clk, the core acknowledge into reg_clk, and reg_ack back into clk, each through a two-flop phc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we_reg", "u_reg_port.held_addr[*]_reg", "u_reg_port.held_wdata[*]_reg"]
reason = "the request's write enable, address and data are held in reg_clk from before request rises until the acknowledge returns, and clk loads them only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["reg_rdata[*]_reg"]
to = ["reg_rdata"]
reason = "read data is loaded in clk before the core acknowledge rises and is held until reg_req falls; the master samples reg_rdata on reg_clk only while reg_ack, which follows the synchronized acknowledge, is high"

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]

[[macro]]
name = "phc_slice"
lef = "$slice_views/phc_slice.lef"
gds = "$slice_views/phc_slice.gds"
report = "build/signoff/phc_slice_b0/report.json"
lib = { slow = "$slice_views/phc_slice_slow.lib", typical = "$slice_views/phc_slice_typical.lib", fast = "$slice_views/phc_slice_fast.lib" }

[[mutants.keep]]
module = "phc_clock_gate"
reason = "the gate's latch and AND must be evaluated as written; flattened into plain logic, the gated clock edge races the registers it clocks and every gated register loads a cycle late"
