# gtpu_top, ECO constraints: functional timing at 1.0 GHz with scan_en left free
source eco/constraints/gtpu_top_func.sdc

# The flow must also repair the scan shift paths for hold, so scan_en switches as an input
# here, as in the base's flow constraints.
unset_case_analysis [get_ports scan_en]
# scan_en itself is static in every mode that sign-off times, so its own paths to the SE
# pins have no requirement here; the shift paths that it opens keep theirs.
set_false_path -from [get_ports scan_en]
