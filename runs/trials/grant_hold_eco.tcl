source flow/platform.tcl
load_stage $out/timing_eco.odb ss
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func_full
read_spef $out/final.spef
set_propagated_clock [all_clocks]

# GRANT INPUTS
# The last hold buffer on the worst setup path into each grant register comes
# off, and the nets that it touched are routed again.
set names {}
foreach reg {grant_ok_q$_DFF_P_ grant_valid_q$_SDFF_PN0_} {
  set path [find_timing_paths -to [get_pins u_input_buffer/$reg/D] -path_delay max]
  set holds {}
  foreach pin [[$path path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && [$inst getName] ni $holds} { lappend holds [$inst getName] }
  }
  puts "GRANT $reg hold buffers: $holds"
  if {[llength $holds] > 0} { lappend names [lindex $holds end] }
}
puts "REMOVE $names"

# ROUTE
remove_fillers
set block [ord::get_db_block]
set touched {}
foreach name $names {
  set inst [$block findInst $name]
  foreach it [$inst getITerms] { set n [$it getNet]; if {$n ne "NULL"} { lappend touched [$n getName] } }
}
remove_buffers {*}$names
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route
filler_placement [fill_cell_masters]
global_connect
detailed_route -or_seed 1 -droute_end_iter 8 -verbose 1
write_db $out/timing_eco.odb
