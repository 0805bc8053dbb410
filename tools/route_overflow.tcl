# ---------------------------------------------------------------
# route_overflow.tcl  Overflow figures from laypnr's routing messages
# ---------------------------------------------------------------
# The route stages source this file through ROUTE_OVERFLOW, which tools/layout.mk sets.
# They keep the router's output in a variable (tee) and leave the reading of its messages
# to this procedure. A flow on another router replaces it.

# incremental_route_overflow TEXT
# With -verbose, laypnr's global_route -end_incremental ends with the final congestion
# table (GRT-0096), as a full global route does; the last figure of its Total row is the
# overflow in tracks. Without it laypnr prints only the overflow that the incremental
# route starts from (GRT-0752), so a missing table fails.
proc incremental_route_overflow {text} {
    set table    0
    set overflow ""
    foreach line [split $text \n] {
        if {[string match {*GRT-0096*} $line]} {
            set table 1
        } elseif {$table && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} \
                                 $line -> horizontal vertical total]} {
            set overflow $total
            set table 0
        }
    }
    if {$overflow eq ""} {
        error "route: no final congestion table (GRT-0096) in the incremental route's output"
    }
    return $overflow
}
