# Layout picture of a placed or routed database

set odb $::env(PICTURE_ODB)
set picture $::env(PICTURE_PNG)
puts "layout_picture: reading $odb"
read_db $odb

# Draw cells, macros, pins and blockages without the supply grid. The batch
# session takes its display settings with the picture, since the gui
# commands exist only in a window.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $picture
if {![file exists $picture]} {
  puts "layout_picture: FAIL, no picture written"
  exit 1
}
puts "layout_picture: wrote $picture"
