#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import sys

COLUMNS = ["mode", "corner", "port", "kind", "edge", "clock_slew_ps", "data_slew_or_load", "figure_ps", "through"]
SESSION = re.compile(r"(func|shift)_(SS|TT|FF)\.tsv")
KINDS = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}


class InputError(Exception):
    pass


# FLAT FIGURES
def read_flat(folder):
    order = {"func": 0, "shift": 1, "SS": 0, "TT": 1, "FF": 2}
    sessions = [name for name in os.listdir(folder) if SESSION.fullmatch(name)] if os.path.isdir(folder) else []
    sessions.sort(key=lambda name: [order[part] for part in SESSION.fullmatch(name).groups()])
    if not sessions:
        raise InputError(f"no session table (MODE_CORNER.tsv) in {folder}")
    rows = []
    clocks = {}
    for session in sessions:
        path = os.path.join(folder, session)
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != COLUMNS:
                raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != len(COLUMNS):
                    raise InputError(f"{path}:{number}: unparsed line")
                row = dict(zip(COLUMNS, fields))
                if row["kind"] == "clock":
                    clocks[(row["mode"], row["corner"], row["edge"])] = float(row["figure_ps"])
                elif row["kind"] in KINDS and row["edge"] in ("rise", "fall"):
                    try:
                        row["clock_slew_ps"] = float(row["clock_slew_ps"])
                        row["data_slew_or_load"] = float(row["data_slew_or_load"])
                        row["figure_ps"] = None if row["figure_ps"] == "none" else float(row["figure_ps"])
                    except ValueError:
                        raise InputError(f"{path}:{number}: unparsed line")
                    rows.append(row)
                else:
                    raise InputError(f"{path}:{number}: unparsed line")
        mode, corner = session[:-4].split("_", 1)
        for edge in ("late", "early"):
            if (mode, corner, edge) not in clocks:
                raise InputError(f"{path}: no {edge} arrival at the clk pin")
    return rows


# LIBERTY
def block_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise InputError(f"unbalanced braces after offset {start}")


