# dmu_mask_guard: dmu_coalesce with the source mask write guard, metal only

# The revision is judged inside its patched copy (build/eco/dmu_mask_guard),
# on its own design.json, with -D flow=flow for its synthesis and layout.
include = "signoff/dmu.toml"
name = "dmu_mask_guard"

# The ECO rewires placed spare gates of dmu_coalesce's final database and
# routes the changed nets again. Every base layer is kept, cells and fill
# included, with pins, outline and the clock tree.
[frozen]
start = "../dmu_coalesce/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "late functional change in metal alone on the released dmu_coalesce; no cell is added, removed, moved, resized or swapped"

# At most 1% of the base's 48,097 instances (fill, decap and taps left
# out) may be added or moved, counted whole against the base. The start
# here is dmu_coalesce, so its own 176 added and 2 moved cells (run 09)
# are added to this revision's figures. The project's share check counts
# the whole revision against the base's layout on every run.
[[goal]]
figure = "eco_share_pct"
value = "(cells_added + cells_moved + 178) * 100.0 / 48097"
max = 1.0
