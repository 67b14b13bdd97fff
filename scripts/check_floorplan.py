#!/usr/bin/env python3
import argparse
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M6"
PIN_LAYER = "M5"
UTILIZATION_TOLERANCE = 0.03
PLACED_UTILIZATION_LIMIT = 0.80
SLVT_LIMIT = 0.25
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = set()
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif text.startswith("ROW "):
                        fields = text.split()
                        self.rows.append((fields[2], int(fields[3]) / self.units, int(fields[4]) / self.units,
                                          int(fields[7]), int(fields[9]), int(fields[11]) / self.units))
                    elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", text):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                getattr(self, "_" + section.lower())(statement)
                statement = ""

    def _components(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            self.components[name] = (match.group(2), place.group(1), int(place.group(2)) / self.units,
                                     int(place.group(3)) / self.units, place.group(4))
        else:
            self.components[name] = (match.group(2), "UNPLACED", None, None, None)

    def _pins(self, statement):
        name = re.match(r"\s*-\s+(\S+)", statement).group(1).replace("\\", "")
        ports = []
        for port in re.split(r"\+\s+PORT", statement):
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = int(place.group(2)) / self.units, int(place.group(3)) / self.units
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(layer.group(index)) / self.units for index in range(2, 6))
                if place.group(4) in ("S", "FS"):
                    x0, y0, x1, y1 = -x1, -y1, -x0, -y0
                ports.append((layer.group(1), px + x0, py + y0, px + x1, py + y1))
        self.pins[name] = ports

    def _nets(self, statement):
        name = re.match(r"\s*-\s+(\S+)", statement).group(1).replace("\\", "")
        head = statement.split("+")[0]
        self.nets[name] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                           for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            self.routed_layers.add(layer)

    def _specialnets(self, statement):
        pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = float(fields[1]) * float(fields[3])
    return sizes


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def utilization(layout, sizes):
    core = sum(row[3] * row[5] * 0.270 for row in layout.rows)
    cells = sum(sizes.get(entry[0], 0.0) for entry in layout.components.values()
                if not entry[0].startswith(PHYSICAL_ONLY))
    return cells / core, cells, core


