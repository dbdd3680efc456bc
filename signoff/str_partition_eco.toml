include = ["signoff/str_partition.limits.toml", "signoff/str_partition.common.toml"]
design = "designs/str_partition_eco.json"

[files]
synth = "build/str_partition_eco/synth/str_partition.v"
def = "build/str_partition_eco/layout/final.def"
gds = "build/str_partition_eco/layout/final.gds"

# Logic is not kept: the squelch adds registers and their logic, and gates
# in front of three kinds of frozen registers. Its equivalence with the
# patched RTL stands in for it.
[frozen]
start = "build/str_partition/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the squelch ECO keeps the frozen partition's outline, pins and every placed cell and macro; new cells go into the region kept east of the response table"

# ECO targets
# The module alone synthesizes to 1,107 cells; with the hook-up gates, its
# clock subtree and repair buffers the ECO is held to 1,500.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
