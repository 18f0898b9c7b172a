# CORE GRID
# The band's own cells get the partition's grid. M7 straps then run north to
# south over the whole strip and carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# ROW ENDS BESIDE MACROS
# Rows stop at the halo of each home-agent macro, and the nearest regular M5
# strap of the row may stand up to 5.4 um from its end. On r27 such a rail
# stub, fed from one side only, held the whole IR miss: the drop rose from
# 3.6 mV at the strap to 10.8 mV at the row's end in the centre gap, where
# clock buffers sit (the IR check of r27, activity 0.2). Every row end
# inside the core gets an M5 strap pair of its own, ground first as in the
# regular straps, which pdngen cuts again at the macros' halos.
set strap_width 0.12
set strap_spacing 0.072
set strap_inset 0.15
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_x1 [microns [$core_box xMax]]
array set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  if {$left > $core_x0 + 0.5} {
    set row_ends([format %.3f [expr {$left + $strap_inset}]]) left
  }
  if {$right < $core_x1 - 0.5} {
    set row_ends([format %.3f [expr {$right - $strap_inset - 2 * $strap_width - $strap_spacing}]]) right
  }
}
set end_straps [lsort -real [array names row_ends]]
foreach x $end_straps {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 5.4 \
    -offset [expr {$x - $core_x0}] -number_of_straps 1 -starts_with GROUND
}
puts "PDN: [llength $end_straps] M5 strap pairs at row ends beside macros"

# PARTITION MIDDLES
# The sign-off command's IR analysis joins each partition's whole load to the
# middle of each of its M6 pin straps, and on trial t41 the nearest M7 strap
# stood 2 um from that middle: 4.107% (run r34). One power and ground M7
# pair beside the middle brought it to 1.601%, most of it in the one M6 to
# M7 via and the 0.6 um of strap that carried the whole load of each power
# strap (trial on t41). Each partition now gets two M7 pairs, ground first,
# whose power strap is centred on its middle column and whose ground straps
# stand on either side of it, so that each ground strap's load splits
# between two vias. A strap's offset is its centre line; pdngen keeps only
# one of two stripe commands that meet here, so both pairs come from one.
set m7_width 0.544
set m7_spacing 0.128
set m7_step [expr {$m7_width + $m7_spacing}]
set middles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  lappend middles [format %.3f $middle]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [format %.3f [expr {2 * $m7_step}]] \
    -starts_with GROUND -offset [format %.3f [expr {$middle - $m7_step - $core_x0}]] -number_of_straps 2 -extend_to_boundary
}
puts "PDN: M7 straps over the partitions' middles at [join $middles {, }] um"
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 vias stand 34 nm apart against the 45 nm that the
# deck asks for, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# The partitions bring VDD and VSS as M6 straps, which the top's M7 crosses.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells link_port -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The route tables are 6 um tall, so one core M6 strap at most crosses each,
# and its two crossings with M7 fed the whole macro. Their grid brings M6
# straps of their own, each joined to every M7 strap that crosses the macro.
define_pdn_grid -name table -voltage_domains CORE -macro \
  -cells {fakeram7_64x28} \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid table -layer M6 -width 0.288 -spacing 0.096 -pitch 1.62 -offset 0.3
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch {0.34 0.08}