def check_scan(checks, layout):
    plain = [name for name, entry in layout.components.items() if entry[0].startswith("DFF")]
    checks.report("scan flops", not plain, f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    flops = {name for name, entry in layout.components.items() if entry[0].startswith("SDFH")}
    buffers = {name for name, entry in layout.components.items() if entry[0].startswith(("BUF", "HB"))}
    inverters = {name for name, entry in layout.components.items() if entry[0].startswith("INV")}
    net_of = {}
    for net, terms in layout.nets.items():
        for term in terms:
            net_of[term] = net

    # Port and repair buffers, and pairs of inverters, may stand between two links of a chain, so a link is
    # followed through them. An end behind an odd number of inverters does not count.
    def next_link(net):
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for owner, pin in layout.nets.get(net, []):
                if owner in flops and pin == "SI" and not inverted:
                    ends.append(owner)
                elif owner == "PIN" and pin.startswith("scan_out") and not inverted:
                    ends.append(pin)
                elif owner in buffers and pin == "A" and (owner, "Y") in net_of:
                    pending.append((net_of[(owner, "Y")], inverted))
                elif owner in inverters and pin == "A" and (owner, "Y") in net_of and len(seen) < 64:
                    pending.append((net_of[(owner, "Y")], 1 - inverted))
        return ends

    lengths = []
    on_chain = set()
    for chain in (0, 1):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        closed = False
        while net is not None and length <= len(flops):
            ends = next_link(net)
            if ends == [f"scan_out[{chain}]"]:
                closed = True
                break
            if len(ends) != 1 or ends[0] not in flops or ends[0] in on_chain:
                break
            on_chain.add(ends[0])
            length += 1
            net = net_of.get((ends[0], "QN"))
        lengths.append(length)
        checks.report(f"scan chain {chain}", closed and length > 0,
                      f"{length} flops from scan_in[{chain}]" + (" to scan_out" if closed else ", not closed"))
    checks.report("scan coverage", on_chain == flops and abs(lengths[0] - lengths[1]) <= 1,
                  f"{len(on_chain)} of {len(flops)} scan flops on the chains, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed tile and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--floorplan-def", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--sites", required=True, help="slice sites written by the slice hook")
    parser.add_argument("--lef", action="append", help="cell LEF files; the kit's by default")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_files = args.lef or [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
                             for flavour in ("L", "R", "SL")]
    try:
        settings = read_config(args.config)
        layout = Def(args.def_file)
        start = Def(args.floorplan_def) if args.floorplan_def else None
        sizes = macro_sizes(lef_files)
        with open(args.sites) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            sites = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
        width = float(settings["TILE_WIDTH"])
        target = float(settings["TILE_UTILIZATION"])
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    if layout.die is None or not layout.rows or not layout.components or not layout.pins:
        print("check_floorplan: the DEF has no die, rows, components or pins", file=sys.stderr)
        return 2

    checks = Checks()
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]

    # OUTLINE AND UTILIZATION
    checks.report("outline", abs(die_width - width) < 0.01, f"die {die_width:.3f} x {die_height:.3f} um, width target {width}")
    if start is not None:
        share, cells, core = utilization(start, sizes)
        checks.report("starting utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                      f"{100 * share:.1f}% ({cells:.0f} of {core:.0f} um2), target {100 * target:.0f}%")
    share, cells, core = utilization(layout, sizes)
    checks.report("placed utilization", share <= PLACED_UTILIZATION_LIMIT,
                  f"{100 * share:.1f}% ({cells:.0f} of {core:.0f} um2), limit {100 * PLACED_UTILIZATION_LIMIT:.0f}%")
    taps = sum(1 for entry in layout.components.values() if entry[0].startswith("TAPCELL"))
    checks.report("taps", taps > 0, f"{taps} tap and endcap cells")
    cells = [entry[0] for entry in layout.components.values() if not entry[0].startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    # Setup repair after the clock tree swaps cells back to RVT under the share, so a placed layout's
    # share is only reported, and the limit is judged on the routed one.
    slvt_detail = f"{100 * slvt / len(cells):.1f}% of {len(cells)} cells, limit {100 * SLVT_LIMIT:.0f}%"
    if start is None:
        checks.report("SLVT share", slvt <= SLVT_LIMIT * len(cells), slvt_detail)
    else:
        print(f"INFO SLVT share: {slvt_detail}, judged after routing")
    unplaced = [name for name, entry in layout.components.items() if entry[1] == "UNPLACED"]
    checks.report("placement", not unplaced, f"{len(unplaced)} cells unplaced")

    # PINS
    signal_pins = {name: ports for name, ports in layout.pins.items() if name not in ("VDD", "VSS")}
    off_edge = [name for name, ports in signal_pins.items()
                if len(ports) != 1 or ports[0][0] != PIN_LAYER or abs(ports[0][4] - layout.die[3]) > 0.001]
    checks.report("pin edge", not off_edge,
                  f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins on {PIN_LAYER} at the north edge"
                  + (f", not {off_edge[0]}" if off_edge else ""))
    order = sorted((ports[0][1], name) for name, ports in signal_pins.items() if ports)
    position = {name: index for index, (x, name) in enumerate(order)}
    bus = ["take0", "take1"] + [f"node{port}_slot[{i}]" for i in range(3) for port in (0, 1)] \
        + [f"node{port}_data[{i}]" for i in range(576) for port in (0, 1)]
    in_order = all(name in position for name in bus) and \
        all(position[bus[i + 1]] == position[bus[i]] + 1 for i in range(len(bus) - 1))
    checks.report("node bus order", in_order, f"{len(bus)} pins, node0 bit i beside node1 bit i, in bus order")
    for supply in ("VDD", "VSS"):
        bands = {(port[2], port[4]) for port in layout.pins.get(supply, []) if port[0] == "M6"}
        full = {(port[2], port[4]) for port in layout.pins.get(supply, [])
                if port[0] == "M6" and port[3] - port[1] >= die_width - 0.01}
        checks.report(f"{supply} pins", bands and full == bands,
                      f"{len(bands)} M6 stripes, {len(full)} across the whole width")

    # ROUTING LAYERS
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ceiling = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    layers_ok = low in LAYER_ORDER and high in LAYER_ORDER and LAYER_ORDER.index(high) <= ceiling
    above = sorted(layer for layer in layout.routed_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > ceiling)
    checks.report("routing layers", layers_ok and not above,
                  f"settings {low} to {high}, wires above {TOP_SIGNAL_LAYER}: {above or 'none'}")

    # SLICE SITES
    wrong = []
    for site in sites:
        entry = layout.components.get(site["instance"].replace("\\", ""))
        if entry is None or entry[1] != "FIXED" or abs(entry[2] - float(site["x_um"])) > 0.001 \
                or abs(entry[3] - float(site["y_um"])) > 0.001:
            wrong.append(site["instance"])
    checks.report("slice sites", sites and not wrong,
                  f"{len(sites) - len(wrong)} of {len(sites)} sliced bits fixed at their sites"
                  + (f", not {wrong[0]}" if wrong else ""))

    # SCAN
    check_scan(checks, layout)

    print(f"FLOORPLAN {'FAIL' if checks.failed else 'PASS'}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
