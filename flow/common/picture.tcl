# Layout picture

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)

# Leave out the supply straps, which hide the placement.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
puts "wrote $::env(IMAGE_OUT)"
