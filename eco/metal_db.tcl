# database of the spliced DEF, held to the antenna rules
foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_DEF)

set violations [check_antennas -report_file $::env(METAL_OUT)_antennas.txt]
if {$violations > 0} {
    error "metal_db: $violations antenna violations in $::env(METAL_DEF)"
}
write_db $::env(METAL_OUT).odb
