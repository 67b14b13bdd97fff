#!/usr/bin/env python3
# Writes the comparison cases of this folder: good, one hold figure 6 ps off, and one unparsed line.
import json
import os

base = os.path.dirname(os.path.abspath(__file__))
figures = {}
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        figures[f"setup_slack_{mode}_{corner}_ns"] = 0.010
        figures[f"hold_slack_{mode}_{corner}_ns"] = 0.020
with open(os.path.join(base, "report.json"), "w") as handle:
    json.dump({"figures": figures}, handle, indent=1)

for case in ("good", "off", "unparsed"):
    os.makedirs(os.path.join(base, case), exist_ok=True)
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            hold = 0.026 if (case, mode, corner) == ("off", "shift", "FF") else 0.019
            with open(os.path.join(base, case, f"{mode}_{corner}.tsv"), "w") as handle:
                handle.write(f"setup_slack_{mode}_{corner}_ns\t0.012000\n")
                if (case, mode, corner) == ("unparsed", "func", "TT"):
                    handle.write(f"hold_slack_{mode}_{corner}_ns 0.019 extra\n")
                else:
                    handle.write(f"hold_slack_{mode}_{corner}_ns\t{hold:.6f}\n")
