read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/3_place.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(PROJECT_DIR)/constraints/kedge_pte_flow.sdc

# no workload yet, so every input toggles once in ten cycles
set_power_activity -input -activity 0.1
estimate_parasitics -placement
report_power
analyze_power_grid -net VDD -vsrc $::env(VSRC_DIR)/VDD.vsrc
analyze_power_grid -net VSS -vsrc $::env(VSRC_DIR)/VSS.vsrc
