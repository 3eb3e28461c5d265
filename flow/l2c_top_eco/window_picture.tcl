# Picture of the ECO window

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)

# mark the patch's cells, and frame the window with a margin of routing around it
select -type Inst -name $::env(PATCH_CELLS) -highlight 0
lassign $::env(WINDOW) left bottom right top
set margin 25.0
save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
  -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
puts "wrote $::env(IMAGE_OUT)"
