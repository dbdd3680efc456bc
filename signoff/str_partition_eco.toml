include = ["signoff/str_partition.limits.toml", "signoff/str_partition.common.toml"]
design = "designs/str_partition_eco.json"

[files]
synth = "build/str_partition_eco/synth/str_partition.v"
def = "build/str_partition_eco/layout/final.def"
gds = "build/str_partition_eco/layout/final.gds"
