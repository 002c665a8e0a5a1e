set flow_input $::env(OUT)/2_3_io.def
source flow/load.tcl

# taps every 25 um along each row, none within the macros' halo
set halo $::env(MACRO_HALO_UM)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$::env(LEVEL).tcl
pdngen
connect_supplies

foreach net {VDD VSS} {
  check_power_grid -net $net {*}$pdn_check_options
}

# feed points for the drop analysis: each supply's bumps stand on the bump
# pitch over its own straps of the feed layer, the two supplies half a pitch
# apart in both directions, and a bump feeds its strap at three points
# under its pad; the lines are those of the sign-off configuration
if {[info exists feed_layer]} {
  set pitch [um $bump_pitch]
  set core [$block getCoreArea]
  set handle [open $out/reports/feed_points.toml w]
  set phase [expr {$pitch / 2}]
  foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $feed_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        for {set y [expr {[$core yMin] + $phase}]} {$y + [um 8] <= [$box yMax]} {incr y $pitch} {
          foreach along {-6 0 6} {
            lappend points [format {["%s", %.3f, %.3f]} $feed_layer $x [expr {$y / double($dbu) + $along}]]
          }
        }
      }
    }
    puts $handle "sources.$net = \[[join $points {, }]\]"
    puts "feed points of $net: [llength $points]"
    set phase [expr {$phase + $pitch / 2}]
  }
  close $handle
}

write_def $out/2_4_pdn.def
if {$::env(LEVEL) eq "temari_port"} {
  file mkdir $out/views
  write_abstract_lef -bloat_occupied_layers $out/views/temari_port.lef
}
