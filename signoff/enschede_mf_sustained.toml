# Top on the sustained workload, run with -D workload=workload. The second file is written
# by make ir-sustained-top and sets power.macro_mw for mf_tile from the tile's sustained
# run. Without that entry signoff would count each tile at the virus power of the tile's
# full run.
include = ["signoff/enschede_mf.toml", "build/ir_sustained/mf_tile_power.toml"]
