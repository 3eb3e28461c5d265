# Layout picture

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)

# Leave out the supply straps, which hide the placement.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
puts "wrote $::env(IMAGE_OUT)"
