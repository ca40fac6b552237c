# ============================================================================
# pre_final_report.tcl
# Resistance of M8 and M9 for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the supply mesh there (PSM-0021). The values are those
# of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
