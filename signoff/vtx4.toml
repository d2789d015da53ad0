include = ["signoff/vtx4.limits.toml", "signoff/common.toml"]
design = "designs/vtx4.json"

# LAYOUT FOLDER
# A copy of a layout can be judged with -D results=FOLDER.
[vars]
results = "build/vtx4/results/asap7/vtx4/base"

