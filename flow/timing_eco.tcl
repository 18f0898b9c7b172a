source flow/platform.tcl

# TIMING ECO
# The last setup, hold and slew misses of the routed database are mended by
# threshold-voltage swaps only. The flavours of a cell share its footprint
# and pin shapes, so the placement and every wire stand, and the parasitics
# extracted from the routed database hold after the swaps. Each step is a
# session of its own, since a session keeps one mode, and the sign-off reads
# one corner at a time:
#   extract  the routed database's parasitics, as the final stage takes them
#   setup    SS, func_full: setup by swaps to faster flavours on the failing
#            paths, then slew by a faster flavour of each failing net's driver
#   hold_shift  FF, scan_shift: hold by slower flavours on the failing paths
# The setup margin is the level's own where the sign-off reads its port
# budgets from a later mean clock arrival than the flow (ECO_SETUP_MARGIN_PS).
#   hold_func   FF, func_full: the same for the functional hold
#   inputs   SS, func_full: the input paths still under the setup margin
#            after the swaps, and the last hold buffer on each
#   room_CORNER_MODE  each corner and mode: whether the hold slack through
#            such a buffer exceeds its delay by the hold margin
#   unbuffer the buffers with room at every corner and mode come off, and
#            the nets that they touched are routed again
#   check_full, check_half  SS: the setup that the hold swaps left
# Input paths take the last step because the sign-off counts their budgets
# from a later register than the flow (lpD: 11.5 ps), so they can fail there
# with setup left in the flow, while a hold buffer added at an earlier stage
# may no longer be needed once every wire is final.
# The swaps of each step go to a list in the build folder.
set step $::env(ECO_STEP)
set eco_in $::env(ECO_IN)
set spef $out/timing_eco.spef
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne "" ?
                         $::env(ECO_SETUP_MARGIN_PS) : 5.0}]
set hold_margin 3.0
# The corners and modes in which an input path's hold buffer needs room
set room_steps {ss func_full ss func_half ss scan_shift tt func_full tt func_half tt scan_shift
                ff func_full ff func_half ff scan_shift}

# Flavours from the slowest to the fastest, by master name suffix
set flavours {R L SL}

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return ""
}

# The master of another flavour of an instance's cell, or "" where the kit or
# the session's libraries have none
proc flavour_master {inst step} {
  global flavours
  set parsed [flavour_of [[$inst getMaster] getName]]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed base flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[lindex $flavours $index]]
  if {$master eq "NULL" || [get_lib_cells -quiet */[$master getName]] eq ""} {
    return ""
  }
  return $master
}

set swaps {}
proc swap {inst master why} {
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend ::swaps [list [$inst getName] $old [$master getName] $why]
}

proc write_swaps {name} {
  set handle [open $::out/timing_eco_$name.txt w]
  puts $handle "# instance, master before, master after, reason"
  foreach row $::swaps {
    puts $handle [join $row " "]
  }
  close $handle
  puts "Timing ECO $name: [llength $::swaps] swaps"
}

proc timing_session {odb corner mode} {
  load_stage $odb $corner
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) $mode
  set_propagated_clock [all_clocks]
  read_spef $::spef
}

