# ==============================================================================
# brambling.toml -- sign-off configuration of release 1.0
# ==============================================================================

include = ["signoff/brambling.limits.toml", "signoff/brambling_common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"
