# ============================================================================
# bsna_top.toml
# Sign-off configuration of the aligner top level
# ============================================================================

include  = "signoff/bsna_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/top/results/asap7/bsna_top/base/1_2_yosys.v"
odb   = "build/top/results/asap7/bsna_top/base/6_final.odb"
gds   = "build/top/results/asap7/bsna_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/top/bsna_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/bsna_top.sdc"]

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "bsna_slice"
lef  = "build/top/views/bsna_slice.lef"
gds  = "build/slice/results/asap7/bsna_slice/base/6_final.gds"
lib  = { slow = "build/top/views/bsna_slice_slow.lib", fast = "build/top/views/bsna_slice_fast.lib", typical = "build/top/views/bsna_slice_typical.lib" }

[[macro]]
name = "bsna_xbar"
lef  = "build/top/views/bsna_xbar.lef"
gds  = "build/xbar/results/asap7/bsna_xbar/base/6_final.gds"
lib  = { slow = "build/top/views/bsna_xbar_slow.lib", fast = "build/top/views/bsna_xbar_fast.lib", typical = "build/top/views/bsna_xbar_typical.lib" }

# ----------------------------------------------------------------------------
# Port drivers and loads, shift-mode budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_in*", "ring_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*", "ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["rx_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = ["ref_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 0.360]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk, and the asynchronous resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous main reset, released through the two-flop synchronizer u_reset.u_main_sync in the clk domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous ring reset, released through u_reset.u_ring_sync in the ring_clk domain and u_reset.u_ring_main_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.apply_req"]
reason = "apply request from the ring node, taken into the clk domain by u_config_cdc.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.counter_req"]
reason = "counter request from the ring node, taken into the clk domain by u_counter_cdc.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.apply_ack"]
reason = "apply acknowledge, taken back into the ring_clk domain by u_ring_node.u_apply_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counter_cdc.counter_ack"]
reason = "counter acknowledge, taken back into the ring_clk domain by u_ring_node.u_counter_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_depth", "u_ring_node.hold_enable", "u_ring_node.hold_map"]
reason = "held configuration, loaded before apply_req rises and kept until the acknowledge falls; the clk domain copies it through u_config_cdc.u_copy_gate, whose enable follows u_config_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.counter_lane", "u_ring_node.counter_id", "u_ring_node.counter_clear"]
reason = "counter command, loaded before counter_req rises and kept until the acknowledge falls; the clk domain takes it only on issue, which follows u_counter_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_counter_cdc.counter_answer"]
reason = "counter answer, held from before counter_ack rises until the ring's request falls; the ring_clk domain takes it through u_ring_node.u_counter_data_gate, whose enable follows u_ring_node.u_counter_ack_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement by the flow's own script"
