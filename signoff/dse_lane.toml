include = "signoff/dse_lane.limits.toml"
design = "designs/dse_lane.json"
patience = 2

[files]
synth = "build/dse_lane/1_synth.v"
odb = "build/dse_lane/final.odb"
gds = "build/dse_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dse_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_lane_shift.sdc"]

# window banks; the shipped model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = "rtl/macro/fakeregfile_128x64.sv"

# port budgets, split with the top and the filter
[[timing.port]]
name = ["lnk_ready", "dec_valid", "dec_ready"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.493]

[[timing.port]]
name = ["lnk_*", "cfg_*"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "dec_*"
output_ns = [0.0, 0.693]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after placement"
