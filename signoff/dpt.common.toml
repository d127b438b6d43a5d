# Sign-off settings that both revisions of dpt and the speed grade dpt_1g2 share: macro models, power,
# scan and listed exceptions. Each configuration names its modes' constraints.

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to cfg_clk registers"

[[allow]]
what = "constant_output"
names = [
    "csr_bresp", "csr_rresp"
]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = [
    "leaf_data[56]", "leaf_data[57]", "leaf_data[58]", "leaf_data[59]", "leaf_data[60]",
    "leaf_data[61]", "leaf_data[62]", "leaf_data[63]"
]
reason = "bits 63:56 of a leaf record are zero"

[[allow]]
what = "unread_input"
names = [
    "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"
]
reason = "every register is a word at a word-aligned address"

[[allow]]
what = "unread_input"
names = [
    "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]",
    "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]",
    "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
    "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
    "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"
]
reason = "the writable registers (CONTROL, ERROR and COUNTER_CLEAR) have no bits above 10"

[[allow]]
what = "unread_input"
names = [
    "disp_tdata[11]", "disp_tdata[12]", "disp_tdata[13]", "disp_tdata[14]", "disp_tdata[15]",
    "disp_tdata[27]", "disp_tdata[28]", "disp_tdata[29]", "disp_tdata[30]", "disp_tdata[31]",
    "disp_tdata[43]", "disp_tdata[44]", "disp_tdata[45]", "disp_tdata[46]", "disp_tdata[47]",
    "disp_tdata[59]", "disp_tdata[60]", "disp_tdata[61]", "disp_tdata[62]", "disp_tdata[63]",
    "disp_tdata[75]", "disp_tdata[76]", "disp_tdata[77]", "disp_tdata[78]", "disp_tdata[79]",
    "disp_tdata[91]", "disp_tdata[92]", "disp_tdata[93]", "disp_tdata[94]", "disp_tdata[95]",
    "disp_tdata[110]", "disp_tdata[111]", "disp_tdata[112]", "disp_tdata[113]", "disp_tdata[114]",
    "disp_tdata[115]", "disp_tdata[116]", "disp_tdata[117]", "disp_tdata[118]", "disp_tdata[119]",
    "disp_tdata[120]", "disp_tdata[121]", "disp_tdata[122]", "disp_tdata[123]", "disp_tdata[124]",
    "disp_tdata[125]", "disp_tdata[126]", "disp_tdata[127]"
]
reason = "the displacement beat ignores bits 15:11 of each 16-bit height lane and bits 127:110"

[[allow]]
what = "unread_input"
names = [
    "ray_data[11]", "ray_data[12]", "ray_data[13]", "ray_data[14]", "ray_data[15]", "ray_data[144]",
    "ray_data[145]", "ray_data[146]", "ray_data[147]", "ray_data[148]", "ray_data[149]",
    "ray_data[150]", "ray_data[151]", "ray_data[152]", "ray_data[153]", "ray_data[154]",
    "ray_data[155]", "ray_data[156]", "ray_data[157]", "ray_data[158]", "ray_data[159]",
    "ray_data[160]", "ray_data[161]", "ray_data[162]", "ray_data[163]", "ray_data[164]",
    "ray_data[165]", "ray_data[166]", "ray_data[167]", "ray_data[168]", "ray_data[169]",
    "ray_data[170]", "ray_data[171]", "ray_data[172]", "ray_data[173]", "ray_data[174]",
    "ray_data[175]", "ray_data[176]", "ray_data[177]", "ray_data[178]", "ray_data[179]",
    "ray_data[180]", "ray_data[181]", "ray_data[182]", "ray_data[183]", "ray_data[184]",
    "ray_data[185]", "ray_data[186]", "ray_data[187]", "ray_data[188]", "ray_data[189]",
    "ray_data[190]", "ray_data[191]", "ray_data[192]", "ray_data[193]", "ray_data[194]",
    "ray_data[195]", "ray_data[196]", "ray_data[197]", "ray_data[198]", "ray_data[199]",
    "ray_data[200]", "ray_data[201]", "ray_data[202]", "ray_data[203]", "ray_data[204]",
    "ray_data[205]", "ray_data[206]", "ray_data[207]", "ray_data[208]", "ray_data[209]",
    "ray_data[210]", "ray_data[211]", "ray_data[212]", "ray_data[213]", "ray_data[214]",
    "ray_data[215]", "ray_data[216]", "ray_data[217]", "ray_data[218]", "ray_data[219]",
    "ray_data[220]", "ray_data[221]", "ray_data[222]", "ray_data[223]", "ray_data[224]",
    "ray_data[225]", "ray_data[226]", "ray_data[227]", "ray_data[228]", "ray_data[229]",
    "ray_data[230]", "ray_data[231]", "ray_data[232]", "ray_data[233]", "ray_data[234]",
    "ray_data[235]", "ray_data[236]", "ray_data[237]", "ray_data[238]", "ray_data[239]",
    "ray_data[240]", "ray_data[241]", "ray_data[242]", "ray_data[243]", "ray_data[244]",
    "ray_data[245]", "ray_data[246]", "ray_data[247]", "ray_data[248]", "ray_data[249]",
    "ray_data[250]", "ray_data[251]", "ray_data[252]", "ray_data[253]", "ray_data[254]",
    "ray_data[255]"
]
reason = "the ray word ignores bits 15:11 and 255:144"

[[allow]]
what = "unread_input"
names = [
    "hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]", "hit_data[28]", "hit_data[29]",
    "hit_data[30]", "hit_data[31]"
]
reason = "the hit word ignores bits 31:24"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronizer output inactive in shift mode, so the reset ports reach only the synchronizer flops, which are outside the scan chains"
