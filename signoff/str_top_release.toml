include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "designs/str_top_release.json"

[files]
synth = "build/str_top/synth/str_top.v"
def = "build/str_top_release/layout/final.def"
gds = "build/str_top_release/layout/final.gds"

[[macro]]
name = "str_partition"
lef = "build/str_partition_release/layout/str_partition.lef"
gds = "build/str_partition_release/layout/final.gds"
lib = { slow = "build/str_partition_release/layout/str_partition_slow.lib", typical = "build/str_partition_release/layout/str_partition_typ.lib", fast = "build/str_partition_release/layout/str_partition_fast.lib" }

# The top's own layout is the frozen one: re-assembly changes only the
# partition views and GDS that it reads, and its DEF is a copy of the frozen
# top's. Sign-off refuses a start equal to the final layout, so the start is
# the frozen top's netlist, and make check-top-reassembly shows that the
# DEF, and with it placement, pins and outline, is unchanged.
[frozen]
start = "build/str_top/layout/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the release ECO changes only the inside of the partitions, whose outline, pins and macros stay as frozen"
