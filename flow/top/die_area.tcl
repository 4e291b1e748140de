# Die sized from the lane's abstract, with four lanes in a row above the converter band and their macros over them

set db [ord::get_db]
set microns [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set lane [$db findMaster qrd_lane]
set kernel [$db findMaster fakeram_256x128]
if {$lane eq "NULL"} {
  error "qrd_lane has no abstract yet: build the lane's views first"
}
set lane_width [expr {[$lane getWidth] / $microns}]
set lane_height [expr {[$lane getHeight] / $microns}]
set kernel_height [expr {[$kernel getHeight] / $microns}]

# die and core
set width [expr {2 * $::env(TOP_EDGE) + 4 * $lane_width + 3 * $::env(TOP_LANE_GAP)}]
set height [expr {$::env(TOP_SOUTH_BAND) + $lane_height + $::env(TOP_MACRO_RISE) + $kernel_height \
  + $::env(TOP_NORTH_MARGIN)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "1.08 1.08 %.3f %.3f" [expr {$width - 1.08}] [expr {$height - 1.08}]]
puts [format "lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $width $height]
