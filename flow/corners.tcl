read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Setup is repaired at the slow corner and hold at the fast one. The SRAM views
# have no corners, so the same file serves both.
define_corners slow fast
foreach lib [concat [corner_libs SS $synth_flavours] $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat [corner_libs FF $synth_flavours] $macro_libs] { read_liberty -corner fast $lib }

set_thread_count $thread_count
suppress_message STA 1212
