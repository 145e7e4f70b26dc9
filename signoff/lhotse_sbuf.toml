# =============================================================================
# lhotse_sbuf.toml : sign-off configuration of the lhotse_sbuf macro
# =============================================================================

include = "signoff/lhotse_sbuf.limits.toml"
design  = "design.json"
patience = 4

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/lhotse_sbuf/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/lhotse_sbuf/$variant/6_final.odb"
gds   = "build/flow/results/asap7/lhotse_sbuf/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
# The top level's drop adds to the block's in an array. It feeds each M9 pin
# at least twice per copy height, where the pins alone take 0.75%, and keeps
# 1.5% of the specification's 2.5%. The block keeps 1.0%, as the floorplan
# document derives (Section 8).
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# SRAM macro
# -----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so the project's own model
# with a plain write stands for the macro in every simulation.
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "rst_n is an asynchronous pin, taken by a two-stage synchronizer; shift leaves scan_en free, so its first register's data input is live in that mode too"
