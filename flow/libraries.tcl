# The kit Liberty has timing groups on output pins, which STA skips.
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

foreach lib [concat [corner_libs SS $synth_flavours] $macro_libs] { read_liberty $lib }

set_thread_count $thread_count
