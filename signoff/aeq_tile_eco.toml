include = "signoff/aeq_tile.limits.toml"
design = "designs/aeq_tile.json"
patience = 3

# The frozen tile after the kit update ECO (eco/eco.mk, make tile-eco). The folders are those of eco/eco.mk, and
# -D moves them to a trial build.
[vars]
frozen = "build/aeq_tile"
eco = "build/aeq_tile_eco"
kit = "build/kit_update"

[files]
synth = "$frozen/synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The clock tree is not kept: its dummy loads include banned INVxp67 cells, and the check counts their resizing
# as a change of every sink on their nets (1,342 in the trial).
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update ECO replaces banned cells and repairs timing on the signed-off tile; its ports, pins and outline stay, and eco/check_eco.py holds the SRAM placement"

# CORNERS OF THE UPDATED KIT
# Liberty without the banned cells and extraction rules with the raised wire capacitance, as eco/kit_update.py
# builds them (make kit-update). The banned cells come in as extra Liberty marked dont_use (eco/banned_lib.py),
# because the frozen synthesized netlist, which the equivalence and size checks read, still holds them.
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
extra_lib = ["$kit/banned/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
extra_lib = ["$kit/banned/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
extra_lib = ["$kit/banned/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/aeq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aeq_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis by the project's scan script"

# Port budgets from the top's plan: every tile input is launched by a transport register in a channel and every
# output is captured by one, so each side of the tile edge gets half the period.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# ECO GOALS
# Full-drive replacements and hold buffers cost area. The trial on the tile-r2 outline went from 49.7% to 60.4%
# utilization and routed clean, and the goal allowed 12.3 points over the frozen tile. The frozen tile of tile-r3
# stands at 54.2%, so the same allowance gives at most 66.5%. The ECO adds at most 11,000 cells (the trial added
# 9,243).
[[goal]]
figure = "utilisation_pct"
max = 66.5

[[goal]]
figure = "cells_added"
max = 11000
