# sapote_nfe flow constraints: functional mode with scan_en left free
# The shift paths run from each scan flop to its chain neighbour under the same clock tree as the
# functional paths, so hold repair against the functional clocks also holds them in shift.
set ::flow_scan_enable_free 1
source constraints/sapote_nfe_func.sdc
