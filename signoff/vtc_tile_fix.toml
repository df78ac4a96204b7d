# vtc_tile release 1.8, 1.41 GHz: the 1.5 layout settings on the 1.8 RTL
include = "signoff/vtc_tile.limits.toml"
name = "vtc_tile-fix"
design = "designs/vtc_tile_fix.json"

[vars]
base = "build/vtc_tile/results/asap7/vtc_tile/base"
fix = "build/vtc_tile/results/asap7/vtc_tile/fix"

[files]
synth = "$fix/1_2_yosys.v"
def = "$fix/6_final.def"
gds = "$fix/6_final.gds"

# A new layout of the same abstract: ports, pins, pin order and outline stay
# those of the 1.0 tile.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power on the bench workload, at least 10% below release 1.4's, as in 1.5
[[goal]]
figure = "power_mw"
max = 7.59

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vtc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtc_tile_shift.sdc"]

# Port budgets, from the mean clock arrival at the tile's registers. The
# hop and control budgets are derived in constraints/vtc_tile.sdc.
[[timing.port]]
name = "*"
input_ns = [-0.03, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "w_*"
input_ns = [-0.03, 0.38]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "e_*"
input_ns = [-0.03, 0.38]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.03, 0.38]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.03, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# Configuration bus bits that no register holds
[[allow]]
what = "constant_output"
names = ["cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the widest register is a 17-bit operation word, so read data bits 31:17 are always 0 (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest register is a 17-bit operation word, so write data bits 31:17 are never stored (Interface, Registers)"

# Faults that the bench must catch: the 1.0 and 1.1 faults on the 1.4
# sources, and faults of the change

[[fault]]
patch = "build/fix/faults/swap_slow.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/round_truncates.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/drain_gaps.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/running_write_kept.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/last_unchecked.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_unqualified.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_follows_result.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_minus_32769.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_late.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_overflow_any_kind.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_overflow_late.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/saturate_overflow_unqualified.patch"
fails = "bench"

# Faults of the power changes
[[fault]]
patch = "build/fix/faults/store_landing_zero.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/shift_source_inverted.patch"
fails = "bench"

# Faults of the repairs
[[fault]]
patch = "build/fix/faults/east_turn_ignored.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/stopped_lands_new_blocks.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/stopped_keeps_blocks.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/landing_ignores_closure.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/east_closes_with_beats.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/east_closes_before_drain.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/stopped_with_beats.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/write_ignores_links.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/write_ignores_fifo.patch"
fails = "bench"
