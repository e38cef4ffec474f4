# ------------------------------------------------------------------------------
# aob.toml
# Sign-off configuration of the AOB block
# ------------------------------------------------------------------------------

include = "signoff/aob.limits.toml"
name    = "aob-$rev"
design  = "design.json"

[vars]
rev = "a0"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ---------------------------------------------------------------- test insertion
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement, and both test inputs are low in functional mode"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/aob.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aob.sdc"]

# ---------------------------------------------------------------- layout
[files]
synth = "build/flow/$rev/synth.v"
odb   = "build/flow/$rev/final.odb"
gds   = "build/flow/$rev/final.gds"

# ---------------------------------------------------------------- structure
# Generated lists of port bits, one entry for each reason.
[[allow]]
what   = "constant_output"
names  = [
  "pcie_tx_data[0]", "pcie_tx_data[1]", "pcie_tx_data[2]", "pcie_tx_data[199]", "pcie_tx_data[202]", "pcie_tx_data[203]",
  "pcie_tx_data[204]", "pcie_tx_data[205]", "pcie_tx_data[206]", "pcie_tx_data[207]", "pcie_tx_data[208]", "pcie_tx_data[209]",
  "pcie_tx_data[210]", "pcie_tx_data[211]", "pcie_tx_data[212]", "pcie_tx_data[213]", "pcie_tx_data[214]", "pcie_tx_data[215]",
  "pcie_tx_data[216]", "pcie_tx_data[217]", "pcie_tx_data[218]", "pcie_tx_data[219]", "pcie_tx_data[220]", "pcie_tx_data[221]",
  "pcie_tx_data[222]", "pcie_tx_data[223]", "pcie_tx_data[224]", "pcie_tx_data[225]", "pcie_tx_data[226]", "pcie_tx_data[227]",
  "pcie_tx_data[228]", "pcie_tx_data[229]", "pcie_tx_data[230]", "pcie_tx_data[231]", "pcie_tx_data[232]", "pcie_tx_data[233]",
  "pcie_tx_data[234]", "pcie_tx_data[235]", "pcie_tx_data[236]", "pcie_tx_data[237]", "pcie_tx_data[238]", "pcie_tx_data[239]",
  "pcie_tx_data[240]", "pcie_tx_data[241]", "pcie_tx_data[242]", "pcie_tx_data[243]", "pcie_tx_data[244]", "pcie_tx_data[245]",
  "pcie_tx_data[246]", "pcie_tx_data[247]", "pcie_tx_data[248]", "pcie_tx_data[249]", "pcie_tx_data[250]", "pcie_tx_data[251]",
  "pcie_tx_data[252]", "pcie_tx_data[253]", "pcie_tx_data[254]", "pcie_tx_data[255]",
]
reason = "address bits 2:0, tag bit 7 and bits 255:202 of the TLP beat are zero by format"

