include = "signoff/kedge_pte.limits.toml"
# the frozen RTL with stepping C's patch and then the patch of eco/stepping_c1, copied into the
# build folder by make rtl-c1
design = "eco/stepping_c1/design.json"
# a whole run at 77,000 cells outlasts the default time-outs of routing, extraction and the decks
patience = 6

# stepping C1 at 90.9 MHz (11.0 ns): stepping C with the register MIN_ITER and spare cells, made as
# a functional ECO on stepping C's final routed database in its own results folder
[files]
synth = "build/flow/synth_c1/kedge_pte.v"
def = "build/flow/results/sky130hd/kedge_pte/stepping_c1/6_final.def"
gds = "build/flow/results/sky130hd/kedge_pte/stepping_c1/6_final.gds"

# a drop-in for stepping C: every cell of stepping C stays where it is, with its pins, outline,
# clock tree and top supply straps
[frozen]
start = "build/flow/results/sky130hd/kedge_pte/stepping_c_eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
reason = "Stepping C1 changes stepping C's routed database in place. The cells that the change left unloaded are removed, and the new registers and the spare flip-flops, each on the nearest register leaf of clk, join the clock tree's sinks, so they stand under except. No clock cell is added. The removed cells are listed as the ECO's logic step reports them (eco_c1_logic.txt), written here by flow/frozen_except.py."
except = [
    "u_regs.min_iter_q*", "u_regs.min_iter_w*", "spare_*", "_105343_", "remap40965", "_112304_",
    "remap40888", "_109965_", "_118469_", "_114797_", "_109963_", "_116080_", "_117403_",
    "_117401_", "_117404_", "_091667_", "_118758_", "remap40964", "remap40887", "rebuffer15417",
    "rebuffer15081", "rebuffer16313", "_109956_", "rebuffer16244", "_091673_", "_091682_",
    "_091666_", "_091665_", "_118757_", "rebuffer23114", "rebuffer15465", "rebuffer15418",
    "rebuffer15080", "rebuffer16312", "rebuffer33632", "rebuffer16243", "remap35885", "remap37633",
    "load_slew30439", "_109960_", "rebuffer27678", "_114796_", "_109955_", "_111970_", "remap35884",
    "rebuffer23892", "remap37535", "_112082_", "_096764_", "_102395_", "_114794_", "_105005_",
    "_109954_", "rebuffer12754", "load_slew30296", "rebuffer7080", "_081483_", "remap37534",
    "_105600_", "rebuffer14988", "_096763_", "_084195_", "rebuffer13801", "rebuffer14190",
    "_111965_", "_096772_", "rebuffer10208", "_109953_", "remap36809", "_105020_", "_073399_",
    "_096759_", "load_slew29999", "load_slew30147", "_097483_", "_097454_", "_111968_",
    "rebuffer12492", "_102394_", "_109346_", "_084196_", "_087236_", "rebuffer10661",
    "rebuffer12808", "rebuffer11068", "rebuffer33141", "_094162_", "rebuffer14192", "_102390_",
    "_088050_", "_088064_", "rebuffer32606", "_096768_", "remap36527", "rebuffer12029", "_094107_",
    "_109659_", "_088047_", "_088034_", "rebuffer26396", "load_slew29878", "_087283_", "remap36891",
    "_105007_", "rebuffer12175", "_093704_", "_102389_", "_088063_", "remap36634", "load_slew29936",
    "_087242_", "rebuffer9185", "_077018_", "_104975_", "_087243_", "rebuffer33140", "_109952_",
    "rebuffer8141", "_088053_", "_084267_", "_094103_", "_084193_", "_094102_", "_102200_",
    "_096767_", "rebuffer33275", "_084198_", "_088036_", "_097450_", "rebuffer26262", "_093706_",
    "_096782_", "_088049_", "_093703_", "_093711_", "_102199_", "_093678_", "_093707_",
    "rebuffer11445", "_087237_", "_097452_", "_095321_", "_102373_", "_088093_", "_085550_",
    "_088038_", "rebuffer10886", "_084173_", "_084276_", "rebuffer7795", "_094051_", "_094161_",
    "_084274_", "_088065_", "_096760_", "_093705_", "_088029_", "rebuffer26148", "_088048_",
    "_093702_", "_094108_", "_085128_", "_096754_", "_085555_", "rebuffer9078", "remap36083",
    "_094170_", "_088092_", "_084266_", "rebuffer9065", "_077143_", "rebuffer8120", "_084136_",
    "remap35849", "_077374_", "_084155_", "rebuffer10262", "_085129_", "rebuffer8114", "_084212_",
    "_084156_", "rebuffer7150", "_077080_", "_096753_", "_084153_", "_077082_", "_077081_"
]
[[mode]]
name = "func"
sdc = ["constraints/kedge_pte_c_clock.sdc", "constraints/kedge_pte_func.sdc"]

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
workload = "test=workload,stepping_c1 +period_ns=11.0"
# generated by flow/power_sources.py from the floorplan DEF; regenerate when the grid changes
sources.VDD = [["met5", 1.000, 92.480], ["met5", 1.000, 201.280], ["met5", 1.000, 310.080], ["met5", 1.000, 418.880], ["met5", 1.000, 527.680], ["met5", 1.000, 636.480], ["met5", 1.000, 745.280], ["met5", 1.000, 854.080], ["met5", 1.000, 962.880], ["met5", 1.000, 1071.680], ["met5", 1.000, 1180.480], ["met5", 1.000, 1289.280], ["met5", 1.000, 1398.080], ["met5", 1.000, 1506.880], ["met5", 1.000, 1615.680], ["met5", 1.000, 1724.480], ["met5", 1.000, 1833.280], ["met5", 1.000, 1942.080], ["met5", 1.000, 2050.880], ["met5", 1.000, 2159.680], ["met5", 1.000, 2268.480], ["met5", 1.000, 2377.280], ["met5", 1.000, 2486.080], ["met5", 3530.420, 92.480], ["met5", 3530.420, 201.280], ["met5", 3530.420, 310.080], ["met5", 3530.420, 418.880], ["met5", 3530.420, 527.680], ["met5", 3530.420, 636.480], ["met5", 3530.420, 745.280], ["met5", 3530.420, 854.080], ["met5", 3530.420, 962.880], ["met5", 3530.420, 1071.680], ["met5", 3530.420, 1180.480], ["met5", 3530.420, 1289.280], ["met5", 3530.420, 1398.080], ["met5", 3530.420, 1506.880], ["met5", 3530.420, 1615.680], ["met5", 3530.420, 1724.480], ["met5", 3530.420, 1833.280], ["met5", 3530.420, 1942.080], ["met5", 3530.420, 2050.880], ["met5", 3530.420, 2159.680]]
sources.VSS = [["met5", 1.000, 38.080], ["met5", 1.000, 146.880], ["met5", 1.000, 255.680], ["met5", 1.000, 364.480], ["met5", 1.000, 473.280], ["met5", 1.000, 582.080], ["met5", 1.000, 690.880], ["met5", 1.000, 799.680], ["met5", 1.000, 908.480], ["met5", 1.000, 1017.280], ["met5", 1.000, 1126.080], ["met5", 1.000, 1234.880], ["met5", 1.000, 1343.680], ["met5", 1.000, 1452.480], ["met5", 1.000, 1561.280], ["met5", 1.000, 1670.080], ["met5", 1.000, 1778.880], ["met5", 1.000, 1887.680], ["met5", 1.000, 1996.480], ["met5", 1.000, 2105.280], ["met5", 1.000, 2214.080], ["met5", 1.000, 2322.880], ["met5", 1.000, 2431.680], ["met5", 3530.420, 38.080], ["met5", 3530.420, 146.880], ["met5", 3530.420, 255.680], ["met5", 3530.420, 364.480], ["met5", 3530.420, 473.280], ["met5", 3530.420, 582.080], ["met5", 3530.420, 690.880], ["met5", 3530.420, 799.680], ["met5", 3530.420, 908.480], ["met5", 3530.420, 1017.280], ["met5", 3530.420, 1126.080], ["met5", 3530.420, 1234.880], ["met5", 3530.420, 1343.680], ["met5", 3530.420, 1452.480], ["met5", 3530.420, 1561.280], ["met5", 3530.420, 1670.080], ["met5", 3530.420, 1778.880], ["met5", 3530.420, 1887.680], ["met5", 3530.420, 1996.480], ["met5", 3530.420, 2105.280]]

[[goal]]
figure = "period_clk_ns"
max = 11.0

# goals of the ECO, set from its plan before the first sign-off run. No cell of stepping C moves.
[[goal]]
figure = "cells_moved"
max = 0

# the change is a few hundred cells at most with its repair buffers, and the spares about 1.2% of
# stepping C's 99,000 instances with their tie cells
[[goal]]
figure = "cells_added"
max = 2000

# the gates of the changed registers' old next-state cones that nothing else reads, up to about
# twenty for each of the fourteen changed registers
[[goal]]
figure = "cells_removed"
max = 300

# about 2,100 nets are planned: each net of a new or removed cell, the rerouted old nets that gain
# or lose a pin, and the repair's nets. The router also moves neighbouring nets around the
# congestion that the new wires cause (stepping B: 76 counted against 59 rerouted, 29% more), so
# half as many again are allowed.
[[goal]]
figure = "nets_rerouted"
max = 3150
