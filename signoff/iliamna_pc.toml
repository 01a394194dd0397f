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
odb = "build/flow/lanes4/10_final.odb"
gds = "build/flow/lanes4/10_final.gds"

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

# Reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

# Test mode drives the reset pins directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives reset directly past the synchronizer, and scan shift holds it inactive"

# The kit's extra DRC rules run on one core for over an hour at this size; a release leaves them out above
# 10,000 cells as well, so every run uses the main rules alone.
[decks]
extra_rules = false

# Registers that synthesis merges
[[retimed]]
registers = [
    "u_front.u_stage_one.g_twiddle[1].u_multiplier.q_second_r[0]",
    "u_front.u_stage_one.g_twiddle[1].u_multiplier.q_second_r[1]",
    "u_front.u_stage_one.g_twiddle[1].u_multiplier.q_ones[0]",
    "u_front.u_stage_one.g_twiddle[2].u_multiplier.q_second_r[0]",
    "u_front.u_stage_one.g_twiddle[2].u_multiplier.q_second_r[1]",
    "u_front.u_stage_one.g_twiddle[2].u_multiplier.q_second_r[2]",
    "u_front.u_stage_one.g_round[2].u_round_q.fraction[1]",
    "u_front.g_lane[0].u_lane.u_ramp.sum_i_r[28]",
    "u_front.g_lane[0].u_lane.u_ramp.sum_q_r[28]",
    "u_front.g_lane[1].u_lane.u_ramp.sum_i_r[28]",
    "u_front.g_lane[1].u_lane.u_ramp.sum_q_r[28]",
    "u_front.g_lane[2].u_lane.u_ramp.sum_i_r[28]",
    "u_front.g_lane[2].u_lane.u_ramp.sum_q_r[28]",
    "u_front.g_lane[3].u_lane.u_ramp.sum_i_r[28]",
    "u_front.g_lane[3].u_lane.u_ramp.sum_q_r[28]",
    "u_stage_two.u_multiplier_1.product_keep",
]
reason = "synthesis merges each of these into a register that always holds the same value (a sign copy of the carry-save sum, a shifted twiddle term, the held sign of the first term) or removes it as constant; equivalence of the synthesized and final netlists passes, and what they feed rests on the random runs"

# Hand-off views held equal to the ones that make views builds
[[rebuilt]]
committed = "views/iliamna_pc.lef"
built = "build/views/iliamna_pc.lef"

[[rebuilt]]
committed = "views/iliamna_pc_slow.lib"
built = "build/views/iliamna_pc_slow.lib"

[[rebuilt]]
committed = "views/iliamna_pc_fast.lib"
built = "build/views/iliamna_pc_fast.lib"

# Full-load power of the power check's workload (release 1.3: 162.2 mW, of which the clock tree drew 28.8 mW);
# the clock tree built for its load brings it to this goal
[[goal]]
figure = "power_mw"
max = 150.0
