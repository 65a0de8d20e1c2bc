source [file join [file dirname [info script]] scan_stitch.tcl]

# PIN ROOM
# Detailed placement takes a partial blockage for a full one and rejects the taps inside it.
# Global placement has kept the pin rooms at their density by now, so they become soft here and
# stay in the database as a record of the room left for hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
