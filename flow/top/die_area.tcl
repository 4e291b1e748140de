# Die sized from the lane's abstract, with four lanes in a row above the converter band and their macros over them

source [file normalize [file dirname [info script]]/outline.tcl]
set outline [top_outline]

# die and core
set width [dict get $outline width]
set height [dict get $outline height]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "1.08 1.08 %.3f %.3f" [expr {$width - 1.08}] [expr {$height - 1.08}]]
puts [format "lane %.3f x %.3f um, lane gap %.3f um, edges %.3f um, macro rise %.3f um, die %.3f x %.3f um" \
  [dict get $outline lane_width] [dict get $outline lane_height] [dict get $outline gap] [dict get $outline edge] \
  [dict get $outline rise] $width $height]
