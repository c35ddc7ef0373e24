include = "signoff/hamlet_fbdec.common.toml"
name = "hamlet_fbdec"

# The extra rule sets of the kit's deck are left out, as at a release of a design over 10,000 cells. On this die the
# front-end set alone ran for over two hours on one thread; signoff/hamlet_fbdec_extra.toml runs them on their own.
[decks]
extra_rules = false
