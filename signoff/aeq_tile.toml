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
