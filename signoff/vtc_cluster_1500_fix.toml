# Lichingo-VTC cluster release 1.8, 1.50 GHz grade: the 1.5 layout settings on the 1.8 RTL and tiles
include = ["signoff/vtc_cluster.limits.toml", "signoff/vtc_cluster_power.toml"]
name = "vtc_cluster-1500-fix"
design = "designs/vtc_cluster_1500_fix.json"

[vars]
base = "build/vtc_cluster/results/asap7/vtc_cluster/base"
fix = "build/vtc_cluster/results/asap7/vtc_cluster/1500_fix"
tile = "build/vtc_tile/results/asap7/vtc_tile/1500_fix"

[files]
synth = "$fix/1_2_yosys.v"
def = "$fix/6_final.def"
gds = "$fix/6_final.gds"

# A new layout of the same abstract: ports, pins, pin order and outline stay
# those of the 1.0 cluster.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power on the bench workload, at least 10% below release 1.4's, as in 1.5
[[goal]]
figure = "power_mw"
max = 108.8

[[goal]]
figure = "period_ns"
max = 0.666

[[mode]]
name = "func"
sdc = ["constraints/vtc_cluster_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtc_cluster_1500_shift.sdc"]

[[macro]]
name = "vtc_tile"
lef = "$tile/vtc_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/vtc_tile_slow.lib", typical = "$tile/vtc_tile_typical.lib", fast = "$tile/vtc_tile_fast.lib" }
report = "build/signoff/vtc_tile-1500-fix/report.json"

# Ports that the specification's limits leave out
[[timing.port]]
name = "ring_cluster_id*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[9]"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[9]"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.13]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.13]
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-stage synchronizer in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_endpoint.request_toggle*", "u_ring_bridge.ack_toggle*"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_reset_n*", "u_reset_ctrl.u_ring_sync.stage_q*"]
reason = "each side of the ring handshake also takes the other side's synchronized reset"

[[crossing]]
scheme = "static"
from = ["u_tile_r*_c*.cfg_rdata[17]", "u_tile_r*_c*.cfg_rdata[18]", "u_tile_r*_c*.cfg_rdata[19]", "u_tile_r*_c*.cfg_rdata[20]", "u_tile_r*_c*.cfg_rdata[21]", "u_tile_r*_c*.cfg_rdata[22]", "u_tile_r*_c*.cfg_rdata[23]", "u_tile_r*_c*.cfg_rdata[24]", "u_tile_r*_c*.cfg_rdata[25]", "u_tile_r*_c*.cfg_rdata[26]", "u_tile_r*_c*.cfg_rdata[27]", "u_tile_r*_c*.cfg_rdata[28]", "u_tile_r*_c*.cfg_rdata[29]", "u_tile_r*_c*.cfg_rdata[30]", "u_tile_r*_c*.cfg_rdata[31]"]
to = ["u_strip_stage_*.return_data*"]
reason = "bits 17 to 31 of a tile's read data are tied low inside the tile, so its timing view gives them no arc"

[[crossing]]
scheme = "qualified"
from = ["u_ring_endpoint.request_wr*", "u_ring_endpoint.addr*", "u_ring_endpoint.request_wdata*",
        "u_ring_bridge.response_error*", "u_ring_bridge.response_data*"]
reason = "held request and answer words, sampled through a clock gate that the synchronized toggle opens"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and its two chains are stitched after global placement"

# Faults that the bench must catch
[[fault]]
patch = "build/fix/faults/credit_early.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/credit_extra.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/credit_lost.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/hold_anywhere.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/half_rate_input.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/out_no_bypass.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/out_valid_no_reset.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/row_latency_21.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/no_lost_error.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/core_clear_ring_only.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/ring_clear_core_only.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/no_retry.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/late_response.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/pass_corrupt.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/take_sometimes.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/stray_response.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/broadcast_read_ok.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/stop_no_wait.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/swaps_kept.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/swaps_not_counted.patch"
fails = "bench"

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

# Faults of the power changes
[[fault]]
patch = "build/fix/faults/push_beat_on_bypass.patch"
fails = "bench"

# The fault that drops START from the swap counters' gate enable must fail
# the invariant proof on the 1.8 copy (make proof-fix)
[[fault]]
patch = "build/fix/faults/swaps_gate_without_start.patch"
command = "make proof-fix"
says = "FAIL lp_swaps_hold: counterexample to the swap-count invariant"

# Faults of the repairs
[[fault]]
patch = "build/fix/faults/stop_by_columns.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/landing_ignores_closure.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/east_closes_before_drain.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/write_ignores_links.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/write_ignores_fifo.patch"
fails = "bench"

[[fault]]
patch = "build/fix/faults/output_holding_ignored.patch"
fails = "bench"
