#!/usr/bin/env python3
"""Power breakdown of a top by function, from the layout tool's per-instance power report."""

import argparse
import collections
import csv
import os
import re
import sys

PERIOD_PS = 889
MIN_ANNOTATED = 0.95

LINES = [
    ("clock", "clock tree"),
    ("copies", "dispatch copies"),
    ("gated", "copies' gated clocks"),
    ("skid", "skid registers and trunk"),
    ("port", "node-port wires"),
    ("merge", "merge trees"),
    ("ray", "ray port and configuration"),
    ("rest", "rest"),
]
LINE_ORDER = [key for key, _ in LINES]

# Named instances, matched on the name without the wrapper's prefix
NAME_RULES = [
    (r"g_tile\[\d+\]\.u_tile$", "tile"),
    (r"u_dispatch\.g_bus\[\d+\]\.u_bus[01]_gate\.", "gated"),
    (r"u_dispatch\.g_bus\[\d+\]\.", "copies"),
    (r"u_dispatch\.", "rest"),
    (r"u_intake[01]\.(head|spare)_data_q", "skid"),
    (r"u_intake[01]\.u_(head|spare)_gate\.", "skid"),
    (r"u_intake[01]\.", "rest"),
    (r"u_merge[01]\.", "merge"),
    (r"g_group\[\d+\]\.u_responder\.", "merge"),
    (r"u_ray_port\.", "ray"),
    (r"u_config\.", "ray"),
    (r"u_reset\.", "rest"),
    (r"bus_(south|west)", "copies"),
    (r"ray_(south|west)", "ray"),
    (r"scan_en_tree|scan_in_delay", "rest"),
]
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV)")
GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CLOCK_BUFFER = re.compile(r"^clkbuf")

# Ports and tile pins where a trace ends
PORT_RULES = [
    (r"node[01]_(valid|tag|data)", "port"),
    (r"clk$", "clock"),
    (r"ray_", "ray"),
    (r"res[01]_", "merge"),
]
TILE_PIN_RULES = [
    (r"res_", "merge"),
    (r"(ray_|cfg_)", "ray"),
    (r"node[01]_(data|slot)", "copies"),
]
RULES_TEXT = """\
Assignment rules, in this order; any instance that none of them places fails the run.
1. Physical cells (tap, fill, decap) go to the rest.
2. Named cells go by their name: the g_bus[N] flops and the bus_south/bus_west repeaters to line 2, the copies'
   u_bus0_gate/u_bus1_gate to line 3, the intakes' head and spare data registers and the intakes' two clock gates
   to line 4, the merge trees and the result groups' responders to line 6, the ray port, the configuration and
   the ray_south/ray_west repeaters to line 7, the other dispatch and intake registers, the reset and the scan
   enable tree to line 8, and the tile instances to the tiles.
3. Clock buffers (clkbuf*) are traced back through buffers to the clk port (line 1) or to a clock gate, whose
   line they take (a copy's gate: line 3).
4. Other buffers and inverters, repair buffers among them (rebuffer*, load_slew*, hold*, wire*, input*, output*),
   are traced back through buffers and inverters to the first driver that is neither: a port (node0/node1 data,
   tag and valid: line 5, clk: line 1, ray: line 7, res: line 6, others: line 8), a tile output (res_*: line 6,
   ray_done: line 7, others: line 8) or a cell, whose line they take.
5. Other logic takes the line of the first loads ahead of it that are neither buffers nor inverters, by the
   majority of those loads, ties going to the lower line. A load on the enable of a copy's or an intake's clock
   gate counts as line 8 (dispatch and intake control).
6. Logic without loads takes its driver's line, and a tie cell without loads goes to the rest."""

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
INSTANCE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
HEADER_ROW = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power\s+\(Watts\)"
                        r"|-+)\s*$")
GROUP_ROW = re.compile(rf"^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+"
                       rf"({NUMBER})\s+({NUMBER})(\s+{NUMBER}%)?\s*$")


class Failure(Exception):
    pass


