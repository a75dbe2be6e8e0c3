# Hand-off views of the routed block, one corner a session

# With several corners loaded, the fast model took the slow clock-to-output and hid hold at the top,
# so make runs this once for each corner.
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_DIR)

read_db $results/6_final.odb
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_spef $results/6_final.spef

# Functional constraints with the tree built. The port drivers are left out, because the model would
# count them into every arc and the top has its own.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::views_no_driver 1
source $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name grimma_tlu_$corner $out/grimma_tlu_$corner.lib

if {$corner eq "slow"} {
  # The abstract keeps each obstruction as drawn, so the reserved M7 tracks stay open to the top
  write_abstract_lef $out/grimma_tlu.lef
  write_verilog $out/grimma_tlu.v
  write_sdc -no_timestamp $out/grimma_tlu.sdc
}
