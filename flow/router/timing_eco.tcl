# TIMING ECO OF THE TOP
# The shared steps of flow/timing_eco.tcl (extract, select, route and the
# flavour swaps) run as they are. The top's physical repair is split by
# corner, one corner a session: with SS and FF loaded together, the divided
# cfg_clk takes the slow corner's latency up to its divider at FF too, and
# hold repair then chases misses of 170 ps or more on the cfg registers that
# FF alone meets (the global route of r25 spent 40 minutes on them and added
# 9 buffers). The steps of the top:
#   clock_slew   TT: the clock pins over the clock slew target get repeaters
#                on their leaf wires, and the forwarded clock outputs their
#                port buffers
#   repair_ss    SS, func_full: the selected hold buffers come off, then slew,
#                setup and the hold misses that SS shows; the nets whose setup
#                slack at SS stays under the guard are listed
#   hold_ff_func, hold_ff_shift  FF: hold, with the listed nets held, since
#                an FF session cannot see what a hold buffer costs at SS
#   root_mux     the delay chain ahead of the root mux's registers comes out
#   route_top    every signal net routed again from new guides
#   setup_top    the shared setup swaps, with no clock buffer slowed
#   protect, hold_shift_top, hold_func_top  the shared hold swaps, which
#                keep off the cells of paths with little setup slack at SS
#   close_*      the closing round: what the first round's full route left,
#                repaired again one corner a session, and every signal net
#                but the clock's routed again; the flavour swaps then run
#                once more on its wires
#   check_*      the final figures, one corner and mode a session
source flow/timing_eco.tcl

# The shared setup swaps turn a path's capture clock buffers slower where the
# path has no data cell left to speed up. At the top those buffers are the
# trunks that clock a whole partition, so each such swap delays every launch
# from it: on r35's first route, 11 trunk and chain buffers of two
# partitions went slower, and the worst setup slack at SS fell from -60.7 ps
# to -89.2 ps in the same session. The top's own setup step (setup_top)
# leaves its clock buffers alone. The shared steps have run by this point,
# so the override reaches the top's steps only.
proc capture_branch {path} {
  return ""
}

# Setup slack at SS under which a net takes no hold buffer in the FF
# sessions. A hold buffer that mends an FF miss of up to 75 ps (the worst of
# r25 with the margin) costs about twice that at SS.
set guard_ps 150.0

# The hold swaps keep off the cells of paths under this setup slack at SS,
# since a path's swaps can slow it by more than one cell's share.
set protect_ps 100.0

# Clock pins are held under the sign-off's clock slew bar of 60 ps at TT with
# 5 ps to spare, and no leaf wire segment is left longer than this.
set clock_slew_target_ps 55.0
set clock_segment_um 60.0

proc insert_load_buffer {net loads name master location} {
  set buffer [make_instance $name $master]
  set buffer_net [make_net ${name}_net]
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $buffer_net $load
  }
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $buffer_net [get_pins -of_objects $buffer -filter "direction == output"]
  place_inst -name $name -location $location -status PLACED
  return $buffer
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A clock leaf net whose load pins are over the target: the loads further
# than a segment from the driver move behind a buffer at their centre, and
# buffers go on the wire from the driver to it, one every segment.
set clock_repeaters 0
proc repeat_clock_net {net} {
  global clock_repeaters clock_segment_um flop_tag
  set master BUFx12f_ASAP7_75t_$flop_tag
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    return 0
  }
  # A weak driver, such as the last buffer of a balance chain with a
  # cluster of registers behind it, takes the root buffer's size.
  set driver_cell [get_cells -of_objects $driver]
  if {[regexp {^BUFx(2|3|4|4f|5|6f|8)_ASAP7_75t_(R|L|SL)$} [get_property $driver_cell ref_name] -> size vt]} {
    replace_cell $driver_cell BUFx12f_ASAP7_75t_$vt
    puts "Timing ECO clock slew: [get_full_name $driver_cell] from BUFx$size to BUFx12f"
  }
  set origin [pin_xy $driver]
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set xy [pin_xy $load]
    if {[distance $origin $xy] > $clock_segment_um / 2.0} {
      lappend far $load
      set sx [expr {$sx + [lindex $xy 0]}]
      set sy [expr {$sy + [lindex $xy 1]}]
    }
  }
  if {[llength $far] == 0} {
    puts "Timing ECO clock slew: [get_full_name $net] has no load further than [expr {$clock_segment_um / 2.0}] um"
    return 0
  }
  set centre [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  set added 0
  set loads $far
  set target $centre
  while {1} {
    incr clock_repeaters
    set name clock_repeater_$clock_repeaters
    set buffer [insert_load_buffer $net $loads $name $master $target]
    incr added
    set loads [list [get_pins -of_objects $buffer -filter "direction == input"]]
    set gap [distance $origin $target]
    if {$gap <= $clock_segment_um} {
      break
    }
    # The next repeater one segment back towards the driver
    set fraction [expr {$clock_segment_um / $gap}]
    set target [list \
      [expr {[lindex $target 0] + ([lindex $origin 0] - [lindex $target 0]) * $fraction}] \
      [expr {[lindex $target 1] + ([lindex $origin 1] - [lindex $target 1]) * $fraction}]]
  }
  puts [format "Timing ECO clock slew: %s, %d loads at %.0f um from the driver, %d repeaters" \
    [get_full_name $net] [llength $far] [distance $origin $centre] $added]
  return $added
}

