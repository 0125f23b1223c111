include = "signoff/trac.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/trac/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/trac/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/trac/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trac_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.76]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]

[[allow]]
what = "constant_output"
names = ["rec_data[2]"]
reason = "bit 2 of a record is 0 by the record format"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave decodes ahb_htrans[1] alone, so NONSEQ and SEQ are served alike, and IDLE and BUSY alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_req", "u_regs.core_ack"]
reason = "four-phase request and acknowledge between the AHB slave and the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.host_reset", "u_regs.core_running"]
reason = "the slave's reset and the core's running flag are levels that enter only two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_write", "u_ahb.host_wdata", "u_ahb.host_addr"]
to = ["u_regs.request_write", "u_regs.request_wdata", "u_regs.request_addr"]
reason = "held by the slave while the request is raised; the core captures them with an enable from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "held by the core while the acknowledge is raised; the slave captures it with an enable from the synchronized acknowledge"
