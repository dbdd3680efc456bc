include = ["signoff/str_top_g128.limits.toml"]
design = "designs/str_top_g128.json"

# The 128 MHz grade of the top: the released function synthesized and laid
# out again at 7.8125 ns with the grade's partition, in the released die.
# Its settings are those of the released top but for the functional
# constraints and the scan ports' budget, which follow the period.

[files]
synth = "build/str_top_g128/synth/str_top.v"
def = "build/str_top_g128/layout/final.def"
gds = "build/str_top_g128/layout/final.gds"

[[macro]]
name = "str_partition"
lef = "build/str_partition_g128/layout/str_partition.lef"
gds = "build/str_partition_g128/layout/final.gds"
lib = { slow = "build/str_partition_g128/layout/str_partition_slow.lib", typical = "build/str_partition_g128/layout/str_partition_typ.lib", fast = "build/str_partition_g128/layout/str_partition_fast.lib" }

# The grade drops into the released chip floorplan: it keeps the released
# top's ports, pins, pin order and outline. Its cells are placed afresh;
# make check-floorplan-top-g128 also holds its rows, partitions, banks and
# grid to the released floorplan.
[frozen]
start = "build/str_top_release/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is laid out again from the RTL in the released top's die, with its pins and pin order, so that it takes the released top's place in the chip floorplan"


# The layout reads the kit's own technology LEF, whose via rules the DEF
# names, so sign-off reads the same views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Corners
# The standard cells are timed with the kit's own Liberty, the revision that
# layout, the views and flat timing read, in place of sign-off's default
# copy. The SRAMs keep their views.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/str_top_g128.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top.shift.sdc"]

# Scan ports carry no functional data, but keep 40% of the sample period
# outside in functional mode as in shift, 0.4 x 7.8125 = 3.125 ns, also on
# chain 19, whose flops are on clk_reg.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request*", "u_reg_port.cross_ack*"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write*", "u_reg_port.held_addr*", "u_reg_port.held_wdata*", "u_reg_port.held_rdata*"]
reason = "loaded before the request or acknowledge level rises and held until its synchronized copy has been answered"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the synchronizers pass each reset port straight to the clear pins, so the tester asserts and releases it directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement, behind the scan ports that the RTL declares"
