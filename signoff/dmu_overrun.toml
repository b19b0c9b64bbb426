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
except = ["u_counters.err_overrun_q*", "u_counters.error_q*6*", "spare_*_flop_*"]
reason = "late functional change on the routed base, clock tree frozen; the overrun flag's two flops join existing clk leaf nets, and a reused spare flop takes one of their names"

# At most 1% of the base's 48,097 instances (fill, decap and taps left
# out, as in the plan) may be added or moved.
[[goal]]
figure = "eco_share_pct"
value = "(cells_added + cells_moved) * 100.0 / 48097"
max = 1.0
