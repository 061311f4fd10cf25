source flow/settings.tcl

read_db $::env(VIEWS_SOURCE).odb

# ABSTRACT
# The writer blocks each layer over the bounding box of its shapes, pins included.
# abstract_obstructions.py then blocks the whole outline and clears the pins.
write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
