include = "signoff/spc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/synth/results/ihp-sg13g2/spc_top/base/1_2_yosys.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/spc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/spc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/spc_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_req", "u_mbist.tap_ack"]
reason = "self-test request and acknowledge between tck and core_clk, each through a two-flop spc_sync on the receiving side"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_fail_inject", "u_mbist.tap_stat", "u_mbist.pass", "u_mbist.refused", "u_mbist.fail"]
reason = "held while the request or acknowledge that qualifies it is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through spc_rst_sync in core_clk and ctl_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode selects rst_n directly in scan; held inactive while shifting"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, released while tms holds Test-Logic-Reset"
