# dmu_overrun: the base with the overrun flag

# The revision is judged inside its patched copy (build/eco/dmu_overrun),
# on its own design.json, with -D flow=flow for its synthesis and layout.
include = "signoff/dmu.toml"
name = "dmu_overrun"

# The ECO starts from the base's signed-off database and keeps its pins,
# outline and clock tree. New flops hang on existing leaf nets, which the
# clock tree comparison counts as changed sinks.
[frozen]
start = "../../flow/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "late functional change on the routed base, clock tree frozen"
