include = "signoff/aqe.limits.toml"
design = "design.json"
patience = 3

# Build folders, which a run on another build can set with -D
[vars]
synth = "build/synth"
flow = "build/flow"

[files]
synth = "$synth/aqe_top.v"
def = "$flow/aqe_top_6_final.def"
gds = "$flow/results/asap7/aqe_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqe_shift.sdc"]

# CORNERS ON THE RESTRICTED LIBRARY
[[corner]]
name = "SS"
lib = ["build/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, then again in clock-tree order after the tree"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch at the junction of the host_clk and clk parts of a scan chain holds the last host_clk bit for half a cycle"

[[allow]]
what = "constant_output"
names = ["hw_addr[52]", "hw_addr[53]", "hw_addr[54]", "hw_addr[55]", "hw_addr[56]", "hw_addr[57]", "hw_addr[58]", "hw_addr[59]", "hw_addr[60]", "hw_addr[61]", "hw_addr[62]", "hw_addr[63]", "rsp_data[21]", "rsp_data[22]", "rsp_data[23]"]
reason = "host addresses are 52 bits, so hw_addr[63:52] is zero, and response bits 23 to 21 are reserved as zero (interface specification, sections Host write and Response)"

[[allow]]
what = "unread_input"
names = ["cmd_hdr[41]", "cmd_hdr[42]", "cmd_hdr[43]", "cmd_hdr[44]", "cmd_hdr[45]", "cmd_hdr[46]", "cmd_hdr[47]", "cmd_hdr[48]", "cmd_hdr[49]", "cmd_hdr[50]", "cmd_hdr[51]", "cmd_hdr[52]", "cmd_hdr[53]", "cmd_hdr[54]", "cmd_hdr[55]", "cmd_hdr[56]", "cmd_hdr[57]", "cmd_hdr[58]", "cmd_hdr[59]", "cmd_hdr[60]", "cmd_hdr[61]", "cmd_hdr[62]", "cmd_hdr[63]", "db_data[27]", "db_data[28]", "db_data[29]", "db_data[30]", "db_data[31]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]"]
reason = "header bits 63 to 41 and doorbell bits 63 to 27 are reserved and ignored (interface specification, sections Command header and Doorbell)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.stage"]
reason = "the core reset pin is synchronized in the clk domain before it acts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_host_sync.stage"]
reason = "the core reset pin is synchronized in the host_clk domain as well, where it clears the doorbell port's ready"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["host_reset_sync.stage"]
reason = "the host reset pin is synchronized in the host_clk domain before it acts"

[[crossing]]
scheme = "synchroniser"
from = ["doorbell.core_ready", "doorbell.core_request", "doorbell.core_request_to_host.stage[1]", "doorbell.host_request", "doorbell.host_request_to_core.stage[1]"]
reason = "level handshakes of the doorbell flush after each reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["doorbell.fifo.write_gray"]
to = ["doorbell.fifo.write_pointer_sync.stage"]
gated_by = ["doorbell.core_request", "doorbell.core_request_to_core.stage[1]", "doorbell.host_request_to_core.stage[1]"]
reason = "Gray-coded write pointer of the doorbell FIFO into the clk domain, cleared by the core side of the flush handshake"

[[crossing]]
scheme = "synchroniser"
from = ["doorbell.fifo.read_gray"]
to = ["doorbell.fifo.read_pointer_sync.stage"]
gated_by = ["doorbell.core_request_to_host.stage[1]", "doorbell.host_request_to_host.stage[1]"]
reason = "Gray-coded read pointer of the doorbell FIFO into the host_clk domain, cleared by the host side of the flush handshake"

[[crossing]]
scheme = "qualified"
from = ["doorbell.fifo.memory"]
to = ["doorbell.bk_db", "doorbell.bk_db_valid"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, so they are stable when read"

# POWER
# Activity of the spread workload's unbroken stream from idle, over the 2,000 cycles of its response window
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# GOALS
# The hot queue's own sustained rate, which the rate requirement names beside the spread workload's
[[goal]]
figure = "bench_hot_sustained_cmd_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hot_sustained_ack_per_kcycle"
min = 1000

# FAULTS
[[fault]]
patch = "tests/cases/fault_retire_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_credit_drop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lookup_loss.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_result_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_credit_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ack_yield_unbounded.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_victim_unwritten.patch"
fails = "bench"
