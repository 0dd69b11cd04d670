# the 1 GHz speed grade: the same block at a 1.000 ns core clock, built into build/wfu_1g
include = "signoff/wfu_1g.limits.toml"
design = "designs/wfu_1g.json"
patience = 3

[files]
synth = "build/wfu_1g/results/asap7/wfu/base/1_2_yosys.v"
def = "build/wfu_1g/final/final.def"
gds = "build/wfu_1g/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfu_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfu_1g_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the speed grade keeps the base revision's outline and pin map
[frozen]
start = "build/wfu/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is the base block re-closed at 1.000 ns from the frozen RTL, on the base's outline and pin map"

[power]
workload = "test=workload"

# inputs that the register map leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only HTRANS[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bits 3 to 7 and 16 to 31 of the write data fall in no register field, and the register map ignores them"

[[allow]]
what = "unread_input"
names = ["ing_data[112]", "ing_data[113]", "ing_data[114]", "ing_data[115]", "ing_data[116]", "ing_data[117]", "ing_data[118]", "ing_data[119]", "ing_data[120]", "ing_data[121]", "ing_data[122]", "ing_data[123]", "ing_data[124]", "ing_data[125]", "ing_data[126]", "ing_data[127]"]
reason = "detectors 112 to 127 of a round do not exist in a distance-15 patch, and the interface specification masks them"

# the specification's clock-tree limits, which the limits file leaves to the project
[[goal]]
figure = "clock_latency_ns"
max = 0.35

[[goal]]
figure = "clock_skew_ns"
max = 0.08

# the 1,200-cycle window bound over every run of the bench, not the workload alone
[[goal]]
figure = "bench_max_cycles"
max = 1200

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "asynchronous core reset, synchronized on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["fab_rst_n"]
to = ["u_control.u_core_fab_reset_sync.stage1"]
reason = "fabric reset into the core, for the core half of the handshake; on the fabric side it is HRESETn, synchronous to fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_handshake.fab_request", "u_control.u_handshake.acknowledge"]
reason = "four-phase handshake levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_regs.pending*"]
reason = "sticky interrupt pending levels read by the fabric side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset"]
reason = "core reset state seen by the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.access_*"]
reason = "access held stable while the request level is up"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_handshake.response*"]
reason = "read data held stable while the acknowledge level is up"

# planted fault for the bench
[[fault]]
patch = "tests/faults/commit_pick_out_of_range.patch"
fails = "bench"

# planted faults for the assertion run: arbitration order of the boundary and row crossbars
[[fault]]
patch = "tests/faults/boundary_order_stuck.patch"
command = "make bench-assertions"
says = "ASSERTION FAIL boundary_wait: bank 1"

[[fault]]
patch = "tests/faults/row_order_stuck.patch"
command = "make bench-assertions"
says = "ASSERTION FAIL grant_order: bank 3"

# hand-off views, written by make views
[[rebuilt]]
committed = "views/wfu_1g/*.lib"
built = "build/wfu_1g/views/*.lib"

[[rebuilt]]
committed = "views/wfu_1g/wfu.lef"
built = "build/wfu_1g/views/wfu.lef"
