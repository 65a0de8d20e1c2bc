include = "signoff/phc_slice_b0.limits.toml"
name = "phc_slice_b0"
design = "designs/phc_slice.json"
patience = 2

# The flow variant whose results are judged (signoff run ... -D variant=NAME).
[vars]
variant = "b0"

[files]
# B0 keeps the netlist of A0, so equivalence is judged against A0's synthesis.
synth = "build/phc_slice/results/asap7/phc_slice/base/1_synth.v"
odb = "build/phc_slice/results/asap7/phc_slice/$variant/6_final.odb"
gds = "build/phc_slice/results/asap7/phc_slice/$variant/6_final.gds"

# MODES
# One SDC serves every mode; it reads SIGNOFF_MODE and sets the case analysis and periods. The B0
# SDC then sets the revised hold margin and transition limit.
[[mode]]
name = "func"
sdc = ["flow/phc_slice/phc_slice.sdc", "flow/phc_slice/phc_slice_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/phc_slice/phc_slice.sdc", "flow/phc_slice/phc_slice_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/phc_slice/phc_slice.sdc", "flow/phc_slice/phc_slice_b0.sdc"]

# B0 ECO
# The clock tree, macros, pins and outline of A0 stay as they are, and at most 2% of its standard
# cells may be added or moved.
[frozen]
start = "build/phc_slice/results/asap7/phc_slice/base/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 database that adds hold and slew buffers only"

[[goal]]
figure = "b0_changed_pct"
value = "(cells_added + cells_moved) * 100.0 / (placed_cells - cells_added)"
max = 2.0

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["miss_entry[3]", "miss_entry[4]"]
reason = "miss_entry is MSHR_ID_W (5) bits wide so that the port holds the largest entry count that the plan allows (24); with MSHR_ENTRIES = 8 its upper two bits are 0, and the top carries only the bits in use"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]

# the staging memories of the top, which the slice's bench instantiates around it
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# SLICE PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.40]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
