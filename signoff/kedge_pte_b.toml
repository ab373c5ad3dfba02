include = "signoff/kedge_pte.limits.toml"
design = "design.json"
# a whole run at 77,000 cells outlasts the default time-outs of routing, extraction and the decks
patience = 6

# stepping B at 83.3 MHz (12.0 ns): the timing ECO on the routed base
[files]
synth = "build/flow/results/sky130hd/kedge_pte/base/1_2_yosys.v"
def = "build/flow/results/sky130hd/kedge_pte/eco/6_final.def"
gds = "build/flow/results/sky130hd/kedge_pte/eco/6_final.gds"

# RTL, pins, outline, clock tree and the met5 straps of the grid stay as the base has them;
# the macros' placement and the met4 straps are compared by the project's own script
[frozen]
start = "build/flow/results/sky130hd/kedge_pte/base_eco/6_final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
layers = ["met5", "via4"]

[[mode]]
name = "func"
sdc = ["constraints/kedge_pte_b_clock.sdc", "constraints/kedge_pte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kedge_pte_shift.sdc"]

# the layout was made with a copy of the kit's LEF that gives every input pin a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0", "u_*.u_macro/wmask0", "u_*.u_macro/addr1"]
reason = "The SRAM's Liberty limits the slew on its address and mask pins to 0.04 ns, the end of its characterized range, which no cell of the library meets. The pins are held to the design-wide limit of the SDC instead, and the SRAM's setup and hold tables are flat over that range."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "The scan flip-flops are swapped in after the floorplan and stitched into eight chains after global placement. The RTL ties scan_out low and leaves scan_in unread."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The slave takes an address phase when hsel, hready and htrans[1] are high, as the interface reference gives under Host interface. NONSEQ and SEQ are treated alike, so htrans[0] is never read."

# host request into the core, and the answer back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q"]
to = ["u_cdc.u_req_sync.stage1"]
reason = "The AHB slave raises the request and holds it until the acknowledge, and the core samples it through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_q"]
to = ["u_cdc.u_ack_sync.stage1"]
reason = "The core raises the acknowledge once the answer is held, and the slave samples it through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.drained"]
to = ["u_cdc.u_drained_sync.stage1"]
reason = "The core shows that it has seen the request low, which releases the slave after an AHB reset, through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q", "u_ahb.write_q", "u_ahb.wdata_q"]
to = ["u_cdc.addr_q", "u_cdc.write_q", "u_cdc.wdata_q"]
reason = "The slave holds address, write flag and write data stable while the request is high, and the core loads them only when its synchronizer shows the request."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdata_q", "u_cdc.error_q"]
reason = "The core holds the read data and the error flag while the acknowledge is high, and the slave samples them only after its synchronizer shows the acknowledge."

# core reset as seen by the slave, and its echo
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.down_flag"]
to = ["u_cdc.u_down_sync.stage1"]
reason = "The core-in-reset flag is set asynchronously by the core reset and enters hclk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_down_sync.stage2"]
to = ["u_cdc.u_echo_sync.stage1"]
reason = "The slave's view of the flag is echoed into clk through a two-flop synchronizer, which clears the flag once the core is up."

# resets and test inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_cdc.u_echo_sync.stage1", "u_cdc.u_echo_sync.stage2"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through the synchronizer u_core_reset. It also clears the echo synchronizer, so that a new core reset is seen afresh."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_cdc.down_flag"]
modes = ["func"]
reason = "The core reset sets the core-in-reset flag asynchronously. The flag only records the event, and the slave reads it through the synchronizer u_cdc.u_down_sync, so its settling is the synchronizer's and not the flag's."

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "The AHB reset is released synchronously to hclk, as the interface requires, and resets the slave and the hclk synchronizers directly, so that the first address phase after it is taken. Its assertion is asynchronous, and its release is timed for recovery and removal against hclk from the port's AHB-Lite input budget in the functional constraints."

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "The tester sets test_mode before the clocks start and holds it, so each mode fixes it by case analysis."

