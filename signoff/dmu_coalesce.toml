# dmu_coalesce: dmu_overrun with coalescing in the apply window

# The revision is judged inside its patched copy (build/eco/dmu_coalesce),
# on its own design.json, with -D flow=flow for its synthesis and layout.
include = "signoff/dmu.toml"
name = "dmu_coalesce"

# The ECO starts from dmu_overrun's routed database, and the comparison
# runs against the base's signed-off database, so that it counts the whole
# revision. Pins, outline and clock tree are kept. The overrun flag's new
# flops hang on existing leaf nets, which the clock tree comparison counts
# as changed sinks.
[frozen]
start = "../../flow/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "late functional change on the routed base, clock tree frozen"
