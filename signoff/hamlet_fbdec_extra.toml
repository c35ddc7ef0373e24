include = "signoff/hamlet_fbdec.common.toml"
name = "hamlet_fbdec"
