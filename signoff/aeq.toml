include = "signoff/aeq.limits.toml"
design = "designs/aeq.json"
patience = 4

[files]
synth = "build/aeq/1_synth.v"
odb = "build/aeq/6_final.odb"
gds = "build/aeq/6_final.gds"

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
lef = "build/aeq_tile/views/aeq_tile.lef"
gds = "build/aeq_tile/6_final.gds"
lib = { slow = "build/aeq_tile/views/aeq_tile_SS.lib", typical = "build/aeq_tile/views/aeq_tile_TT.lib", fast = "build/aeq_tile/views/aeq_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis by the project's scan script"
