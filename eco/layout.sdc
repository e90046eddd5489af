# the layout steps' constraints: the functional ones with shift paths left
# to hold repair, as in the route step
source constraints/func.sdc
source eco/crossings.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
