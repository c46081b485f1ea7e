include = "signoff/aeq_tile.limits.toml"
design = "designs/aeq_tile.json"
patience = 3

[files]
synth = "build/aeq_tile/synth.v"
odb = "build/aeq_tile/6_final.odb"
gds = "build/aeq_tile/6_final.gds"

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
