# one corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output
source flow/setup.tcl
read_db $::env(ROUTED)
set ::clock_tree_built 1
set ::views_without_drive 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

# ideal edges at the pins, where the top's own drivers take over
set_input_transition 0 [all_inputs]

set corner [string tolower $::env(CORNERS)]
write_timing_model -library_name seychelles_sde_$corner $::env(RESULTS)/seychelles_sde_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/seychelles_sde.lef
}
