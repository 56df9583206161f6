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
from = ["gen_src*.u_src_port.u_fifo.wr_gray_q*", "gen_src*.u_src_port.u_fifo.rd_gray_q*"]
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
reason = "reset pins, asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, so that the tester controls the resets"
