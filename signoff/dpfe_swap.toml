# DPFE sign-off configuration of release 1.3: release 1.2's routed database with the functional
# change that adds CONTROL[26] (SWAP), made as a scripted stage (doc/eco.rst). The limits,
# modes and constraints are release 1.2's; the design is the patched copy of the sources.
include = ["signoff/dpfe.limits.toml", "signoff/dpfe.power.toml", "signoff/dpfe_swap.frozen.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/flow/13_final.odb"
gds = "build/eco/flow/13_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpfe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and scan_mode low"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "af_rst_n"]
reason = "each reset input is taken through a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_afout.u_read.read_gray", "u_afout.u_write.record_gray"]
reason = "Gray-coded count of whole records and word read pointer of the record FIFO, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_afout.u_read.read_ready"]
reason = "af_rec_ready, registered on af_clk, through a two-flop synchronizer into the record arbiter"

[[crossing]]
scheme = "qualified"
from = ["u_afout.u_write.fifo_words"]
reason = "a FIFO word is read only after the synchronized record count shows its whole record written, and is not written again until the synchronized read pointer has passed it"

[power]
workload = "test=workload,then=swap_workload"

# Targets of the change: at most 300 cells added to release 1.2's final database. The time of
# the change stages (90 minutes on 8 threads) is held by make eco-time-check.
[[goal]]
figure = "cells_added"
max = 300
