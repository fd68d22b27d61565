# One hand-off view of the final layout: the abstract, a mode's SDC or a corner's timing model
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)

read_db $results/6_final.odb
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/sapote_nfe.lef
  exit
}

foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
set ::clock_tree_built 1

if {[string match "sdc_*" $view]} {
  set mode [string range $view 4 end]
  read_sdc constraints/sapote_nfe_$mode.sdc
  write_sdc -no_timestamp $out/sapote_nfe_$mode.sdc
  exit
}

# Timing model of the functional mode at one corner
# Each corner is written in a session of its own, since with several corners loaded the fast
# view took the slow corner's clock-to-output.
read_sdc constraints/sapote_nfe_func.sdc
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name sapote_nfe_$::env(HANDOFF_CORNER) $out/sapote_nfe_$::env(HANDOFF_CORNER).lib
