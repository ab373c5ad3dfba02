# one corner a session, so that each view holds that corner's delays alone
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set extremum [dict get {slow max fast min} $corner]

read_liberty $lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extremum.calibre
write_spef $out/kedge_pte_$library.spef
read_spef $out/kedge_pte_$library.spef

source $::env(PROJECT_DIR)/constraints/kedge_pte_views.sdc
write_timing_model -library_name kedge_pte_$library $out/kedge_pte_$library.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/kedge_pte.lef

    # the obstruction of each layer covers the die, but the north-east keep-out, which the block
    # leaves empty on every layer, must stay open for the chip's PLL
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
            set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    if {$keepout eq ""} {
        error "hand-off: no keep-out blockage at the north-east corner"
    }
    lassign $keepout keepout_x keepout_y
    set file [open $out/kedge_pte.lef]
    set lef [read $file]
    close $file
    set count [regsub -all {RECT +0 0 ([0-9.]+) ([0-9.]+) ;} $lef \
        "RECT 0 0 \\1 $keepout_y ;\n     RECT 0 $keepout_y $keepout_x \\2 ;" lef]
    if {$count == 0} {
        error "hand-off: the abstract has no obstruction over the die"
    }
    set file [open $out/kedge_pte.lef w]
    puts -nonewline $file $lef
    close $file
    puts "hand-off: $count obstructions leave the keep-out from ($keepout_x, $keepout_y) open"
}