[[allow]]
what   = "constant_output"
names  = [
  "tp_rsp0_data[87]", "tp_rsp0_data[90]", "tp_rsp0_data[91]", "tp_rsp0_data[92]", "tp_rsp0_data[93]", "tp_rsp0_data[94]",
  "tp_rsp0_data[95]", "tp_rsp0_data[96]", "tp_rsp0_data[97]", "tp_rsp0_data[98]", "tp_rsp0_data[99]", "tp_rsp0_data[100]",
  "tp_rsp0_data[101]", "tp_rsp0_data[102]", "tp_rsp0_data[103]", "tp_rsp0_data[104]", "tp_rsp0_data[105]", "tp_rsp0_data[106]",
  "tp_rsp0_data[107]", "tp_rsp0_data[108]", "tp_rsp0_data[109]", "tp_rsp0_data[110]", "tp_rsp0_data[111]", "tp_rsp0_data[112]",
  "tp_rsp0_data[113]", "tp_rsp0_data[114]", "tp_rsp0_data[115]", "tp_rsp0_data[116]", "tp_rsp0_data[117]", "tp_rsp0_data[118]",
  "tp_rsp0_data[119]", "tp_rsp0_data[120]", "tp_rsp0_data[121]", "tp_rsp0_data[122]", "tp_rsp0_data[123]", "tp_rsp0_data[124]",
  "tp_rsp0_data[125]", "tp_rsp0_data[126]", "tp_rsp0_data[127]", "tp_rsp1_data[87]", "tp_rsp1_data[90]", "tp_rsp1_data[91]",
  "tp_rsp1_data[92]", "tp_rsp1_data[93]", "tp_rsp1_data[94]", "tp_rsp1_data[95]", "tp_rsp1_data[96]", "tp_rsp1_data[97]",
  "tp_rsp1_data[98]", "tp_rsp1_data[99]", "tp_rsp1_data[100]", "tp_rsp1_data[101]", "tp_rsp1_data[102]", "tp_rsp1_data[103]",
  "tp_rsp1_data[104]", "tp_rsp1_data[105]", "tp_rsp1_data[106]", "tp_rsp1_data[107]", "tp_rsp1_data[108]", "tp_rsp1_data[109]",
  "tp_rsp1_data[110]", "tp_rsp1_data[111]", "tp_rsp1_data[112]", "tp_rsp1_data[113]", "tp_rsp1_data[114]", "tp_rsp1_data[115]",
  "tp_rsp1_data[116]", "tp_rsp1_data[117]", "tp_rsp1_data[118]", "tp_rsp1_data[119]", "tp_rsp1_data[120]", "tp_rsp1_data[121]",
  "tp_rsp1_data[122]", "tp_rsp1_data[123]", "tp_rsp1_data[124]", "tp_rsp1_data[125]", "tp_rsp1_data[126]", "tp_rsp1_data[127]",
]
reason = "response beat bits 87 and 127:90 are zero by format"

[[allow]]
what   = "unread_input"
names  = [
  "tp_req0_data[0]", "tp_req0_data[1]", "tp_req0_data[2]", "tp_req0_data[215]", "tp_req0_data[216]", "tp_req0_data[217]",
  "tp_req0_data[218]", "tp_req0_data[219]", "tp_req0_data[220]", "tp_req0_data[221]", "tp_req0_data[222]", "tp_req0_data[223]",
  "tp_req0_data[224]", "tp_req0_data[225]", "tp_req0_data[226]", "tp_req0_data[227]", "tp_req0_data[228]", "tp_req0_data[229]",
  "tp_req0_data[230]", "tp_req0_data[231]", "tp_req0_data[232]", "tp_req0_data[233]", "tp_req0_data[234]", "tp_req0_data[235]",
  "tp_req0_data[236]", "tp_req0_data[237]", "tp_req0_data[238]", "tp_req0_data[239]", "tp_req0_data[240]", "tp_req0_data[241]",
  "tp_req0_data[242]", "tp_req0_data[243]", "tp_req0_data[244]", "tp_req0_data[245]", "tp_req0_data[246]", "tp_req0_data[247]",
  "tp_req0_data[248]", "tp_req0_data[249]", "tp_req0_data[250]", "tp_req0_data[251]", "tp_req0_data[252]", "tp_req0_data[253]",
  "tp_req0_data[254]", "tp_req0_data[255]", "tp_req1_data[0]", "tp_req1_data[1]", "tp_req1_data[2]", "tp_req1_data[215]",
  "tp_req1_data[216]", "tp_req1_data[217]", "tp_req1_data[218]", "tp_req1_data[219]", "tp_req1_data[220]", "tp_req1_data[221]",
  "tp_req1_data[222]", "tp_req1_data[223]", "tp_req1_data[224]", "tp_req1_data[225]", "tp_req1_data[226]", "tp_req1_data[227]",
  "tp_req1_data[228]", "tp_req1_data[229]", "tp_req1_data[230]", "tp_req1_data[231]", "tp_req1_data[232]", "tp_req1_data[233]",
  "tp_req1_data[234]", "tp_req1_data[235]", "tp_req1_data[236]", "tp_req1_data[237]", "tp_req1_data[238]", "tp_req1_data[239]",
  "tp_req1_data[240]", "tp_req1_data[241]", "tp_req1_data[242]", "tp_req1_data[243]", "tp_req1_data[244]", "tp_req1_data[245]",
  "tp_req1_data[246]", "tp_req1_data[247]", "tp_req1_data[248]", "tp_req1_data[249]", "tp_req1_data[250]", "tp_req1_data[251]",
  "tp_req1_data[252]", "tp_req1_data[253]", "tp_req1_data[254]", "tp_req1_data[255]",
]
reason = "request address bits 2:0 and reserved bits 255:215 are ignored by format"

