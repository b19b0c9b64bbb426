#!/usr/bin/env python3
"""Floorplan and scan check for dmu.

Reads a placed database (.odb) or a DEF through openroad and holds it, with
the flow's settings, to the plan's floorplan and scan targets.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# targets
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 2.0
HALO_UM = 1.0
BANK_MASTER = "fakeram7_256x34"
QUEUE_MASTER = "fakeregfile_64x64"
BANK_CHANNEL_UM = (11.0, 14.0)
SOUTH_LAYER = "M5"
WEST_LAYER = "M4"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M1", "M2", "M5", "M6", "M7", "M8", "M9"]
CHAINS = {index: ("clk" if index < 7 else "aclk") for index in range(8)}
CHAIN_BALANCE = 0.10

DUMP = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
set source $::env(CHECK_SOURCE)
if {[file extension $source] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram7_256x34.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $source
} else {
    read_db $source
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }
proc box {b} { return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
proc name {object} { return [string map {\\ {}} [$object getName]] }
proc quote {text} { return "\"[string map {\" \\\"} $text]\"" }
proc jlist {items} { return "\[[join $items ,]\]" }

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input $term }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# the scan input reached from a net, through buffers and inverters
proc next_scan_inputs {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set out {}
lappend out "\"die\": [jlist [box [$block getDieArea]]]"
lappend out "\"core\": [jlist [box [$block getCoreArea]]]"

set rows {}
foreach row [$block getRows] { lappend rows [jlist [box [$row getBBox]]] }
lappend out "\"rows\": [jlist $rows]"

set macros {}
set cells {}
set flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros "{\"name\": [quote [name $inst]], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"box\": [jlist [box [$inst getBBox]]]}"
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst isPlaced]} {
        lappend cells [jlist [box [$inst getBBox]]]
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm QN] ne "NULL"} {
        lappend flops "{\"name\": [quote [name $inst]], \"master\": [quote [$master getName]], \"clock\": [quote [clock_source $clock]]}"
    }
}
lappend out "\"macros\": [jlist $macros]"
lappend out "\"cells\": [jlist $cells]"
lappend out "\"flops\": [jlist $flops]"
lappend out "\"cell_area\": $cell_area"

set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend pins "{\"name\": [quote [$bterm getName]], \"type\": [quote [$bterm getSigType]], \"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [jlist [box $shape]]}"
        }
    }
}
lappend out "\"pins\": [jlist $pins]"

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set members {}
    set end ""
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set next [next_scan_inputs $net]
        if {[llength $next] != 1} {
            set end "fans out to [llength $next] scan inputs"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[llength $members] > 100000} { set end "loop"; break }
        lappend members [quote [name $object]]
        set net [[$object findITerm QN] getNet]
    }
    lappend chains "{\"index\": $index, \"end\": [quote $end], \"flops\": [jlist $members]}"
}
lappend out "\"chains\": [jlist $chains]"

set supply {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set length [um [expr {max([$wire getDX], [$wire getDY])}]]
            if {$length > 5.0} { dict set supply [[$wire getTechLayer] getName] 1 }
        }
    }
}
lappend out "\"supply_layers\": [jlist [lmap layer [dict keys $supply] {quote $layer}]]"

set signal {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            dict set signal [[$decoder getLayer] getName] 1
        }
    }
}
lappend out "\"signal_layers\": [jlist [lmap layer [dict keys $signal] {quote $layer}]]"

set file [open $::env(CHECK_OUTPUT) w]
puts $file "{[join $out ,\n]}"
close $file
"""


