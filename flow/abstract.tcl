source [file join [file dirname [info script]] setup.tcl]

# PLACED ABSTRACT
# Outline and pins are fixed from the floorplan on, so the placed database already gives the
# abstract's pins for a comparison with the released ones.
load_stage 5_place
write_abstract_lef -bloat_occupied_layers $out_dir/5_place.lef
