include = ["signoff/str_partition.limits.toml", "signoff/str_partition.common.toml"]
design = "designs/str_partition_release.json"

[files]
synth = "build/str_partition_metal/synth/str_partition.v"
def = "build/str_partition_release/layout/final.def"
gds = "build/str_partition_release/layout/final.gds"

# The release change adds gates in front of the squelched registers, so the
# logic differs. Equivalence with the partition synthesized from the RTL
# with both patches, the same netlist as the metal-only ECO's, stands in
# for it.
[frozen]
start = "build/str_partition_eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the release ECO adds cells on free sites of the squelch ECO's partition and keeps its outline, pins, clock tree and every placed cell, spares included"

# ECO targets
# The patch synthesizes to 34 cells by its budget and reads 30 of its 31
# inputs through a buffer each, 64 new cells; a tenth more is left for
# repair, which added none in run release-p2. No existing cell is resized:
# the X1 operand drivers have no larger size in the kit, so they are
# isolated by the buffers.
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 30 buffered operand nets and the hold term's net, which gives up its
# load pin, are the only start nets whose pins change; the patch's 34 cells
# and the 30 buffers drive 64 new nets.
[[goal]]
figure = "nets_rerouted"
max = 95
