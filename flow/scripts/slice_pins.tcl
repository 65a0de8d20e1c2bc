source [file join [file dirname [info script]] pins.tcl]

# SPINE EDGE
# Every signal pin is on the north edge, which faces the spine in all four placements
# (MX and R180 above it, R0 and MY below it). The east end lies next to the die centre in
# all four, so the clock and the shared fill bus enter there. The writeback bus leaves at the
# west end, which is next to the packet-buffer column for the two east slices, so only two of
# the four writeback buses run the length of the spine.
place_pin_group {wb_*} north 0.02 0.36 M5
place_pin_group {miss_* req_* rsp_* rst_n scan_* ev_*} north 0.38 0.58 M5
place_pin_group {fill_*} north 0.60 0.93 M5
place_pin_group {clk} north 0.96 0.97 M5