def run_openroad(source):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        output = os.path.join(folder, "design.json")
        with open(script, "w") as file:
            file.write(DUMP)
        environment = dict(os.environ, CHECK_SOURCE=source, CHECK_OUTPUT=output)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["openroad", "-no_init", "-exit", script],
                                capture_output=True, text=True, env=environment)
        if result.returncode or not os.path.exists(output):
            sys.exit(f"openroad could not read {source}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.load(open(output))


def read_outline(path):
    text = open(path).read()
    area = re.search(r"set synth_area ([\d.]+)", text)
    return float(area.group(1)) if area else None


def read_routing_setting(path):
    text = open(path).read()
    match = re.search(r"set_routing_layers -signal (M\d)-(M\d)", text)
    return match.groups() if match else None


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def expected_south_order(names):
    """South pins in the switch neighbor's order, each bus least significant bit first."""
    def bits(port):
        if port in names:
            return [port]
        found = sorted((int(m.group(1)), n) for n in names
                       for m in [re.fullmatch(re.escape(port) + r"\[(\d+)\]", n)] if m)
        return [n for _, n in found]

    order = []
    for port in ["wr_valid", "wr_ready", "wr_addr", "wr_data"]:
        order += bits(port)
    for index in range(16):
        for field in ["req_valid", "req_ready", "req_addr", "rsp_valid", "rsp_data"]:
            order += bits(f"rd{index}_{field}")
    for port in ["tx_valid", "tx_data", "tx_credit", "tx_up"]:
        order += bits(port)
    for index in range(4):
        for field in ["valid", "data", "credit", "credit_queue", "up"]:
            order += bits(f"rx{index}_{field}")
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed database (.odb) or DEF")
    parser.add_argument("--outline", default="flow/outline.tcl")
    parser.add_argument("--settings", default="flow/common.tcl")
    args = parser.parse_args()

    print(f"reading {args.source}")
    design = run_openroad(args.source)
    check = Check()
    die, core = design["die"], design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    print("outline")
    synth_area = read_outline(args.outline)
    utilization = synth_area / core_area if synth_area else 0.0
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells and macros fill {100 * utilization:.2f}% of the core (target 46%)")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(aspect - ASPECT) < 1e-3, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.4f}")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design["macros"])
    print(f"      now {100 * (design['cell_area'] + macro_area) / core_area:.1f}% of the core with scan, taps and repair")

    print("macros")
    for macro in design["macros"]:
        inside = (macro["box"][0] >= core[0] and macro["box"][1] >= core[1]
                  and macro["box"][2] <= core[2] and macro["box"][3] <= core[3])
        check.expect(inside and macro["status"] in ("FIRM", "LOCKED", "FIXED"),
                     f"{macro['name']} inside the core and fixed ({macro['status']})")
    keepouts = [grow(m["box"], HALO_UM) for m in design["macros"]]
    crowded_rows = [row for row in design["rows"] if any(overlaps(row, k) for k in keepouts)]
    check.expect(not crowded_rows, f"no row within {HALO_UM} um of a macro ({len(crowded_rows)} found)")
    # Cells that global placement has not yet put on rows are not judged.
    row_spans = {}
    for row in design["rows"]:
        row_spans.setdefault(round(row[1], 3), []).append((row[0], row[2]))
    legal = [cell for cell in design["cells"]
             if any(left - 1e-6 <= cell[0] and cell[2] <= right + 1e-6 for left, right in row_spans.get(round(cell[1], 3), []))]
    crowded_cells = [cell for cell in legal if any(overlaps(cell, k) for k in keepouts)]
    check.expect(not crowded_cells,
                 f"no cell within {HALO_UM} um of a macro ({len(crowded_cells)} of {len(legal)} cells on rows)")

    banks = sorted((m for m in design["macros"] if m["master"] == BANK_MASTER), key=lambda m: m["box"][0])
    check.expect(len(banks) >= 16, f"{len(banks)} replica banks")
    row = banks[:16]
    top = max(b["box"][3] for b in row)
    check.expect(all(abs(b["box"][3] - top) < 0.01 for b in row), "bank row stands on one line")
    check.expect(core[3] - top < 0.27 + 1e-6, f"bank row at the north edge of the core ({core[3] - top:.3f} um below it)")
    check.expect(row[0]["box"][0] >= core[0] and row[-1]["box"][2] <= core[2],
                 f"bank row fits the core ({row[0]['box'][0]:.3f} to {row[-1]['box'][2]:.3f} um)")
    for index in range(0, len(row) - 1, 2):
        west, east = row[index], row[index + 1]
        channel = east["box"][0] - west["box"][2]
        check.expect(west["orient"] == "MY" and east["orient"] == "R0",
                     f"pair {index // 2}: {west['name']} {west['orient']}, {east['name']} {east['orient']}")
        check.expect(BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1], f"pair {index // 2}: channel {channel:.3f} um")
        if index + 2 < len(row):
            gap = row[index + 2]["box"][0] - east["box"][2]
            check.expect(abs(gap) < 0.01, f"pairs {index // 2} and {index // 2 + 1} back to back (gap {gap:.3f} um)")

    queues = [m for m in design["macros"] if m["master"] == QUEUE_MASTER]
    width, height = die[2] - die[0], die[3] - die[1]
    receive = [m for m in queues if m["box"][0] > die[0] + width / 2]
    log = [m for m in queues if m["box"][0] <= die[0] + width / 2]
    check.expect(len(receive) == 4 and all(m["orient"] == "R0" and m["box"][3] < die[1] + height / 2 for m in receive),
                 f"{len(receive)} receive buffers in the south-east, pins facing west")
    bottoms = {round(m["box"][1], 3) for m in receive}
    check.expect(len(bottoms) == 1, "receive buffers in one row")
    check.expect(len(log) == 1 and log[0]["orient"] == "MY" and log[0]["box"][3] < die[1] + height / 2,
                 "write log in the south-west, pins facing east")

    print("pins")
    signal_pins = [p for p in design["pins"] if p["type"] not in ("POWER", "GROUND")]
    sides = {}
    for pin in signal_pins:
        box = pin["box"]
        distances = {"south": box[1] - die[1], "west": box[0] - die[0],
                     "north": die[3] - box[3], "east": die[2] - box[2]}
        sides[pin["name"]] = (min(distances, key=distances.get), pin["layer"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for side, layer in (("north", None), ("east", None)):
        names = [n for n, s in sides.items() if s[0] == side]
        check.expect(not names, f"no pins on the {side} edge ({len(names)} found)")
    south = [n for n, s in sides.items() if s[0] == "south"]
    west = [n for n, s in sides.items() if s[0] == "west"]
    check.expect(all(sides[n][1] == SOUTH_LAYER for n in south), f"{len(south)} south pins on {SOUTH_LAYER}")
    check.expect(all(sides[n][1] == WEST_LAYER for n in west), f"{len(west)} west pins on {WEST_LAYER}")
    expected = expected_south_order(set(sides))
    placed = sorted(south, key=lambda n: sides[n][2])
    mismatch = next((i for i, (a, b) in enumerate(zip(placed, expected)) if a != b), None)
    check.expect(placed == expected,
                 "south pins in the switch neighbor's order" if placed == expected else
                 f"south pin order breaks at position {mismatch}: {placed[mismatch] if mismatch is not None else ''} "
                 f"where {expected[mismatch] if mismatch is not None and mismatch < len(expected) else 'nothing'} belongs")
    west_expected = {"clk", "aclk", "rst_n", "aresetn", "scan_en", "test_mode", "cycle_start", "commit_done", "err_irq"}
    west_expected |= {n for n in sides if n.startswith(("s_axi_", "scan_in", "scan_out"))}
    check.expect(set(west) == west_expected, f"west pins are the AXI, design cycle, clock, reset and scan ports")

    print("scan")
    flops = {f["name"]: f for f in design["flops"]}
    chains = design["chains"]
    check.expect(len(chains) == len(CHAINS), f"{len(chains)} chains")
    chained = {}
    for chain in chains:
        index = chain["index"]
        domains = {flops[name]["clock"] for name in chain["flops"] if name in flops}
        check.expect(chain["end"] == f"scan_out[{index}]", f"chain {index} ends at {chain['end']}")
        check.expect(domains == {CHAINS.get(index)}, f"chain {index}: {len(chain['flops'])} flops on {', '.join(sorted(domains)) or 'nothing'}")
        for name in chain["flops"]:
            chained[name] = chained.get(name, 0) + 1
    scan_flops = [n for n, f in flops.items() if f["master"].startswith("SDFH") and not n.startswith("spare_")]
    plain_flops = [n for n, f in flops.items() if not f["master"].startswith("SDFH")]
    missing = [n for n in scan_flops if chained.get(n) != 1]
    check.expect(not missing, f"each of {len(scan_flops)} scan flops on exactly one chain ({len(missing)} not)")
    check.expect(all(n not in chained for n in plain_flops), f"{len(plain_flops)} flops without scan stay off the chains")
    lengths = [len(c["flops"]) for c in chains if c["index"] < 7]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
        check.expect(spread <= CHAIN_BALANCE, f"clk chains of {min(lengths)} to {max(lengths)} flops")

    print("layers")
    setting = read_routing_setting(args.settings)
    check.expect(setting is not None and setting[1] == SIGNAL_LAYERS[-1],
                 f"flow routes signals up to {setting[1] if setting else 'an unknown layer'}")
    extra = [layer for layer in design["signal_layers"] if layer not in SIGNAL_LAYERS]
    check.expect(not extra, f"signal wires on {', '.join(sorted(design['signal_layers'])) or 'no layer yet'}")
    extra = [layer for layer in design["supply_layers"] if layer not in SUPPLY_LAYERS]
    check.expect(not extra and "M9" in design["supply_layers"],
                 f"supply straps on {', '.join(sorted(design['supply_layers']))}")

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {check.failures} item(s)")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
