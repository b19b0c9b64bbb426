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
except = ["u_counters.err_overrun_q*", "u_counters.error_q*6*", "spare_*_flop_*"]
reason = "late functional change on the routed base, clock tree frozen; the overrun flag's two flops join existing clk leaf nets, and a reused spare flop takes one of their names"

# At most 1% of the base's 48,097 instances (fill, decap and taps left
# out, as in the plan) may be added or moved.
[[goal]]
figure = "eco_share_pct"
value = "(cells_added + cells_moved) * 100.0 / 48097"
max = 1.0
