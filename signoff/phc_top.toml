include = "signoff/phc_top.limits.toml"
design = "designs/phc_top.json"
patience = 4

[files]
synth = "build/phc_top/results/asap7/phc_top/base/1_synth.v"
odb = "build/phc_top/results/asap7/phc_top/base/6_final.odb"
gds = "build/phc_top/results/asap7/phc_top/base/6_final.gds"

# MODES
# One SDC serves every mode; it reads SIGNOFF_MODE and sets the case analysis and periods.
[[mode]]
name = "func"
sdc = ["flow/phc_top/phc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/phc_top/phc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/phc_top/phc_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement"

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
lef = "build/phc_slice/views/phc_slice.lef"
gds = "build/phc_slice/results/asap7/phc_slice/base/6_final.gds"
lib = { slow = "build/phc_slice/views/phc_slice_slow.lib", typical = "build/phc_slice/views/phc_slice_typical.lib", fast = "build/phc_slice/views/phc_slice_fast.lib" }

[[mutants.keep]]
module = "phc_clock_gate"
reason = "the gate's latch and AND must be evaluated as written; flattened into plain logic, the gated clock edge races the registers it clocks and every gated register loads a cycle late"
