include = ["signoff/isopod_hmb.limits.toml", "signoff/isopod_hmb.impl.toml"]
design = "build/eco/src/design.json"
# The timing audit of the routed block ran past the 60 minutes that the
# default patience allows
patience = 6

# ECO round 3: the patched RTL's netlist, and the frozen database with the
# patch routed
[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the patch adds the mended cones of the AHB slave and moves two reset pins and one synchroniser input; ports, pins, outline and the clock tree stay as signed off"

# Core reset release
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_fabric.meta", "u_core_reset_fabric.synced"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through the two-flop reset synchroniser of the fabric domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_fabric.synced"]
to = ["u_core_reset.meta", "u_core_reset.synced"]
modes = ["func"]
reason = "the fabric domain's copy of the core reset clears the core domain's two-flop reset synchroniser at once and is released through it, so the core leaves reset only after the fabric side has seen the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.synced"]
to = ["u_ahb_slave.u_core_sync.meta"]
modes = ["func"]
reason = "the core domain's reset enters fabric_clk through the two-flop hmb_sync u_core_sync, so the AHB slave sees it change on a fabric_clk edge"

# The patch's own targets: the mended cones and nothing else, with every
# cell of final 14 left in its place and size
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
