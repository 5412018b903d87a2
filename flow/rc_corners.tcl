# The platform's fitted wire values are nominal. Sign-off times the slow corner with 12% more wire
# capacitance and the fast one with 12% less, so the estimates are spread the same way.
set rc_corners {slow 1.12 fast 0.88}

proc set_rc_corners {values} {
    set file [open $values]
    set lines [split [read $file] \n]
    close $file
    foreach {corner factor} $::rc_corners {
        foreach line $lines {
            if {![regexp {^set_(layer|wire)_rc\s} $line]} {
                continue
            }
            set words [regsub -all {\s+} [string trim $line] " "]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $factor}]
            }
            {*}$words -corner $corner
        }
    }
}
