set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / $dbu}]
set die_h [expr {[$die yMax] / $dbu}]
set keepout 320.0

# the bank rows take the tie-off strip, two banks and a 200 um channel from the north edge
set sram [[$block findInst u_bank0.u_macro] getMaster]
set sram_w [expr {[$sram getWidth] / $dbu}]
set sram_h [expr {[$sram getHeight] / $dbu}]
set banks_bottom [expr {$die_h - 45.0 - 2 * $sram_h - 200.0}]

# the model memories start a fifth of the way across the south edge
set models_west [expr {0.2 * $die_w}]
set models_east [expr {$models_west + 2 * $sram_w + 60.0}]

proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# edge stream, west below the bank rows
set_io_pin_constraint -group -order -pin_names [get_ports {edge_valid edge_ready edge_first edge_flags[*]}] \
    -region [span left [expr {$banks_bottom - 260.0}] [expr {$banks_bottom - 60.0}]]

# core clock and reset, east just below the keep-out
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region [span right [expr {$die_h - $keepout - 60.0}] [expr {$die_h - $keepout - 20.0}]]

# pose stream, east below the clock
set_io_pin_constraint -group -order -pin_names [get_ports {pose_valid pose_ready pose_last pose_data[*]}] \
    -region [span right [expr {$banks_bottom - 200.0}] [expr {$die_h - $keepout - 200.0}]]

# host clock, reset and AHB-Lite, south east of the model memories
set_io_pin_constraint -pin_names [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hrdata[*] hresp}] \
    -region [span bottom [expr {$models_east + 80.0}] [expr {$die_w - 300.0}]]

# test, between the model memories and the host pins, where the logic band meets the south
# edge, so that each chain can begin and end at registers beside its scan pins
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
    -region [span bottom [expr {$models_east + 15.0}] [expr {$models_east + 75.0}]]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks
