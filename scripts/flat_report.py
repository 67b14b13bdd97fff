#!/usr/bin/env python3
import argparse
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
KINDS = ("all", "crossing")

REQUIRED = [
    "session", "netlist top", "netlist obt_tile", "spef top", "annotation", "sdc", "clock arrival",
    "summary setup", "summary hold", "top_endpoints setup", "top_endpoints hold",
    "paths setup all", "paths setup crossing", "paths hold all", "paths hold crossing", "done",
]


class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.found = {}
        self.tile_spefs = []
        self.paths = {(check, kind): [] for check in CHECKS for kind in KINDS}


def parse_line(session, words):
    """Stores one FLAT line and returns its section name. A line of another form raises ValueError."""
    kind = words[0]
    if kind == "session" and words[1::2] == ["mode", "corner", "wires"]:
        session.found["session"] = {"mode": words[2], "corner": words[4], "wires": words[6]}
        return "session"
    if kind == "netlist" and len(words) == 3 and words[1] == "top":
        session.found["netlist top"] = words[2]
        return "netlist top"
    if kind == "netlist" and len(words) == 5 and words[1] == "obt_tile" and words[3] == "instances":
        session.found["netlist obt_tile"] = {"file": words[2], "instances": int(words[4])}
        return "netlist obt_tile"
    if kind == "spef" and len(words) == 3:
        if words[1] == "top":
            session.found["spef top"] = words[2]
            return "spef top"
        session.tile_spefs.append((words[1], words[2]))
        return "spef tile"
    if kind == "annotation" and words[1::2] == ["unannotated", "partial", "dangling", "bound"]:
        session.found["annotation"] = {name: int(value) for name, value in zip(words[1::2], words[2::2])}
        return "annotation"
    if kind == "sdc" and len(words) == 2:
        session.found["sdc"] = words[1]
        return "sdc"
    if kind == "clock" and len(words) == 3 and words[1] == "arrival":
        session.found["clock arrival"] = float(words[2])
        return "clock arrival"
    if kind == "summary" and words[1] in CHECKS and words[2::2] == ["wns", "tns", "failing", "endpoints"]:
        session.found["summary " + words[1]] = {
            "wns": float(words[3]), "tns": float(words[5]), "failing": int(words[7]), "endpoints": int(words[9])}
        return "summary " + words[1]
    if kind == "top_endpoints" and words[1] in CHECKS and words[2::2] == ["wns", "count"]:
        session.found["top_endpoints " + words[1]] = {"wns": float(words[3]), "count": int(words[5])}
        return "top_endpoints " + words[1]
    if kind == "paths" and len(words) == 4 and words[1] in CHECKS and words[2] in KINDS:
        session.found["paths %s %s" % (words[1], words[2])] = int(words[3])
        return "paths %s %s" % (words[1], words[2])
    if kind == "path" and len(words) == 7 and words[1] in CHECKS and words[2] in KINDS:
        session.paths[(words[1], words[2])].append(
            {"slack": float(words[3]), "scopes": int(words[4]), "start": words[5], "end": words[6]})
        return "path"
    if kind == "done" and len(words) == 1:
        session.found["done"] = True
        return "done"
    raise ValueError("unknown form")


def read_session(path, mode, corner, problems):
    session = Session(mode, corner)
    if not os.path.isfile(path):
        problems.append("%s: missing log" % path)
        return None
    seen = set()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "FLAT":
                continue
            try:
                section = parse_line(session, words[1:])
            except (ValueError, IndexError) as error:
                problems.append("%s:%d: unparsed line (%s): %s" % (path, number, error, line.strip()))
                continue
            if section in seen:
                problems.append("%s:%d: section '%s' given twice" % (path, number, section))
            if section not in ("spef tile", "path"):
                seen.add(section)
    for section in REQUIRED:
        if section not in session.found:
            problems.append("%s: no section '%s'" % (path, section))
    header = session.found.get("session")
    if header and (header["mode"], header["corner"]) != (mode, corner):
        problems.append("%s: %s %s is not the session that the file name gives" % (path, header["mode"], header["corner"]))
    tiles = session.found.get("netlist obt_tile")
    if tiles and tiles["instances"] != len(session.tile_spefs):
        problems.append("%s: %d tile SPEFs for %d tiles" % (path, len(session.tile_spefs), tiles["instances"]))
    for (check, kind), paths in session.paths.items():
        given = session.found.get("paths %s %s" % (check, kind))
        if given is not None and given != len(paths):
            problems.append("%s: %d path lines for %d %s %s paths" % (path, len(paths), given, check, kind))
    return session


