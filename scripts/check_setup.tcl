# Misses, and the design, corner and data file that a check is given

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS: $text"
}

proc check_design {} {
    if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
        puts "ERROR: CHECK_DESIGN names no file"
        exit 2
    }
    return $::env(CHECK_DESIGN)
}

# Liberty corner of CHECK_CORNER (slow or fast)
proc check_corner {} {
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
    switch -- $corner {
        slow { return SS }
        fast { return FF }
    }
    puts "ERROR: CHECK_CORNER is \"$corner\", not slow or fast"
    exit 2
}

proc report_data_file {} {
    if {![info exists ::env(REPORT_DATA)] || $::env(REPORT_DATA) eq ""} {
        puts "ERROR: REPORT_DATA names no file to write"
        exit 2
    }
    return $::env(REPORT_DATA)
}
