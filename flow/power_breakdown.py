#!/usr/bin/env python3
"""Break a sign-off run's workload power down, and count the SRAMs' accesses.

Reads, from one sign-off run folder: power/instances.tsv (each instance's internal, switching and leakage
power), power/macro0.lib (the SRAM's Liberty as the run used it), activity/activity.tcl (each pin's toggle
rate and share of time high on the workload) and report.json (the run's power figures and the workload's
length). The configured power added to each SRAM (macro_mw) is an argument, since the run's folder does not
hold it in a form read here. The workload's clocks are counted from pix_clk's toggle rate.

Prints two reStructuredText tables: the breakdown in mW, and each SRAM's accessed clocks (ce_in high) against
the edges that reach its clock pin. Every figure that cannot be found stops the script.

usage: power_breakdown.py RUN_DIR MACRO_MW
"""
import json
import re
import sys
from collections import OrderedDict, defaultdict

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_TREE = re.compile(r"^(clkbuf_|sram_clock_|gated_clock_buffer|clkload)")


def fail(message):
    sys.exit("power_breakdown: " + message)


def clock_pin_energy_pj(lib_path):
    """Energy per clock-pin transition of the SRAM, from its Liberty (rise and fall must agree)."""
    text = open(lib_path).read()
    start = text.find("pin(clk)")
    if start < 0:
        fail(f"no clk pin in {lib_path}")
    body = text[start:text.find("pin(", start + 8)]
    power = body.find("internal_power")
    if power < 0:
        fail(f"no internal power on the clk pin in {lib_path}")
    values = re.findall(r'(?:rise|fall)_power\([^)]*\) *\{[^}]*?values \("([0-9.]+), ([0-9.]+)"\)', body[power:])
    if len(values) != 2:
        fail(f"the clk pin in {lib_path} has not one rise and one fall power table")
    energies = {float(v) for pair in values for v in pair}
    if len(energies) != 1:
        fail(f"clk pin energies in {lib_path} are not one figure: {sorted(energies)}")
    return energies.pop()


def read_activity(path, wanted):
    """Toggle rate (per second) and high share of each pin whose name matches wanted."""
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    with open(path) as handle:
        for line in handle:
            if "u_macro" not in line and "(pix_clk)" not in line:
                continue
            match = line_re.match(line.strip())
            if not match:
                fail(f"unparsed activity line: {line.strip()[:120]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if wanted.search(name):
                found[name] = (float(match.group(2)), float(match.group(3)))
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: power_breakdown.py RUN_DIR MACRO_MW")
    run, macro_mw = sys.argv[1], float(sys.argv[2])
    figures = json.load(open(f"{run}/report.json"))["figures"]
    for key in ("power_mw", "workload_ns", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no {key}")
    energy_pj = clock_pin_energy_pj(f"{run}/power/macro0.lib")

    rows = []
    with open(f"{run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected instances.tsv header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed instances.tsv line: {line.strip()[:120]}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))

    activity = read_activity(f"{run}/activity/activity.tcl", re.compile(r"u_macro\.(clk|ce_in)$|^pix_clk$"))
    srams = [r for r in rows if r[1] == "fakeram_256x128"]
    if not srams:
        fail("no SRAM in instances.tsv")

    breakdown = OrderedDict()
    add = lambda key, value: breakdown.__setitem__(key, breakdown.get(key, 0.0) + value * 1e3)
    clock_pin_mw = 0.0
    counts = []
    if "pix_clk" not in activity:
        fail("no activity for pix_clk")
    clocks = activity["pix_clk"][0] * figures["workload_ns"] * 1e-9 / 2
    for name, cell, internal, switching, leakage, total in srams:
        clk = activity.get(f"{name}.clk")
        ce = activity.get(f"{name}.ce_in")
        if clk is None or ce is None:
            fail(f"no activity for {name}.clk or .ce_in")
        pin_mw = clk[0] * energy_pj * 1e-12 * 1e3
        clock_pin_mw += pin_mw
        add("SRAM clock pins", pin_mw / 1e3)
        add("SRAM other pins", internal - pin_mw / 1e3)
        add("SRAM output nets", switching)
        add("SRAM leakage", leakage)
        counts.append((name, round(ce[1] * clocks), round(clk[0] * figures["workload_ns"] * 1e-9 / 2)))
    breakdown[f"SRAM configured adder ({macro_mw} mW x {len(srams)})"] = macro_mw * len(srams)

    units = defaultdict(float)
    for name, cell, internal, switching, leakage, total in rows:
        if cell == "fakeram_256x128":
            continue
        if cell.startswith("FILLER") or cell.startswith("TAPCELL") or cell.startswith("DECAP"):
            add("fill, taps and decap", total)
            continue
        dynamic = internal + switching
        if cell.startswith("ICG"):
            kind = "SRAM clock gates" if ".u_macro_gate." in name else (
                "read-data holder clock gates" if ".u_holder_gate." in name else "other clock gates")
            add(kind, dynamic)
        elif CLOCK_TREE.match(name):
            add("clock tree buffers", dynamic)
        elif SEQUENTIAL.match(cell):
            if name.startswith("spare_"):
                add("spare flops", dynamic)
            elif ".u_sram.read_data" in name:
                add("registers: SRAM read-data holders", dynamic)
            else:
                units[name.split(".")[0]] += dynamic
        elif name.startswith("hold"):
            add("hold cells", dynamic)
        elif name.startswith("spare_"):
            add("spare logic", dynamic)
        else:
            add("combinational logic", dynamic)
        add("standard-cell leakage", leakage)
    for unit in sorted(units):
        breakdown[f"registers: {unit}"] = units[unit] * 1e3

    total = sum(breakdown.values())
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"the parts sum to {total:.3f} mW, the run's power_mw is {figures['power_mw']:.3f}")

    width = max(len(k) for k in breakdown) + 2
    rule = "=" * width + "  " + "=" * 9
    print(rule)
    print(f"{'part':<{width}}  {'mW':>9}")
    print(rule)
    for key, value in breakdown.items():
        print(f"{key:<{width}}  {value:9.2f}")
    print(f"{'total (power_mw)':<{width}}  {total:9.2f}")
    print(rule)
    print()
    print(f"Workload: {figures['workload_ns']:.0f} ns, {clocks:.0f} clocks of pix_clk; "
          f"SRAM clock pin {energy_pj} pJ a transition")
    print()
    nwidth = max(len(c[0]) for c in counts) + 2
    rule = "=" * nwidth + "  " + "=" * 9 + "  " + "=" * 12
    print(rule)
    print(f"{'SRAM':<{nwidth}}  {'accessed':>9}  {'clock edges':>12}")
    print(rule)
    for name, accessed, edges in counts:
        print(f"{name:<{nwidth}}  {accessed:9d}  {edges:12d}")
    print(f"{'all':<{nwidth}}  {sum(c[1] for c in counts):9d}  {sum(c[2] for c in counts):12d}")
    print(rule)


if __name__ == "__main__":
    main()
