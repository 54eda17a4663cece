# avg_top sign-off
include = "signoff/avg_top.limits.toml"

# Allow three times each tool's usual time, since the top holds eight lanes
patience = 3

[files]
synth = "build/avg_top/1_synth.v"
odb = "build/avg_top/6_final.odb"
gds = "build/avg_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/avg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avg_top_shift.sdc"]

# Hardened lane, placed eight times
[[macro]]
name = "avg_lane"
lef = "build/avg_lane/views/avg_lane.lef"
gds = "build/avg_lane/6_final.gds"
lib = { slow = "build/avg_lane/views/avg_lane_slow.lib", typical = "build/avg_lane/views/avg_lane_typical.lib", fast = "build/avg_lane/views/avg_lane_fast.lib" }

# Accumulator SRAM, with the kit's views
[[macro]]
name = "fakeram_256x64"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through two core_clk stages"

# AHB-Lite register crossing, hclk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_reg"]
reason = "four-phase request, raised and lowered only after the acknowledge has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_reg", "u_regs.alive_reg"]
reason = "four-phase acknowledge, and the flag that the core domain is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address*", "u_ahb.request_write*", "u_ahb.request_wdata*"]
reason = "address, write and data, held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata*", "u_regs.response_error*"]
reason = "read data and error, held from before the acknowledge rises until the request falls"

# Lane resets into the lanes' rx domains
[[crossing]]
scheme = "other"
from = ["lane_rst_n*", "u_core_reset_sync.u_sync"]
reason = "each lane's rst_n, the AND of the lane's reset flop and the core reset synchronizer, clears that lane's own rx reset synchronizer, which the lane's sign-off checks as a reset crossing"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains through the lanes after synthesis"

# Registers that synthesis merged into equal registers of other modules
[[retimed]]
registers = ["u_accum.take_valid", "u_accum.capture_valid", "u_accum.bank[0].u_bank.point_valid", "u_accum.bank[0].u_bank.point_index[0]", "u_accum.bank[0].u_bank.point_index[1]", "u_accum.bank[0].u_bank.point_slot", "u_accum.u_readout.history_bank[2]"]
reason = "flat synthesis merged registers of equal next state across modules and kept one name for each pair: the readout's history_valid[1] to [3] serve point_valid, take_valid and capture_valid, its history_bank[0] and [1] serve point_index[0] and [1], broadcast_index[2] serves history_bank[2], and the scheduler's done_slot serves point_slot; the RTL reader names three of them by the nets of bank 0's inputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite signals that the subordinate ignores, as the specification states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY get the same response, and so do NONSEQ and SEQ, so only htrans[1] is read"

# Power from the sustained workload's shot stream
[power]
from_ns = "shot_stream_start_ns"
to_ns = "shot_stream_end_ns"
