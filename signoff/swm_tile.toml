# Switch tile, hardened once and placed four times in swm_top
include = "signoff/swm_tile.limits.toml"
design = "designs/swm_tile.json"

[files]
synth = "build/swm_tile/synth.v"
odb = "build/swm_tile/final.odb"
gds = "build/swm_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/swm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swm_tile_shift.sdc"]

# Macros
# The delay-line SRAMs stand in the top's RTL, which the tile's bench runs too.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets, derived from the top's wires in the functional SDC
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the top's compute reset is synchronized again in the tile before it fans out"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the chains after synthesis"

# Power
[power]
workload = "test=workload,seed=11"

# Committed views
# The tile's LEF and Liberty in views/swm_tile must equal the ones that make
# handoff builds from the present routed tile.
[[rebuilt]]
committed = "views/swm_tile/*.lef"
built = "build/handoff/swm_tile/*.lef"

[[rebuilt]]
committed = "views/swm_tile/*.lib"
built = "build/handoff/swm_tile/*.lib"
