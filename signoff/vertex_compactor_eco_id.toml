include = "signoff/vertex_compactor.limits.toml"
name = "vertex_compactor-eco-id"
design = "eco_id/$design_file"
patience = 4

# CI takes design_ci.json, whose bench runs one case of each kind new in this revision.
[vars]
design_file = "design.json"

[files]
synth = "build/flow/results/asap7/vertex_compactor/eco_id/1_2_yosys.v"
odb = "build/flow/results/asap7/vertex_compactor/eco_id/6_final.odb"
gds = "build/flow/results/asap7/vertex_compactor/eco_id/6_final.gds"

# METAL-ONLY CHANGE

[frozen]
start = "build/flow/results/asap7/vertex_compactor/eco_repair/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7"]
reason = """the ID revision changes connections and signal routing only, on the 1.0 ECO database: two placed spare gates are connected into the read data of the ID register, and every cell, place, fill cell, the clock tree and the power grid stay as they are"""

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst", "desc_data[42]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "bursts are 32-byte beats, at most 16 of them; AWSIZE and AWBURST are fixed by the interface; a block is at most 69 units of 32 bytes, so the size field's top bit stays 0; descriptor bits 52 to 63 are reserved zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_bresp[0]"]
reason = "only aligned 32-bit accesses are taken; HTRANS[1] alone tells a transfer from IDLE and BUSY; BRESP[1] alone tells SLVERR and DECERR from OKAY and EXOKAY"

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the synthesized netlist has plain flops and tied scan outputs"

# POWER

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.stages.first_stage", "status.request_stages.first_stage"]
modes = ["func"]
reason = "rst_n comes from outside the fabric's control; it enters the core through the reset synchronizer and the fabric as the CORE_IN_RESET level"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["configuration_crossing.stages.first_stage"]
modes = ["func"]
reason = "the fabric reset reaches the core domain through a synchronizer, so that the AXI port clears only with both domains in reset"

[[crossing]]
scheme = "synchroniser"
from = ["configuration_crossing.ctrl_enable", "status.acknowledge_stages.data_in", "status.error_request", "status.snapshot_acknowledge", "status.snapshot_request"]
reason = "CTRL.ENABLE into the core; four-phase request and acknowledge levels of the status snapshot and the error events"

[[crossing]]
scheme = "qualified"
from = ["status.snapshot"]
to = ["registers.status_block_count", "registers.status_busy", "registers.status_byte_count", "registers.status_core_enabled", "registers.status_full", "registers.status_write_pointer"]
reason = "no reset changes the snapshot, and it is loaded only while its request and the returned acknowledge are low, and after a core reset, which clears the request, only from the 15th core cycle, when the acknowledge of any copy has returned; the fabric loads it on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["base", "control.limit", "awcache", "awprot"]
to = ["control.shadow_base", "control.shadow_limit", "control.shadow_awcache", "control.shadow_awprot"]
reason = "a write to the configuration is refused while the core runs and for 32 fabric cycles after an enable or a fabric reset, a fabric reset clears it only once ENABLE has been 0 for two fabric cycles, and the core copies it at the third core edge after the enable rises"
