include = "signoff/dse_filter.limits.toml"
design = "designs/dse_filter.json"

[files]
synth = "build/dse_filter/1_synth.v"
odb = "build/dse_filter/final.odb"
gds = "build/dse_filter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dse_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_filter_shift.sdc"]

# row buffers; the shipped model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = "rtl/macro/fakeregfile_128x64.sv"

# port budgets, split with the lanes and the top
[[timing.port]]
name = ["dec_valid", "dec_ready", "slot_valid", "sts_valid"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.493]

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["slot_*", "sts_*", "reg_*", "cfg_*", "key_*"]
input_ns = [0.0, 0.350]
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

# register addresses are word aligned, and the row length less one fits five bits
# for every legal length (4 to 32 words), so these inputs are read by nothing
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the interface ignores address bits 1 and 0: every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["cfg_row_len[5]"]
reason = "the filter keeps the row length less one in five bits; for 4 to 32 words the low five bits of cfg_row_len - 1 depend only on the low five bits of cfg_row_len, and bit 5 of the difference is always 0"
