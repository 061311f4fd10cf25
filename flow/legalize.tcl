source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/3_1_gpl.odb

# The keep-out rule and the tap rule judge cells on rows, so the checks and signoff
# --early read this legalized copy. make place goes on from the global placement itself,
# since detailed placement ahead of setup repair would change its result.
detailed_placement
check_placement -verbose

write_db $build_dir/3_1_gpl_legal.odb
write_verilog $build_dir/3_1_gpl_legal.v
