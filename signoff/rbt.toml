# ------------------------------------------------------------------------------
# rbt.toml : sign-off configuration of the rbt block
# ------------------------------------------------------------------------------
include = ["signoff/rbt.limits.toml", "signoff/rbt.sources.toml"]
design  = "design.json"
patience = 4

# Built files
[files]
synth = "build/flow/results/asap7/rbt/base/1_2_yosys.v"
odb   = "build/stages/final.odb"
gds   = "build/stages/final.gds"

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rbt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rbt_shift.sdc"]

# Scan added in the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement and reordered after the clock tree; scan_out is tied low in the RTL"

# Coverage
[[coverage.exclude]]
module = "rbt_ahb"
text   = ["default: begin"]
reason = "state_q takes only the five codes of state_t from reset and the next-state logic, so no input reaches the default arm of the response state case"

# Netlist structure
[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch where the last scan chain passes from the core clock to the fabric clock"

[[allow]]
what   = "constant_output"
names  = ["d2d_req_data[10]", "d2d_req_data[11]", "d2d_req_data[12]", "d2d_req_data[13]", "d2d_req_data[14]", "d2d_req_data[15]",
          "d2d_req_data[27]", "d2d_req_data[39]", "d2d_req_data[51]", "d2d_req_data[63]", "disp_data[30]", "disp_data[31]",
          "l2_req_data[17]", "l2_req_data[18]", "l2_req_data[19]", "l2_req_data[20]", "l2_req_data[21]", "l2_req_data[22]",
          "l2_req_data[23]", "l2_req_data[24]", "l2_req_data[25]", "l2_req_data[26]", "l2_req_data[27]", "l2_req_data[28]",
          "l2_req_data[29]", "l2_req_data[30]", "l2_req_data[31]", "l2_req_data[32]", "l2_req_data[33]", "l2_req_data[34]",
          "l2_req_data[35]", "l2_req_data[36]", "l2_req_data[37]", "l2_req_data[38]", "l2_req_data[39]", "l2_req_data[40]",
          "l2_req_data[41]", "l2_req_data[42]", "l2_req_data[43]", "l2_req_data[44]", "l2_req_data[45]", "l2_req_data[46]",
          "l2_req_data[47]", "l2_req_data[48]", "l2_req_data[49]", "l2_req_data[50]", "l2_req_data[51]", "l2_req_data[52]",
          "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]", "l2_req_data[57]", "l2_req_data[58]",
          "l2_req_data[59]", "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[62]", "l2_req_data[63]"]
reason = "fields that the interface defines as zero in the die-to-die request, the release and the L2 request"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "be_wn_data[14]", "be_wn_data[15]", "be_wn_data[16]", "be_wn_data[17]", "be_wn_data[18]", "be_wn_data[19]",
          "be_wn_data[20]", "be_wn_data[21]", "be_wn_data[22]", "be_wn_data[23]", "be_wn_data[24]", "be_wn_data[25]",
          "be_wn_data[26]", "be_wn_data[27]", "be_wn_data[28]", "be_wn_data[29]", "be_wn_data[30]", "be_wn_data[31]",
          "d2d_ack0_data[16]", "d2d_ack0_data[17]", "d2d_ack0_data[18]", "d2d_ack0_data[19]", "d2d_ack0_data[20]", "d2d_ack0_data[21]",
          "d2d_ack0_data[22]", "d2d_ack0_data[23]", "d2d_ack0_data[24]", "d2d_ack0_data[25]", "d2d_ack0_data[26]", "d2d_ack0_data[27]",
          "d2d_ack0_data[28]", "d2d_ack0_data[29]", "d2d_ack0_data[30]", "d2d_ack0_data[31]",
          "d2d_ack1_data[16]", "d2d_ack1_data[17]", "d2d_ack1_data[18]", "d2d_ack1_data[19]", "d2d_ack1_data[20]", "d2d_ack1_data[21]",
          "d2d_ack1_data[22]", "d2d_ack1_data[23]", "d2d_ack1_data[24]", "d2d_ack1_data[25]", "d2d_ack1_data[26]", "d2d_ack1_data[27]",
          "d2d_ack1_data[28]", "d2d_ack1_data[29]", "d2d_ack1_data[30]", "d2d_ack1_data[31]",
          "d2d_ack2_data[16]", "d2d_ack2_data[17]", "d2d_ack2_data[18]", "d2d_ack2_data[19]", "d2d_ack2_data[20]", "d2d_ack2_data[21]",
          "d2d_ack2_data[22]", "d2d_ack2_data[23]", "d2d_ack2_data[24]", "d2d_ack2_data[25]", "d2d_ack2_data[26]", "d2d_ack2_data[27]",
          "d2d_ack2_data[28]", "d2d_ack2_data[29]", "d2d_ack2_data[30]", "d2d_ack2_data[31]",
          "l2_ack_data[16]", "l2_ack_data[17]", "l2_ack_data[18]", "l2_ack_data[19]", "l2_ack_data[20]", "l2_ack_data[21]",
          "l2_ack_data[22]", "l2_ack_data[23]", "l2_ack_data[24]", "l2_ack_data[25]", "l2_ack_data[26]", "l2_ack_data[27]",
          "l2_ack_data[28]", "l2_ack_data[29]", "l2_ack_data[30]", "l2_ack_data[31]"]
reason = "reserved fields of the notification and acknowledgment formats, AHB write data above the widest register field (bit 10), and HTRANS bit 0, since NONSEQ and SEQ are served alike"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge_toggle_q", "u_bridge.request_toggle_q", "u_bridge.core_reset_seen_q"]
reason = "request and acknowledgment toggles of the register bridge, and the fabric side's view of the core reset, which the core waits for after its reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage_q[1]", "u_fabric_reset.stage_q[1]"]
reason = "each domain's internal reset reaches the other through a plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_bridge.core_reset_capture_q"]
reason = "the core reset pin clears the first flop of the fabric side's core reset crossing, so that a pulse shorter than a fabric cycle is seen; that flop samples the internal core reset and two plain flops follow it"

[[crossing]]
scheme = "other"
from   = ["u_ahb.state_q[0]"]
to     = ["scan_out[7]"]
reason = "the last scan chain ends on the AHB state register u_ahb.state_q[0], as the chain restitch after the tree sets; scan_out carries no function in functional mode and the shift mode times it on scan_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.reg_addr", "u_bridge.reg_write", "u_bridge.reg_wdata"]
reason = "held request bus, stable from before the request toggle until the acknowledgment; the core side loads only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.access_rdata"]
reason = "held read data, loaded before the acknowledgment toggle; the fabric side loads only after the synchronized toggle"