def need(path, what="input"):
    if not path or not os.path.isfile(path):
        raise Failure(f"missing {what} {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"empty {what} {path}")


def unescape(name):
    return name.replace("\\", "")


def read_instances(path):
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or HEADER_ROW.match(line):
                continue
            match = INSTANCE_ROW.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse line: {line.rstrip()}")
            name = unescape(match.group(5))
            if name in power:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            internal, switching, leakage, total = (float(match.group(k)) for k in range(1, 5))
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-12:
                raise Failure(f"{path}:{number}: parts do not add up to the total: {line.rstrip()}")
            power[name] = (internal, switching, leakage)
    if not power:
        raise Failure(f"{path}: no instance rows")
    return power


def read_total(path):
    with open(path) as handle:
        for line in handle:
            match = GROUP_ROW.match(line)
            if match and match.group(1) == "Total":
                return tuple(float(match.group(k)) for k in range(2, 6))
    raise Failure(f"{path}: no Total row")


def read_cells(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell":
            raise Failure(f"{path}: header {header!r}, expected 'instance<tab>cell'")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2 or not all(parts):
                raise Failure(f"{path}:{number}: cannot parse line: {line.rstrip()}")
            cells[unescape(parts[0])] = parts[1]
    return cells


class Design:
    def __init__(self, path):
        self.cell = {}
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.origins = collections.Counter()
        self.port_origins = collections.Counter()
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            expected = ["pin", "instance", "cell", "direction", "net", "origin", "density", "duty"]
            if header != expected:
                raise Failure(f"{path}: header {header}, expected {expected}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(expected):
                    raise Failure(f"{path}:{number}: cannot parse line: {chr(9).join(row)}")
                pin, instance, cell, direction, net, origin = (unescape(row[0]), unescape(row[1]), row[2], row[3],
                                                                unescape(row[4]), row[5])
                if instance == "-":
                    self.ports[pin] = direction
                    self.port_origins[origin] += 1
                    if direction == "input":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                self.cell[instance] = cell
                port = pin[len(instance) + 1:] if pin.startswith(instance + "/") else pin
                self.pins[instance].append((port, direction, net))
                self.origins[origin] += 1
                if direction == "output":
                    self.driver[net] = (instance, port)
                else:
                    self.loads[net].append((instance, port))

    def inputs(self, instance):
        return [net for _, direction, net in self.pins[instance] if direction == "input"]

    def outputs(self, instance):
        return [net for _, direction, net in self.pins[instance] if direction == "output"]


def match_rules(rules, name):
    for pattern, line in rules:
        if re.match(pattern, name):
            return line
    return None


class Classifier:
    def __init__(self, design, prefix):
        self.design = design
        self.prefix = prefix
        self.line = {}
        self.rule = {}
        self.active = set()

    def short(self, name):
        return name[len(self.prefix):] if self.prefix and name.startswith(self.prefix) else name

    def is_buffer(self, instance):
        cell = self.design.cell[instance]
        return bool(BUFFER_CELL.match(cell)) and len(self.design.inputs(instance)) == 1

    def by_name(self, instance):
        return match_rules(NAME_RULES, self.short(instance))

    def end_line(self, instance, port, forward):
        """Line of a pin where a trace ends: a port, a tile pin or a non-buffer cell."""
        if instance is None:
            return match_rules(PORT_RULES, port) or "rest"
        if self.design.cell[instance] == "obt_tile":
            return match_rules(TILE_PIN_RULES, port) or "rest"
        line = self.assign(instance)
        # The enables of the copies' and intakes' clock gates are dispatch and intake control.
        if forward and GATE_CELL.match(self.design.cell[instance]) and port == "ENA" and line in ("gated", "skid"):
            return "rest"
        return line

    def back(self, net):
        """First non-buffer driver behind a net, through buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            instance, port = self.design.driver.get(net, (None, None))
            if port is None:
                return None, None
            if instance is None or not self.is_buffer(instance):
                return instance, port
            net = self.design.inputs(instance)[0]
        return None, None

    def ahead(self, net, found, seen):
        """First non-buffer loads ahead of a net, through buffers and inverters."""
        if net in seen:
            return
        seen.add(net)
        for instance, port in self.design.loads.get(net, []):
            if instance is not None and self.design.cell[instance] != "obt_tile" and self.is_buffer(instance):
                for out in self.design.outputs(instance):
                    self.ahead(out, found, seen)
            else:
                found.append((instance, port))

    def assign(self, instance):
        if instance in self.line:
            return self.line[instance]
        if instance in self.active:
            return None
        self.active.add(instance)
        line, rule = self.classify(instance)
        self.active.discard(instance)
        if line is None:
            raise Failure(f"cannot assign instance {instance} ({self.design.cell[instance]})")
        self.line[instance] = line
        self.rule[instance] = rule
        return line

    def classify(self, instance):
        cell = self.design.cell[instance]
        name = self.short(instance)
        if PHYSICAL_CELL.match(cell):
            return "rest", "physical cell"
        line = self.by_name(instance)
        if line is not None:
            return line, "name"
        if GATE_CELL.match(cell):
            return None, None
        if CLOCK_BUFFER.match(name):
            driver, port = self.back(self.design.inputs(instance)[0])
            if driver is None and port is not None:
                return match_rules(PORT_RULES, port) or "rest", "clock buffer, back to a port"
            if driver is not None and GATE_CELL.match(self.design.cell[driver]):
                return self.assign(driver), "clock buffer, back to a clock gate"
        if self.is_buffer(instance):
            driver, port = self.back(self.design.inputs(instance)[0])
            if port is not None:
                line = self.end_line(driver, port, False)
                if line is not None:
                    return line, "buffer, back to its driver"
        # Logic goes with the loads it feeds, through buffers; mixed loads go by majority.
        found = []
        for out in self.design.outputs(instance):
            self.ahead(out, found, set())
        votes = collections.Counter()
        for load, port in found:
            line = self.end_line(load, port, True)
            if line is not None:
                votes[line] += 1
        if votes:
            best = max(votes.values())
            line = min((key for key, count in votes.items() if count == best), key=LINE_ORDER.index)
            return line, "logic, forward to its loads" if len(votes) == 1 else "logic, forward, majority of loads"
        for net in self.design.inputs(instance):
            driver, port = self.back(net)
            if port is not None:
                line = self.end_line(driver, port, False)
                if line is not None:
                    return line, "no loads, back to its driver"
        if TIE_CELL.match(cell) and not found:
            return "rest", "tie cell without loads"
        return None, None


def line_sums(power, classifier):
    sums = {key: [0.0, 0.0, 0.0, 0] for key in LINE_ORDER + ["tile"]}
    for name, (internal, switching, leakage) in power.items():
        entry = sums[classifier.line[name]]
        entry[0] += switching
        entry[1] += internal
        entry[2] += leakage
        entry[3] += 1
    return sums


def check_total(power, total, path):
    summed = sum(internal + switching + leakage for internal, switching, leakage in power.values())
    if abs(summed - total[3]) > 1e-3 * total[3]:
        raise Failure(f"instances sum to {summed * 1e3:.4f} mW, the total in {path} is {total[3] * 1e3:.4f} mW")


def table(sums, tile_mw):
    """Rows of the breakdown, and the top's and the whole block's power in mW."""
    rows = [f"{'line':<34}{'cells':>8}{'switching':>12}{'internal':>11}{'leakage':>10}{'total':>10}",
            f"{'':<34}{'':>8}{'mW':>12}{'mW':>11}{'mW':>10}{'mW':>10}"]
    top = [0.0, 0.0, 0.0, 0]
    for number, (key, title) in enumerate(LINES, 1):
        switching, internal, leakage, count = sums[key]
        for k, value in enumerate((switching, internal, leakage, count)):
            top[k] += value
        rows.append(f"{f'{number}. {title}':<34}{count:>8}{switching * 1e3:>12.3f}{internal * 1e3:>11.3f}"
                    f"{leakage * 1e3:>10.4f}{(switching + internal + leakage) * 1e3:>10.3f}")
    top_mw = (top[0] + top[1] + top[2]) * 1e3
    rows.append(f"{'top, lines 1 to 8':<34}{top[3]:>8}{top[0] * 1e3:>12.3f}{top[1] * 1e3:>11.3f}"
                f"{top[2] * 1e3:>10.4f}{top_mw:>10.3f}")
    tiles = sums["tile"][3]
    tiles_mw = tiles * tile_mw
    rows.append(f"{f'tiles, {tiles} x {tile_mw} mW':<34}{tiles:>8}{'':>12}{'':>11}{'':>10}{tiles_mw:>10.3f}")
    rows.append(f"{'total':<34}{top[3] + tiles:>8}{'':>12}{'':>11}{'':>10}{top_mw + tiles_mw:>10.3f}")
    return rows, top_mw, top_mw + tiles_mw


def read_window(path):
    need(path, "window file")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise Failure(f"{path}:{number}: cannot parse line: {line.rstrip()}")
            values[parts[0]] = parts[1].strip()
    for key in ("test", "window", "start_ps", "end_ps"):
        if key not in values:
            raise Failure(f"{path}: no {key}")
    return values


def window_label(window):
    start, end = int(window["start_ps"]), int(window["end_ps"])
    label = "the bench's measurement window" if window["window"] == "bench" else "reset release to the end of the run"
    return (f"bench run +test={window['test']}, {label}, {start} ps to {end} ps "
            f"({(end - start) / PERIOD_PS:.1f} cycles of {PERIOD_PS} ps)")


def read_signoff(path, design):
    need(path, "sign-off figures")
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            figures[(row["name"], row["figure"])] = row["value"]
    for key in ((design, "power_mw"), ("obt_tile", "power_mw")):
        if key not in figures:
            raise Failure(f"{path}: no {key[0]},{key[1]}")
    return float(figures[(design, "power_mw")]), float(figures[("obt_tile", "power_mw")])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--total", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--signoff-csv", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--extraction", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--compare-instances", help="per-instance report of a second window of the same run")
    parser.add_argument("--compare-total", help="group report of that window")
    parser.add_argument("--compare-window", help="window file of that window")
    parser.add_argument("--command", default="scripts/power_breakdown.py")
    arguments = parser.parse_args()
    # Logic is placed by the lines of its loads, which can be logic again, so the search recurses deeply.
    sys.setrecursionlimit(20000)

    try:
        report = breakdown(arguments)
    except Failure as failure:
        print(f"FAIL {arguments.design}: {failure}")
        return 1
    print(report)
    return 0


def breakdown(arguments):
    need(arguments.activity, "activity file")
    for path in (arguments.instances, arguments.pins, arguments.cells, arguments.total):
        need(path)
    window = read_window(arguments.window)
    signoff_mw, tile_mw = read_signoff(arguments.signoff_csv, arguments.design)
    power = read_instances(arguments.instances)
    total = read_total(arguments.total)
    check_total(power, total, arguments.total)
    design = Design(arguments.pins)

    # The power report, the cell list and the pin table must agree. Cells without a connected pin are only in
    # the first two.
    cells = read_cells(arguments.cells)
    if set(cells) != set(power):
        name = sorted(set(cells) ^ set(power))[0]
        raise Failure(f"instance {name} is in only one of {arguments.cells} and {arguments.instances}")
    wired = set(design.cell)
    if wired - set(cells):
        name = sorted(wired - set(cells))[0]
        raise Failure(f"instance {name} has pins but is not in {arguments.cells}")
    for name, cell in cells.items():
        design.cell.setdefault(name, cell)

    # ANNOTATION
    pins = sum(design.origins.values())
    annotated = design.origins.get("vcd", 0)
    share = annotated / pins if pins else 0.0
    if share < MIN_ANNOTATED:
        raise Failure(f"{annotated} of {pins} instance pins annotated from the dump ({100 * share:.2f}%), "
                      f"under {100 * MIN_ANNOTATED:.0f}%")

    # CLASSIFICATION
    prefix = "u_top." if any(name.startswith("u_top.") for name in power) else ""
    classifier = Classifier(design, prefix)
    for name in sorted(power):
        classifier.assign(name)
    sums = line_sums(power, classifier)
    rules = collections.Counter((classifier.rule[name], classifier.line[name]) for name in power)

    # SECOND WINDOW
    compare = None
    if arguments.compare_instances:
        for path in (arguments.compare_instances, arguments.compare_total):
            need(path)
        other = read_instances(arguments.compare_instances)
        if set(other) != set(power):
            raise Failure(f"{arguments.compare_instances} lists other instances than {arguments.instances}")
        check_total(other, read_total(arguments.compare_total), arguments.compare_total)
        compare = (read_window(arguments.compare_window), line_sums(other, classifier))

    # REPORT
    tiles = sums["tile"][3]
    out = []
    out.append(f"generated by: {arguments.command} (scripts/power_breakdown.py)")
    out.append(f"design: {arguments.design}")
    out.append(f"layout: {arguments.layout}")
    out.append(f"extraction: {arguments.extraction}")
    out.append(f"activity: {arguments.activity}")
    if window.get("netlist"):
        out.append(f"simulated netlist: {window['netlist']} (tile RTL in each tile instance)")
    out.append(f"window: {window_label(window)}")
    out.append("corner: TT (ASAP7 RVT, LVT and SLVT NLDM), clocks propagated")
    out.append(f"annotated pins: {annotated} of {pins} instance pins from the dump ({100 * share:.2f}%), "
               f"{design.port_origins.get('vcd', 0)} of {sum(design.port_origins.values())} ports")
    others = ", ".join(f"{count} {origin}" for origin, count in sorted(design.origins.items()) if origin != "vcd")
    out.append(f"other instance pins: {others or 'none'} (clock: the timer gives the ungated clock network "
               f"the clock's own activity, two transitions a period)")
    out.append("")
    rows, top_mw, total_mw = table(sums, tile_mw)
    out.extend(rows)
    out.append("")
    switching, internal, leakage, _ = sums["tile"]
    out.append(f"The timer's own figure for the {tiles} tile instances (their view and pin activity, not counted): "
               f"{(switching + internal + leakage) * 1e3:.3f} mW, of which {switching * 1e3:.3f} mW switching on "
               f"the nets that the tiles drive.")
    signoff_top = signoff_mw - tiles * tile_mw
    out.append(f"Sign-off's power_mw: {signoff_mw:.3f} mW, {signoff_top:.3f} mW of it in the top.")
    out.append(f"This window: {total_mw:.3f} mW, {top_mw:.3f} mW in the top, {total_mw - signoff_mw:+.3f} mW "
               f"({100 * (total_mw - signoff_mw) / signoff_mw:+.2f}% of the total, "
               f"{100 * (top_mw - signoff_top) / signoff_top:+.2f}% of the top).")
    if compare:
        other_window, other_sums = compare
        other_rows, other_top, other_total = table(other_sums, tile_mw)
        out.append(f"Second window, {window_label(other_window)}: {other_total:.3f} mW, {other_top:.3f} mW in the "
                   f"top, {other_total - signoff_mw:+.3f} mW ({100 * (other_total - signoff_mw) / signoff_mw:+.2f}% "
                   f"of the total, {100 * (other_top - signoff_top) / signoff_top:+.2f}% of the top).")
        out.append("")
        out.append("The same lines over the second window:")
        out.extend(other_rows)
    out.append("")
    out.append(RULES_TEXT)
    out.append("")
    out.append("Instances placed by each rule:")
    for (rule, key), count in sorted(rules.items(), key=lambda item: (item[0][0], LINE_ORDER.index(item[0][1])
                                                                      if item[0][1] in LINE_ORDER else 99)):
        out.append(f"  {rule:<36}{key:<8}{count:>8}")
    out.append(f"  {'all':<44}{len(power):>8}")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
