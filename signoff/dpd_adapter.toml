include = "signoff/dpd_adapter.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x64"
