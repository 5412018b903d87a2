# The mode files set the periods, the scan budget, the core ports' budgets and the bound on the
# crossings and the asynchronous reset input, which differ between the 118 MHz levels and the
# 133 MHz grade (constraints/tsq_133_func.sdc and constraints/tsq_133_shift.sdc).

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Timing views leave the driver out, because the integrating level times the driver itself and a
# view that counted it as well would read hold too optimistically.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# data transition limit
# Repair left drive-1 cells on 84 to 187 fF with transitions over 1 ns at the slow corner, well inside
# the cells' own 2.5 ns limit. Data pins are held to 0.75 ns, about 9% of the core period.
set_max_transition -data_path 0.75 [all_clocks]

# test controls
# both are static within a mode, so each mode fixes them and the other mode's paths are left out
set_case_analysis $scan_mode [get_ports scan_en]
set_case_analysis $scan_mode [get_ports test_mode]

source /opt/signoff/sdc.tcl

# vertex and fragment launch
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $launch_budget [get_ports {vtx_valid vtx_data[*] frag_valid frag_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {vtx_valid vtx_data[*] frag_valid frag_data[*]}]
set_output_delay {*}$outside -max $launch_budget [get_ports {vtx_ready frag_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {vtx_ready frag_ready}]

# issue
set_output_delay {*}$outside -max $issue_budget [get_ports issue_*]
set_output_delay {*}$outside -min 0.0 [get_ports issue_*]

# texture returns and compare results
set_input_delay {*}$outside -max $return_budget [get_ports {tex_* cmp_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {tex_* cmp_*}]

# core scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# AHB-Lite and its reset
# fab_rst_n is released synchronously to fab_clk, so it gets the bus budget and its recovery and removal are timed
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 9.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_output_delay {*}$outside -max 9.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$outside -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# fabric scan chain
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]

# core reset
# The zero delay only gives the bound below a start point. core_rst_n is asynchronous and reaches
# the reset synchronizer alone, or in shift mode, where test_mode bypasses it, every reset pin and,
# through their reset gates, the launch readies and issue outputs.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
# asynchronous input: the bound replaces the setup check against core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous input: no hold relation to core_clk exists
set_false_path -hold -from [get_ports core_rst_n]

# clock-domain crossings
# Found by query: the registers and clock gates of one clock that capture what registers of the
# other launch, that is the first stages of the synchronizers and the held-data registers.
if {[info commands all_fanout] eq ""} {
    proc all_fanout {args} { get_fanout {*}$args }
    proc all_fanin {args} { get_fanin {*}$args }
}
proc crossing_ends {from_clock to_clock} {
    set launched [get_pins -of_objects [all_registers -clock $from_clock -cells] -filter "direction == output"]
    set ends {}
    foreach pin [all_fanout -from $launched -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {![info exists captured($name)]} {
            set captured($name) 0
            foreach other [get_pins -of_objects $cell -filter "direction == input"] {
                foreach clock [get_property $other clocks] {
                    if {[get_name $clock] eq $to_clock} { set captured($name) 1 }
                }
            }
        }
        if {$captured($name)} { lappend ends $pin }
    }
    return $ends
}
proc crossing_starts {from_clock ends} {
    set launching {}
    foreach cell [all_registers -clock $from_clock -cells] { dict set launching [get_full_name $cell] $cell }
    set starts {}
    foreach pin [all_fanin -to $ends -startpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $launching $name]} { dict set starts $name [dict get $launching $name] }
    }
    return [dict values $starts]
}

set fab_to_core [crossing_ends fab_clk core_clk]
set fab_launch [crossing_starts fab_clk $fab_to_core]
if {![llength $fab_launch]} { error "no fabric-to-core crossing found" }
# fabric to core, asynchronous: the bound replaces the setup check and keeps held data ahead of its synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $fab_launch -to $fab_to_core
# fabric to core, asynchronous: no hold relation exists
set_false_path -hold -from $fab_launch -to $fab_to_core

set core_to_fab [crossing_ends core_clk fab_clk]
set core_launch [crossing_starts core_clk $core_to_fab]
if {![llength $core_launch]} { error "no core-to-fabric crossing found" }
# core to fabric, asynchronous: the bound replaces the setup check and keeps held data ahead of its synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to $core_to_fab
# core to fabric, asynchronous: no hold relation exists
set_false_path -hold -from $core_launch -to $core_to_fab
