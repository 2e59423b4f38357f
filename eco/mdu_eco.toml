include = ["signoff/mdu.limits.toml", "signoff/mdu.bumps.toml"]
design = "build/eco/design.json"

# Release 1.1: the STATUS clear ECO on release 1.0's final database. The
# patched sources and their flow sit in build/eco/src (make eco-sources).
[files]
synth = "build/eco/src/build/flow/1_synth.v"
odb = "build/eco/src/build/flow/10_final.odb"
gds = "build/eco/src/build/flow/10_final.gds"

# Release 1.0's final database is the start. Filler is taken out only where
# the new cells go, and the finishing stage fills the gaps beside them.
# The comparison leaves filler cells out, so no exception is needed.
[frozen]
start = "build/flow/10_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# Store data buffer macro
# The kit's Verilog has other ports than its Liberty, so the model is our own.
# The Liberty is the kit's with the specification's SRAM power, built by make macro-power.
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
lib = "build/macro/fakeregfile_64x64_power.lib"

# Register slave inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[*]", "ahb_htrans[0]", "ahb_hwdata[6]",
         "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
         "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a 32-bit access to the word at ahb_haddr[11:2] whatever ahb_hsize says, htrans[1] alone tells an active transfer, and no register has a writable bit above bit 5 (interface specification, Registers)"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register slave never answers with an error, so ahb_hresp is always OKAY (interface specification, Registers)"

[[mode]]
name = "func"
sdc = ["constraints/mdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdu_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# Crossings. The reset pins are synchronised by two plain flops in each
# domain. In shift mode test_mode bypasses those synchronisers, so scan
# drives every reset straight from its pin.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronised in both clock domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode selects the pin over the synchroniser so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_fabric.cfg_req", "u_regs.u_core.cfg_ack", "u_regs.u_core.snap_req", "u_regs.u_fabric.snap_ack"]
reason = "request and acknowledge of the four-phase handshakes between the register block's two sides"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.cfg_data", "u_regs.u_core.snap_counts", "u_regs.u_core.snap_status"]
reason = "held handshake data, taken only once the synchronised request has arrived"

# Outline at RTL freeze: 54% starting utilisation at TABLE_DEPTH 24
[[goal]]
figure = "die_width_um"
min = 139.21
max = 139.22

[[goal]]
figure = "die_height_um"
min = 167.39
max = 167.41

# Targets of the ECO
# It adds 32 cells (9 scan flops and 23 gates), removes none, and reroutes
# the nets that it touches and those whose wires cross a new cell. The
# bounds leave room for a few hold buffers and stay under 1% of the nets.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# Committed abstracts of release 1.1, renewed by make eco-update-views
[[rebuilt]]
committed = "views/release-1.1/mdu.lef"
built = "build/eco/src/build/flow/views/mdu.lef"

[[rebuilt]]
committed = "views/release-1.1/mdu_*.lib"
built = "build/eco/src/build/flow/views/mdu_*.lib"
