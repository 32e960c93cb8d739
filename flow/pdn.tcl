set input_db $::env(FLOW_DIR)/1_scan.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

# M8 and M9 resistance
# The platform leaves both without resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# top strap offsets
# VDD straps on M8 and M9 are centred 5 um past a multiple of 10 um, and VSS straps on the
# multiples, so that every bump of the 50 um grids lands on a strap of its own rail.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set top_width 1.6
set top_pitch $::env(TOP_STRAP_PITCH)
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set m9_offset [expr {fmod($top_pitch / 2.0 - $top_width / 2.0 - $core_x0 + 2.0 * $top_pitch, $top_pitch)}]
set m8_offset [expr {fmod($top_pitch / 2.0 - $top_width / 2.0 - $core_y0 + 2.0 * $top_pitch, $top_pitch)}]

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch $top_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6
# Default via arrays above M6 break the cut spacing of the deck, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid
# Above and below each macro the halo is 0.4 um, under half the 0.96 um gap of a stack. The full
# halo there reached over the edge of the next macro in the stack and cut its straps short, so
# the pin shapes along that edge had no via. It also held the core straps back from the last row
# under the macros, whose VSS rail then had no via up along the whole south strip.
set halo $::env(MACRO_HALO)
set stack_halo 0.4
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64} \
  -halo [list $halo $stack_halo $halo $stack_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# bumps
# Each rail has a bump every 50 um, and the two grids share their rows with VSS 25 um east of
# VDD. A diagonal offset left the south strip 38 um from the nearest VSS row, where the clock
# root and the port logic draw most, and VSS dropped 3.06% at 1.25 times full load. A bump
# feeds its M9 strap along the length of its pad, so the file holds a feed point every 4 um
# under the pad. A single point per bump would overstate the drop at the strap.
set pitch $::env(BUMP_PITCH)
set offset $::env(BUMP_OFFSET)
set pad [expr {$::env(BUMP_PAD) / 2.0}]
set die [$block getDieArea]
set bumps [open $::env(FLOW_DIR)/bumps.txt w]
foreach net {VDD VSS} start_x [list $offset [expr {2 * $offset}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set count 0
  for {set x $start_x} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
      if {$x * $dbu > [$core xMax] || $y * $dbu > [$core yMax]} {
        puts "pdn: the $net bump at $x $y lies outside the core and is left out"
        continue
      }
      set strap ""
      foreach box $straps {
        if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] &&
            [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
          set strap $box
          break
        }
      }
      if {$strap eq ""} {
        error "no $net strap under the bump at $x $y"
      }
      for {set point [expr {$y - $pad}]} {$point <= $y + $pad} {set point [expr {$point + 4.0}]} {
        if {[$strap yMin] <= $point * $dbu && $point * $dbu <= [$strap yMax]} {
          puts $bumps [format "%s M9 %.3f %.3f" $net $x $point]
        }
      }
      incr count
    }
  }
  puts "pdn: $count $net bumps"
}
close $bumps

write_stage 1_pdn
