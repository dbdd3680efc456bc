include = ["signoff/str_partition_g128.limits.toml"]
design = "designs/str_partition_g128.json"

# The 128 MHz grade of the partition: the released function (the RTL with
# the squelch and its release) synthesized and laid out again at 7.8125 ns
# in the released outline. Its settings are those of the released
# partition but for the functional constraints and port budgets, which
# follow the period.

[files]
synth = "build/str_partition_g128/synth/str_partition.v"
def = "build/str_partition_g128/layout/final.def"
gds = "build/str_partition_g128/layout/final.gds"

# The grade drops into the released chip floorplan: it keeps the released
# partition's ports, pins, pin order and outline. Its cells are placed
# afresh; make check-floorplan-partition-g128 also holds its rows, macros,
# blockage and grid to the released floorplan.
[frozen]
start = "build/str_partition_release/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is laid out again from the RTL in the released partition's outline, with its pins and pin order, so that it takes the released partition's place at the top"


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
sdc = ["constraints/str_partition_g128.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_partition.shift.sdc"]

# Port budgets: the top's side gets 60% of the sample period, 4.688 ns at
# the grade's period, and the partition keeps 40%. Shift leaves 40% of its
# period outside, as at the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the top passes its reset port straight to this one, so the tester asserts and releases it directly"

[[allow]]
what = "unread_input"
names = ["bk0_rd_data[24]", "bk0_rd_data[25]", "bk0_rd_data[26]", "bk0_rd_data[27]", "bk0_rd_data[28]", "bk0_rd_data[29]", "bk0_rd_data[30]", "bk0_rd_data[31]", "bk1_rd_data[24]", "bk1_rd_data[25]", "bk1_rd_data[26]", "bk1_rd_data[27]", "bk1_rd_data[28]", "bk1_rd_data[29]", "bk1_rd_data[30]", "bk1_rd_data[31]"]
reason = "a bank word is {8'b0, q, i}; its top byte is carried to keep the bank port 32 bits wide and is never read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer of its own, so test mode changes nothing inside it; the port stays for the planned test interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement, behind the scan ports that the RTL declares"
