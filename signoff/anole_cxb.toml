include = "signoff/anole_cxb.limits.toml"
design = "design.json"
patience = 4

# axi_clk is divided from the source of clk and timed together with it.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/anole_cxb/1_synth.v"
odb = "build/anole_cxb/6_final.odb"
gds = "build/anole_cxb/6_final.gds"

# POWER
# Bump feed points on the M7 straps, 50 um apart for each rail, printed by make power-sources.
[power]
sources.VDD = [["M7", 17.204, 14.651], ["M7", 17.204, 64.651], ["M7", 17.204, 114.651], ["M7", 17.204, 164.651], ["M7", 17.204, 214.651], ["M7", 17.204, 264.651], ["M7", 17.204, 314.651], ["M7", 67.204, 14.651], ["M7", 67.204, 64.651], ["M7", 67.204, 114.651], ["M7", 67.204, 164.651], ["M7", 67.204, 214.651], ["M7", 67.204, 264.651], ["M7", 67.204, 314.651], ["M7", 117.204, 14.651], ["M7", 117.204, 64.651], ["M7", 117.204, 114.651], ["M7", 117.204, 164.651], ["M7", 117.204, 214.651], ["M7", 117.204, 264.651], ["M7", 117.204, 314.651], ["M7", 167.204, 14.651], ["M7", 167.204, 64.651], ["M7", 167.204, 114.651], ["M7", 167.204, 164.651], ["M7", 167.204, 214.651], ["M7", 167.204, 264.651], ["M7", 167.204, 314.651], ["M7", 217.204, 14.651], ["M7", 217.204, 64.651], ["M7", 217.204, 114.651], ["M7", 217.204, 164.651], ["M7", 217.204, 214.651], ["M7", 217.204, 264.651], ["M7", 217.204, 314.651]]
sources.VSS = [["M7", 14.660, 39.651], ["M7", 14.660, 89.651], ["M7", 14.660, 139.651], ["M7", 14.660, 189.651], ["M7", 14.660, 239.651], ["M7", 14.660, 289.651], ["M7", 64.660, 39.651], ["M7", 64.660, 89.651], ["M7", 64.660, 139.651], ["M7", 64.660, 189.651], ["M7", 64.660, 239.651], ["M7", 64.660, 289.651], ["M7", 114.660, 39.651], ["M7", 114.660, 89.651], ["M7", 114.660, 139.651], ["M7", 114.660, 189.651], ["M7", 114.660, 239.651], ["M7", 114.660, 289.651], ["M7", 164.660, 39.651], ["M7", 164.660, 89.651], ["M7", 164.660, 139.651], ["M7", 164.660, 189.651], ["M7", 164.660, 239.651], ["M7", 164.660, 289.651], ["M7", 214.660, 39.651], ["M7", 214.660, 89.651], ["M7", 214.660, 139.651], ["M7", 214.660, 189.651], ["M7", 214.660, 239.651], ["M7", 214.660, 289.651]]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/anole_cxb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/anole_cxb_shift.sdc"]