# The nets whose worst setup slack at SS is under the guard, by their
# driver, with that slack in ps
proc write_guard {} {
  global guard_ps out
  set handle [open $out/timing_eco_guard.txt w]
  puts $handle "# net and setup slack in ps, for the nets under $guard_ps ps at SS, func_full"
  set count 0
  set index 0
  set pins [get_pins -hierarchical -filter "direction == output" *]
  set ports [get_ports -filter "direction == input" *]
  set drivers [concat $pins $ports]
  foreach driver $drivers {
    if {[incr index] > [llength $pins]} {
      set db_net [[[ord::get_db_block] findBTerm [get_full_name $driver]] getNet]
    } else {
      set net [get_nets -quiet -of_objects $driver]
      set db_net [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
    }
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $guard_ps} {
      puts $handle [list [$db_net getName] [format %.1f $slack]]
      incr count
    }
  }
  close $handle
  puts "Timing ECO guard: $count nets under $guard_ps ps at SS, [llength $drivers] drivers read"
}

# Hold repair at FF in two passes. The first holds every listed net, so that
# only paths with the guard's room take buffers. A buffer that mends a miss
# of M ps at FF costs about 2 (M + margin) ps at SS, so the second pass
# holds only the nets whose SS slack is under 2.2 times what the worst
# remaining miss and the margin ask. The guard is set on the database's
# nets, whose names the timer would read as patterns.
proc hold_guarded {} {
  set block [ord::get_db_block]
  set guard {}
  foreach row [read_names timing_eco_guard] {
    lassign $row name slack
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "timing ECO: guarded net $name is missing"
    }
    lappend guard [list $net $slack]
  }
  set limit $::guard_ps
  for {set pass 1} {$pass <= 2} {incr pass} {
    set held {}
    foreach row $guard {
      lassign $row net slack
      if {$slack < $limit} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    # No held net may have gained a hold buffer.
    set touched 0
    foreach net $held {
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {![dict exists $::masters [[$iterm getInst] getName]]} {
          incr touched
        }
      }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "Timing ECO guard pass %d: %d nets under %.1f ps held, %d new cells on them, hold %.1f ps" \
      $pass [llength $held] $limit $touched $worst]
    if {$touched > 0} {
      error "timing ECO: hold repair put cells on held nets"
    }
    if {$worst >= 0} {
      break
    }
    set limit [expr {min($::guard_ps, 2.2 * ($::env(HOLD_MARGIN_PS) - $worst))}]
  }
}

