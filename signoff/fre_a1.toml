include = "signoff/fre_a1.limits.toml"
design = "eco/design_a1.json"

# A flat block of some 75,000 cells: every tool gets three times its usual time.
patience = 3

# A0's build folder, where the ECO starts, and A1's, where it ends
[vars]
a0 = "build/fre"
a1 = "build/fre_a1"

[files]
synth = "$a1/synth/fre_synth.v"
odb = "$a1/final/fre_final.odb"
gds = "$a1/final/fre_final.gds"

# Power is that of the sustained full-load window of the workload run, as for A0.
[power]
workload = "+test=workload +stepping=a1 +sram_hold_read_data"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["desc_flags[1]", "desc_flags[2]", "desc_flags[3]"]
reason = "A1 reads only the mirror flag, desc_flags[0]; the other flags are reserved"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset_ring.stage1_q"]
reason = "the core reset pin is asynchronous and enters each domain through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_q"]
reason = "the ring reset pin is asynchronous and enters through a two-flop synchroniser"

# ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_q", "u_cdc.acknowledge_q"]
reason = "four-phase request and acknowledge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.address_q", "u_cdc.write_q", "u_cdc.data_q", "u_cdc.read_data_q"]
reason = "address, data and read data are held stable while the synchronised request or acknowledge crosses"

# A1 is a change of metal on A0's routed database: every cell, the clock tree, the pins and the
# outline stay as they are. The pin layer is held by flow/layer_compare.py on the two GDS files,
# since a via moved within a pin counts here as a changed wire on M1.
[frozen]
start = "$a0/final/fre_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the A1 stepping changes only V1 and the metal above it, and uses spare cells that A0 already holds"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