# SEVEN-LAYER PLATFORM
# Derived at build time from the installed kit by flow/setup, which removes M8, M9 and their vias.
[platform]
lef = ["build/platform/asap7_tech_7m.lef",
       "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# PORTS THAT THE DESIGN DOES NOT READ
[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[0]", "chi_rxreq_flit[1]", "chi_rxreq_flit[2]", "chi_rxreq_flit[3]", "chi_rxreq_flit[4]", "chi_rxreq_flit[5]", "chi_rxreq_flit[6]",
         "chi_rxrsp_flit[0]", "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]", "chi_rxrsp_flit[3]", "chi_rxrsp_flit[4]", "chi_rxrsp_flit[5]", "chi_rxrsp_flit[6]",
         "chi_rxrsp_flit[7]", "chi_rxrsp_flit[8]", "chi_rxrsp_flit[9]", "chi_rxrsp_flit[10]", "chi_rxrsp_flit[11]", "chi_rxrsp_flit[12]", "chi_rxrsp_flit[13]",
         "chi_rxdat_flit[0]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[4]", "chi_rxdat_flit[5]", "chi_rxdat_flit[6]",
         "chi_rxdat_flit[7]", "chi_rxdat_flit[8]", "chi_rxdat_flit[9]", "chi_rxdat_flit[10]", "chi_rxdat_flit[11]", "chi_rxdat_flit[12]", "chi_rxdat_flit[13]"]
reason = "TgtID of inbound flits and SrcID of inbound responses and data are not read, since responses and data are matched by TxnID alone (Anole-CXB interface, section Flit formats)"

[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[28]", "chi_rxreq_flit[29]", "chi_rxreq_flit[30]", "chi_rxreq_flit[31]", "chi_rxreq_flit[32]", "chi_rxreq_flit[33]"]
reason = "REQ Addr bits 5:0 are not read, since every request is for a whole line (Anole-CXB interface, section Flit formats)"

[[allow]]
what = "unread_input"
names = ["chi_rxrsp_flit[27]", "chi_rxrsp_flit[28]", "chi_rxrsp_flit[31]", "chi_rxrsp_flit[32]", "chi_rxrsp_flit[33]", "chi_rxrsp_flit[34]",
         "chi_rxrsp_flit[35]", "chi_rxrsp_flit[36]", "chi_rxrsp_flit[37]", "chi_rxrsp_flit[38]", "chi_rxrsp_flit[39]"]
reason = "RSP RespErr, Resp bit 2 and DBID are not read, since the slice takes only SnpResp and CompAck and a SnpResp without data never passes dirty (Anole-CXB interface, section Flit formats)"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[21]", "chi_rxdat_flit[22]", "chi_rxdat_flit[23]", "chi_rxdat_flit[24]", "chi_rxdat_flit[25]", "chi_rxdat_flit[26]",
         "chi_rxdat_flit[27]", "chi_rxdat_flit[28]", "chi_rxdat_flit[33]", "chi_rxdat_flit[34]", "chi_rxdat_flit[38]", "chi_rxdat_flit[39]",
         "chi_rxdat_flit[40]", "chi_rxdat_flit[41]", "chi_rxdat_flit[42]", "chi_rxdat_flit[43]", "chi_rxdat_flit[44]", "chi_rxdat_flit[45]",
         "chi_rxdat_flit[46]", "chi_rxdat_flit[308]"]
reason = "DAT TxnID bit 7 (a data-buffer slot or snoop tracker entry, both below 128), HomeNID, RespErr, DBID, DataID bit 0 and the reserved bit 308 are not read (Anole-CXB interface, section Flit formats)"

[[allow]]
what = "unread_input"
names = ["s_axi_aw_addr[0]", "s_axi_aw_addr[1]", "s_axi_ar_addr[0]", "s_axi_ar_addr[1]"]
reason = "AXI4-Lite address bits 1:0 are ignored, since every register is a 32-bit word (Anole-CXB interface, section AXI4-Lite port)"

# OUTPUTS TIED BY DESIGN
[[allow]]
what = "constant_output"
names = ["chi_txsnp_flit[19]", "chi_txsnp_flit[20]", "chi_txsnp_flit[21]", "chi_txsnp_flit[22]", "chi_txsnp_flit[25]", "chi_txsnp_flit[26]",
         "chi_txsnp_flit[27]", "chi_txsnp_flit[28]", "chi_txsnp_flit[29]", "chi_txsnp_flit[76]", "chi_txrsp_flit[23]", "chi_txrsp_flit[24]",
         "chi_txrsp_flit[25]", "chi_txrsp_flit[26]", "chi_txrsp_flit[29]", "chi_txrsp_flit[31]", "chi_txrsp_flit[39]", "chi_txdat_flit[29]",
         "chi_txdat_flit[30]", "chi_txdat_flit[31]", "chi_txdat_flit[32]", "chi_txdat_flit[33]", "chi_txdat_flit[45]", "chi_txdat_flit[46]",
         "chi_txdat_flit[308]"]
reason = "TXSNP TxnID bits 7:5, Opcode bits 4:3 and 0, Addr bits 2:0 and RetToSrc, TXRSP Opcode bits 4:1, Resp bits 2 and 0 and DBID bit 7, and TXDAT Opcode, RespErr bit 0, DBID bit 7, DataID bit 0 and bit 308 have fixed values (Anole-CXB interface, section Flit formats)"

[[allow]]
what = "constant_output"
names = ["cxl_d2h_req_opcode[4]", "cxl_d2h_req_cqid[9]", "cxl_d2h_req_cqid[10]", "cxl_d2h_req_cqid[11]"]
reason = "every D2H request opcode in use is below 0b10000 (Anole-CXB interface, section CXL.cache ports), and CQID bits 11:9 are zero (Anole-CXB interface, section Requests)"

[[allow]]
what = "constant_output"
names = ["s_axi_b_resp[0]", "s_axi_r_resp[0]"]
reason = "every access answers OKAY or SLVERR, so response bit 0 is 0 (Anole-CXB interface, section AXI4-Lite port)"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages", "u_chi_rx_reset_sync.stages", "u_chi_tx_reset_sync.stages", "u_cxl_rx_reset_sync.stages", "u_cxl_tx_reset_sync.stages"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer of clk, as Anole-CXB specification, section Clocks, resets and modes, gives it; the core has one, and each CHI and CXL unit one more for its port gating"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stages"]
reason = "the AXI4-Lite reset is asserted asynchronously and released through the two-stage synchronizer of axi_clk, as Anole-CXB specification, section Clocks, resets and modes, gives it"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Clocks, resets and test pins come first, so that scan_* does not bind scan_en.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# Scan ports carry chain ends in functional operation and keep a short budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# In shift the functional ports keep their functional budgets against the tester clock.
[[timing.port]]
name = "chi_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cxl_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# COVERAGE
[[coverage.exclude]]
module = "cxb_resp_engine"
text = ["end else if (data_fetch && keep_room) begin"]
reason = "the bank choice tests data_fetch && keep_room only after the arm for data_fetch && keep_room && (!pull_backlog || !work_for_pull) and the arm for work_for_pull, so whenever it is reached with work_for_pull low the earlier arm has already been taken, and no input can make it true"
