include = ["signoff/str_partition.limits.toml", "signoff/str_partition.common.toml"]
design = "designs/str_partition_metal.json"

[files]
synth = "build/str_partition_metal/synth/str_partition.v"
def = "build/str_partition_metal/layout/final.def"
gds = "build/str_partition_metal/layout/final.gds"

# The release change is wired from spare cells on the squelch ECO's
# partition, so its logic differs. Equivalence with the resynthesized RTL,
# both patches applied, stands in for it.
[frozen]
start = "build/str_partition_eco/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the release change is a metal-only ECO on spare cells: every cell and fill cell of the squelch ECO's partition stays in place"

# metal-only ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
