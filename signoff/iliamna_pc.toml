# Iliamna-PC sign-off configuration

include = "signoff/iliamna_pc.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iliamna_pc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iliamna_pc.shift.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/iliamna_pc/lanes4/1_2_yosys.v"
odb = "build/flow/final/iliamna_pc.odb"
gds = "build/flow/final/iliamna_pc.gds"

# Full-load window of the sustained run; the run also prints the stalled window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and functional operation holds scan_en and test_mode low"
