# MODES
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir cut_resistance.tcl]

# ROUTED REPAIR
# Hold read about 0.05 ns worse in every mode once extracted than on the global routes. The routed repair
# prices most couplings as ground and read about 0.1 ns more hold slack than the full extraction, so it
# aims 0.1 ns further. The ECO stage that follows mends what is left on the final reports' extraction.
set rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $rules
::mode_slacks "Routed, before repair"
repair_routed_timing -hold_margin 0.1 -extract_args [list -ext_model_file $rules]
extract_parasitics -ext_model_file $rules
::mode_slacks "Routed, after repair"
