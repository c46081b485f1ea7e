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
# Bump array on M9, written by flow/aeq/bumps.tcl (make top-bumps) from the power grid.
sources.VDD = [["M9", 7.940, 4.000], ["M9", 7.940, 10.000], ["M9", 7.940, 16.000], ["M9", 7.940, 47.200], ["M9", 7.940, 53.200], ["M9", 7.940, 59.200], ["M9", 7.940, 90.400], ["M9", 7.940, 96.400], ["M9", 7.940, 102.400], ["M9", 7.940, 133.600], ["M9", 7.940, 139.600], ["M9", 7.940, 145.600], ["M9", 7.940, 176.800], ["M9", 7.940, 182.800], ["M9", 7.940, 188.800], ["M9", 7.940, 220.000], ["M9", 7.940, 226.000], ["M9", 7.940, 232.000], ["M9", 7.940, 263.200], ["M9", 7.940, 269.200], ["M9", 7.940, 275.200], ["M9", 7.940, 306.400], ["M9", 7.940, 312.400], ["M9", 7.940, 318.400], ["M9", 7.940, 349.600], ["M9", 7.940, 355.600], ["M9", 7.940, 361.600], ["M9", 7.940, 392.800], ["M9", 7.940, 398.800], ["M9", 7.940, 404.800], ["M9", 51.140, 4.000], ["M9", 51.140, 10.000], ["M9", 51.140, 16.000], ["M9", 51.140, 47.200], ["M9", 51.140, 53.200], ["M9", 51.140, 59.200], ["M9", 51.140, 90.400], ["M9", 51.140, 96.400], ["M9", 51.140, 102.400], ["M9", 51.140, 133.600], ["M9", 51.140, 139.600], ["M9", 51.140, 145.600], ["M9", 51.140, 176.800], ["M9", 51.140, 182.800], ["M9", 51.140, 188.800], ["M9", 51.140, 220.000], ["M9", 51.140, 226.000], ["M9", 51.140, 232.000], ["M9", 51.140, 263.200], ["M9", 51.140, 269.200], ["M9", 51.140, 275.200], ["M9", 51.140, 306.400], ["M9", 51.140, 312.400], ["M9", 51.140, 318.400], ["M9", 51.140, 349.600], ["M9", 51.140, 355.600], ["M9", 51.140, 361.600], ["M9", 51.140, 392.800], ["M9", 51.140, 398.800], ["M9", 51.140, 404.800], ["M9", 94.340, 4.000], ["M9", 94.340, 10.000], ["M9", 94.340, 16.000], ["M9", 94.340, 47.200], ["M9", 94.340, 53.200], ["M9", 94.340, 59.200], ["M9", 94.340, 90.400], ["M9", 94.340, 96.400], ["M9", 94.340, 102.400], ["M9", 94.340, 133.600], ["M9", 94.340, 139.600], ["M9", 94.340, 145.600], ["M9", 94.340, 176.800], ["M9", 94.340, 182.800], ["M9", 94.340, 188.800], ["M9", 94.340, 220.000], ["M9", 94.340, 226.000], ["M9", 94.340, 232.000], ["M9", 94.340, 263.200], ["M9", 94.340, 269.200], ["M9", 94.340, 275.200], ["M9", 94.340, 306.400], ["M9", 94.340, 312.400], ["M9", 94.340, 318.400], ["M9", 94.340, 349.600], ["M9", 94.340, 355.600], ["M9", 94.340, 361.600], ["M9", 94.340, 392.800], ["M9", 94.340, 398.800], ["M9", 94.340, 404.800], ["M9", 137.540, 4.000], ["M9", 137.540, 10.000], ["M9", 137.540, 16.000], ["M9", 137.540, 47.200], ["M9", 137.540, 53.200], ["M9", 137.540, 59.200], ["M9", 137.540, 90.400], ["M9", 137.540, 96.400], ["M9", 137.540, 102.400], ["M9", 137.540, 133.600], ["M9", 137.540, 139.600], ["M9", 137.540, 145.600], ["M9", 137.540, 176.800], ["M9", 137.540, 182.800], ["M9", 137.540, 188.800], ["M9", 137.540, 220.000], ["M9", 137.540, 226.000], ["M9", 137.540, 232.000], ["M9", 137.540, 263.200], ["M9", 137.540, 269.200], ["M9", 137.540, 275.200], ["M9", 137.540, 306.400], ["M9", 137.540, 312.400], ["M9", 137.540, 318.400], ["M9", 137.540, 349.600], ["M9", 137.540, 355.600], ["M9", 137.540, 361.600], ["M9", 137.540, 392.800], ["M9", 137.540, 398.800], ["M9", 137.540, 404.800], ["M9", 180.740, 4.000], ["M9", 180.740, 10.000], ["M9", 180.740, 16.000], ["M9", 180.740, 47.200], ["M9", 180.740, 53.200], ["M9", 180.740, 59.200], ["M9", 180.740, 90.400], ["M9", 180.740, 96.400], ["M9", 180.740, 102.400], ["M9", 180.740, 133.600], ["M9", 180.740, 139.600], ["M9", 180.740, 145.600], ["M9", 180.740, 176.800], ["M9", 180.740, 182.800], ["M9", 180.740, 188.800], ["M9", 180.740, 220.000], ["M9", 180.740, 226.000], ["M9", 180.740, 232.000], ["M9", 180.740, 263.200], ["M9", 180.740, 269.200], ["M9", 180.740, 275.200], ["M9", 180.740, 306.400], ["M9", 180.740, 312.400], ["M9", 180.740, 318.400], ["M9", 180.740, 349.600], ["M9", 180.740, 355.600], ["M9", 180.740, 361.600], ["M9", 180.740, 392.800], ["M9", 180.740, 398.800], ["M9", 180.740, 404.800], ["M9", 223.940, 4.000], ["M9", 223.940, 10.000], ["M9", 223.940, 16.000], ["M9", 223.940, 47.200], ["M9", 223.940, 53.200], ["M9", 223.940, 59.200], ["M9", 223.940, 90.400], ["M9", 223.940, 96.400], ["M9", 223.940, 102.400], ["M9", 223.940, 133.600], ["M9", 223.940, 139.600], ["M9", 223.940, 145.600], ["M9", 223.940, 176.800], ["M9", 223.940, 182.800], ["M9", 223.940, 188.800], ["M9", 223.940, 220.000], ["M9", 223.940, 226.000], ["M9", 223.940, 232.000], ["M9", 223.940, 263.200], ["M9", 223.940, 269.200], ["M9", 223.940, 275.200], ["M9", 223.940, 306.400], ["M9", 223.940, 312.400], ["M9", 223.940, 318.400], ["M9", 223.940, 349.600], ["M9", 223.940, 355.600], ["M9", 223.940, 361.600], ["M9", 223.940, 392.800], ["M9", 223.940, 398.800], ["M9", 223.940, 404.800], ["M9", 267.140, 4.000], ["M9", 267.140, 10.000], ["M9", 267.140, 16.000], ["M9", 267.140, 47.200], ["M9", 267.140, 53.200], ["M9", 267.140, 59.200], ["M9", 267.140, 90.400], ["M9", 267.140, 96.400], ["M9", 267.140, 102.400], ["M9", 267.140, 133.600], ["M9", 267.140, 139.600], ["M9", 267.140, 145.600], ["M9", 267.140, 176.800], ["M9", 267.140, 182.800], ["M9", 267.140, 188.800], ["M9", 267.140, 220.000], ["M9", 267.140, 226.000], ["M9", 267.140, 232.000], ["M9", 267.140, 263.200], ["M9", 267.140, 269.200], ["M9", 267.140, 275.200], ["M9", 267.140, 306.400], ["M9", 267.140, 312.400], ["M9", 267.140, 318.400], ["M9", 267.140, 349.600], ["M9", 267.140, 355.600], ["M9", 267.140, 361.600], ["M9", 267.140, 392.800], ["M9", 267.140, 398.800], ["M9", 267.140, 404.800], ["M9", 310.340, 4.000], ["M9", 310.340, 10.000], ["M9", 310.340, 16.000], ["M9", 310.340, 47.200], ["M9", 310.340, 53.200], ["M9", 310.340, 59.200], ["M9", 310.340, 90.400], ["M9", 310.340, 96.400], ["M9", 310.340, 102.400], ["M9", 310.340, 133.600], ["M9", 310.340, 139.600], ["M9", 310.340, 145.600], ["M9", 310.340, 176.800], ["M9", 310.340, 182.800], ["M9", 310.340, 188.800], ["M9", 353.540, 4.000], ["M9", 353.540, 10.000], ["M9", 353.540, 16.000], ["M9", 353.540, 47.200], ["M9", 353.540, 53.200], ["M9", 353.540, 59.200], ["M9", 353.540, 90.400], ["M9", 353.540, 96.400], ["M9", 353.540, 102.400], ["M9", 353.540, 133.600], ["M9", 353.540, 139.600], ["M9", 353.540, 145.600], ["M9", 353.540, 176.800], ["M9", 353.540, 182.800], ["M9", 353.540, 188.800], ["M9", 396.740, 4.000], ["M9", 396.740, 10.000], ["M9", 396.740, 16.000], ["M9", 396.740, 47.200], ["M9", 396.740, 53.200], ["M9", 396.740, 59.200], ["M9", 396.740, 90.400], ["M9", 396.740, 96.400], ["M9", 396.740, 102.400], ["M9", 396.740, 133.600], ["M9", 396.740, 139.600], ["M9", 396.740, 145.600], ["M9", 396.740, 176.800], ["M9", 396.740, 182.800], ["M9", 396.740, 188.800], ["M9", 439.940, 4.000], ["M9", 439.940, 10.000], ["M9", 439.940, 16.000], ["M9", 439.940, 47.200], ["M9", 439.940, 53.200], ["M9", 439.940, 59.200], ["M9", 439.940, 90.400], ["M9", 439.940, 96.400], ["M9", 439.940, 102.400], ["M9", 439.940, 133.600], ["M9", 439.940, 139.600], ["M9", 439.940, 145.600], ["M9", 439.940, 176.800], ["M9", 439.940, 182.800], ["M9", 439.940, 188.800], ["M9", 483.140, 4.000], ["M9", 483.140, 10.000], ["M9", 483.140, 16.000], ["M9", 483.140, 47.200], ["M9", 483.140, 53.200], ["M9", 483.140, 59.200], ["M9", 483.140, 90.400], ["M9", 483.140, 96.400], ["M9", 483.140, 102.400], ["M9", 483.140, 133.600], ["M9", 483.140, 139.600], ["M9", 483.140, 145.600], ["M9", 483.140, 176.800], ["M9", 483.140, 182.800], ["M9", 483.140, 188.800], ["M9", 526.340, 4.000], ["M9", 526.340, 10.000], ["M9", 526.340, 16.000], ["M9", 526.340, 47.200], ["M9", 526.340, 53.200], ["M9", 526.340, 59.200], ["M9", 526.340, 90.400], ["M9", 526.340, 96.400], ["M9", 526.340, 102.400], ["M9", 526.340, 133.600], ["M9", 526.340, 139.600], ["M9", 526.340, 145.600], ["M9", 526.340, 176.800], ["M9", 526.340, 182.800], ["M9", 526.340, 188.800]]
sources.VSS = [["M9", 27.140, 25.600], ["M9", 27.140, 31.600], ["M9", 27.140, 37.600], ["M9", 27.140, 68.800], ["M9", 27.140, 74.800], ["M9", 27.140, 80.800], ["M9", 27.140, 112.000], ["M9", 27.140, 118.000], ["M9", 27.140, 124.000], ["M9", 27.140, 155.200], ["M9", 27.140, 161.200], ["M9", 27.140, 167.200], ["M9", 27.140, 198.400], ["M9", 27.140, 204.400], ["M9", 27.140, 210.400], ["M9", 27.140, 241.600], ["M9", 27.140, 247.600], ["M9", 27.140, 253.600], ["M9", 27.140, 284.800], ["M9", 27.140, 290.800], ["M9", 27.140, 296.800], ["M9", 27.140, 328.000], ["M9", 27.140, 334.000], ["M9", 27.140, 340.000], ["M9", 27.140, 371.200], ["M9", 27.140, 377.200], ["M9", 27.140, 383.200], ["M9", 27.140, 414.400], ["M9", 27.140, 420.400], ["M9", 27.140, 426.400], ["M9", 70.340, 25.600], ["M9", 70.340, 31.600], ["M9", 70.340, 37.600], ["M9", 70.340, 68.800], ["M9", 70.340, 74.800], ["M9", 70.340, 80.800], ["M9", 70.340, 112.000], ["M9", 70.340, 118.000], ["M9", 70.340, 124.000], ["M9", 70.340, 155.200], ["M9", 70.340, 161.200], ["M9", 70.340, 167.200], ["M9", 70.340, 198.400], ["M9", 70.340, 204.400], ["M9", 70.340, 210.400], ["M9", 70.340, 241.600], ["M9", 70.340, 247.600], ["M9", 70.340, 253.600], ["M9", 70.340, 284.800], ["M9", 70.340, 290.800], ["M9", 70.340, 296.800], ["M9", 70.340, 328.000], ["M9", 70.340, 334.000], ["M9", 70.340, 340.000], ["M9", 70.340, 371.200], ["M9", 70.340, 377.200], ["M9", 70.340, 383.200], ["M9", 70.340, 414.400], ["M9", 70.340, 420.400], ["M9", 70.340, 426.400], ["M9", 113.540, 25.600], ["M9", 113.540, 31.600], ["M9", 113.540, 37.600], ["M9", 113.540, 68.800], ["M9", 113.540, 74.800], ["M9", 113.540, 80.800], ["M9", 113.540, 112.000], ["M9", 113.540, 118.000], ["M9", 113.540, 124.000], ["M9", 113.540, 155.200], ["M9", 113.540, 161.200], ["M9", 113.540, 167.200], ["M9", 113.540, 198.400], ["M9", 113.540, 204.400], ["M9", 113.540, 210.400], ["M9", 113.540, 241.600], ["M9", 113.540, 247.600], ["M9", 113.540, 253.600], ["M9", 113.540, 284.800], ["M9", 113.540, 290.800], ["M9", 113.540, 296.800], ["M9", 113.540, 328.000], ["M9", 113.540, 334.000], ["M9", 113.540, 340.000], ["M9", 113.540, 371.200], ["M9", 113.540, 377.200], ["M9", 113.540, 383.200], ["M9", 113.540, 414.400], ["M9", 113.540, 420.400], ["M9", 113.540, 426.400], ["M9", 156.740, 25.600], ["M9", 156.740, 31.600], ["M9", 156.740, 37.600], ["M9", 156.740, 68.800], ["M9", 156.740, 74.800], ["M9", 156.740, 80.800], ["M9", 156.740, 112.000], ["M9", 156.740, 118.000], ["M9", 156.740, 124.000], ["M9", 156.740, 155.200], ["M9", 156.740, 161.200], ["M9", 156.740, 167.200], ["M9", 156.740, 198.400], ["M9", 156.740, 204.400], ["M9", 156.740, 210.400], ["M9", 156.740, 241.600], ["M9", 156.740, 247.600], ["M9", 156.740, 253.600], ["M9", 156.740, 284.800], ["M9", 156.740, 290.800], ["M9", 156.740, 296.800], ["M9", 156.740, 328.000], ["M9", 156.740, 334.000], ["M9", 156.740, 340.000], ["M9", 156.740, 371.200], ["M9", 156.740, 377.200], ["M9", 156.740, 383.200], ["M9", 156.740, 414.400], ["M9", 156.740, 420.400], ["M9", 156.740, 426.400], ["M9", 199.940, 25.600], ["M9", 199.940, 31.600], ["M9", 199.940, 37.600], ["M9", 199.940, 68.800], ["M9", 199.940, 74.800], ["M9", 199.940, 80.800], ["M9", 199.940, 112.000], ["M9", 199.940, 118.000], ["M9", 199.940, 124.000], ["M9", 199.940, 155.200], ["M9", 199.940, 161.200], ["M9", 199.940, 167.200], ["M9", 199.940, 198.400], ["M9", 199.940, 204.400], ["M9", 199.940, 210.400], ["M9", 199.940, 241.600], ["M9", 199.940, 247.600], ["M9", 199.940, 253.600], ["M9", 199.940, 284.800], ["M9", 199.940, 290.800], ["M9", 199.940, 296.800], ["M9", 199.940, 328.000], ["M9", 199.940, 334.000], ["M9", 199.940, 340.000], ["M9", 199.940, 371.200], ["M9", 199.940, 377.200], ["M9", 199.940, 383.200], ["M9", 199.940, 414.400], ["M9", 199.940, 420.400], ["M9", 199.940, 426.400], ["M9", 243.140, 25.600], ["M9", 243.140, 31.600], ["M9", 243.140, 37.600], ["M9", 243.140, 68.800], ["M9", 243.140, 74.800], ["M9", 243.140, 80.800], ["M9", 243.140, 112.000], ["M9", 243.140, 118.000], ["M9", 243.140, 124.000], ["M9", 243.140, 155.200], ["M9", 243.140, 161.200], ["M9", 243.140, 167.200], ["M9", 243.140, 198.400], ["M9", 243.140, 204.400], ["M9", 243.140, 210.400], ["M9", 243.140, 241.600], ["M9", 243.140, 247.600], ["M9", 243.140, 253.600], ["M9", 243.140, 284.800], ["M9", 243.140, 290.800], ["M9", 243.140, 296.800], ["M9", 243.140, 328.000], ["M9", 243.140, 334.000], ["M9", 243.140, 340.000], ["M9", 243.140, 371.200], ["M9", 243.140, 377.200], ["M9", 243.140, 383.200], ["M9", 243.140, 414.400], ["M9", 243.140, 420.400], ["M9", 243.140, 426.400], ["M9", 286.340, 25.600], ["M9", 286.340, 31.600], ["M9", 286.340, 37.600], ["M9", 286.340, 68.800], ["M9", 286.340, 74.800], ["M9", 286.340, 80.800], ["M9", 286.340, 112.000], ["M9", 286.340, 118.000], ["M9", 286.340, 124.000], ["M9", 286.340, 155.200], ["M9", 286.340, 161.200], ["M9", 286.340, 167.200], ["M9", 286.340, 198.400], ["M9", 286.340, 204.400], ["M9", 286.340, 210.400], ["M9", 329.540, 25.600], ["M9", 329.540, 31.600], ["M9", 329.540, 37.600], ["M9", 329.540, 68.800], ["M9", 329.540, 74.800], ["M9", 329.540, 80.800], ["M9", 329.540, 112.000], ["M9", 329.540, 118.000], ["M9", 329.540, 124.000], ["M9", 329.540, 155.200], ["M9", 329.540, 161.200], ["M9", 329.540, 167.200], ["M9", 329.540, 198.400], ["M9", 329.540, 204.400], ["M9", 329.540, 210.400], ["M9", 372.740, 25.600], ["M9", 372.740, 31.600], ["M9", 372.740, 37.600], ["M9", 372.740, 68.800], ["M9", 372.740, 74.800], ["M9", 372.740, 80.800], ["M9", 372.740, 112.000], ["M9", 372.740, 118.000], ["M9", 372.740, 124.000], ["M9", 372.740, 155.200], ["M9", 372.740, 161.200], ["M9", 372.740, 167.200], ["M9", 372.740, 198.400], ["M9", 372.740, 204.400], ["M9", 372.740, 210.400], ["M9", 415.940, 25.600], ["M9", 415.940, 31.600], ["M9", 415.940, 37.600], ["M9", 415.940, 68.800], ["M9", 415.940, 74.800], ["M9", 415.940, 80.800], ["M9", 415.940, 112.000], ["M9", 415.940, 118.000], ["M9", 415.940, 124.000], ["M9", 415.940, 155.200], ["M9", 415.940, 161.200], ["M9", 415.940, 167.200], ["M9", 415.940, 198.400], ["M9", 415.940, 204.400], ["M9", 415.940, 210.400], ["M9", 459.140, 25.600], ["M9", 459.140, 31.600], ["M9", 459.140, 37.600], ["M9", 459.140, 68.800], ["M9", 459.140, 74.800], ["M9", 459.140, 80.800], ["M9", 459.140, 112.000], ["M9", 459.140, 118.000], ["M9", 459.140, 124.000], ["M9", 459.140, 155.200], ["M9", 459.140, 161.200], ["M9", 459.140, 167.200], ["M9", 459.140, 198.400], ["M9", 459.140, 204.400], ["M9", 459.140, 210.400], ["M9", 502.340, 25.600], ["M9", 502.340, 31.600], ["M9", 502.340, 37.600], ["M9", 502.340, 68.800], ["M9", 502.340, 74.800], ["M9", 502.340, 80.800], ["M9", 502.340, 112.000], ["M9", 502.340, 118.000], ["M9", 502.340, 124.000], ["M9", 502.340, 155.200], ["M9", 502.340, 161.200], ["M9", 502.340, 167.200], ["M9", 502.340, 198.400], ["M9", 502.340, 204.400], ["M9", 502.340, 210.400], ["M9", 545.540, 25.600], ["M9", 545.540, 31.600], ["M9", 545.540, 37.600], ["M9", 545.540, 68.800], ["M9", 545.540, 74.800], ["M9", 545.540, 80.800], ["M9", 545.540, 112.000], ["M9", 545.540, 118.000], ["M9", 545.540, 124.000], ["M9", 545.540, 155.200], ["M9", 545.540, 161.200], ["M9", 545.540, 167.200], ["M9", 545.540, 198.400], ["M9", 545.540, 204.400], ["M9", 545.540, 210.400]]
