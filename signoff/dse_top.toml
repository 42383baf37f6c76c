include = "signoff/dse_top.limits.toml"
design = "designs/dse_top.json"
patience = 3
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/dse_top/1_synth.v"
odb = "build/dse_top/final.odb"
gds = "build/dse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_top_shift.sdc"]

# window and row-buffer banks inside the partitions; the shipped model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = "rtl/macro/fakeregfile_128x64.sv"

[[macro]]
name = "dse_lane"
lef = "build/dse_lane/dse_lane.lef"
gds = "build/dse_lane/final.gds"
lib = { slow = "build/dse_lane/dse_lane_slow.lib", typical = "build/dse_lane/dse_lane_typical.lib", fast = "build/dse_lane/dse_lane_fast.lib" }

[[macro]]
name = "dse_filter"
lef = "build/dse_filter/dse_filter.lef"
gds = "build/dse_filter/final.gds"
lib = { slow = "build/dse_filter/dse_filter_slow.lib", typical = "build/dse_filter/dse_filter_typical.lib", fast = "build/dse_filter/dse_filter_fast.lib" }

# budgets of the functional ports while the chains shift, and of the scan ports
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.500]
output_ns = [0.0, 3.500]

# reset synchronizers: two plain flops each, on the reset's own clock, kept
# out of the scan chains
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
reason = "asynchronous resets at the pins, each sampled by two plain flops on its own clock, so that assertion and release are both synchronized"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after placement"