# The data-path instances of a path. A path's pins also hold the clock
# network up to its startpoint (or, for an input, up to the pin that its
# delay refers to), so only the pins from the startpoint to the endpoint
# count, and registers, macros and ports never.
proc path_cells {path} {
  set pins [[$path path] pins]
  set names [lmap pin $pins {get_full_name $pin}]
  set start [lsearch -exact $names [get_full_name [get_property $path startpoint]]]
  set end [lsearch -exact $names [get_full_name [get_property $path endpoint]]]
  if {$start < 0 || $end < 0} {
    error "timing ECO: a path's startpoint or endpoint is not among its pins"
  }
  set cells {}
  foreach pin [lrange $pins [expr {min($start, $end)}] [expr {max($start, $end)}]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# The pins over their slew limit, from the timer's report
proc slew_violators {} {
  tee -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc report_state {label} {
  puts [format "Timing ECO %s: setup %.1f ps, hold %.1f ps, slew violators %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [slew_violators]]]
}

# The instance of a path's startpoint if it is a register, else ""
proc launch_register {path} {
  set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return $inst
  }
  return ""
}

# Whether a clock net reaches only macros, through buffers at most
proc macros_only {net {depth 0}} {
  if {$depth > 6} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set out [[[$load getInst] findITerm Y] getNet]
    if {$out eq "NULL" || ![macros_only $out [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# The buffers of the capture clock that serve macros only, walked back from
# the pin that the path's capture clock reaches
proc capture_branch {path} {
  set clock_path [$path target_clk_path]
  if {$clock_path eq "NULL" || $clock_path eq ""} {
    return ""
  }
  set clock_pin [sta::sta_to_db_pin [$clock_path pin]]
  if {$clock_pin eq "NULL" || $clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  if {![[[$clock_pin getInst] getMaster] isBlock]} {
    return ""
  }
  set branch {}
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || ![macros_only $net] || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend branch $driver
    set net [[$driver findITerm A] getNet]
  }
  return $branch
}

# Rounds of swaps on the worst path to each endpoint under the margin, each
# data cell one flavour further in the given direction (faster for setup,
# slower for hold), until none is left. Where a setup path has no data cell
# left, the buffers of the capture clock that serve only its endpoint's
# cells turn slower; where a hold path has none, the launching register
# does. The swaps of an earlier step are left alone.
proc swap_paths {delay margin direction why {kept {}}} {
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    set done 0
    foreach path $paths {
      set swapped 0
      foreach inst [path_cells $path] {
        set master [flavour_master $inst $direction]
        if {$master ne "" && [$inst getName] ni $kept} {
          swap $inst $master $why
          incr swapped
        }
      }
      if {$swapped == 0} {
        if {$delay eq "max"} {
          set fallback [capture_branch $path]
        } else {
          set fallback [launch_register $path]
        }
        foreach inst $fallback {
          set master [flavour_master $inst -1]
          if {$master ne "" && [$inst getName] ni $kept} {
            swap $inst $master "${why}_[expr {$delay eq "max" ? "capture_clock" : "launch"}]"
            incr swapped
          }
        }
      }
      incr done $swapped
    }
    puts "Timing ECO $why round $round: [llength $paths] endpoints under $margin ps, $done swaps"
    if {$done == 0} {
      break
    }
  }
}

# Slew: the driver of each failing pin's net one flavour faster
proc fix_slew {why} {
  set count 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [flavour_master $inst 1]
      if {$master ne ""} {
        swap $inst $master "${why}_slew"
        incr count
      }
    }
  }
  puts "Timing ECO slew: $count driver swaps"
}

proc read_swaps {name} {
  return [lmap line [read_names timing_eco_$name] {lindex $line 0}]
}

# NET SNAPSHOT
# Each signal net's pins with their cells' masters and places, so that the
# nets that an edit touched lose their wires and are routed again.
proc net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

proc edit_session {mode corners} {
  apply_dont_use
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) $mode
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $::spef
    } else {
      read_spef $::spef
    }
  }
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
  report_state "before repair, $mode"
  set ::masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Only new and resized cells are legalised: the others are locked meanwhile.
proc legalise_new_cells {} {
  set moved 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      incr moved
    } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Timing ECO: $moved new or resized cells legalised"
}

proc write_snapshot {} {
  set handle [open $::out/timing_eco_nets.txt w]
  dict for {name pins} [net_snapshot] {
    puts $handle [list $name $pins]
  }
  close $handle
}

proc read_snapshot {} {
  set snapshot {}
  set handle [open $::out/timing_eco_nets.txt]
  while {[gets $handle line] >= 0} {
    dict set snapshot [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $snapshot
}

proc read_names {name} {
  set names {}
  set handle [open $::out/$name.txt]
  foreach line [split [read -nonewline $handle] \n] {
    if {![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

# The nets without wires are routed; every net gets new guides, since the
# incremental global route cannot start from a routed database (GRT-0703),
# and the detailed route keeps the wires that stand.
proc route_again {label} {
  global out
  global_route -congestion_report_file $out/timing_eco_congestion.rpt
  filler_placement [fill_cell_masters]
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out/timing_eco_drc.rpt -or_seed 1 -droute_end_iter 8 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  set report [open $out/timing_eco_drc.rpt]
  puts "Timing ECO $label: [regexp -all {violation type:} [read $report]] markers after the route"
  close $report
  check_antennas -report_file $out/timing_eco_antennas.rpt
  if {[file size $out/timing_eco_antennas.rpt] > 0} {
    error "antenna violations remain, see $out/timing_eco_antennas.rpt"
  }
  check_supplies -cells
}

switch $step {
  select {
    # The hold buffers on the setup paths that fail at SS, one corner loaded
    timing_session $eco_in ss func_full
    report_state "before repair, SS func_full"
    set handle [open $out/timing_eco_hold_buffers.txt w]
    puts $handle "# hold buffers on setup paths under 0 ps at SS, func_full"
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
      foreach inst [path_cells $path] {
        if {[string match hold* [$inst getName]] && [$inst getName] ni $names} {
          lappend names [$inst getName]
          puts $handle [$inst getName]
        }
      }
    }
    close $handle
    puts "Timing ECO select: [llength $names] hold buffers on failing setup paths: $names"
  }
  repair_func {
    # PHYSICAL REPAIR, FUNCTIONAL
    # Both corners, func_full, on the extracted wires of the routed database:
    # the hold buffers that select found come off, repeaters go on the nets
    # over their slew limit, setup is repaired at SS and hold at FF. The nets and cells as
    # they were are kept for the route step.
    load_stage_corners $eco_in
    edit_session func_full {ss ff}
    write_snapshot
    set hold_buffers [read_names timing_eco_hold_buffers]
    puts "Timing ECO repair: [llength $hold_buffers] hold buffers come off"
    remove_fillers
    # remove_buffers with no name strips every buffer, the tree too.
    if {[llength $hold_buffers] > 0} {
      remove_buffers {*}$hold_buffers
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10 -max_wire_length 150
    set_case_analysis 0 [get_ports {scan_en scan_mode}]

    # Setup misses that no flavour swap can mend, such as a scan stitch that
    # loads a port's driver (reg_rdata[16], -52 ps in lpC), are repaired
    # before hold.
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    legalise_new_cells
    report_state "after repair, func_full"
    stage_done timing_eco_func
  }
  repair_shift {
    # PHYSICAL REPAIR, SHIFT
    # Both corners, scan_shift: hold, with the shift period's room for setup.
    # A scan input missed hold at SS alone (lpB, scan_in[1]), since the shift
    # budgets count from the clock's mean arrival, which moves with the corner.
    load_stage_corners $out/timing_eco_func.odb
    edit_session scan_shift {ss ff}
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    legalise_new_cells
    report_state "after repair, FF scan_shift"
    stage_done timing_eco_shift
  }
  route {
    # ROUTE
    # Every net whose pins changed in the edit steps loses its wires.
    load_stage $out/timing_eco_shift.odb
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set block [ord::get_db_block]
    set before [read_snapshot]
    set after [net_snapshot]
    set destroyed 0
    dict for {name pins} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr destroyed
      }
    }
    puts "Timing ECO route: $destroyed nets to route again"
    route_again route
    stage_done timing_eco_route
  }
  extract {
    load_stage $eco_in
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
  }
  setup {
    timing_session $eco_in ss func_full
    report_state "before, SS func_full"
    swap_paths max $setup_margin 1 setup
    fix_slew setup
    report_state "after, SS func_full"
    set handle [open $out/timing_eco_setup_wns.txt w]
    puts $handle [sta::time_sta_ui [sta::worst_slack_cmd max]]
    close $handle
    write_swaps setup
    stage_done timing_eco_setup
  }
  hold_shift {
    timing_session $out/timing_eco_setup.odb ff scan_shift
    report_state "before, FF scan_shift"
    swap_paths min $hold_margin -1 hold_shift [read_swaps setup]
    fix_slew hold_shift
    report_state "after, FF scan_shift"
    write_swaps hold_shift
    stage_done timing_eco_hold_shift
  }
  hold_func {
    timing_session $out/timing_eco_hold_shift.odb ff func_full
    report_state "before, FF func_full"
    swap_paths min $hold_margin -1 hold_func [concat [read_swaps setup] [read_swaps hold_shift]]
    fix_slew hold_func
    report_state "after, FF func_full"
    write_swaps hold_func
    stage_done timing_eco_swaps
  }
  inputs {
    # The last hold buffer, nearest the endpoint, on the worst setup path
    # from an input port to each endpoint under the setup margin
    timing_session $out/timing_eco_swaps.odb ss func_full
    set handle [open $out/timing_eco_input_holds.txt w]
    puts $handle "# last hold buffer on input paths under $setup_margin ps at SS, func_full"
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
      if {[launch_register $path] ne ""} {
        continue
      }
      set start [sta::sta_to_db_pin [get_property $path startpoint]]
      if {$start ne "NULL" && $start ne ""} {
        # an ITerm: the path starts at a cell, not at a port
        continue
      }
      set holds {}
      foreach inst [path_cells $path] {
        if {[string match hold* [$inst getName]]} {
          lappend holds [$inst getName]
        }
      }
      if {[llength $holds] > 0 && [lindex $holds end] ni $names} {
        lappend names [lindex $holds end]
        puts $handle [lindex $holds end]
      }
    }
    close $handle
    puts "Timing ECO inputs: [llength $names] hold buffers on input paths under $setup_margin ps: $names"
  }
  unbuffer {
    # The input paths' hold buffers that every room step allowed come off,
    # and the nets that they touched are routed again.
    load_stage $out/timing_eco_swaps.odb
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set names [read_names timing_eco_input_holds]
    foreach {corner mode} $::room_steps {
      set refused [read_names timing_eco_room_${corner}_$mode]
      set kept {}
      foreach name $names {
        if {$name ni $refused} {
          lappend kept $name
        }
      }
      set names $kept
    }
    puts "Timing ECO unbuffer: [llength $names] hold buffers come off: $names"
    if {[llength $names] > 0} {
      set block [ord::get_db_block]
      set touched {}
      foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
          }
        }
      }
      remove_fillers
      # remove_buffers with no name strips every buffer, the tree too.
      remove_buffers {*}$names
      foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      route_again unbuffer
    }
    stage_done timing_eco
  }
  check_full - check_half {
    set mode [expr {$step eq "check_full" ? "func_full" : "func_half"}]
    timing_session $out/timing_eco.odb ss $mode
    report_state "check, SS $mode"
    # The hold swaps may not give away the setup that the setup step left.
    if {$mode eq "func_full"} {
      set handle [open $out/timing_eco_setup_wns.txt]
      set left [string trim [read $handle]]
      close $handle
      set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$wns < min($left, 0.0) - 1.0} {
        error [format "timing ECO: the hold swaps took setup from %.1f to %.1f ps" $left $wns]
      }
    }
  }
}

# ROOM STEPS
# Outside the switch, whose unknown steps fall through to the top's own
# steps (flow/router/timing_eco.tcl sources this file). A buffer stays where
# the hold slack through its output, less its slower edge's delay, falls
# under the hold margin in this corner and mode.
if {[regexp {^room_(ss|tt|ff)_(func_full|func_half|scan_shift)$} $step -> corner mode]} {
  timing_session $out/timing_eco_swaps.odb $corner $mode
  set handle [open $out/timing_eco_room_${corner}_$mode.txt w]
  puts $handle "# input-path hold buffers without hold room at $corner, $mode"
  foreach name [read_names timing_eco_input_holds] {
    set delay 0.0
    foreach edge [get_timing_edges -of_objects [get_cells $name]] {
      set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    set room [expr {$slack - $delay}]
    puts [format "Timing ECO room %s %s: %s hold slack %.1f ps, delay %.1f ps, %s" $corner $mode $name $slack $delay \
      [expr {$room >= $hold_margin ? "comes off" : "stays"}]]
    if {$room < $hold_margin} {
      puts $handle $name
    }
  }
  close $handle
}
