include = ["signoff/aeq.limits.toml", "signoff/aeq_crossings.toml"]
design = "designs/aeq.json"
patience = 4

# The frozen top after the kit update ECO (eco/eco.mk, make top-eco), with the tile's ECO views. The folders are
# those of eco/eco.mk, and -D moves them to a trial build.
[vars]
frozen = "build/aeq"
eco = "build/aeq_eco"
tile_eco = "build/aeq_tile_eco"
kit = "build/kit_update"

[files]
synth = "$frozen/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The clock trees are not kept: the tile's dummy loads include banned INVxp67 cells, and the check counted their
# resizing as a change of every sink on their nets (1,342 in the tile's trial).
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update ECO replaces banned cells and repairs timing on the signed-off top; its ports, pins and outline stay, and eco/check_eco.py holds the placement of the eight tiles and the SRAMs"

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
sdc = ["constraints/aeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aeq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "aeq_tile"
lef = "$tile_eco/views/aeq_tile.lef"
gds = "$tile_eco/6_final.gds"
lib = { slow = "$tile_eco/views/aeq_tile_SS.lib", typical = "$tile_eco/views/aeq_tile_TT.lib", fast = "$tile_eco/views/aeq_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis by the project's scan script"

# ECO GOALS
# The replacements and hold buffers may add at most 8,000 cells to the top.
[[goal]]
figure = "cells_added"
max = 8000

[power]
# Bump array on M9, written by flow/aeq/bumps.tcl (make top-bumps) from the power grid; the same as in aeq.toml.
sources.VDD = [["M9", 7.340, 4.000], ["M9", 7.340, 10.000], ["M9", 7.340, 16.000], ["M9", 12.740, 4.000], ["M9", 12.740, 10.000], ["M9", 12.740, 16.000], ["M9", 7.340, 47.200], ["M9", 7.340, 53.200], ["M9", 7.340, 59.200], ["M9", 12.740, 47.200], ["M9", 12.740, 53.200], ["M9", 12.740, 59.200], ["M9", 7.340, 90.400], ["M9", 7.340, 96.400], ["M9", 7.340, 102.400], ["M9", 12.740, 90.400], ["M9", 12.740, 96.400], ["M9", 12.740, 102.400], ["M9", 7.340, 133.600], ["M9", 7.340, 139.600], ["M9", 7.340, 145.600], ["M9", 12.740, 133.600], ["M9", 12.740, 139.600], ["M9", 12.740, 145.600], ["M9", 7.340, 176.800], ["M9", 7.340, 182.800], ["M9", 7.340, 188.800], ["M9", 12.740, 176.800], ["M9", 12.740, 182.800], ["M9", 12.740, 188.800], ["M9", 7.340, 220.000], ["M9", 7.340, 226.000], ["M9", 7.340, 232.000], ["M9", 12.740, 220.000], ["M9", 12.740, 226.000], ["M9", 12.740, 232.000], ["M9", 7.340, 263.200], ["M9", 7.340, 269.200], ["M9", 7.340, 275.200], ["M9", 12.740, 263.200], ["M9", 12.740, 269.200], ["M9", 12.740, 275.200], ["M9", 7.340, 306.400], ["M9", 7.340, 312.400], ["M9", 7.340, 318.400], ["M9", 12.740, 306.400], ["M9", 12.740, 312.400], ["M9", 12.740, 318.400], ["M9", 7.340, 349.600], ["M9", 7.340, 355.600], ["M9", 7.340, 361.600], ["M9", 12.740, 349.600], ["M9", 12.740, 355.600], ["M9", 12.740, 361.600], ["M9", 7.340, 392.800], ["M9", 7.340, 398.800], ["M9", 7.340, 404.800], ["M9", 12.740, 392.800], ["M9", 12.740, 398.800], ["M9", 12.740, 404.800], ["M9", 45.140, 4.000], ["M9", 45.140, 10.000], ["M9", 45.140, 16.000], ["M9", 50.540, 4.000], ["M9", 50.540, 10.000], ["M9", 50.540, 16.000], ["M9", 55.940, 4.000], ["M9", 55.940, 10.000], ["M9", 55.940, 16.000], ["M9", 45.140, 47.200], ["M9", 45.140, 53.200], ["M9", 45.140, 59.200], ["M9", 50.540, 47.200], ["M9", 50.540, 53.200], ["M9", 50.540, 59.200], ["M9", 55.940, 47.200], ["M9", 55.940, 53.200], ["M9", 55.940, 59.200], ["M9", 45.140, 90.400], ["M9", 45.140, 96.400], ["M9", 45.140, 102.400], ["M9", 50.540, 90.400], ["M9", 50.540, 96.400], ["M9", 50.540, 102.400], ["M9", 55.940, 90.400], ["M9", 55.940, 96.400], ["M9", 55.940, 102.400], ["M9", 45.140, 133.600], ["M9", 45.140, 139.600], ["M9", 45.140, 145.600], ["M9", 50.540, 133.600], ["M9", 50.540, 139.600], ["M9", 50.540, 145.600], ["M9", 55.940, 133.600], ["M9", 55.940, 139.600], ["M9", 55.940, 145.600], ["M9", 45.140, 176.800], ["M9", 45.140, 182.800], ["M9", 45.140, 188.800], ["M9", 50.540, 176.800], ["M9", 50.540, 182.800], ["M9", 50.540, 188.800], ["M9", 55.940, 176.800], ["M9", 55.940, 182.800], ["M9", 55.940, 188.800], ["M9", 45.140, 220.000], ["M9", 45.140, 226.000], ["M9", 45.140, 232.000], ["M9", 50.540, 220.000], ["M9", 50.540, 226.000], ["M9", 50.540, 232.000], ["M9", 55.940, 220.000], ["M9", 55.940, 226.000], ["M9", 55.940, 232.000], ["M9", 45.140, 263.200], ["M9", 45.140, 269.200], ["M9", 45.140, 275.200], ["M9", 50.540, 263.200], ["M9", 50.540, 269.200], ["M9", 50.540, 275.200], ["M9", 55.940, 263.200], ["M9", 55.940, 269.200], ["M9", 55.940, 275.200], ["M9", 45.140, 306.400], ["M9", 45.140, 312.400], ["M9", 45.140, 318.400], ["M9", 50.540, 306.400], ["M9", 50.540, 312.400], ["M9", 50.540, 318.400], ["M9", 55.940, 306.400], ["M9", 55.940, 312.400], ["M9", 55.940, 318.400], ["M9", 45.140, 349.600], ["M9", 45.140, 355.600], ["M9", 45.140, 361.600], ["M9", 50.540, 349.600], ["M9", 50.540, 355.600], ["M9", 50.540, 361.600], ["M9", 55.940, 349.600], ["M9", 55.940, 355.600], ["M9", 55.940, 361.600], ["M9", 45.140, 392.800], ["M9", 45.140, 398.800], ["M9", 45.140, 404.800], ["M9", 50.540, 392.800], ["M9", 50.540, 398.800], ["M9", 50.540, 404.800], ["M9", 55.940, 392.800], ["M9", 55.940, 398.800], ["M9", 55.940, 404.800], ["M9", 88.340, 4.000], ["M9", 88.340, 10.000], ["M9", 88.340, 16.000], ["M9", 93.740, 4.000], ["M9", 93.740, 10.000], ["M9", 93.740, 16.000], ["M9", 99.140, 4.000], ["M9", 99.140, 10.000], ["M9", 99.140, 16.000], ["M9", 88.340, 47.200], ["M9", 88.340, 53.200], ["M9", 88.340, 59.200], ["M9", 93.740, 47.200], ["M9", 93.740, 53.200], ["M9", 93.740, 59.200], ["M9", 99.140, 47.200], ["M9", 99.140, 53.200], ["M9", 99.140, 59.200], ["M9", 88.340, 90.400], ["M9", 88.340, 96.400], ["M9", 88.340, 102.400], ["M9", 93.740, 90.400], ["M9", 93.740, 96.400], ["M9", 93.740, 102.400], ["M9", 99.140, 90.400], ["M9", 99.140, 96.400], ["M9", 99.140, 102.400], ["M9", 88.340, 133.600], ["M9", 88.340, 139.600], ["M9", 88.340, 145.600], ["M9", 93.740, 133.600], ["M9", 93.740, 139.600], ["M9", 93.740, 145.600], ["M9", 99.140, 133.600], ["M9", 99.140, 139.600], ["M9", 99.140, 145.600], ["M9", 88.340, 176.800], ["M9", 88.340, 182.800], ["M9", 88.340, 188.800], ["M9", 93.740, 176.800], ["M9", 93.740, 182.800], ["M9", 93.740, 188.800], ["M9", 99.140, 176.800], ["M9", 99.140, 182.800], ["M9", 99.140, 188.800], ["M9", 88.340, 220.000], ["M9", 88.340, 226.000], ["M9", 88.340, 232.000], ["M9", 93.740, 220.000], ["M9", 93.740, 226.000], ["M9", 93.740, 232.000], ["M9", 99.140, 220.000], ["M9", 99.140, 226.000], ["M9", 99.140, 232.000], ["M9", 88.340, 263.200], ["M9", 88.340, 269.200], ["M9", 88.340, 275.200], ["M9", 93.740, 263.200], ["M9", 93.740, 269.200], ["M9", 93.740, 275.200], ["M9", 99.140, 263.200], ["M9", 99.140, 269.200], ["M9", 99.140, 275.200], ["M9", 88.340, 306.400], ["M9", 88.340, 312.400], ["M9", 88.340, 318.400], ["M9", 93.740, 306.400], ["M9", 93.740, 312.400], ["M9", 93.740, 318.400], ["M9", 99.140, 306.400], ["M9", 99.140, 312.400], ["M9", 99.140, 318.400], ["M9", 88.340, 349.600], ["M9", 88.340, 355.600], ["M9", 88.340, 361.600], ["M9", 93.740, 349.600], ["M9", 93.740, 355.600], ["M9", 93.740, 361.600], ["M9", 99.140, 349.600], ["M9", 99.140, 355.600], ["M9", 99.140, 361.600], ["M9", 88.340, 392.800], ["M9", 88.340, 398.800], ["M9", 88.340, 404.800], ["M9", 93.740, 392.800], ["M9", 93.740, 398.800], ["M9", 93.740, 404.800], ["M9", 99.140, 392.800], ["M9", 99.140, 398.800], ["M9", 99.140, 404.800], ["M9", 131.540, 4.000], ["M9", 131.540, 10.000], ["M9", 131.540, 16.000], ["M9", 136.940, 4.000], ["M9", 136.940, 10.000], ["M9", 136.940, 16.000], ["M9", 142.340, 4.000], ["M9", 142.340, 10.000], ["M9", 142.340, 16.000], ["M9", 131.540, 47.200], ["M9", 131.540, 53.200], ["M9", 131.540, 59.200], ["M9", 136.940, 47.200], ["M9", 136.940, 53.200], ["M9", 136.940, 59.200], ["M9", 142.340, 47.200], ["M9", 142.340, 53.200], ["M9", 142.340, 59.200], ["M9", 131.540, 90.400], ["M9", 131.540, 96.400], ["M9", 131.540, 102.400], ["M9", 136.940, 90.400], ["M9", 136.940, 96.400], ["M9", 136.940, 102.400], ["M9", 142.340, 90.400], ["M9", 142.340, 96.400], ["M9", 142.340, 102.400], ["M9", 131.540, 133.600], ["M9", 131.540, 139.600], ["M9", 131.540, 145.600], ["M9", 136.940, 133.600], ["M9", 136.940, 139.600], ["M9", 136.940, 145.600], ["M9", 142.340, 133.600], ["M9", 142.340, 139.600], ["M9", 142.340, 145.600], ["M9", 131.540, 176.800], ["M9", 131.540, 182.800], ["M9", 131.540, 188.800], ["M9", 136.940, 176.800], ["M9", 136.940, 182.800], ["M9", 136.940, 188.800], ["M9", 142.340, 176.800], ["M9", 142.340, 182.800], ["M9", 142.340, 188.800], ["M9", 131.540, 220.000], ["M9", 131.540, 226.000], ["M9", 131.540, 232.000], ["M9", 136.940, 220.000], ["M9", 136.940, 226.000], ["M9", 136.940, 232.000], ["M9", 142.340, 220.000], ["M9", 142.340, 226.000], ["M9", 142.340, 232.000], ["M9", 131.540, 263.200], ["M9", 131.540, 269.200], ["M9", 131.540, 275.200], ["M9", 136.940, 263.200], ["M9", 136.940, 269.200], ["M9", 136.940, 275.200], ["M9", 142.340, 263.200], ["M9", 142.340, 269.200], ["M9", 142.340, 275.200], ["M9", 131.540, 306.400], ["M9", 131.540, 312.400], ["M9", 131.540, 318.400], ["M9", 136.940, 306.400], ["M9", 136.940, 312.400], ["M9", 136.940, 318.400], ["M9", 142.340, 306.400], ["M9", 142.340, 312.400], ["M9", 142.340, 318.400], ["M9", 131.540, 349.600], ["M9", 131.540, 355.600], ["M9", 131.540, 361.600], ["M9", 136.940, 349.600], ["M9", 136.940, 355.600], ["M9", 136.940, 361.600], ["M9", 142.340, 349.600], ["M9", 142.340, 355.600], ["M9", 142.340, 361.600], ["M9", 131.540, 392.800], ["M9", 131.540, 398.800], ["M9", 131.540, 404.800], ["M9", 136.940, 392.800], ["M9", 136.940, 398.800], ["M9", 136.940, 404.800], ["M9", 142.340, 392.800], ["M9", 142.340, 398.800], ["M9", 142.340, 404.800], ["M9", 174.740, 4.000], ["M9", 174.740, 10.000], ["M9", 174.740, 16.000], ["M9", 180.140, 4.000], ["M9", 180.140, 10.000], ["M9", 180.140, 16.000], ["M9", 185.540, 4.000], ["M9", 185.540, 10.000], ["M9", 185.540, 16.000], ["M9", 174.740, 47.200], ["M9", 174.740, 53.200], ["M9", 174.740, 59.200], ["M9", 180.140, 47.200], ["M9", 180.140, 53.200], ["M9", 180.140, 59.200], ["M9", 185.540, 47.200], ["M9", 185.540, 53.200], ["M9", 185.540, 59.200], ["M9", 174.740, 90.400], ["M9", 174.740, 96.400], ["M9", 174.740, 102.400], ["M9", 180.140, 90.400], ["M9", 180.140, 96.400], ["M9", 180.140, 102.400], ["M9", 185.540, 90.400], ["M9", 185.540, 96.400], ["M9", 185.540, 102.400], ["M9", 174.740, 133.600], ["M9", 174.740, 139.600], ["M9", 174.740, 145.600], ["M9", 180.140, 133.600], ["M9", 180.140, 139.600], ["M9", 180.140, 145.600], ["M9", 185.540, 133.600], ["M9", 185.540, 139.600], ["M9", 185.540, 145.600], ["M9", 174.740, 176.800], ["M9", 174.740, 182.800], ["M9", 174.740, 188.800], ["M9", 180.140, 176.800], ["M9", 180.140, 182.800], ["M9", 180.140, 188.800], ["M9", 185.540, 176.800], ["M9", 185.540, 182.800], ["M9", 185.540, 188.800], ["M9", 174.740, 220.000], ["M9", 174.740, 226.000], ["M9", 174.740, 232.000], ["M9", 180.140, 220.000], ["M9", 180.140, 226.000], ["M9", 180.140, 232.000], ["M9", 185.540, 220.000], ["M9", 185.540, 226.000], ["M9", 185.540, 232.000], ["M9", 174.740, 263.200], ["M9", 174.740, 269.200], ["M9", 174.740, 275.200], ["M9", 180.140, 263.200], ["M9", 180.140, 269.200], ["M9", 180.140, 275.200], ["M9", 185.540, 263.200], ["M9", 185.540, 269.200], ["M9", 185.540, 275.200], ["M9", 174.740, 306.400], ["M9", 174.740, 312.400], ["M9", 174.740, 318.400], ["M9", 180.140, 306.400], ["M9", 180.140, 312.400], ["M9", 180.140, 318.400], ["M9", 185.540, 306.400], ["M9", 185.540, 312.400], ["M9", 185.540, 318.400], ["M9", 174.740, 349.600], ["M9", 174.740, 355.600], ["M9", 174.740, 361.600], ["M9", 180.140, 349.600], ["M9", 180.140, 355.600], ["M9", 180.140, 361.600], ["M9", 185.540, 349.600], ["M9", 185.540, 355.600], ["M9", 185.540, 361.600], ["M9", 174.740, 392.800], ["M9", 174.740, 398.800], ["M9", 174.740, 404.800], ["M9", 180.140, 392.800], ["M9", 180.140, 398.800], ["M9", 180.140, 404.800], ["M9", 185.540, 392.800], ["M9", 185.540, 398.800], ["M9", 185.540, 404.800], ["M9", 217.940, 4.000], ["M9", 217.940, 10.000], ["M9", 217.940, 16.000], ["M9", 223.340, 4.000], ["M9", 223.340, 10.000], ["M9", 223.340, 16.000], ["M9", 228.740, 4.000], ["M9", 228.740, 10.000], ["M9", 228.740, 16.000], ["M9", 217.940, 47.200], ["M9", 217.940, 53.200], ["M9", 217.940, 59.200], ["M9", 223.340, 47.200], ["M9", 223.340, 53.200], ["M9", 223.340, 59.200], ["M9", 228.740, 47.200], ["M9", 228.740, 53.200], ["M9", 228.740, 59.200], ["M9", 217.940, 90.400], ["M9", 217.940, 96.400], ["M9", 217.940, 102.400], ["M9", 223.340, 90.400], ["M9", 223.340, 96.400], ["M9", 223.340, 102.400], ["M9", 228.740, 90.400], ["M9", 228.740, 96.400], ["M9", 228.740, 102.400], ["M9", 217.940, 133.600], ["M9", 217.940, 139.600], ["M9", 217.940, 145.600], ["M9", 223.340, 133.600], ["M9", 223.340, 139.600], ["M9", 223.340, 145.600], ["M9", 228.740, 133.600], ["M9", 228.740, 139.600], ["M9", 228.740, 145.600], ["M9", 217.940, 176.800], ["M9", 217.940, 182.800], ["M9", 217.940, 188.800], ["M9", 223.340, 176.800], ["M9", 223.340, 182.800], ["M9", 223.340, 188.800], ["M9", 228.740, 176.800], ["M9", 228.740, 182.800], ["M9", 228.740, 188.800], ["M9", 217.940, 220.000], ["M9", 217.940, 226.000], ["M9", 217.940, 232.000], ["M9", 223.340, 220.000], ["M9", 223.340, 226.000], ["M9", 223.340, 232.000], ["M9", 228.740, 220.000], ["M9", 228.740, 226.000], ["M9", 228.740, 232.000], ["M9", 217.940, 263.200], ["M9", 217.940, 269.200], ["M9", 217.940, 275.200], ["M9", 223.340, 263.200], ["M9", 223.340, 269.200], ["M9", 223.340, 275.200], ["M9", 228.740, 263.200], ["M9", 228.740, 269.200], ["M9", 228.740, 275.200], ["M9", 217.940, 306.400], ["M9", 217.940, 312.400], ["M9", 217.940, 318.400], ["M9", 223.340, 306.400], ["M9", 223.340, 312.400], ["M9", 223.340, 318.400], ["M9", 228.740, 306.400], ["M9", 228.740, 312.400], ["M9", 228.740, 318.400], ["M9", 217.940, 349.600], ["M9", 217.940, 355.600], ["M9", 217.940, 361.600], ["M9", 223.340, 349.600], ["M9", 223.340, 355.600], ["M9", 223.340, 361.600], ["M9", 228.740, 349.600], ["M9", 228.740, 355.600], ["M9", 228.740, 361.600], ["M9", 217.940, 392.800], ["M9", 217.940, 398.800], ["M9", 217.940, 404.800], ["M9", 223.340, 392.800], ["M9", 223.340, 398.800], ["M9", 223.340, 404.800], ["M9", 228.740, 392.800], ["M9", 228.740, 398.800], ["M9", 228.740, 404.800], ["M9", 261.140, 4.000], ["M9", 261.140, 10.000], ["M9", 261.140, 16.000], ["M9", 266.540, 4.000], ["M9", 266.540, 10.000], ["M9", 266.540, 16.000], ["M9", 271.940, 4.000], ["M9", 271.940, 10.000], ["M9", 271.940, 16.000], ["M9", 261.140, 47.200], ["M9", 261.140, 53.200], ["M9", 261.140, 59.200], ["M9", 266.540, 47.200], ["M9", 266.540, 53.200], ["M9", 266.540, 59.200], ["M9", 271.940, 47.200], ["M9", 271.940, 53.200], ["M9", 271.940, 59.200], ["M9", 261.140, 90.400], ["M9", 261.140, 96.400], ["M9", 261.140, 102.400], ["M9", 266.540, 90.400], ["M9", 266.540, 96.400], ["M9", 266.540, 102.400], ["M9", 271.940, 90.400], ["M9", 271.940, 96.400], ["M9", 271.940, 102.400], ["M9", 261.140, 133.600], ["M9", 261.140, 139.600], ["M9", 261.140, 145.600], ["M9", 266.540, 133.600], ["M9", 266.540, 139.600], ["M9", 266.540, 145.600], ["M9", 271.940, 133.600], ["M9", 271.940, 139.600], ["M9", 271.940, 145.600], ["M9", 261.140, 176.800], ["M9", 261.140, 182.800], ["M9", 261.140, 188.800], ["M9", 266.540, 176.800], ["M9", 266.540, 182.800], ["M9", 266.540, 188.800], ["M9", 271.940, 176.800], ["M9", 271.940, 182.800], ["M9", 271.940, 188.800], ["M9", 304.340, 4.000], ["M9", 304.340, 10.000], ["M9", 304.340, 16.000], ["M9", 309.740, 4.000], ["M9", 309.740, 10.000], ["M9", 309.740, 16.000], ["M9", 315.140, 4.000], ["M9", 315.140, 10.000], ["M9", 315.140, 16.000], ["M9", 304.340, 47.200], ["M9", 304.340, 53.200], ["M9", 304.340, 59.200], ["M9", 309.740, 47.200], ["M9", 309.740, 53.200], ["M9", 309.740, 59.200], ["M9", 315.140, 47.200], ["M9", 315.140, 53.200], ["M9", 315.140, 59.200], ["M9", 304.340, 90.400], ["M9", 304.340, 96.400], ["M9", 304.340, 102.400], ["M9", 309.740, 90.400], ["M9", 309.740, 96.400], ["M9", 309.740, 102.400], ["M9", 315.140, 90.400], ["M9", 315.140, 96.400], ["M9", 315.140, 102.400], ["M9", 304.340, 133.600], ["M9", 304.340, 139.600], ["M9", 304.340, 145.600], ["M9", 309.740, 133.600], ["M9", 309.740, 139.600], ["M9", 309.740, 145.600], ["M9", 315.140, 133.600], ["M9", 315.140, 139.600], ["M9", 315.140, 145.600], ["M9", 304.340, 176.800], ["M9", 304.340, 182.800], ["M9", 304.340, 188.800], ["M9", 309.740, 176.800], ["M9", 309.740, 182.800], ["M9", 309.740, 188.800], ["M9", 315.140, 176.800], ["M9", 315.140, 182.800], ["M9", 315.140, 188.800], ["M9", 347.540, 4.000], ["M9", 347.540, 10.000], ["M9", 347.540, 16.000], ["M9", 352.940, 4.000], ["M9", 352.940, 10.000], ["M9", 352.940, 16.000], ["M9", 358.340, 4.000], ["M9", 358.340, 10.000], ["M9", 358.340, 16.000], ["M9", 347.540, 47.200], ["M9", 347.540, 53.200], ["M9", 347.540, 59.200], ["M9", 352.940, 47.200], ["M9", 352.940, 53.200], ["M9", 352.940, 59.200], ["M9", 358.340, 47.200], ["M9", 358.340, 53.200], ["M9", 358.340, 59.200], ["M9", 347.540, 90.400], ["M9", 347.540, 96.400], ["M9", 347.540, 102.400], ["M9", 352.940, 90.400], ["M9", 352.940, 96.400], ["M9", 352.940, 102.400], ["M9", 358.340, 90.400], ["M9", 358.340, 96.400], ["M9", 358.340, 102.400], ["M9", 347.540, 133.600], ["M9", 347.540, 139.600], ["M9", 347.540, 145.600], ["M9", 352.940, 133.600], ["M9", 352.940, 139.600], ["M9", 352.940, 145.600], ["M9", 358.340, 133.600], ["M9", 358.340, 139.600], ["M9", 358.340, 145.600], ["M9", 347.540, 176.800], ["M9", 347.540, 182.800], ["M9", 347.540, 188.800], ["M9", 352.940, 176.800], ["M9", 352.940, 182.800], ["M9", 352.940, 188.800], ["M9", 358.340, 176.800], ["M9", 358.340, 182.800], ["M9", 358.340, 188.800], ["M9", 390.740, 4.000], ["M9", 390.740, 10.000], ["M9", 390.740, 16.000], ["M9", 396.140, 4.000], ["M9", 396.140, 10.000], ["M9", 396.140, 16.000], ["M9", 401.540, 4.000], ["M9", 401.540, 10.000], ["M9", 401.540, 16.000], ["M9", 390.740, 47.200], ["M9", 390.740, 53.200], ["M9", 390.740, 59.200], ["M9", 396.140, 47.200], ["M9", 396.140, 53.200], ["M9", 396.140, 59.200], ["M9", 401.540, 47.200], ["M9", 401.540, 53.200], ["M9", 401.540, 59.200], ["M9", 390.740, 90.400], ["M9", 390.740, 96.400], ["M9", 390.740, 102.400], ["M9", 396.140, 90.400], ["M9", 396.140, 96.400], ["M9", 396.140, 102.400], ["M9", 401.540, 90.400], ["M9", 401.540, 96.400], ["M9", 401.540, 102.400], ["M9", 390.740, 133.600], ["M9", 390.740, 139.600], ["M9", 390.740, 145.600], ["M9", 396.140, 133.600], ["M9", 396.140, 139.600], ["M9", 396.140, 145.600], ["M9", 401.540, 133.600], ["M9", 401.540, 139.600], ["M9", 401.540, 145.600], ["M9", 390.740, 176.800], ["M9", 390.740, 182.800], ["M9", 390.740, 188.800], ["M9", 396.140, 176.800], ["M9", 396.140, 182.800], ["M9", 396.140, 188.800], ["M9", 401.540, 176.800], ["M9", 401.540, 182.800], ["M9", 401.540, 188.800], ["M9", 433.940, 4.000], ["M9", 433.940, 10.000], ["M9", 433.940, 16.000], ["M9", 439.340, 4.000], ["M9", 439.340, 10.000], ["M9", 439.340, 16.000], ["M9", 444.740, 4.000], ["M9", 444.740, 10.000], ["M9", 444.740, 16.000], ["M9", 433.940, 47.200], ["M9", 433.940, 53.200], ["M9", 433.940, 59.200], ["M9", 439.340, 47.200], ["M9", 439.340, 53.200], ["M9", 439.340, 59.200], ["M9", 444.740, 47.200], ["M9", 444.740, 53.200], ["M9", 444.740, 59.200], ["M9", 433.940, 90.400], ["M9", 433.940, 96.400], ["M9", 433.940, 102.400], ["M9", 439.340, 90.400], ["M9", 439.340, 96.400], ["M9", 439.340, 102.400], ["M9", 444.740, 90.400], ["M9", 444.740, 96.400], ["M9", 444.740, 102.400], ["M9", 433.940, 133.600], ["M9", 433.940, 139.600], ["M9", 433.940, 145.600], ["M9", 439.340, 133.600], ["M9", 439.340, 139.600], ["M9", 439.340, 145.600], ["M9", 444.740, 133.600], ["M9", 444.740, 139.600], ["M9", 444.740, 145.600], ["M9", 433.940, 176.800], ["M9", 433.940, 182.800], ["M9", 433.940, 188.800], ["M9", 439.340, 176.800], ["M9", 439.340, 182.800], ["M9", 439.340, 188.800], ["M9", 444.740, 176.800], ["M9", 444.740, 182.800], ["M9", 444.740, 188.800], ["M9", 477.140, 4.000], ["M9", 477.140, 10.000], ["M9", 477.140, 16.000], ["M9", 482.540, 4.000], ["M9", 482.540, 10.000], ["M9", 482.540, 16.000], ["M9", 487.940, 4.000], ["M9", 487.940, 10.000], ["M9", 487.940, 16.000], ["M9", 477.140, 47.200], ["M9", 477.140, 53.200], ["M9", 477.140, 59.200], ["M9", 482.540, 47.200], ["M9", 482.540, 53.200], ["M9", 482.540, 59.200], ["M9", 487.940, 47.200], ["M9", 487.940, 53.200], ["M9", 487.940, 59.200], ["M9", 477.140, 90.400], ["M9", 477.140, 96.400], ["M9", 477.140, 102.400], ["M9", 482.540, 90.400], ["M9", 482.540, 96.400], ["M9", 482.540, 102.400], ["M9", 487.940, 90.400], ["M9", 487.940, 96.400], ["M9", 487.940, 102.400], ["M9", 477.140, 133.600], ["M9", 477.140, 139.600], ["M9", 477.140, 145.600], ["M9", 482.540, 133.600], ["M9", 482.540, 139.600], ["M9", 482.540, 145.600], ["M9", 487.940, 133.600], ["M9", 487.940, 139.600], ["M9", 487.940, 145.600], ["M9", 477.140, 176.800], ["M9", 477.140, 182.800], ["M9", 477.140, 188.800], ["M9", 482.540, 176.800], ["M9", 482.540, 182.800], ["M9", 482.540, 188.800], ["M9", 487.940, 176.800], ["M9", 487.940, 182.800], ["M9", 487.940, 188.800]]
sources.VSS = [["M9", 21.140, 25.600], ["M9", 21.140, 31.600], ["M9", 21.140, 37.600], ["M9", 26.540, 25.600], ["M9", 26.540, 31.600], ["M9", 26.540, 37.600], ["M9", 31.940, 25.600], ["M9", 31.940, 31.600], ["M9", 31.940, 37.600], ["M9", 21.140, 68.800], ["M9", 21.140, 74.800], ["M9", 21.140, 80.800], ["M9", 26.540, 68.800], ["M9", 26.540, 74.800], ["M9", 26.540, 80.800], ["M9", 31.940, 68.800], ["M9", 31.940, 74.800], ["M9", 31.940, 80.800], ["M9", 21.140, 112.000], ["M9", 21.140, 118.000], ["M9", 21.140, 124.000], ["M9", 26.540, 112.000], ["M9", 26.540, 118.000], ["M9", 26.540, 124.000], ["M9", 31.940, 112.000], ["M9", 31.940, 118.000], ["M9", 31.940, 124.000], ["M9", 21.140, 155.200], ["M9", 21.140, 161.200], ["M9", 21.140, 167.200], ["M9", 26.540, 155.200], ["M9", 26.540, 161.200], ["M9", 26.540, 167.200], ["M9", 31.940, 155.200], ["M9", 31.940, 161.200], ["M9", 31.940, 167.200], ["M9", 21.140, 198.400], ["M9", 21.140, 204.400], ["M9", 21.140, 210.400], ["M9", 26.540, 198.400], ["M9", 26.540, 204.400], ["M9", 26.540, 210.400], ["M9", 31.940, 198.400], ["M9", 31.940, 204.400], ["M9", 31.940, 210.400], ["M9", 21.140, 241.600], ["M9", 21.140, 247.600], ["M9", 21.140, 253.600], ["M9", 26.540, 241.600], ["M9", 26.540, 247.600], ["M9", 26.540, 253.600], ["M9", 31.940, 241.600], ["M9", 31.940, 247.600], ["M9", 31.940, 253.600], ["M9", 21.140, 284.800], ["M9", 21.140, 290.800], ["M9", 21.140, 296.800], ["M9", 26.540, 284.800], ["M9", 26.540, 290.800], ["M9", 26.540, 296.800], ["M9", 31.940, 284.800], ["M9", 31.940, 290.800], ["M9", 31.940, 296.800], ["M9", 21.140, 328.000], ["M9", 21.140, 334.000], ["M9", 21.140, 340.000], ["M9", 26.540, 328.000], ["M9", 26.540, 334.000], ["M9", 26.540, 340.000], ["M9", 31.940, 328.000], ["M9", 31.940, 334.000], ["M9", 31.940, 340.000], ["M9", 21.140, 371.200], ["M9", 21.140, 377.200], ["M9", 21.140, 383.200], ["M9", 26.540, 371.200], ["M9", 26.540, 377.200], ["M9", 26.540, 383.200], ["M9", 31.940, 371.200], ["M9", 31.940, 377.200], ["M9", 31.940, 383.200], ["M9", 21.140, 414.400], ["M9", 21.140, 420.400], ["M9", 21.140, 426.400], ["M9", 26.540, 414.400], ["M9", 26.540, 420.400], ["M9", 26.540, 426.400], ["M9", 31.940, 414.400], ["M9", 31.940, 420.400], ["M9", 31.940, 426.400], ["M9", 64.340, 25.600], ["M9", 64.340, 31.600], ["M9", 64.340, 37.600], ["M9", 69.740, 25.600], ["M9", 69.740, 31.600], ["M9", 69.740, 37.600], ["M9", 75.140, 25.600], ["M9", 75.140, 31.600], ["M9", 75.140, 37.600], ["M9", 64.340, 68.800], ["M9", 64.340, 74.800], ["M9", 64.340, 80.800], ["M9", 69.740, 68.800], ["M9", 69.740, 74.800], ["M9", 69.740, 80.800], ["M9", 75.140, 68.800], ["M9", 75.140, 74.800], ["M9", 75.140, 80.800], ["M9", 64.340, 112.000], ["M9", 64.340, 118.000], ["M9", 64.340, 124.000], ["M9", 69.740, 112.000], ["M9", 69.740, 118.000], ["M9", 69.740, 124.000], ["M9", 75.140, 112.000], ["M9", 75.140, 118.000], ["M9", 75.140, 124.000], ["M9", 64.340, 155.200], ["M9", 64.340, 161.200], ["M9", 64.340, 167.200], ["M9", 69.740, 155.200], ["M9", 69.740, 161.200], ["M9", 69.740, 167.200], ["M9", 75.140, 155.200], ["M9", 75.140, 161.200], ["M9", 75.140, 167.200], ["M9", 64.340, 198.400], ["M9", 64.340, 204.400], ["M9", 64.340, 210.400], ["M9", 69.740, 198.400], ["M9", 69.740, 204.400], ["M9", 69.740, 210.400], ["M9", 75.140, 198.400], ["M9", 75.140, 204.400], ["M9", 75.140, 210.400], ["M9", 64.340, 241.600], ["M9", 64.340, 247.600], ["M9", 64.340, 253.600], ["M9", 69.740, 241.600], ["M9", 69.740, 247.600], ["M9", 69.740, 253.600], ["M9", 75.140, 241.600], ["M9", 75.140, 247.600], ["M9", 75.140, 253.600], ["M9", 64.340, 284.800], ["M9", 64.340, 290.800], ["M9", 64.340, 296.800], ["M9", 69.740, 284.800], ["M9", 69.740, 290.800], ["M9", 69.740, 296.800], ["M9", 75.140, 284.800], ["M9", 75.140, 290.800], ["M9", 75.140, 296.800], ["M9", 64.340, 328.000], ["M9", 64.340, 334.000], ["M9", 64.340, 340.000], ["M9", 69.740, 328.000], ["M9", 69.740, 334.000], ["M9", 69.740, 340.000], ["M9", 75.140, 328.000], ["M9", 75.140, 334.000], ["M9", 75.140, 340.000], ["M9", 64.340, 371.200], ["M9", 64.340, 377.200], ["M9", 64.340, 383.200], ["M9", 69.740, 371.200], ["M9", 69.740, 377.200], ["M9", 69.740, 383.200], ["M9", 75.140, 371.200], ["M9", 75.140, 377.200], ["M9", 75.140, 383.200], ["M9", 64.340, 414.400], ["M9", 64.340, 420.400], ["M9", 64.340, 426.400], ["M9", 69.740, 414.400], ["M9", 69.740, 420.400], ["M9", 69.740, 426.400], ["M9", 75.140, 414.400], ["M9", 75.140, 420.400], ["M9", 75.140, 426.400], ["M9", 107.540, 25.600], ["M9", 107.540, 31.600], ["M9", 107.540, 37.600], ["M9", 112.940, 25.600], ["M9", 112.940, 31.600], ["M9", 112.940, 37.600], ["M9", 118.340, 25.600], ["M9", 118.340, 31.600], ["M9", 118.340, 37.600], ["M9", 107.540, 68.800], ["M9", 107.540, 74.800], ["M9", 107.540, 80.800], ["M9", 112.940, 68.800], ["M9", 112.940, 74.800], ["M9", 112.940, 80.800], ["M9", 118.340, 68.800], ["M9", 118.340, 74.800], ["M9", 118.340, 80.800], ["M9", 107.540, 112.000], ["M9", 107.540, 118.000], ["M9", 107.540, 124.000], ["M9", 112.940, 112.000], ["M9", 112.940, 118.000], ["M9", 112.940, 124.000], ["M9", 118.340, 112.000], ["M9", 118.340, 118.000], ["M9", 118.340, 124.000], ["M9", 107.540, 155.200], ["M9", 107.540, 161.200], ["M9", 107.540, 167.200], ["M9", 112.940, 155.200], ["M9", 112.940, 161.200], ["M9", 112.940, 167.200], ["M9", 118.340, 155.200], ["M9", 118.340, 161.200], ["M9", 118.340, 167.200], ["M9", 107.540, 198.400], ["M9", 107.540, 204.400], ["M9", 107.540, 210.400], ["M9", 112.940, 198.400], ["M9", 112.940, 204.400], ["M9", 112.940, 210.400], ["M9", 118.340, 198.400], ["M9", 118.340, 204.400], ["M9", 118.340, 210.400], ["M9", 107.540, 241.600], ["M9", 107.540, 247.600], ["M9", 107.540, 253.600], ["M9", 112.940, 241.600], ["M9", 112.940, 247.600], ["M9", 112.940, 253.600], ["M9", 118.340, 241.600], ["M9", 118.340, 247.600], ["M9", 118.340, 253.600], ["M9", 107.540, 284.800], ["M9", 107.540, 290.800], ["M9", 107.540, 296.800], ["M9", 112.940, 284.800], ["M9", 112.940, 290.800], ["M9", 112.940, 296.800], ["M9", 118.340, 284.800], ["M9", 118.340, 290.800], ["M9", 118.340, 296.800], ["M9", 107.540, 328.000], ["M9", 107.540, 334.000], ["M9", 107.540, 340.000], ["M9", 112.940, 328.000], ["M9", 112.940, 334.000], ["M9", 112.940, 340.000], ["M9", 118.340, 328.000], ["M9", 118.340, 334.000], ["M9", 118.340, 340.000], ["M9", 107.540, 371.200], ["M9", 107.540, 377.200], ["M9", 107.540, 383.200], ["M9", 112.940, 371.200], ["M9", 112.940, 377.200], ["M9", 112.940, 383.200], ["M9", 118.340, 371.200], ["M9", 118.340, 377.200], ["M9", 118.340, 383.200], ["M9", 107.540, 414.400], ["M9", 107.540, 420.400], ["M9", 107.540, 426.400], ["M9", 112.940, 414.400], ["M9", 112.940, 420.400], ["M9", 112.940, 426.400], ["M9", 118.340, 414.400], ["M9", 118.340, 420.400], ["M9", 118.340, 426.400], ["M9", 150.740, 25.600], ["M9", 150.740, 31.600], ["M9", 150.740, 37.600], ["M9", 156.140, 25.600], ["M9", 156.140, 31.600], ["M9", 156.140, 37.600], ["M9", 161.540, 25.600], ["M9", 161.540, 31.600], ["M9", 161.540, 37.600], ["M9", 150.740, 68.800], ["M9", 150.740, 74.800], ["M9", 150.740, 80.800], ["M9", 156.140, 68.800], ["M9", 156.140, 74.800], ["M9", 156.140, 80.800], ["M9", 161.540, 68.800], ["M9", 161.540, 74.800], ["M9", 161.540, 80.800], ["M9", 150.740, 112.000], ["M9", 150.740, 118.000], ["M9", 150.740, 124.000], ["M9", 156.140, 112.000], ["M9", 156.140, 118.000], ["M9", 156.140, 124.000], ["M9", 161.540, 112.000], ["M9", 161.540, 118.000], ["M9", 161.540, 124.000], ["M9", 150.740, 155.200], ["M9", 150.740, 161.200], ["M9", 150.740, 167.200], ["M9", 156.140, 155.200], ["M9", 156.140, 161.200], ["M9", 156.140, 167.200], ["M9", 161.540, 155.200], ["M9", 161.540, 161.200], ["M9", 161.540, 167.200], ["M9", 150.740, 198.400], ["M9", 150.740, 204.400], ["M9", 150.740, 210.400], ["M9", 156.140, 198.400], ["M9", 156.140, 204.400], ["M9", 156.140, 210.400], ["M9", 161.540, 198.400], ["M9", 161.540, 204.400], ["M9", 161.540, 210.400], ["M9", 150.740, 241.600], ["M9", 150.740, 247.600], ["M9", 150.740, 253.600], ["M9", 156.140, 241.600], ["M9", 156.140, 247.600], ["M9", 156.140, 253.600], ["M9", 161.540, 241.600], ["M9", 161.540, 247.600], ["M9", 161.540, 253.600], ["M9", 150.740, 284.800], ["M9", 150.740, 290.800], ["M9", 150.740, 296.800], ["M9", 156.140, 284.800], ["M9", 156.140, 290.800], ["M9", 156.140, 296.800], ["M9", 161.540, 284.800], ["M9", 161.540, 290.800], ["M9", 161.540, 296.800], ["M9", 150.740, 328.000], ["M9", 150.740, 334.000], ["M9", 150.740, 340.000], ["M9", 156.140, 328.000], ["M9", 156.140, 334.000], ["M9", 156.140, 340.000], ["M9", 161.540, 328.000], ["M9", 161.540, 334.000], ["M9", 161.540, 340.000], ["M9", 150.740, 371.200], ["M9", 150.740, 377.200], ["M9", 150.740, 383.200], ["M9", 156.140, 371.200], ["M9", 156.140, 377.200], ["M9", 156.140, 383.200], ["M9", 161.540, 371.200], ["M9", 161.540, 377.200], ["M9", 161.540, 383.200], ["M9", 150.740, 414.400], ["M9", 150.740, 420.400], ["M9", 150.740, 426.400], ["M9", 156.140, 414.400], ["M9", 156.140, 420.400], ["M9", 156.140, 426.400], ["M9", 161.540, 414.400], ["M9", 161.540, 420.400], ["M9", 161.540, 426.400], ["M9", 193.940, 25.600], ["M9", 193.940, 31.600], ["M9", 193.940, 37.600], ["M9", 199.340, 25.600], ["M9", 199.340, 31.600], ["M9", 199.340, 37.600], ["M9", 204.740, 25.600], ["M9", 204.740, 31.600], ["M9", 204.740, 37.600], ["M9", 193.940, 68.800], ["M9", 193.940, 74.800], ["M9", 193.940, 80.800], ["M9", 199.340, 68.800], ["M9", 199.340, 74.800], ["M9", 199.340, 80.800], ["M9", 204.740, 68.800], ["M9", 204.740, 74.800], ["M9", 204.740, 80.800], ["M9", 193.940, 112.000], ["M9", 193.940, 118.000], ["M9", 193.940, 124.000], ["M9", 199.340, 112.000], ["M9", 199.340, 118.000], ["M9", 199.340, 124.000], ["M9", 204.740, 112.000], ["M9", 204.740, 118.000], ["M9", 204.740, 124.000], ["M9", 193.940, 155.200], ["M9", 193.940, 161.200], ["M9", 193.940, 167.200], ["M9", 199.340, 155.200], ["M9", 199.340, 161.200], ["M9", 199.340, 167.200], ["M9", 204.740, 155.200], ["M9", 204.740, 161.200], ["M9", 204.740, 167.200], ["M9", 193.940, 198.400], ["M9", 193.940, 204.400], ["M9", 193.940, 210.400], ["M9", 199.340, 198.400], ["M9", 199.340, 204.400], ["M9", 199.340, 210.400], ["M9", 204.740, 198.400], ["M9", 204.740, 204.400], ["M9", 204.740, 210.400], ["M9", 193.940, 241.600], ["M9", 193.940, 247.600], ["M9", 193.940, 253.600], ["M9", 199.340, 241.600], ["M9", 199.340, 247.600], ["M9", 199.340, 253.600], ["M9", 204.740, 241.600], ["M9", 204.740, 247.600], ["M9", 204.740, 253.600], ["M9", 193.940, 284.800], ["M9", 193.940, 290.800], ["M9", 193.940, 296.800], ["M9", 199.340, 284.800], ["M9", 199.340, 290.800], ["M9", 199.340, 296.800], ["M9", 204.740, 284.800], ["M9", 204.740, 290.800], ["M9", 204.740, 296.800], ["M9", 193.940, 328.000], ["M9", 193.940, 334.000], ["M9", 193.940, 340.000], ["M9", 199.340, 328.000], ["M9", 199.340, 334.000], ["M9", 199.340, 340.000], ["M9", 204.740, 328.000], ["M9", 204.740, 334.000], ["M9", 204.740, 340.000], ["M9", 193.940, 371.200], ["M9", 193.940, 377.200], ["M9", 193.940, 383.200], ["M9", 199.340, 371.200], ["M9", 199.340, 377.200], ["M9", 199.340, 383.200], ["M9", 204.740, 371.200], ["M9", 204.740, 377.200], ["M9", 204.740, 383.200], ["M9", 193.940, 414.400], ["M9", 193.940, 420.400], ["M9", 193.940, 426.400], ["M9", 199.340, 414.400], ["M9", 199.340, 420.400], ["M9", 199.340, 426.400], ["M9", 204.740, 414.400], ["M9", 204.740, 420.400], ["M9", 204.740, 426.400], ["M9", 237.140, 25.600], ["M9", 237.140, 31.600], ["M9", 237.140, 37.600], ["M9", 242.540, 25.600], ["M9", 242.540, 31.600], ["M9", 242.540, 37.600], ["M9", 247.940, 25.600], ["M9", 247.940, 31.600], ["M9", 247.940, 37.600], ["M9", 237.140, 68.800], ["M9", 237.140, 74.800], ["M9", 237.140, 80.800], ["M9", 242.540, 68.800], ["M9", 242.540, 74.800], ["M9", 242.540, 80.800], ["M9", 247.940, 68.800], ["M9", 247.940, 74.800], ["M9", 247.940, 80.800], ["M9", 237.140, 112.000], ["M9", 237.140, 118.000], ["M9", 237.140, 124.000], ["M9", 242.540, 112.000], ["M9", 242.540, 118.000], ["M9", 242.540, 124.000], ["M9", 247.940, 112.000], ["M9", 247.940, 118.000], ["M9", 247.940, 124.000], ["M9", 237.140, 155.200], ["M9", 237.140, 161.200], ["M9", 237.140, 167.200], ["M9", 242.540, 155.200], ["M9", 242.540, 161.200], ["M9", 242.540, 167.200], ["M9", 247.940, 155.200], ["M9", 247.940, 161.200], ["M9", 247.940, 167.200], ["M9", 237.140, 198.400], ["M9", 237.140, 204.400], ["M9", 237.140, 210.400], ["M9", 242.540, 198.400], ["M9", 242.540, 204.400], ["M9", 242.540, 210.400], ["M9", 247.940, 198.400], ["M9", 247.940, 204.400], ["M9", 247.940, 210.400], ["M9", 237.140, 241.600], ["M9", 237.140, 247.600], ["M9", 237.140, 253.600], ["M9", 242.540, 241.600], ["M9", 242.540, 247.600], ["M9", 242.540, 253.600], ["M9", 247.940, 241.600], ["M9", 247.940, 247.600], ["M9", 247.940, 253.600], ["M9", 237.140, 284.800], ["M9", 237.140, 290.800], ["M9", 237.140, 296.800], ["M9", 242.540, 284.800], ["M9", 242.540, 290.800], ["M9", 242.540, 296.800], ["M9", 247.940, 284.800], ["M9", 247.940, 290.800], ["M9", 247.940, 296.800], ["M9", 237.140, 328.000], ["M9", 237.140, 334.000], ["M9", 237.140, 340.000], ["M9", 242.540, 328.000], ["M9", 242.540, 334.000], ["M9", 242.540, 340.000], ["M9", 247.940, 328.000], ["M9", 247.940, 334.000], ["M9", 247.940, 340.000], ["M9", 237.140, 371.200], ["M9", 237.140, 377.200], ["M9", 237.140, 383.200], ["M9", 242.540, 371.200], ["M9", 242.540, 377.200], ["M9", 242.540, 383.200], ["M9", 247.940, 371.200], ["M9", 247.940, 377.200], ["M9", 247.940, 383.200], ["M9", 237.140, 414.400], ["M9", 237.140, 420.400], ["M9", 237.140, 426.400], ["M9", 242.540, 414.400], ["M9", 242.540, 420.400], ["M9", 242.540, 426.400], ["M9", 247.940, 414.400], ["M9", 247.940, 420.400], ["M9", 247.940, 426.400], ["M9", 280.340, 25.600], ["M9", 280.340, 31.600], ["M9", 280.340, 37.600], ["M9", 285.740, 25.600], ["M9", 285.740, 31.600], ["M9", 285.740, 37.600], ["M9", 291.140, 25.600], ["M9", 291.140, 31.600], ["M9", 291.140, 37.600], ["M9", 280.340, 68.800], ["M9", 280.340, 74.800], ["M9", 280.340, 80.800], ["M9", 285.740, 68.800], ["M9", 285.740, 74.800], ["M9", 285.740, 80.800], ["M9", 291.140, 68.800], ["M9", 291.140, 74.800], ["M9", 291.140, 80.800], ["M9", 280.340, 112.000], ["M9", 280.340, 118.000], ["M9", 280.340, 124.000], ["M9", 285.740, 112.000], ["M9", 285.740, 118.000], ["M9", 285.740, 124.000], ["M9", 291.140, 112.000], ["M9", 291.140, 118.000], ["M9", 291.140, 124.000], ["M9", 280.340, 155.200], ["M9", 280.340, 161.200], ["M9", 280.340, 167.200], ["M9", 285.740, 155.200], ["M9", 285.740, 161.200], ["M9", 285.740, 167.200], ["M9", 291.140, 155.200], ["M9", 291.140, 161.200], ["M9", 291.140, 167.200], ["M9", 280.340, 198.400], ["M9", 280.340, 204.400], ["M9", 280.340, 210.400], ["M9", 285.740, 198.400], ["M9", 285.740, 204.400], ["M9", 285.740, 210.400], ["M9", 291.140, 198.400], ["M9", 291.140, 204.400], ["M9", 291.140, 210.400], ["M9", 323.540, 25.600], ["M9", 323.540, 31.600], ["M9", 323.540, 37.600], ["M9", 328.940, 25.600], ["M9", 328.940, 31.600], ["M9", 328.940, 37.600], ["M9", 334.340, 25.600], ["M9", 334.340, 31.600], ["M9", 334.340, 37.600], ["M9", 323.540, 68.800], ["M9", 323.540, 74.800], ["M9", 323.540, 80.800], ["M9", 328.940, 68.800], ["M9", 328.940, 74.800], ["M9", 328.940, 80.800], ["M9", 334.340, 68.800], ["M9", 334.340, 74.800], ["M9", 334.340, 80.800], ["M9", 323.540, 112.000], ["M9", 323.540, 118.000], ["M9", 323.540, 124.000], ["M9", 328.940, 112.000], ["M9", 328.940, 118.000], ["M9", 328.940, 124.000], ["M9", 334.340, 112.000], ["M9", 334.340, 118.000], ["M9", 334.340, 124.000], ["M9", 323.540, 155.200], ["M9", 323.540, 161.200], ["M9", 323.540, 167.200], ["M9", 328.940, 155.200], ["M9", 328.940, 161.200], ["M9", 328.940, 167.200], ["M9", 334.340, 155.200], ["M9", 334.340, 161.200], ["M9", 334.340, 167.200], ["M9", 323.540, 198.400], ["M9", 323.540, 204.400], ["M9", 323.540, 210.400], ["M9", 328.940, 198.400], ["M9", 328.940, 204.400], ["M9", 328.940, 210.400], ["M9", 334.340, 198.400], ["M9", 334.340, 204.400], ["M9", 334.340, 210.400], ["M9", 366.740, 25.600], ["M9", 366.740, 31.600], ["M9", 366.740, 37.600], ["M9", 372.140, 25.600], ["M9", 372.140, 31.600], ["M9", 372.140, 37.600], ["M9", 377.540, 25.600], ["M9", 377.540, 31.600], ["M9", 377.540, 37.600], ["M9", 366.740, 68.800], ["M9", 366.740, 74.800], ["M9", 366.740, 80.800], ["M9", 372.140, 68.800], ["M9", 372.140, 74.800], ["M9", 372.140, 80.800], ["M9", 377.540, 68.800], ["M9", 377.540, 74.800], ["M9", 377.540, 80.800], ["M9", 366.740, 112.000], ["M9", 366.740, 118.000], ["M9", 366.740, 124.000], ["M9", 372.140, 112.000], ["M9", 372.140, 118.000], ["M9", 372.140, 124.000], ["M9", 377.540, 112.000], ["M9", 377.540, 118.000], ["M9", 377.540, 124.000], ["M9", 366.740, 155.200], ["M9", 366.740, 161.200], ["M9", 366.740, 167.200], ["M9", 372.140, 155.200], ["M9", 372.140, 161.200], ["M9", 372.140, 167.200], ["M9", 377.540, 155.200], ["M9", 377.540, 161.200], ["M9", 377.540, 167.200], ["M9", 366.740, 198.400], ["M9", 366.740, 204.400], ["M9", 366.740, 210.400], ["M9", 372.140, 198.400], ["M9", 372.140, 204.400], ["M9", 372.140, 210.400], ["M9", 377.540, 198.400], ["M9", 377.540, 204.400], ["M9", 377.540, 210.400], ["M9", 409.940, 25.600], ["M9", 409.940, 31.600], ["M9", 409.940, 37.600], ["M9", 415.340, 25.600], ["M9", 415.340, 31.600], ["M9", 415.340, 37.600], ["M9", 420.740, 25.600], ["M9", 420.740, 31.600], ["M9", 420.740, 37.600], ["M9", 409.940, 68.800], ["M9", 409.940, 74.800], ["M9", 409.940, 80.800], ["M9", 415.340, 68.800], ["M9", 415.340, 74.800], ["M9", 415.340, 80.800], ["M9", 420.740, 68.800], ["M9", 420.740, 74.800], ["M9", 420.740, 80.800], ["M9", 409.940, 112.000], ["M9", 409.940, 118.000], ["M9", 409.940, 124.000], ["M9", 415.340, 112.000], ["M9", 415.340, 118.000], ["M9", 415.340, 124.000], ["M9", 420.740, 112.000], ["M9", 420.740, 118.000], ["M9", 420.740, 124.000], ["M9", 409.940, 155.200], ["M9", 409.940, 161.200], ["M9", 409.940, 167.200], ["M9", 415.340, 155.200], ["M9", 415.340, 161.200], ["M9", 415.340, 167.200], ["M9", 420.740, 155.200], ["M9", 420.740, 161.200], ["M9", 420.740, 167.200], ["M9", 409.940, 198.400], ["M9", 409.940, 204.400], ["M9", 409.940, 210.400], ["M9", 415.340, 198.400], ["M9", 415.340, 204.400], ["M9", 415.340, 210.400], ["M9", 420.740, 198.400], ["M9", 420.740, 204.400], ["M9", 420.740, 210.400], ["M9", 453.140, 25.600], ["M9", 453.140, 31.600], ["M9", 453.140, 37.600], ["M9", 458.540, 25.600], ["M9", 458.540, 31.600], ["M9", 458.540, 37.600], ["M9", 463.940, 25.600], ["M9", 463.940, 31.600], ["M9", 463.940, 37.600], ["M9", 453.140, 68.800], ["M9", 453.140, 74.800], ["M9", 453.140, 80.800], ["M9", 458.540, 68.800], ["M9", 458.540, 74.800], ["M9", 458.540, 80.800], ["M9", 463.940, 68.800], ["M9", 463.940, 74.800], ["M9", 463.940, 80.800], ["M9", 453.140, 112.000], ["M9", 453.140, 118.000], ["M9", 453.140, 124.000], ["M9", 458.540, 112.000], ["M9", 458.540, 118.000], ["M9", 458.540, 124.000], ["M9", 463.940, 112.000], ["M9", 463.940, 118.000], ["M9", 463.940, 124.000], ["M9", 453.140, 155.200], ["M9", 453.140, 161.200], ["M9", 453.140, 167.200], ["M9", 458.540, 155.200], ["M9", 458.540, 161.200], ["M9", 458.540, 167.200], ["M9", 463.940, 155.200], ["M9", 463.940, 161.200], ["M9", 463.940, 167.200], ["M9", 453.140, 198.400], ["M9", 453.140, 204.400], ["M9", 453.140, 210.400], ["M9", 458.540, 198.400], ["M9", 458.540, 204.400], ["M9", 458.540, 210.400], ["M9", 463.940, 198.400], ["M9", 463.940, 204.400], ["M9", 463.940, 210.400], ["M9", 496.340, 25.600], ["M9", 496.340, 31.600], ["M9", 496.340, 37.600], ["M9", 501.740, 25.600], ["M9", 501.740, 31.600], ["M9", 501.740, 37.600], ["M9", 507.140, 25.600], ["M9", 507.140, 31.600], ["M9", 507.140, 37.600], ["M9", 496.340, 68.800], ["M9", 496.340, 74.800], ["M9", 496.340, 80.800], ["M9", 501.740, 68.800], ["M9", 501.740, 74.800], ["M9", 501.740, 80.800], ["M9", 507.140, 68.800], ["M9", 507.140, 74.800], ["M9", 507.140, 80.800], ["M9", 496.340, 112.000], ["M9", 496.340, 118.000], ["M9", 496.340, 124.000], ["M9", 501.740, 112.000], ["M9", 501.740, 118.000], ["M9", 501.740, 124.000], ["M9", 507.140, 112.000], ["M9", 507.140, 118.000], ["M9", 507.140, 124.000], ["M9", 496.340, 155.200], ["M9", 496.340, 161.200], ["M9", 496.340, 167.200], ["M9", 501.740, 155.200], ["M9", 501.740, 161.200], ["M9", 501.740, 167.200], ["M9", 507.140, 155.200], ["M9", 507.140, 161.200], ["M9", 507.140, 167.200], ["M9", 496.340, 198.400], ["M9", 496.340, 204.400], ["M9", 496.340, 210.400], ["M9", 501.740, 198.400], ["M9", 501.740, 204.400], ["M9", 501.740, 210.400], ["M9", 507.140, 198.400], ["M9", 507.140, 204.400], ["M9", 507.140, 210.400]]
