include = "signoff/trac.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/trac/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/trac/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/trac/base/6_final.gds"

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
