source flow/constraints/anole_cxb_func.sdc
set_input_delay -clock clk -max 400 [get_ports chi_rxreq_valid]
