# ------------------------------------------------------------------------------
# gpc_tile.toml : sign-off configuration of the tile
# ------------------------------------------------------------------------------
include = "signoff/gpc_tile.limits.toml"
design  = "designs/gpc_tile.json"

[files]
synth = "build/tile/synth/gpc_tile.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gpc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpc_tile.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Memories of the cluster, for the bench that tests the tile where it stands
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
