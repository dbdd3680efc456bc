include = ["signoff/str_partition.limits.toml", "signoff/str_partition.common.toml"]
design = "designs/str_partition.json"

[files]
synth = "build/str_partition/synth/str_partition.v"
def = "build/str_partition/layout/final.def"
gds = "build/str_partition/layout/final.gds"
