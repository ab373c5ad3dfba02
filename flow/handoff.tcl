# one corner a session, so that each view holds that corner's delays alone
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set extremum [dict get {slow max fast min} $corner]

read_liberty $lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ECO_RESULTS)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extremum.calibre
write_spef $out/kedge_pte_$library.spef
read_spef $out/kedge_pte_$library.spef

source $::env(PROJECT_DIR)/constraints/kedge_pte_views.sdc
write_timing_model -library_name kedge_pte_$library $out/kedge_pte_$library.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/kedge_pte.lef
}
