# Placed layout as DEF

read_db $::env(ORFS_RESULTS)/3_place.odb
write_def $::env(DEF_OUT)
puts "wrote $::env(DEF_OUT)"
