# Top-level power grid

source [file dirname [info script]]/setup.tcl
read_top_libs
read_db $build/2_1_floorplan.odb
set_top_rc

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid: cell rails on M1 and M2, straps on M5 to M7, and the mesh
# on M8 and M9 over the whole die.
set strap_pitch 10.8
set mesh_pitch 8.64
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.192 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 2.72 -pitch $mesh_pitch -offset 1.12
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 2.72 -pitch $mesh_pitch -offset 1.12
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M7 M8}

# Space the V6 and V8 cuts as the design rules want; the generator's
# default arrays put them too close.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Banks: their M4 rails meet the M5 straps
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Partitions: their M6 supply straps meet the M7 straps, which rise to
# the mesh.
define_pdn_grid -name partitions -macro -cells ebc_partition -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.192 -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb

# List the supply bumps on the M9 straps, every fifth strap of each net and
# every 43.2 um along it, for the drop analysis. Each bump is a 16 um pad
# that lands on its strap over 16 um, so it is given as nine points 2 um
# apart along the strap; one point a bump read 2.94% of VSS drop (run r10).
set block [ord::get_db_block]
set bump_pitch [expr {5 * $mesh_pitch}]
set sources [open $build/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} {
  set spans {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend spans [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  set index 0
  foreach x [lsort -integer [dict keys $spans]] {
    if {$index % 5 == 0} {
      for {set y [expr {$bump_pitch / 2}]} {$y < [ord::dbu_to_microns [[$block getDieArea] yMax]]} \
          {set y [expr {$y + $bump_pitch}]} {
        for {set step -4} {$step <= 4} {incr step} {
          set point_y [expr {$y + 2.0 * $step}]
          foreach span [dict get $spans $x] {
            if {[ord::microns_to_dbu $point_y] >= [lindex $span 0] && [ord::microns_to_dbu $point_y] <= [lindex $span 1]} {
              lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] $point_y]
              break
            }
          }
        }
      }
    }
    incr index
  }
  puts $sources "$net = \[[join $points {, }]\]"
  puts "Power sources: [llength $points] on $net"
}
close $sources
