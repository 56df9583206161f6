# Sign-off configuration of the flat evb block
include = "signoff/evb.limits.toml"
design = "design.json"
patience = 4

# the flow's results folder; another can be given with -D results=...
[vars]
results = "build/flow/results/ihp-sg13g2/evb/base"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Register port bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register sits at a word address, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the widest writable field is TIMEOUT bits 9..0, so bytes 2 and 3 of a write are never stored"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY or SLVERR, whose low bit is zero"

[[allow]]
what = "constant_output"
names = ["strag_tuser"]
reason = "every straggler leaves whole from the orphan queue, so no packet is marked, and the bit stays as the twin of evt_tuser"

# Latencies that the specification bounds, measured by the saturation run
[[goal]]
figure = "bench_max_bucket_decision_cycles"
max = 5

[[goal]]
figure = "bench_max_release_read_cycles"
max = 4

# Clock-domain crossings of the source ports and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["gen_src*.u_src_port.u_fifo.g_sync*.u_wr_gray_sync.d", "gen_src*.u_src_port.u_fifo.g_sync*.u_rd_gray_sync.d"]
reason = "Gray-coded FIFO pointers, one bit changing per step, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["gen_src*.u_src_port.link_alive_q", "gen_src*.u_src_port.core_alive_q"]
reason = "alive flags of the reset handshake between the link and core sides, level signals"

[[crossing]]
scheme = "qualified"
from = ["gen_src*.u_src_port.u_fifo.g_row*.data_q*"]
reason = "FIFO rows, read on core_clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through two-flop reset synchronizers. core_rst_n also enters the clock divider's two-flop stop synchronizer, which has no clear, so that reg_clk stops only on a core_clk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, so that the tester controls the resets. The divider's stop synchronizer still samples core_rst_n, but the clock mux bypasses the divider"
