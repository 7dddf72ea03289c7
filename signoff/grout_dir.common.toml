# ==========================================================================
# grout_dir.common.toml : macros, modes, ports and crossings of the top
# ==========================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Power on the store phase of the workload, the top's heaviest
[power]
workload = "test=workload"
from_ns  = "store_start_ns"
to_ns    = "store_end_ns"

# The feed points at the bumps ([power.sources]) are included from the file
# that make bump-sources writes from flow/grout_dir/bumps.tcl

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_bank0/scan_in[0]" = 0, "u_bank0/scan_in[1]" = 0, "u_bank1/scan_in[0]" = 0, "u_bank1/scan_in[1]" = 0, "u_bank2/scan_in[0]" = 0, "u_bank2/scan_in[1]" = 0, "u_bank3/scan_in[0]" = 0, "u_bank3/scan_in[1]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the layout flow after floorplan; the bank chains are joined into the top's clk chains there, so the banks' scan inputs, tied low in the RTL, carry a top flop's output, which the banks capture only with scan_en high"

[[allow]]
what   = "constant_output"
names  = [
    "e_pk0_data[47]", "e_pk0_data[46]", "e_pk0_data[45]", "e_pk0_data[31]", "e_pk0_data[30]", "e_pk0_data[29]",
    "e_pk0_data[28]", "e_pk0_data[27]", "e_pk0_data[26]", "e_pk0_data[25]", "e_pk0_data[24]", "e_pk0_data[23]",
    "e_pk0_data[22]", "e_pk0_data[21]", "e_pk0_data[20]", "e_pk0_data[19]", "e_pk0_data[18]", "e_pk0_data[17]",
    "e_pk0_data[16]", "e_pk0_data[15]", "e_pk0_data[14]", "e_pk0_data[13]", "e_pk0_data[12]", "e_pk1_data[47]",
    "e_pk1_data[46]", "e_pk1_data[45]", "e_pk1_data[31]", "e_pk1_data[30]", "e_pk1_data[29]", "e_pk1_data[28]",
    "e_pk1_data[27]", "e_pk1_data[26]", "e_pk1_data[25]", "e_pk1_data[24]", "e_pk1_data[23]", "e_pk1_data[22]",
    "e_pk1_data[21]", "e_pk1_data[20]", "e_pk1_data[19]", "e_pk1_data[18]", "e_pk1_data[17]", "e_pk1_data[16]",
    "e_pk1_data[15]", "e_pk1_data[14]", "e_pk1_data[13]", "e_pk1_data[12]",
]
reason = "packet bits 47:45 and 31:12 belong to no field of any packet type and are zero by the packet format"

# Scan ports sit on the north edge and take the west budget. Shift mode
# keeps the functional budgets of every interface.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "w_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[allow]]
what   = "unread_input"
names  = [
    "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
    "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "w_st_src[0]",
    "w_st_src[1]", "w_st_src[2]", "w_st_src[3]", "w_st_src[4]", "w_st_src[5]", "w_st_src[6]",
    "w_ln0_data[12]", "w_ln0_data[13]", "w_ln0_data[14]", "w_ln0_data[15]", "w_ln0_data[16]", "w_ln0_data[17]",
    "w_ln0_data[18]", "w_ln0_data[19]", "w_ln0_data[20]", "w_ln0_data[21]", "w_ln0_data[22]", "w_ln0_data[23]",
    "w_ln0_data[24]", "w_ln0_data[25]", "w_ln0_data[26]", "w_ln0_data[27]", "w_ln0_data[28]", "w_ln0_data[29]",
    "w_ln0_data[30]", "w_ln0_data[31]", "w_ln0_data[45]", "w_ln0_data[46]", "w_ln0_data[47]", "w_ln0_data[48]",
    "w_ln0_data[49]", "w_ln0_data[50]", "w_ln0_data[51]", "w_ln0_data[52]", "w_ln0_data[53]", "w_ln0_data[54]",
    "w_ln1_data[12]", "w_ln1_data[13]", "w_ln1_data[14]", "w_ln1_data[15]", "w_ln1_data[16]", "w_ln1_data[17]",
    "w_ln1_data[18]", "w_ln1_data[19]", "w_ln1_data[20]", "w_ln1_data[21]", "w_ln1_data[22]", "w_ln1_data[23]",
    "w_ln1_data[24]", "w_ln1_data[25]", "w_ln1_data[26]", "w_ln1_data[27]", "w_ln1_data[28]", "w_ln1_data[29]",
    "w_ln1_data[30]", "w_ln1_data[31]", "w_ln1_data[45]", "w_ln1_data[46]", "w_ln1_data[47]", "w_ln1_data[48]",
    "w_ln1_data[49]", "w_ln1_data[50]", "w_ln1_data[51]", "w_ln1_data[52]", "w_ln1_data[53]", "w_ln1_data[54]",
]
reason = "htrans[0] only tells SEQ from NONSEQ and hwdata[31:16] has no register bit; w_st_src is not used by the directory; lane message bits 54:45 and 31:12 belong to no field of any message type"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_clk_reset_sync.stage1", "u_reset.u_clk_reset_sync.stage2"]
reason = "rst_n asserts the clk reset synchronizer asynchronously and is released through its two stages"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_reset.u_hclk_reset_sync.stage1", "u_reset.u_hclk_reset_sync.stage2"]
reason = "hresetn asserts the hclk reset synchronizer asynchronously and is released through its two stages"

[[crossing]]
scheme = "reset"
from   = ["u_reset.clk_reset_state", "u_reset.hclk_reset_state"]
reason = "each domain's reset state is carried into the other domain through a two-flop synchronizer, so that a reset of either side abandons a configuration transfer on both"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.request", "u_cfg_cross.acknowledge"]
reason = "request and acknowledge of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cross.request_word", "u_cfg_cross.response_word"]
reason = "the configuration word and the read-back word are held stable from before the request or acknowledge rises until it has been seen, and are captured only under the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset.clk_reset_state", "u_reset.top_rst_n"]
reason = "the scan-mode bypass of the clk reset synchronizer is a glitch-free mux whose consensus term keeps a structural arc from rst_n; with scan_mode at 0 only the synchronized reset passes"