[power]
# the workload runs at the signed-off period, which the plusarg sets
workload = "test=workload +period_ns=12.0"
# generated by flow/power_sources.py from the floorplan DEF; regenerate when the grid changes
sources.VDD = [["met5", 1.000, 92.480], ["met5", 1.000, 201.280], ["met5", 1.000, 310.080], ["met5", 1.000, 418.880], ["met5", 1.000, 527.680], ["met5", 1.000, 636.480], ["met5", 1.000, 745.280], ["met5", 1.000, 854.080], ["met5", 1.000, 962.880], ["met5", 1.000, 1071.680], ["met5", 1.000, 1180.480], ["met5", 1.000, 1289.280], ["met5", 1.000, 1398.080], ["met5", 1.000, 1506.880], ["met5", 1.000, 1615.680], ["met5", 1.000, 1724.480], ["met5", 1.000, 1833.280], ["met5", 1.000, 1942.080], ["met5", 1.000, 2050.880], ["met5", 1.000, 2159.680], ["met5", 1.000, 2268.480], ["met5", 1.000, 2377.280], ["met5", 1.000, 2486.080], ["met5", 3530.420, 92.480], ["met5", 3530.420, 201.280], ["met5", 3530.420, 310.080], ["met5", 3530.420, 418.880], ["met5", 3530.420, 527.680], ["met5", 3530.420, 636.480], ["met5", 3530.420, 745.280], ["met5", 3530.420, 854.080], ["met5", 3530.420, 962.880], ["met5", 3530.420, 1071.680], ["met5", 3530.420, 1180.480], ["met5", 3530.420, 1289.280], ["met5", 3530.420, 1398.080], ["met5", 3530.420, 1506.880], ["met5", 3530.420, 1615.680], ["met5", 3530.420, 1724.480], ["met5", 3530.420, 1833.280], ["met5", 3530.420, 1942.080], ["met5", 3530.420, 2050.880], ["met5", 3530.420, 2159.680]]
sources.VSS = [["met5", 1.000, 38.080], ["met5", 1.000, 146.880], ["met5", 1.000, 255.680], ["met5", 1.000, 364.480], ["met5", 1.000, 473.280], ["met5", 1.000, 582.080], ["met5", 1.000, 690.880], ["met5", 1.000, 799.680], ["met5", 1.000, 908.480], ["met5", 1.000, 1017.280], ["met5", 1.000, 1126.080], ["met5", 1.000, 1234.880], ["met5", 1.000, 1343.680], ["met5", 1.000, 1452.480], ["met5", 1.000, 1561.280], ["met5", 1.000, 1670.080], ["met5", 1.000, 1778.880], ["met5", 1.000, 1887.680], ["met5", 1.000, 1996.480], ["met5", 1.000, 2105.280], ["met5", 1.000, 2214.080], ["met5", 1.000, 2322.880], ["met5", 1.000, 2431.680], ["met5", 3530.420, 38.080], ["met5", 3530.420, 146.880], ["met5", 3530.420, 255.680], ["met5", 3530.420, 364.480], ["met5", 3530.420, 473.280], ["met5", 3530.420, 582.080], ["met5", 3530.420, 690.880], ["met5", 3530.420, 799.680], ["met5", 3530.420, 908.480], ["met5", 3530.420, 1017.280], ["met5", 3530.420, 1126.080], ["met5", 3530.420, 1234.880], ["met5", 3530.420, 1343.680], ["met5", 3530.420, 1452.480], ["met5", 3530.420, 1561.280], ["met5", 3530.420, 1670.080], ["met5", 3530.420, 1778.880], ["met5", 3530.420, 1887.680], ["met5", 3530.420, 1996.480], ["met5", 3530.420, 2105.280]]

# a round may add and resize at most 3% of the base's instances, counted as its placed standard
# cells other than taps and fill (the SRAMs aside), and move at most 400
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "cells_moved"
max = 400
