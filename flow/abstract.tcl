source flow/common.tcl

# Every layer that the slice uses is closed over its whole area, so the top
# crosses it on M7 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
