"""Figures for the integration notes, read from one build folder. A study, not a flow step:

    python3 scripts/integration_figures.py BUILD [PORT_LOG ...]

BUILD is a build folder after make signoff (BUILD/flow and BUILD/signoff/pucch_rx). It prints, as
reStructuredText list-table rows to be pasted into the notes:
  * Clock insertion: mean clock arrival at the port registers and the largest distance from it, per
    corner, from sign-off's report (its clocks items, functional mode);
  * Register-file paths: each port's worst setup at SS and hold at FF, from build/flow/checks/rf_paths.csv;
  * Abstract: the pins on each edge of the abstract (count, span and layer), from the views' LEF, and
    the read-back's count of obstruction and pin rectangles over the notch;
  * Port timing: each interface's worst slack, from the logs of scripts/port_slack.tcl (PORT_LOG).
Every figure that it cannot find stops it with an error: nothing is left out in silence.
"""
import collections
import csv
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as f:
        return f.read()


build = sys.argv[1]
port_logs = sys.argv[2:]
report = json.loads(read(os.path.join(build, "signoff/pucch_rx/report.json")))

# CLOCK INSERTION
print("Clock insertion (sign-off's clocks items, mode func)")
clocks = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
for clock in ("core_clk", "apb_clk"):
    means, distances, counts = [], [], set()
    for corner in ("SS", "TT", "FF"):
        key = f"port_skew/func/{corner}/{clock}"
        if key not in clocks:
            fail(f"no item {key} in sign-off's report")
        m = re.match(r"(\S+) ns \(at most (\S+)\), \S+ at \S+, mean (\S+); \d+ of (\d+) port registers",
                     clocks[key])
        if not m:
            fail(f"cannot read item {key}: {clocks[key]}")
        distances.append(float(m.group(1)) * 1000)
        limit = float(m.group(2)) * 1000
        figure = report["figures"].get(f"clock_arrival_{clock}_func_{corner}_ns")
        if figure is None:
            fail(f"no figure clock_arrival_{clock}_func_{corner}_ns in sign-off's report")
        means.append(figure * 1000)
        counts.add(m.group(4))
    print(f"   * - Mean ``{clock}`` arrival at the {'/'.join(sorted(counts))} port registers (ps)")
    for value in means:
        print(f"     - {value:.1f}")
    print(f"   * - Largest distance from that mean (ps), at most {limit:g}")
    for value in distances:
        print(f"     - {value:.1f}")
slew = clocks.get("slew/func/TT")
if slew is None:
    fail("no item slew/func/TT in sign-off's report")
print(f"   clock-pin slew at TT: {slew}")

# REGISTER-FILE PATHS
print("\nRegister-file paths (rf_paths.csv)")
rows = {}
with open(os.path.join(build, "flow/checks/rf_paths.csv")) as f:
    for row in csv.DictReader(f):
        rows[row["path"]] = (float(row["setup SS (ps)"]), float(row["hold FF (ps)"]))
if not rows:
    fail("rf_paths.csv holds no path")


def port_row(title, parts):
    missing = [p for p in parts if p not in rows]
    if missing:
        fail(f"rf_paths.csv has no row {missing[0]}")
    setup_part = min(parts, key=lambda p: rows[p][0])
    hold = min(rows[p][1] for p in parts)
    return title, rows[setup_part][0], hold, setup_part


table = []
for p in range(6):
    table.append(port_row(f"Read port {p}", [f"read {p} (entries)", f"read {p} (address)"]))
for p in range(3):
    table.append(port_row(f"Write port {p}", [f"write {p} (entries)", f"write {p} (gate enable)"]))
bypass = [name for name in rows if name.startswith("bypass ")]
if len(bypass) != 18:
    fail(f"rf_paths.csv has {len(bypass)} bypass rows, not 18")
table.append(port_row("Write-to-read bypass", bypass))
for title, setup, hold, part in table:
    limited = re.sub(r"^\w+ \d \((.*)\)$", r"\1", part)
    bypass_pair = re.match(r"bypass write (\d) to read (\d)$", part)
    if bypass_pair:
        limited = f"Write port {bypass_pair.group(1)} to read port {bypass_pair.group(2)}"
    else:
        limited = {"entries": "Entries", "address": "Address", "gate enable": "Gate enable"}[limited]
    print(f"   * - {title}\n     - {setup:.1f}\n     - {hold:.1f}\n     - {limited}")
worst_hold_bypass = min(bypass, key=lambda p: rows[p][1])
print(f"   bypass's worst hold: {worst_hold_bypass} at {rows[worst_hold_bypass][1]:.1f} ps")

# ABSTRACT
print("\nAbstract (views LEF)")
lef = read(os.path.join(build, "flow/views/pucch_rx.lef"))
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef)
if not size:
    fail("no SIZE in the views' LEF")
width, height = float(size.group(1)), float(size.group(2))
edges = collections.defaultdict(list)
for pin, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", lef, re.S):
    if pin in ("VDD", "VSS"):
        continue
    layer = re.search(r"LAYER\s+(\S+)", body)
    rect = re.search(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
    if not layer or not rect:
        fail(f"pin {pin} has no layer or rectangle in the LEF")
    x0, y0, x1, y1 = map(float, rect.groups())
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    edge = min((cx, "west"), (width - cx, "east"), (cy, "south"), (height - cy, "north"))[1]
    group = re.sub(r"\[\d+\]$", "", pin)
    group = re.match(r"([a-z]+_)", group).group(1) + "*" if re.match(r"(desc|re|sym|scan|apb_p)", group) else group
    edges[edge].append((group, layer.group(1), x0, y0, x1, y1))
for edge in ("west", "east", "south", "north"):
    groups = collections.OrderedDict()
    for group, layer, x0, y0, x1, y1 in sorted(edges[edge]):
        groups.setdefault(group, []).append((layer, x0, y0, x1, y1))
    for group, shapes in groups.items():
        layers = sorted({s[0] for s in shapes})
        axis = (2, 4) if edge in ("west", "east") else (1, 3)
        low = min(s[axis[0]] for s in shapes)
        high = max(s[axis[1]] for s in shapes)
        coordinate = "y" if edge in ("west", "east") else "x"
        if len(shapes) == 1:
            centre = (shapes[0][axis[0]] + shapes[0][axis[1]]) / 2
            print(f"   {edge}: ``{group}`` at {coordinate} {centre:.2f} ({'/'.join(layers)})")
        else:
            print(f"   {edge}: ``{group}`` ({len(shapes)}) at {coordinate} {low:.2f} to {high:.2f} ({'/'.join(layers)})")
    if not groups:
        print(f"   {edge}: none")
views_log = read(os.path.join(build, "flow/checks/check_views.log"))
notch = [line for line in views_log.splitlines() if "notch" in line]
if not notch:
    fail("check_views.log says nothing of the notch")
for line in notch:
    print(f"   {line.strip()}")

# PORT TIMING
print("\nPort timing (scripts/port_slack.tcl)")
if not port_logs:
    fail("no log of scripts/port_slack.tcl given")
slack = {}
for path in port_logs:
    for line in read(path).splitlines():
        if line.startswith("PORT "):
            _, corner, interface, direction, check, value = line.split()[:6]
            slack[(corner, interface, direction, check)] = (float(value), line.split()[6:])
for (corner, interface, direction, check), (value, ends) in sorted(slack.items()):
    print(f"   {corner} {interface:10s} {direction:3s} {check:5s} {value:9.1f}  {' -> '.join(ends)}")
