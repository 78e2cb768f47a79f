include = ["signoff/isopod_hmb.limits.toml", "signoff/isopod_hmb.impl.toml"]
design = "design.json"
# The timing audit of the routed block ran past the 60 minutes that the
# default patience allows
patience = 6

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Core reset release
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.synced", "u_core_reset_fabric.meta", "u_core_reset_fabric.synced"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop reset synchroniser in each clock domain; the fabric copy clears no register and reaches the AHB slave only through the two-flop hmb_sync u_core_sync, so the slave sees it change on a fabric_clk edge"
