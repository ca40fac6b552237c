# ============================================================================
# slice_sdc_missing_port.sdc
# Slice SDC naming a port the slice does not have
# ============================================================================

# A bad input for flow/common/ci_checks.tcl, which must fail on it:
#   make slice-ci CI_SDC=$PWD/tests/cases/slice_sdc_missing_port.sdc

source [file join [file dirname [info script]] ../../flow/slice/bsna_slice.sdc]

set_input_delay -clock clk -max 250 [get_ports lane_parity]