[[allow]]
what   = "unread_input"
names  = [
  "pcie_cpl_data[71]", "pcie_cpl_data[76]", "pcie_cpl_data[77]", "pcie_cpl_data[78]", "pcie_cpl_data[79]", "pcie_cpl_data[80]",
  "pcie_cpl_data[81]", "pcie_cpl_data[82]", "pcie_cpl_data[83]", "pcie_cpl_data[84]", "pcie_cpl_data[85]", "pcie_cpl_data[86]",
  "pcie_cpl_data[87]", "pcie_cpl_data[88]", "pcie_cpl_data[89]", "pcie_cpl_data[90]", "pcie_cpl_data[91]", "pcie_cpl_data[92]",
  "pcie_cpl_data[93]", "pcie_cpl_data[94]", "pcie_cpl_data[95]", "pcie_cpl_data[96]", "pcie_cpl_data[97]", "pcie_cpl_data[98]",
  "pcie_cpl_data[99]", "pcie_cpl_data[100]", "pcie_cpl_data[101]", "pcie_cpl_data[102]", "pcie_cpl_data[103]", "pcie_cpl_data[104]",
  "pcie_cpl_data[105]", "pcie_cpl_data[106]", "pcie_cpl_data[107]", "pcie_cpl_data[108]", "pcie_cpl_data[109]", "pcie_cpl_data[110]",
  "pcie_cpl_data[111]", "pcie_cpl_data[112]", "pcie_cpl_data[113]", "pcie_cpl_data[114]", "pcie_cpl_data[115]", "pcie_cpl_data[116]",
  "pcie_cpl_data[117]", "pcie_cpl_data[118]", "pcie_cpl_data[119]", "pcie_cpl_data[120]", "pcie_cpl_data[121]", "pcie_cpl_data[122]",
  "pcie_cpl_data[123]", "pcie_cpl_data[124]", "pcie_cpl_data[125]", "pcie_cpl_data[126]", "pcie_cpl_data[127]", "pcie_cpl_data[128]",
  "pcie_cpl_data[129]", "pcie_cpl_data[130]", "pcie_cpl_data[131]", "pcie_cpl_data[132]", "pcie_cpl_data[133]", "pcie_cpl_data[134]",
  "pcie_cpl_data[135]", "pcie_cpl_data[136]", "pcie_cpl_data[137]", "pcie_cpl_data[138]", "pcie_cpl_data[139]", "pcie_cpl_data[140]",
  "pcie_cpl_data[141]", "pcie_cpl_data[142]", "pcie_cpl_data[143]", "pcie_cpl_data[144]", "pcie_cpl_data[145]", "pcie_cpl_data[146]",
  "pcie_cpl_data[147]", "pcie_cpl_data[148]", "pcie_cpl_data[149]", "pcie_cpl_data[150]", "pcie_cpl_data[151]", "pcie_cpl_data[152]",
  "pcie_cpl_data[153]", "pcie_cpl_data[154]", "pcie_cpl_data[155]", "pcie_cpl_data[156]", "pcie_cpl_data[157]", "pcie_cpl_data[158]",
  "pcie_cpl_data[159]", "pcie_cpl_data[160]", "pcie_cpl_data[161]", "pcie_cpl_data[162]", "pcie_cpl_data[163]", "pcie_cpl_data[164]",
  "pcie_cpl_data[165]", "pcie_cpl_data[166]", "pcie_cpl_data[167]", "pcie_cpl_data[168]", "pcie_cpl_data[169]", "pcie_cpl_data[170]",
  "pcie_cpl_data[171]", "pcie_cpl_data[172]", "pcie_cpl_data[173]", "pcie_cpl_data[174]", "pcie_cpl_data[175]", "pcie_cpl_data[176]",
  "pcie_cpl_data[177]", "pcie_cpl_data[178]", "pcie_cpl_data[179]", "pcie_cpl_data[180]", "pcie_cpl_data[181]", "pcie_cpl_data[182]",
  "pcie_cpl_data[183]", "pcie_cpl_data[184]", "pcie_cpl_data[185]", "pcie_cpl_data[186]", "pcie_cpl_data[187]", "pcie_cpl_data[188]",
  "pcie_cpl_data[189]", "pcie_cpl_data[190]", "pcie_cpl_data[191]", "pcie_cpl_data[192]", "pcie_cpl_data[193]", "pcie_cpl_data[194]",
  "pcie_cpl_data[195]", "pcie_cpl_data[196]", "pcie_cpl_data[197]", "pcie_cpl_data[198]", "pcie_cpl_data[199]", "pcie_cpl_data[200]",
  "pcie_cpl_data[201]", "pcie_cpl_data[202]", "pcie_cpl_data[203]", "pcie_cpl_data[204]", "pcie_cpl_data[205]", "pcie_cpl_data[206]",
  "pcie_cpl_data[207]", "pcie_cpl_data[208]", "pcie_cpl_data[209]", "pcie_cpl_data[210]", "pcie_cpl_data[211]", "pcie_cpl_data[212]",
  "pcie_cpl_data[213]", "pcie_cpl_data[214]", "pcie_cpl_data[215]", "pcie_cpl_data[216]", "pcie_cpl_data[217]", "pcie_cpl_data[218]",
  "pcie_cpl_data[219]", "pcie_cpl_data[220]", "pcie_cpl_data[221]", "pcie_cpl_data[222]", "pcie_cpl_data[223]", "pcie_cpl_data[224]",
  "pcie_cpl_data[225]", "pcie_cpl_data[226]", "pcie_cpl_data[227]", "pcie_cpl_data[228]", "pcie_cpl_data[229]", "pcie_cpl_data[230]",
  "pcie_cpl_data[231]", "pcie_cpl_data[232]", "pcie_cpl_data[233]", "pcie_cpl_data[234]", "pcie_cpl_data[235]", "pcie_cpl_data[236]",
  "pcie_cpl_data[237]", "pcie_cpl_data[238]", "pcie_cpl_data[239]", "pcie_cpl_data[240]", "pcie_cpl_data[241]", "pcie_cpl_data[242]",
  "pcie_cpl_data[243]", "pcie_cpl_data[244]", "pcie_cpl_data[245]", "pcie_cpl_data[246]", "pcie_cpl_data[247]", "pcie_cpl_data[248]",
  "pcie_cpl_data[249]", "pcie_cpl_data[250]", "pcie_cpl_data[251]", "pcie_cpl_data[252]", "pcie_cpl_data[253]", "pcie_cpl_data[254]",
  "pcie_cpl_data[255]",
]
reason = "completion tag bit 7 and bits 255:76 are ignored by format"

[[allow]]
what   = "unread_input"
names  = [
  "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
  "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]",
]
reason = "no register is wider than 8 writable bits, and htrans[0] only tells SEQ from NONSEQ, which the slave serves alike"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs_ahb.access_request", "u_regs_core.access_acknowledge"]
reason = "four-phase request and acknowledge of the register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset_sync.assert_stage1", "u_fabric_reset_sync.assert_stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release through the clk_fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.assert_stage1", "u_core_reset_sync.assert_stage2", "u_regs_ahb.u_core_reset_sync.assert_stage1", "u_regs_ahb.u_core_reset_sync.assert_stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release through the clk_core synchronizer and, for the slave's view of the core reset, a clk_fabric one"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_ahb.access_address", "u_regs_ahb.access_write", "u_regs_ahb.access_write_data"]
reason = "payload held while the request is high, used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.access_read_data"]
reason = "read data held while the acknowledge is high, taken only once the synchronized acknowledge is seen"