def groups(text, keyword):
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        end = block_end(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


class Liberty:
    def __init__(self, path):
        with open(path) as handle:
            self.text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        library = re.search(r"\blibrary\s*\(\s*\"?([^\s\")]+)", self.text)
        self.name = library.group(1) if library else None
        self.templates = {}
        for name, body in groups(self.text, "lu_table_template"):
            variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
            indexes = {number: numbers(values) for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)}
            self.templates[name] = [(variable, indexes.get(number, [])) for number, variable in sorted(variables)]
        self.pins = {}

    def pin(self, name):
        if name not in self.pins:
            match = re.search(rf'\bpin\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', self.text)
            if not match:
                raise InputError(f"no pin {name} in the view")
            body = self.text[match.end():block_end(self.text, match.end() - 1) - 1]
            capacitance = re.search(r"\n\s*capacitance\s*:\s*([-\d.eE+]+)", body)
            arcs = []
            for _, arc in groups(body, "timing"):
                attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", arc))
                tables = {}
                for table in re.finditer(r"\b(\w+)\s*\((\w+)\)\s*\{([^}]*)\}", arc):
                    kind, template, content = table.groups()
                    values = [numbers(row) for row in re.findall(r'"([^"]*)"', content.split("values", 1)[-1])]
                    axes = self.templates.get(template)
                    if template == "scalar":
                        axes = []
                    if axes is None:
                        raise InputError(f"{name}: unknown table template {template}")
                    own = {number: numbers(values) for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', content)}
                    axes = [(variable, own.get(str(number), index)) for number, (variable, index) in enumerate(axes, 1)]
                    tables[kind] = (axes, values)
                arcs.append((attributes, tables))
            self.pins[name] = (float(capacitance.group(1)) if capacitance else 0.0, arcs)
        return self.pins[name]


def interpolate(axis, x):
    if len(axis) < 2:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return index, (x - axis[index]) / (axis[index + 1] - axis[index])


def lookup(axes, values, inputs):
    # Bilinear, and linear beyond the table's ends as a timer does
    if not axes:
        return values[0][0]
    points = [inputs[variable] for variable, _ in axes]
    if len(axes) == 1:
        row = values[0]
        index, fraction = interpolate(axes[0][1], points[0])
        return row[index] + fraction * (row[index + 1] - row[index]) if len(row) > 1 else row[0]
    row, row_fraction = interpolate(axes[0][1], points[0])
    column, column_fraction = interpolate(axes[1][1], points[1])

    def at(r, c):
        return values[min(r, len(values) - 1)][min(c, len(values[0]) - 1)]

    low = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_fraction * (high - low)


def view_figure(liberty, row):
    capacitance, arcs = liberty.pin(row["port"])
    early = row["kind"] == "min"
    for attributes, tables in arcs:
        if attributes.get("related_pin") != "clk" or attributes.get("timing_type") != KINDS[row["kind"]]:
            continue
        if row["kind"] in ("max", "min") and ("sdf_cond" in attributes) != early:
            continue
        table = ("cell_" if row["kind"] in ("max", "min") else "") + row["edge"] + ("" if row["kind"] in ("max", "min") else "_constraint")
        if table not in tables:
            raise InputError(f"{row['port']}: {attributes['timing_type']} arc without {table}")
        inputs = {
            "related_pin_transition": row["clock_slew_ps"],
            "input_net_transition": row["clock_slew_ps"],
            "constrained_pin_transition": row["data_slew_or_load"],
            "total_output_net_capacitance": capacitance + row["data_slew_or_load"],
        }
        return lookup(*tables[table], inputs)
    return None


# COMPARISON
def pessimism(kind, difference):
    # The view is safe where it asks more than the flat run: a larger setup, hold or late delay, a smaller early one.
    return -difference if kind == "min" else difference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat sessions' port tables")
    parser.add_argument("--mode", choices=("func", "shift"), default="func",
                        help="mode of the views and of the compared sessions")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH of the block's view in that mode")
    parser.add_argument("--delay-derate", nargs=2, type=float, metavar=("EARLY", "LATE"), default=(1.0, 1.0),
                        help="cell-delay derates that the chip's timer puts on the view's clock-to-output arcs")
    parser.add_argument("--detail", help="every arc, as a table")
    parser.add_argument("--out", help="the summary as reStructuredText")
    options = parser.parse_args()

    try:
        rows = read_flat(options.flat)
        views = {}
        for entry in options.liberty:
            corner, _, path = entry.partition("=")
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
            views[corner] = Liberty(path)
            # The shift views are the libraries named *_shift_CORNER, so a view of the other mode is refused.
            if views[corner].name is None or views[corner].name.endswith(f"_shift_{corner}") != (options.mode == "shift"):
                raise InputError(f"{path}: library {views[corner].name} is no {options.mode} view at {corner}")
        for row in rows:
            row["view"] = row["written"] = None
            if row["mode"] == options.mode:
                if row["corner"] not in views:
                    raise InputError(f"no view given for corner {row['corner']}")
                row["written"] = view_figure(views[row["corner"]], row)
                row["view"] = row["written"]
                if row["written"] is not None and row["kind"] in ("max", "min"):
                    row["view"] *= options.delay_derate[0 if row["kind"] == "min" else 1]
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        return 1

    if options.detail:
        with open(options.detail, "w") as handle:
            handle.write("mode\tcorner\tport\tkind\tedge\twritten_ps\tview_ps\tflat_ps\tview_minus_flat_ps\tthrough\n")
            for row in rows:
                difference = row["view"] - row["figure_ps"] if row["view"] is not None and row["figure_ps"] is not None else None
                handle.write("\t".join([row["mode"], row["corner"], row["port"], row["kind"], row["edge"],
                                        show(row["written"]), show(row["view"]), show(row["figure_ps"]), show(difference), row["through"]]) + "\n")

    # One line a port, kind and corner: the worse edge of each side, as a timer would use it
    summary = {}
    for row in rows:
        summary.setdefault((row["mode"], row["port"], row["kind"], row["corner"]), []).append(row)
    lines = []
    worst = None
    for (mode, port, kind, corner), pair in summary.items():
        pick = min if kind == "min" else max
        values = {}
        for field in ("written", "view", "figure_ps"):
            found = [row[field] for row in pair if row[field] is not None]
            values[field] = pick(found) if found else None
        difference = values["view"] - values["figure_ps"] if values["view"] is not None and values["figure_ps"] is not None else None
        lines.append((mode, port, kind, corner, values["written"], values["view"], values["figure_ps"], difference))
        for row in pair:
            if row["view"] is not None and row["figure_ps"] is not None:
                gap = row["view"] - row["figure_ps"]
                if worst is None or abs(gap) > abs(worst[0]):
                    worst = (gap, row)

    header = ("mode", "port", "arc", "corner", "view ps", "timed ps", "flat ps", "timed - flat")
    print(rst_table(header, [line[:4] + tuple(show(value) for value in line[4:]) for line in lines]))
    missing = [line for line in lines if line[0] == options.mode and (line[5] is None) != (line[6] is None)]
    if missing:
        print(f"{len(missing)} arcs on one side only, such as {missing[0][1]} {missing[0][2]} {missing[0][3]}")
    if worst:
        gap, row = worst
        side = "pessimistic" if pessimism(row["kind"], gap) >= 0 else "optimistic"
        print(f"largest difference {gap:+.1f} ps ({side}): {row['port']} {row['kind']} {row['edge']} at {row['corner']},"
              f" timed {row['view']:.1f} ps, flat {row['figure_ps']:.1f} ps")
        optimistic = [line for line in lines if line[7] is not None and pessimism(line[2], line[7]) < 0]
        print(f"{len(optimistic)} of {sum(line[7] is not None for line in lines)} compared arcs optimistic in the view")
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(pivot(lines, options.mode))
    if not any(line[0] == options.mode and line[7] is not None for line in lines):
        print(f"FAIL no arc compared in {options.mode}")
        return 1
    return 0


def pivot(lines, shown="func"):
    # One row a port, the difference of each arc and corner in the columns
    corners = [corner for corner in ("SS", "TT", "FF") if any(line[3] == corner for line in lines if line[0] == shown)]
    rows = {}
    for mode, port, kind, corner, written, view, flat, difference in lines:
        if mode == shown:
            rows.setdefault(port, {})[(kind, corner)] = difference
    blocks = []
    for kinds, title in ((("setup", "hold"), "input"), (("max", "min"), "output")):
        header = [title] + [f"{kind} {corner}" for corner in corners for kind in kinds]
        table = [[port] + [show(cells.get((kind, corner)), "+.1f") for corner in corners for kind in kinds]
                 for port, cells in rows.items() if any(kind in kinds for kind, _ in cells)]
        blocks.append(rst_table(header, table))
    return "\n\n".join(blocks) + "\n"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text + [rule])


def show(value, style=".1f"):
    return "none" if value is None else format(value, style)


if __name__ == "__main__":
    sys.exit(main())
