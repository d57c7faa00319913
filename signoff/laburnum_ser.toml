include = "signoff/laburnum_ser_common.toml"

[files]
synth = "build/synth/laburnum_ser.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
