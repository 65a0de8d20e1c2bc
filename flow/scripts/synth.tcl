yosys -import

set top $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# LIBRARIES
# Every flavor is read as cell definitions, but logic is mapped onto the first Vt only, so that
# placement's timing repair brings in SLVT where a path needs it and the SLVT share stays small.
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

set map_vt $::env(PRIMARY_VT)
set map_libs [lsearch -all -inline $::env(LIB_FILES) "*_${map_vt}_*"]
set seq_lib [lsearch -inline $map_libs "*SEQ*"]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# READ
set blackboxes [concat $::env(SYNTH_BLACKBOXES) phc_clock_gate]
set slang_args [list -D SYNTHESIS --top $top --compat=vcs --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -run begin:fine
synth -top $top -noabc -run fine:check
opt_clean -purge

# CLOCK GATES
# The RTL's gate wrapper becomes the library gate with its test enable kept. Gates that Yosys
# infers from register enables get their SE on scan_en, so that shift reaches every register.
set clock_gate $::env(CLOCK_GATE_CELL)
set map_file $::env(OBJECTS_DIR)/clock_gate_map.v
set map [open $map_file w]
puts $map "module phc_clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $map "  $clock_gate _TECHMAP_REPLACE_ (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $map "endmodule"
close $map
techmap -map $map_file t:phc_clock_gate
set wrapper_gates [tee -q -s result.string select -list t:$clock_gate]

clockgate -pos $clock_gate ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
yosys cd $top
foreach cell [tee -q -s result.string select -list t:$clock_gate] {
  if {$cell in $wrapper_gates} continue
  connect -port [lindex [split $cell /] 1] SE scan_en
}
yosys cd
tee -o $reports/synth_clock_gates.txt select -count t:$clock_gate

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $::env(OBJECTS_DIR)/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# HARDENED BLOCKS
# A hardened block is placed without parameter overrides, and the netlist readers of the later
# stages take no parameters on a cell, so the black-box instances lose them here.
foreach module $::env(SYNTH_BLACKBOXES) {
  set parameters {}
  foreach {match name} [regexp -all -inline {parameter \\(\w+)} [tee -q -s result.string dump t:$module]] {
    lappend parameters $name
  }
  foreach name [lsort -unique $parameters] {
    setparam -unset $name t:$module
  }
}

# REPORTS
set stat_libs {}
foreach lib $::env(LIB_FILES) {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $results/1_2_yosys.v
