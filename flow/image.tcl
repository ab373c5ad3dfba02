set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width -display_option {Instances/Physical/Welltap false} -display_option {Rows/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