# HOLD AT ENDPOINTS
# The guard holds a whole net, so a hold miss on one load of a net whose
# other loads have little setup slack keeps its miss: on r28 the scan inputs
# of allocator registers fed from home-agent registers (-7.3 ps at FF in
# func_full) and the ha*_in_flit inputs in scan_shift (-18 to -23 ps, 235
# endpoints) stayed after both guarded passes. Each endpoint still under
# the margin gets a chain of the slowest buffer right ahead of its own pin,
# where only its own paths pay for it, if its setup slack at SS
# (close_ss's list, less what earlier sessions spent on it) covers the
# chain's delay at SS and leaves 10 ps. A BUFx2 of the slowest flavour
# took 11.3 to 11.9 ps at FF and 28.2 to 29.1 ps at SS on r27's hold
# buffers; a chain is counted at 11 and 29 ps a buffer, and mends its miss
# with 3 ps to spare, the margin of the hold swaps.
set endpoint_buffer_ps [dict create ff 11.0 ss 29.0]
set endpoint_buffer_ss_ps [dict get $endpoint_buffer_ps ss]
set endpoint_chain_max 6
set endpoint_margin_ps 3.0
set endpoint_setup_left_ps 10.0

proc write_endpoint_slack {} {
  global out
  set handle [open $out/timing_eco_endpoint_slack.txt w]
  puts $handle "# endpoint pin and setup slack in ps at SS, func_full"
  set count 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      puts $handle [list [get_full_name $pin] [format %.1f $slack]]
      incr count
    }
  }
  close $handle
  set handle [open $out/timing_eco_endpoint_spent.txt w]
  puts $handle "# endpoint pin and setup slack at SS spent on its hold chain, in ps"
  close $handle
  puts "Timing ECO endpoints: setup slack at SS of $count register data pins"
}

proc hold_endpoints {corner} {
  global out endpoint_buffer_ps endpoint_buffer_ss_ps endpoint_chain_max endpoint_margin_ps endpoint_setup_left_ps
  array set room {}
  foreach row [read_names timing_eco_endpoint_slack] {
    lassign $row name slack
    set room($name) $slack
  }
  foreach row [read_names timing_eco_endpoint_spent] {
    lassign $row name spent
    if {[info exists room($name)]} {
      set room($name) [expr {$room($name) - $spent}]
    }
  }
  set per_buffer [dict get $endpoint_buffer_ps $corner]
  set margin $endpoint_margin_ps
  set master BUFx2_ASAP7_75t_R
  set spent {}
  set chains 0
  set buffers 0
  set left {}
  # The paths go stale once the netlist changes, so their endpoints are
  # read first.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0} {
      continue
    }
    set need [expr {$margin - $slack}]
    set count [expr {int(ceil($need / $per_buffer))}]
    set cost [expr {$count * $endpoint_buffer_ss_ps}]
    if {![info exists room($name)] || $count > $endpoint_chain_max || $room($name) - $cost < $endpoint_setup_left_ps} {
      lappend left [format "%s %.1f ps (setup room %s ps)" $name $slack \
        [expr {[info exists room($name)] ? [format %.1f $room($name)] : "none"}]]
      continue
    }
    set net [get_nets -of_objects $pin]
    set location [pin_xy $pin]
    set loads [list $pin]
    for {set i 0} {$i < $count} {incr i} {
      incr buffers
      set buffer [insert_load_buffer $net $loads hold_endpoint_$::env(ECO_STEP)_$buffers $master $location]
      set loads [list [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    set room($name) [expr {$room($name) - $cost}]
    lappend spent [list $name $cost]
    incr chains
  }
  set handle [open $out/timing_eco_endpoint_spent.txt a]
  foreach row $spent {
    puts $handle $row
  }
  close $handle
  puts [format "Timing ECO endpoints: %d chains of %d buffers at %s, %d endpoints left without room" \
    $chains $buffers [string toupper $corner] [llength $left]]
  foreach line [lrange $left 0 19] {
    puts "Timing ECO endpoints: left $line"
  }
}

# DETAILED ROUTE
# The detailed route of a repaired database can stop on a pin without access
# (DRT-1231), on nets that were not touched. Those nets lose their wires too
# and the route runs again, three attempts at most. The markers go to
# NAME_drc.rpt, and antennas and supplies are checked after it.
# New guides for every net, with the layer adjustments of the global route
# stage, the fill, then the detailed route with its retries
proc route_again {name} {
  global out
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.2
  global_route -congestion_report_file $out/${name}_congestion.rpt
  filler_placement [fill_cell_masters]
  global_connect
  check_placement -verbose
  route_with_retry $name
}

proc route_with_retry {name} {
  global out
  set block [ord::get_db_block]
  # tee runs its command without the caller's variables, so it takes a list.
  set route_command [list detailed_route -output_drc $out/${name}_drc.rpt -or_seed 1 -droute_end_iter 8 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -file $out/${name}_route_attempt.log $route_command} message]
    if {!$failed} {
      break
    }
    set handle [open $out/${name}_route_attempt.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "$name route attempt $attempt: $message"
    }
    set destroyed 0
    foreach {line pin_name} $pins {
      # The instance's own name holds slashes, so the pin's name is split
      # at the last one. The database keeps the escapes of some names and
      # not of others.
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        error "$name route: no pin $pin_name in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "Timing ECO route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, $destroyed of their nets lose their wires"
  }
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  set report [open $out/${name}_drc.rpt]
  puts "Timing ECO route: [regexp -all {violation type:} [read $report]] markers after the route"
  close $report
  check_antennas -report_file $out/${name}_antennas.rpt
  if {[file size $out/${name}_antennas.rpt] > 0} {
    error "antenna violations remain, see $out/${name}_antennas.rpt"
  }
  check_supplies -cells
}

