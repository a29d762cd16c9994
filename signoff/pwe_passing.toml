# The level on the bench runs that pass
# Coverage and mutants need every run to pass, so CI runs them here with the passing runs' copy of design.json
# (-D design_file=...). The open items of signoff/pending name the level pwe and stay out of this run.
include = ["signoff/pwe.toml"]
