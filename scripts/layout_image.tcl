# Layout picture of a flow database

# Run with QT_QPA_PLATFORM=offscreen, IMAGE_DB (an .odb) and IMAGE_PNG set
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Give the area, because a session without saved window settings has no
# window size to take it from. Hide the supply grid, which covers the
# cells at this scale.
file delete $::env(IMAGE_PNG)
save_image -resolution 0.2 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "layout_image: no picture written to $::env(IMAGE_PNG)"
}
puts "layout_image: wrote $::env(IMAGE_PNG)"