# EDIT SESSIONS
# Every edit session reads the SPEF of the last extraction, which holds only
# the nets that stood when it was taken. Each net that a session or an
# earlier one adds or splits by a buffer is estimated from the placement
# instead: the estimate comes first, and the SPEF then replaces it on every
# net that it holds. Without the estimate the new nets are timed without
# wires (EST-0027): the closing sessions of r28 read +6.1 ps of setup at SS
# and their route gave -33.8 ps, and the first round of trial t38 read
# +0.8 ps and its route -155.4 ps, on allocator paths that the FF sessions
# had given chains of ten hold buffers.
proc estimated_session {mode corner} {
  estimate_parasitics -placement
  edit_session $mode $corner
}

switch $step {
  clock_slew {
    load_stage $eco_in tt
    # The fillers come out ahead of the estimate: removed after it, they
    # leave the estimator with stale nets (EST-0104).
    remove_fillers
    estimated_session func_full tt
    write_snapshot
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin slew_max] > $clock_slew_target_ps} {
        set net [get_nets -of_objects $pin]
        if {[get_full_name $net] ni $nets} {
          lappend nets [get_full_name $net]
        }
      }
    }
    puts "Timing ECO clock slew: [llength $nets] leaf nets with pins over $clock_slew_target_ps ps at TT"
    foreach name $nets {
      repeat_clock_net [get_nets $name]
    }
    # The forwarded clocks leave through port buffers, as every data port
    # does; the placement leaves them out with the other clock ports.
    set ::port_buffer_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^port_buffer_([0-9]+)$} [$inst getName] -> number]} {
        set ::port_buffer_count [expr {max($::port_buffer_count, $number)}]
      }
    }
    puts "Timing ECO clock slew: [buffer_bare_ports {core_clk_out cfg_clk_out} BUFx12f_ASAP7_75t_$flop_tag] forwarded clock port buffers"
    legalise_new_cells
    report_state "after clock repeaters, TT func_full"
    stage_done timing_eco_clock
  }
  repair_ss {
    load_stage $out/timing_eco_clock.odb ss
    estimated_session func_full ss
    set hold_buffers [read_names timing_eco_hold_buffers]
    puts "Timing ECO repair: [llength $hold_buffers] hold buffers come off"
    # remove_buffers with no name strips every buffer, the tree too.
    if {[llength $hold_buffers] > 0} {
      remove_buffers {*}$hold_buffers
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10 -max_wire_length 150
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    legalise_new_cells
    report_state "after repair, SS func_full"
    write_guard
    stage_done timing_eco_ss
  }
  hold_ff_func {
    load_stage $out/timing_eco_ss.odb ff
    estimated_session func_full ff
    hold_guarded
    legalise_new_cells
    report_state "after repair, FF func_full"
    stage_done timing_eco_func
  }
  hold_ff_shift {
    load_stage $out/timing_eco_func.odb ff
    estimated_session scan_shift ff
    hold_guarded
    legalise_new_cells
    report_state "after repair, FF scan_shift"
    stage_done timing_eco_shift
  }
  root_mux {
    # ROOT MUX REGISTERS
    # The tree builder balanced the root mux's full-rate registers against
    # the registers behind the mux with 30 delay buffers, so at SS their
    # enable reached the mux's gate some 630 ps after the clock fell, in the
    # high phase, and the rate-switch simulation of r25 saw high pulses of
    # 140 and 267 ps on the core root clock. The sign-off modes hold these
    # registers by case analysis, so static timing cannot see it. The chain
    # is taken out, and the buffer behind it takes the port's net.
    load_stage $out/timing_eco_shift.odb ss
    set port_net [get_nets [[[[ord::get_db_block] findBTerm core_full_clk] getNet] getName]]
    set chain {}
    set net $port_net
    while {1} {
      set next ""
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match delaybuf_* [get_full_name $cell]]} {
          set next $cell
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain $next
      set net [get_nets -of_objects [get_pins -of_objects $next -filter "direction == output"]]
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $chain] == 0 || [llength $loads] != 1} {
      error "timing ECO: no delay chain with one load behind core_full_clk ([llength $chain] buffers, [llength $loads] loads)"
    }

    # Every register behind the chain must belong to the root mux.
    set front [list $net]
    set registers 0
    while {[llength $front] > 0} {
      set next_front {}
      foreach fanout $front {
        foreach load [get_pins -of_objects $fanout -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[string match BUF* [get_property $cell ref_name]]} {
            lappend next_front [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          } elseif {[string match *u_core_root.* [get_full_name $cell]]} {
            incr registers
          } else {
            error "timing ECO: [get_full_name $load] behind the delay chain is not a root mux register"
          }
        }
      }
      set front $next_front
    }
    set load [lindex $loads 0]
    disconnect_pin $net $load
    connect_pin $port_net $load
    foreach cell $chain {
      set name [get_full_name $cell]
      foreach pin [get_pins -of_objects $cell] {
        disconnect_pin [get_nets -of_objects $pin] $pin
      }
      delete_instance $name
    }
    puts "Timing ECO root mux: [llength $chain] delay buffers taken out ahead of $registers root mux registers"
    stage_done timing_eco_mux
  }
  protect {
    # The cells on paths with under protect_ps of setup slack at SS after the
    # setup swaps, which the hold swaps leave alone. In r26's first ECO the
    # shared hold swaps slowed 1,500 cells for shift hold and took SS setup
    # from -23.7 to -48.3 ps.
    timing_session $out/timing_eco_setup.odb ss func_full
    set handle [open $out/timing_eco_protect.txt w]
    puts $handle "# instances with an output under $protect_ps ps of setup slack at SS, func_full"
    set count 0
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $protect_ps} {
        puts $handle [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        incr count
      }
    }
    close $handle
    puts "Timing ECO protect: $count cells under $protect_ps ps at SS"
  }
  setup_top {
    # The shared setup step, with the top's capture_branch above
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
  hold_shift_top {
    timing_session $out/timing_eco_setup.odb ff scan_shift
    report_state "before, FF scan_shift"
    swap_paths min $hold_margin -1 hold_shift [concat [read_swaps setup] [read_names timing_eco_protect]]
    fix_slew hold_shift
    report_state "after, FF scan_shift"
    write_swaps hold_shift
    stage_done timing_eco_hold_shift
  }
  hold_func_top {
    timing_session $out/timing_eco_hold_shift.odb ff func_full
    report_state "before, FF func_full"
    swap_paths min $hold_margin -1 hold_func [concat [read_swaps setup] [read_swaps hold_shift] [read_names timing_eco_protect]]
    fix_slew hold_func
    report_state "after, FF func_full"
    write_swaps hold_func
    # The swaps after the first route end the first round; those after the
    # closing route end the stage.
    stage_done [expr {[info exists ::env(ECO_LAST)] ? "timing_eco" : "timing_eco_round1"}]
  }
  route_top {
    # ROUTE
    # The first route of r26 kept the wires that stood and routed 4,579
    # changed nets again among them. It stopped on a pin without access
    # (DRT-1231), and its second attempt ended its eight iterations with
    # 7,563 markers (shorts and end-of-line spacing beside the new cells),
    # which stood still from the fourth. Every signal net now loses its
    # wires, and the top is routed again from new guides, with the layer
    # adjustments of the global route stage, as the route stage did without
    # a marker in r24 and r25.
    load_stage $out/timing_eco_mux.odb
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set block [ord::get_db_block]
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "Timing ECO route: $destroyed nets to route again"
    route_again timing_eco
    stage_done timing_eco_route
  }

  close_ss {
    # CLOSING ROUND
    # The full route of the first round moves every wire, the clock's too,
    # so the misses that it leaves are new ones: on r27, slew on one
    # home-agent net of 82 loads whose route grew, setup -28.9 ps from
    # u_port3's sw_link_up into the allocator, and hold at FF on paths with
    # over 600 ps of setup slack at SS, such as u_ha0's out_flit_q into the
    # crossbar's centre (-18.7 ps). The closing round repairs them on the
    # routed wires, one corner a session, and routes every signal net again
    # but the clock's, whose wires stand as timed.
    #   close_ss        SS, func_full: slew, then setup; the guard list
    #   close_ff_func, close_ff_shift  FF: hold, with the guarded nets held
    #   close_ss_shift  SS, scan_shift: the hold misses on scan inputs that
    #                   the slower tree shows at SS, with the same guard
    #   close_route     every signal net routed again but the clock's
    load_stage $eco_in ss
    # The fillers come out ahead of the estimate: removed after it, they
    # leave the estimator with stale nets, and the repair stops on EST-0104.
    remove_fillers
    estimated_session func_full ss
    write_snapshot
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -max_wire_length 150
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
    legalise_new_cells
    report_state "closing, after repair, SS func_full"
    write_guard
    write_endpoint_slack
    stage_done timing_eco_close_ss
  }
  close_ff_func {
    load_stage $out/timing_eco_close_ss.odb ff
    estimated_session func_full ff
    hold_guarded
    hold_endpoints ff
    legalise_new_cells
    report_state "closing, after repair, FF func_full"
    stage_done timing_eco_close_func
  }
  close_ff_shift {
    load_stage $out/timing_eco_close_func.odb ff
    estimated_session scan_shift ff
    hold_guarded
    hold_endpoints ff
    legalise_new_cells
    report_state "closing, after repair, FF scan_shift"
    stage_done timing_eco_close_shift
  }
  close_ss_shift {
    load_stage $out/timing_eco_close_shift.odb ss
    estimated_session scan_shift ss
    hold_guarded
    hold_endpoints ss
    legalise_new_cells
    report_state "closing, after repair, SS scan_shift"
    stage_done timing_eco_close_hold
  }
  close_route {
    # The clock nets keep their wires unless their pins changed; every other
    # signal net loses its wires and is routed again from new guides, with
    # the layer adjustments of the global route stage. On r27's first-round
    # result, keeping every unchanged wire and routing the 2,147 changed
    # nets among them stopped on a pin without access after 30 minutes with
    # 6,600 markers and climbing, as in r26. With the clock's wires kept,
    # the tree's arrivals stand as the closing sessions timed them.
    load_stage $out/timing_eco_close_hold.odb
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set block [ord::get_db_block]
    set before [read_snapshot]
    set destroyed 0
    set kept 0
    dict for {name pins} [net_snapshot] {
      set net [$block findNet $name]
      set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq $pins}]
      if {[$net getSigType] eq "CLOCK" && $unchanged} {
        incr kept
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "Timing ECO route: $kept clock nets keep their wires, $destroyed nets lose theirs"
    if {$kept == 0} {
      error "timing ECO: no clock net kept its wires"
    }
    route_again timing_eco_close
    stage_done timing_eco_close
  }
  check_ss_full - check_ss_half - check_ff_full - check_ff_shift - check_ss_shift {
    # What the closing round left, one corner and mode a session, on the
    # parasitics extracted from its route
    lassign [split [string range $step 6 end] _] corner short
    set mode [dict get {full func_full half func_half shift scan_shift} $short]
    timing_session $out/timing_eco.odb $corner $mode
    report_state "check, [string toupper $corner] $mode"
  }
}
