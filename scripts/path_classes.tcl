# Worst setup slack of each path class of the pipeline at the slow corner, with its worst path, for
# a stage of a level's flow. The classes follow the specification's timing budgets: the select loop
# (P0), the context SRAM to the program-store address (P2), the program-store read (P3), the paths
# into the SRAMs, the ports and the crossings.
#
# STAGE names the stage (build/.../STAGE.odb); with SPEF set, its extracted wires are read at the
# slow and fast corners (SPEF_slow.spef, SPEF_fast.spef), else placement or global-route estimates
# (ESTIMATE=placement or global_routing). OUT is the report. The flow's level settings come from
# the environment, as for the layout stages.
source flow/setup.tcl
set stage $::env(STAGE)
set out_file $::env(OUT)
read_db $flow_dir/$stage.odb
read_sdc $func_sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef -corner slow $::env(SPEF)_slow.spef
    read_spef -corner fast $::env(SPEF)_fast.spef
    set wires "extracted ($::env(SPEF))"
} else {
    set_rc_corners $rc_values
    if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
        set ::clock_tree_built 1
        read_sdc $func_sdc
    }
    tree_estimate
    estimate_parasitics -$::env(ESTIMATE)
    set wires "estimated ($::env(ESTIMATE))"
}

set block [ord::get_db_block]
proc registers_like {pattern} {
    set cells {}
    foreach cell [get_cells -hierarchical $pattern] {
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential] || [string match *_DFF_* [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}
proc pins_of {cells pin} {
    set pins {}
    foreach cell $cells {
        set found [get_pins -quiet [get_full_name $cell]/$pin]
        if {[llength $found]} { lappend pins {*}$found }
    }
    return $pins
}
proc macro_pins {pattern direction} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        foreach pin [get_pins -quiet [$inst getName]/*] {
            if {[get_property $pin direction] eq $direction} { lappend pins $pin }
        }
    }
    return $pins
}

# start and end points of each class
set ready [pins_of [registers_like u_scoreboard.g_slot*is_ready_*] CLK]
set age [pins_of [registers_like u_age.g_row*] CLK]
set program_out [macro_pins u_store.u_prog_ram_* output]
set context_out [macro_pins *u_ctx_ram* output]
set program_in [macro_pins u_store.u_prog_ram_* input]
set sram_in {}
foreach pin [macro_pins *u_macro* input] {
    if {![string match *_CLK [get_full_name $pin]]} { lappend sram_in $pin }
}

set classes [list \
    "P0 select loop, from the ready registers" [list -from $ready] \
    "P0 select loop, from the age matrix" [list -from $age] \
    "P2 context SRAM to program-store address" [list -from $context_out -to $program_in] \
    "P3 program-store read" [list -from $program_out] \
    "paths into the SRAMs" [list -to $sram_in] \
    "launch and return inputs" [list -from [get_ports {vtx_* frag_* tex_* cmp_*}]] \
    "launch readies and issue outputs" [list -to [get_ports {vtx_ready frag_ready issue_*}]] \
]

set out [open $out_file w]
puts $out "path classes of $stage, slow corner, wires $wires"
puts $out [format "%-48s %10s  %s" "class" "slack ns" "worst endpoint"]
set details {}
foreach {name selection} $classes {
    if {[llength [lindex $selection 1]] == 0} {
        close $out
        error "$name: no start or end points found"
    }
    set paths [find_timing_paths {*}$selection -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        close $out
        error "$name: no timed path"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "%-48s %10.3f  %s" $name $slack $endpoint]
    lappend details $name $selection
}
puts $out ""
foreach {name selection} $details {
    puts $out "== $name"
    close $out
    with_output_to_variable text {report_checks {*}$selection -path_delay max -scenes slow -digits 3 -fields {fanout capacitance slew}}
    set out [open $out_file a]
    puts $out $text
}
close $out
puts "path_classes: wrote $out_file"
