# the latest stage, unless DATABASE names one
# a stage older than the one before it is left over from an earlier run, so the walk stops there
set database ""
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
} else {
    set previous 0
    foreach stage {3_place 4_cts 5_route 6_final} {
        set candidate $::env(RESULTS)/$stage.odb
        if {![file exists $candidate] || [file mtime $candidate] < $previous} break
        set database $candidate
        set previous [file mtime $candidate]
    }
}
if {$database eq "" || ![file exists $database]} {
    error "scan netlist: no database in $::env(RESULTS)"
}

read_db $database
write_verilog $::env(NETLIST)
puts "scan netlist: $::env(NETLIST) from $database"
