read_db $::env(ODB)
set block [ord::get_db_block]

# metal fill
# The router's extraction counts the database's fill shapes as floating metal. A database without
# fill would give the same figures as one never filled, so it is refused.
set fills [llength [$block getFills]]
if {$fills == 0} {
    error "no fill shapes in $::env(ODB)"
}
puts "extract_floating: $fills fill shapes in the database"

# nominal extraction with the fill floating
# Only the database is read, without libraries or constraints, so that the extraction treats every
# net alike and reads the fill in full (tools/README.rst). Resistance is the technology LEF's, as
# in the routed repair.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES) -lef_res
write_spef $::env(SPEF)

# the same extraction without the fill
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $::env(RULES) -lef_res
write_spef $::env(SPEF_BASE)

# capacitance that the fill adds
# The fill adds about 6% on both levels, so a rise under 1% means the extraction passed over it.
proc total_capacitance {spef} {
    set file [open $spef]
    set total 0.0
    set nets 0
    while {[gets $file line] >= 0} {
        if {[string match {[*]D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
            incr nets
        }
    }
    close $file
    if {$nets == 0} {
        error "no nets in $spef"
    }
    return [list $nets $total]
}
lassign [total_capacitance $::env(SPEF)] nets with_fill
lassign [total_capacitance $::env(SPEF_BASE)] base_nets without_fill
if {$nets != $base_nets} {
    error "$nets nets extracted with the fill, $base_nets without it"
}
set rise [expr {100.0 * ($with_fill - $without_fill) / $without_fill}]
puts [format "extract_floating: %d nets, total capacitance %.1f without the fill, %.1f with it floating (%+.2f%%)" \
    $nets $without_fill $with_fill $rise]
if {$rise < 1.0} {
    error [format "the fill raised the total capacitance by %.2f%% only, so the extraction did not count it" $rise]
}
