# Cell mirroring

read_db $::env(MIRROR_INPUT)
optimize_mirroring

# Write the orientation of every cell
set handle [open $::env(MIRROR_OUTPUT).partial w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle "[$inst getName] [$inst getOrient]"
}
close $handle
file rename -force $::env(MIRROR_OUTPUT).partial $::env(MIRROR_OUTPUT)
