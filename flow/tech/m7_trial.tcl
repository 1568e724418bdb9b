set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TECH_M7_WORK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set netlist [open $work/trial.v w]
puts $netlist "module trial ();\nendmodule"
close $netlist
read_verilog $work/trial.v
link_design trial
initialize_floorplan -die_area {0 0 60 60} -core_area {3 3 57 57} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

if {$::env(TECH_M7_SNIPPET) ne ""} {
  source $::env(TECH_M7_SNIPPET)
}

# trial grid with supply straps on M7
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name trial -voltage_domains CORE -pins M9
add_pdn_stripe -grid trial -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid trial -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid trial -layer M8 -width 0.5 -spacing 0.5 -pitch 8 -offset 1
add_pdn_stripe -grid trial -layer M9 -width 0.5 -spacing 0.5 -pitch 8 -offset 1
add_pdn_connect -grid trial -layers {M6 M7}
add_pdn_connect -grid trial -layers {M7 M8}
add_pdn_connect -grid trial -layers {M8 M9}
pdngen

# bands as the specification gives them, measured afresh from the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + ([$core dx] + 5) / 6}]
set east_edge [expr {[$core xMax] - ([$core dx] + 5) / 6}]

# supply metal on M7, vias with an M7 side included
set inside 0
set outside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set touches [expr {[[$via getBottomLayer] getName] eq "M7" || [[$via getTopLayer] getName] eq "M7"}]
      } else {
        set touches [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {!$touches} { continue }
      if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} {
        incr inside
      } else {
        incr outside
      }
    }
  }
}

# obstructions must span exactly the bands
set die [$block getDieArea]
set expected [list "[$die xMin] $west_edge" "$east_edge [$die xMax]"]
set found {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} { continue }
  if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
    error "M7 obstruction does not span the die height"
  }
  lappend found "[$box xMin] [$box xMax]"
}
set obstructions [llength $found]
if {$obstructions > 0 && [lsort $found] ne [lsort $expected]} {
  error "M7 obstructions $found differ from the bands $expected"
}

puts "M7 supply shapes in the bands: $inside, outside them: $outside, M7 obstructions: $obstructions"
if {$outside == 0} {
  error "trial grid put no M7 metal outside the bands, so the trial proves nothing"
}
if {$inside > 0} {
  error "M7 metal in the reserved bands"
}