def read_reference(folder, mode, corner, figures, problems, tile_prefix=""):
    """The top's sign-off figures for one session: worst slacks from report.json, the rest from sta.tsv."""
    found = {}
    for key, name in (("setup wns", "setup_slack_%s_%s_ns"), ("hold wns", "hold_slack_%s_%s_ns"),
                      ("clock arrival", "clock_arrival_clk_%s_%s_ns")):
        name = name % (mode, corner)
        if name in figures:
            found[key] = float(figures[name])
        else:
            problems.append("%s/report.json: no figure %s" % (folder, name))
    table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(table):
        problems.append("%s: missing" % table)
        return found
    slacks = {"max": [], "min": []}
    top = {"max": [], "min": []}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in slacks:
                problems.append("%s: unparsed slack line: %s" % (table, line.strip()))
                continue
            slack = float(fields[4])
            slacks[fields[1]].append(slack)
            if not fields[5].startswith(tile_prefix + "g_tile"):
                top[fields[1]].append(slack)
    for check, side in (("setup", "max"), ("hold", "min")):
        if not slacks[side]:
            problems.append("%s: no %s slacks" % (table, check))
            continue
        found[check + " tns"] = sum(min(0.0, slack) for slack in slacks[side])
        found[check + " failing"] = sum(1 for slack in slacks[side] if slack < 0)
        if top[side]:
            found[check + " top"] = min(top[side])
    return found


def literal(name):
    return "``%s``" % name


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def slack_text(value):
    return "%.4f" % value


def path_rows(paths, mark_crossing):
    rows = []
    for rank, path in enumerate(paths, 1):
        row = [rank, slack_text(path["slack"]), literal(path["start"]), literal(path["end"])]
        if mark_crossing:
            row.append("yes" if path["scopes"] > 1 else "no")
        rows.append(row)
    return rows


