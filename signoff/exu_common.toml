# What the configurations of every revision and grade of exu share: the macro, scan, unread inputs and crossings

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps every flop for its scan twin, stitches the eight chains from scan_in to scan_out and buffers scan_en to the flops; scan_en is 0 in the functional mode"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = [
  "cfg_addr[0]", "cfg_addr[1]", "op0_data[32]", "op0_data[33]", "op0_data[34]", "op0_data[35]",
  "op0_data[36]", "op0_data[37]", "op0_data[38]", "op0_data[39]", "op0_data[40]", "op0_data[41]",
  "op0_data[42]", "op0_data[43]", "op0_data[44]", "op0_data[45]", "op0_data[46]", "op0_data[47]",
  "op0_data[48]", "op0_data[49]", "op0_data[50]", "op0_data[51]", "op0_data[52]", "op0_data[53]",
  "op0_data[54]", "op0_data[55]", "op1_data[0]", "op1_data[1]", "op1_data[2]", "op1_data[3]",
  "op1_data[4]", "op1_data[5]", "op1_data[6]", "op1_data[7]", "op1_data[8]", "op1_data[9]",
  "op1_data[10]", "op1_data[11]", "op1_data[12]", "op1_data[13]", "op1_data[14]", "op1_data[15]",
  "op1_data[16]", "op1_data[17]", "op1_data[18]", "op1_data[19]", "op1_data[20]", "op1_data[21]",
  "op1_data[22]", "op1_data[23]", "op1_data[24]", "op1_data[25]", "op1_data[26]", "op1_data[27]",
  "op1_data[28]", "op1_data[29]", "op1_data[30]", "op1_data[31]", "op1_data[32]", "op1_data[33]",
  "op1_data[34]", "op1_data[35]", "op1_data[36]", "op1_data[37]", "op1_data[38]", "op1_data[39]",
  "op1_data[40]", "op1_data[41]", "op1_data[42]", "op1_data[43]", "op1_data[44]", "op1_data[45]",
  "op1_data[46]", "op1_data[47]", "op1_data[48]", "op1_data[49]", "op1_data[50]", "op1_data[51]",
  "op1_data[52]", "op1_data[53]", "op1_data[54]", "op1_data[55]", "op1_data[56]", "op1_data[57]",
  "op1_data[58]", "op1_data[59]", "op1_data[60]", "op1_data[61]", "op1_data[62]", "op1_data[63]",
  "op1_data[64]", "op1_data[65]", "op1_data[66]", "op1_data[88]"
]
reason = "Reserved fields of the decoded operations (op0_data[55:32], op1_data[88] and op1_data[66:0], which must be zero) and the byte offset cfg_addr[1:0], which the register port ignores"

# Register port handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q", "u_regport.core_ack_q"]
reason = "The four-phase request and acknowledge levels each cross through a two-flop exu_sync (u_request_sync into core_clk, u_ack_sync into cfg_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cfg_write_q", "u_regport.cfg_addr_q", "u_regport.cfg_wdata_q"]
reason = "The access registers are loaded with the request and stay unchanged until the acknowledge returns, and core_clk uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold_q"]
to = ["u_regport.cfg_rdata"]
reason = "The read data has no reset and changes only at a core_clk access, which needs the synchronized request high and the acknowledge low, so it holds from the acknowledge until the next request, through a cfg_rst_n assertion too; cfg_clk loads cfg_rdata from it only behind the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each reset input is asynchronous and enters only exu_reset_sync chains whose first two flops synchronize it: core_rst_n into core_clk (three flops, the stall taken from the second), cfg_rst_n into cfg_clk and into core_clk for the core side of the handshake"
