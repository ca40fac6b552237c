# ============================================================================
# bsna_slice.toml
# Sign-off configuration of the aligner slice
# ============================================================================

include  = "signoff/bsna_slice.limits.toml"
design   = "designs/bsna_slice.json"
patience = 2

[files]
synth = "build/slice/results/asap7/bsna_slice/base/1_2_yosys.v"
odb   = "build/slice/results/asap7/bsna_slice/base/6_final.odb"
gds   = "build/slice/results/asap7/bsna_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/slice/bsna_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/slice/bsna_slice.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Static IR assumes 3 mW per SRAM (specification, section 7.2). This figure
# is added to each instance's own power on the testbench's workload, which
# is at least 1.5 mW in every instance (make sram-power checks the sum
# against 3 mW), so that each SRAM counts at least 3 mW. The top counts the
# slice at this run's power.
[power]
macro_mw.fakeregfile_128x64 = 1.5

# ----------------------------------------------------------------------------
# Port budgets, version 2
# ----------------------------------------------------------------------------

# The figures of the constraints' default, version 2 (specification,
# section 5.5). Version 1 stands beside it in the SDC.

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

[[timing.port]]
name      = ["lane_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]

[[timing.port]]
name      = ["rd_*", "cnt_req", "cnt_lane*", "cnt_id*", "cnt_clear", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.635]

[[timing.port]]
name      = ["aln_*"]
modes     = ["func"]
output_ns = [0.0, 0.605]

[[timing.port]]
name      = ["cnt_ack", "cnt_data*"]
modes     = ["func"]
output_ns = [0.0, 0.710]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.645]

[[timing.port]]
name      = ["scan_in*", "lane_*", "rd_*", "cnt_req", "cnt_lane*", "cnt_id*", "cnt_clear", "rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*", "aln_*", "cnt_ack", "cnt_data*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The SRAM bank wrapper holds only the macro and its two clock gates. Its
# other pins are the bank ports of bsna_lane_read and bsna_lane_write, which
# are drawn there.
[[mutants.keep]]
module = "bsna_sram_128x64"
reason = "the macro's wen_in and ren_in are high at every rising edge of wclk and rclk in functional mode, so a stuck-at-1 on either pin changes no output: proofs/sram_enable_pins.sby task prove, PASS by k-induction (smtbmc z3); its task ungated fails as it must"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement by the flow's own script"
