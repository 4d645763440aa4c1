# Parser, ECO constraints: functional timing at 1.0 GHz with scan_en left free
set ::gtpu_scan_free 1
source eco/constraints/gtpu_parser_func.sdc
