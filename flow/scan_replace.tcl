set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

# every flip-flop of the library has a scan twin named with a leading s, but with more pins,
# so each cell is built anew under its old name rather than swapped
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr replaced
}

puts "scan: $replaced flip-flops replaced by their scan twins"

# constraints that named the old cells were dropped with them, so they are read again
read_sdc $::env(PROJECT_DIR)/constraints/kedge_pte_flow.sdc
