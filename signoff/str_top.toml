include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "designs/str_top.json"

[files]
synth = "build/str_top/synth/str_top.v"
def = "build/str_top/layout/final.def"
gds = "build/str_top/layout/final.gds"

[[macro]]
name = "str_partition"
lef = "build/str_partition/layout/str_partition.lef"
gds = "build/str_partition/layout/final.gds"
lib = { slow = "build/str_partition/layout/str_partition_slow.lib", typical = "build/str_partition/layout/str_partition_typ.lib", fast = "build/str_partition/layout/str_partition_fast.lib" }
