# Copy of the placed slice with scan_out[2] cut from its chain, for the floorplan check's fault run.
read_db $::env(FAULT_INPUT)
set port [[ord::get_db_block] findBTerm "scan_out\[2\]"]
$port disconnect
write_db $::env(FAULT_ODB)
