include = "signoff/cbfc_link_group.limits.toml"
design = "designs/cbfc_link_group.json"

[files]
synth = "build/cbfc_link_group/synth.v"
def = "build/cbfc_link_group/5_final.def"
gds = "build/cbfc_link_group/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbfc_link_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbfc_link_group_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

# budgets against the top's distribution and port registers, and the top's cell bus through the partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "credit_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "release_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "request_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "resync_request*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "limit_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["limit_in[12]", "limit_in[13]", "limit_in[14]", "limit_in[15]"]
reason = "limit_in carries 16 bits for every counter width, and the bits at and above COUNT_WIDTH (12) are zero"

# the committed pin order and clock trunk report, written from the routed layout by 'make pin-orders
# clock-trunk-reports' and compared with the ones that 'make handoff-reports' builds from it
[[rebuilt]]
committed = "doc/pin_orders/cbfc_link_group.csv"
built = "build/handoff/cbfc_link_group/cbfc_link_group_pin_order.csv"

[[rebuilt]]
committed = "doc/clock_trunk/cbfc_link_group.rpt"
built = "build/handoff/cbfc_link_group/cbfc_link_group_clock_trunk.rpt"
