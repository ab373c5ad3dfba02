source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc

# bank 3's read data left untimed, which flow/bank_reads.tcl must report as a failure
set_false_path -through [get_pins {u_bank3.u_macro/dout0[*]}]
