# Sourced before the slice's global routing (PRE_GLOBAL_ROUTE_TCL): the clock leaves' spacing
# rule, and incremental routes that may end over capacity.
source [file join [file dirname [info script]] clock_leaf_ndr.tcl]
source [file join [file dirname [info script]] grt_incremental.tcl]