def write_report(sessions, reference, reference_folder, out, design="obt_top"):
    first = sessions[(MODES[0], CORNERS[0])]
    wires = first.found["session"]["wires"]
    tiles = first.found["netlist obt_tile"]
    lines = heading("Flat timing of %s" % design, "=")
    lines.append("The top netlist (%s) is linked with the tile netlist (%s) in each of its %d tile instances, and "
                 "every tile copy reads the tile's SPEF under its instance path." % (
                     literal(first.found["netlist top"]), literal(tiles["file"]), tiles["instances"]))
    lines.append("")
    if wires == "estimated":
        lines.append("The top's wires are estimated from its global routes (%s), so these figures are for "
                     "development only." % literal(first.found["spef top"]))
    else:
        lines.append("The top's wires come from its extracted SPEF of each corner (%s at %s)." % (
            literal(first.found["spef top"]), first.corner))
    lines.append("A session fails when more than %d drivers with loads lack parasitics in whole or in part, and the "
                 "last column of the summary gives their count. Slacks are in ns. A path crosses a tile boundary "
                 "when it passes a port of a tile instance." % first.found["annotation"]["bound"])
    lines.append("")

    lines += heading("Summary", "-")
    rows = []
    for (mode, corner), session in sessions.items():
        setup = session.found["summary setup"]
        hold = session.found["summary hold"]
        note = session.found["annotation"]
        rows.append([mode, corner, slack_text(setup["wns"]), slack_text(setup["tns"]), setup["failing"],
                     slack_text(hold["wns"]), slack_text(hold["tns"]), hold["failing"], setup["endpoints"],
                     note["unannotated"] + note["partial"]])
    lines += simple_table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
                           "endpoints", "unannotated"], rows)
    lines.append("")

    lines += heading("Comparison with the top's sign-off", "-")
    if reference is None:
        lines.append("No sign-off of the top was given, so there is no comparison.")
    else:
        lines.append("The sign-off figures are from %s, which times the tiles by their Liberty view. The difference "
                     "is flat minus sign-off. The top endpoints are the top's registers and outputs. The sign-off "
                     "also checks the tile pins, which the flat run times inside the tiles. The port budgets count "
                     "from the mean clock arrival, which in the flat run takes in the tile registers as well." % literal(reference_folder))
        lines.append("")
        rows = []
        for (mode, corner), session in sessions.items():
            signed = reference[(mode, corner)]
            pairs = [
                ("setup WNS", session.found["summary setup"]["wns"], signed.get("setup wns"), slack_text),
                ("setup TNS", session.found["summary setup"]["tns"], signed.get("setup tns"), slack_text),
                ("setup failing", session.found["summary setup"]["failing"], signed.get("setup failing"), str),
                ("setup WNS, top endpoints", session.found["top_endpoints setup"]["wns"], signed.get("setup top"),
                 slack_text),
                ("hold WNS", session.found["summary hold"]["wns"], signed.get("hold wns"), slack_text),
                ("hold TNS", session.found["summary hold"]["tns"], signed.get("hold tns"), slack_text),
                ("hold failing", session.found["summary hold"]["failing"], signed.get("hold failing"), str),
                ("hold WNS, top endpoints", session.found["top_endpoints hold"]["wns"], signed.get("hold top"),
                 slack_text),
                ("mean clock arrival", session.found["clock arrival"], signed.get("clock arrival"), slack_text),
            ]
            for name, flat, signoff, shown in pairs:
                if signoff is None:
                    rows.append([mode, corner, name, shown(flat), "none", ""])
                else:
                    rows.append([mode, corner, name, shown(flat), shown(signoff), shown(flat - signoff)])
        lines += simple_table(["mode", "corner", "figure", "flat", "sign-off", "difference"], rows)
    lines.append("")

    lines += heading("Worst paths", "-")
    lines.append("The full path reports are written beside each session log, in ``MODE_CORNER/``.")
    lines.append("")
    for (mode, corner), session in sessions.items():
        lines += heading("%s, %s" % (mode, corner), "~")
        for check in CHECKS:
            paths = session.paths[(check, "all")]
            lines.append("Worst %s paths (%d), %d of them crossing a tile boundary:" % (
                check, len(paths), sum(1 for path in paths if path["scopes"] > 1)))
            lines.append("")
            lines += simple_table(["rank", "slack", "start", "end", "crossing"], path_rows(paths, True))
            lines.append("")
            paths = session.paths[(check, "crossing")]
            lines.append("Worst %s paths across a tile boundary (%d):" % (check, len(paths)))
            lines.append("")
            if paths:
                lines += simple_table(["rank", "slack", "start", "end"], path_rows(paths, False))
            else:
                lines.append("None.")
            lines.append("")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Tables of the flat timing sessions of a top.")
    parser.add_argument("--logs", required=True, help="folder with MODE_CORNER.log of each session")
    parser.add_argument("--reference", help="sign-off output folder of the top, for the comparison")
    parser.add_argument("--final", action="store_true", help="refuse estimated wires and require --reference")
    parser.add_argument("--design", default="obt_top", help="top module, for the title")
    parser.add_argument("--tiles", type=int, help="tile instances that every session must have linked")
    parser.add_argument("--tile-prefix", default="", help="prefix of the tile instances (u_top. in obt_top16)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.final and not args.reference:
        parser.error("--final needs --reference")

    problems = []
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.logs, "%s_%s.log" % (mode, corner))
            session = read_session(path, mode, corner, problems)
            if session is None:
                continue
            sessions[(mode, corner)] = session
            header = session.found.get("session")
            if args.final and header and header["wires"] != "extracted":
                problems.append("%s: wires %s, not extracted" % (path, header["wires"]))
            tiles = session.found.get("netlist obt_tile")
            if args.tiles is not None and tiles and tiles["instances"] != args.tiles:
                problems.append("%s: %d tiles, not %d" % (path, tiles["instances"], args.tiles))

    reference = None
    if args.reference and not problems:
        report = os.path.join(args.reference, "report.json")
        figures = {}
        try:
            with open(report) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            problems.append("%s: %s" % (report, error))
        reference = {key: read_reference(args.reference, *key, figures, problems, args.tile_prefix) for key in sessions}

    if problems:
        for problem in problems:
            print("flat report: " + problem, file=sys.stderr)
        sys.exit(1)
    write_report(sessions, reference, args.reference, args.out, args.design)
    print("flat report: %s" % args.out)


if __name__ == "__main__":
    main()
