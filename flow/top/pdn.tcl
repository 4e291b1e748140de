# Top power grid up to M7, joining the lanes from M7 and the SRAMs from M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 strap offset
# Each SRAM grid cuts the core straps at its halo and each lane at its edge, and an M6 strap that such an edge cuts
# lengthwise keeps a sliver too narrow for vias: with a lane of 66.15 or 66.96 um one lay across the edge of the SRAM
# halos and 35 M5-M6 vias were left out. A strap just outside a lane's north or south edge stands over the lane's M5
# pins: with the VSS strap 0.15 um above the north edge, 62 of the 83 violations that detailed routing could not
# remove were kernel data wires against VSS there (run top-r14). The offset of the VDD and VSS pair is moved from
# 1.504 um in steps of the M6 pitch until no edge runs through either strap and no strap comes within
# pin_clearance of a lane's edge.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set m6_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
set m6_step [expr {[[[[ord::get_db] getTech] findLayer M6] getPitch] / $microns}]
set core_y [expr {[[$block getCoreArea] yMin] / $microns}]
set pin_clearance 1.0
set edges {}
set pin_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "qrd_lane" && ![string match fakeram* $master]} {
    continue
  }
  set box [$inst getBBox]
  set below 0
  set above 0
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set below [$halo yMin]
    set above [$halo yMax]
  }
  lappend edges [expr {([$box yMin] - $below) / $microns}] [expr {([$box yMax] + $above) / $microns}]
  if {$master eq "qrd_lane"} {
    lappend pin_edges [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]
  }
}
set m6_offset ""
for {set shift 0.0} {$shift < $m6_pitch && $m6_offset eq ""} {set shift [expr {$shift + $m6_step}]} {
  foreach candidate [list [expr {1.504 + $shift}] [expr {1.504 - $shift}]] {
    set clear 1
    foreach edge $edges {
      foreach strap [list $candidate [expr {$candidate + $m6_width + $m6_spacing}]] {
        set distance [expr {abs(fmod($edge - $core_y - $strap, $m6_pitch))}]
        if {min($distance, $m6_pitch - $distance) < $m6_width / 2} {
          set clear 0
        }
      }
    }
    foreach edge $pin_edges {
      foreach strap [list $candidate [expr {$candidate + $m6_width + $m6_spacing}]] {
        set below [expr {fmod(fmod($edge - $core_y - $strap, $m6_pitch) + $m6_pitch, $m6_pitch)}]
        if {$below < $pin_clearance + $m6_width / 2 || $m6_pitch - $below < $pin_clearance + $m6_width / 2} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set m6_offset [format %.3f $candidate]
      break
    }
  }
}
if {$m6_offset eq ""} {
  utl::error FLW 950 "No M6 strap offset keeps clear of the SRAM halos' and lanes' edges."
}
puts "M6 strap offset $m6_offset um"

# standard cells
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default M6 to M7 cuts stand closer than the deck's via spacing, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes
define_pdn_grid -macro -cells qrd_lane -name lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
define_pdn_grid -macro -cells {fakeram_256x128 fakeram_256x64} -name sram -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
