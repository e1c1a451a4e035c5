#!/usr/bin/env python3
"""Release comparison table for runs/: figures of two release builds side by side.

Each release is given as LABEL=FOLDER, where FOLDER is the build folder of its
make signoff run (csm/, csm_eco/, signoff/csm/, signoff/csm_eco/), and holds
these reports, all required:

  signoff/csm/report.json, signoff/csm_eco/report.json    the sign-off runs
  csm/clock_skew_SS.txt, csm/clock_skew_FF.txt            make clock-skew
  csm_eco/clock_skew_SS.txt, csm_eco/clock_skew_FF.txt    make eco-clock-skew
  csm/port_margin_base.txt, csm_eco/port_margin_eco.txt   make port-margin, eco-port-margin
  csm_eco/change_count.txt                                make eco-change-count
  csm/power_breakdown.txt, csm_eco/power_breakdown.txt    scripts/power_breakdown.tcl
  csm/hold_census.txt, csm_eco/hold_census.txt            scripts/hold_buffer_census.tcl
  csm/vt_shares.txt, csm_eco/vt_shares.txt                scripts/vt_shares.tcl

A missing file, or a line that the script cannot read, stops it with an error.
Usage: release_table.py 1.1=/path/to/build 1.2=/path/to/build
"""
import json
import os
import re
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"release_table: {path} is missing")
    with open(path) as stream:
        return stream.read()


def find(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"release_table: no match for {pattern!r} in {path}")
    return match


def item(report, check, name, path):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    sys.exit(f"release_table: no item {check}/{name} in {path}")


def level(folder, name):
    """Figures of one level (csm or csm_eco) of one build folder"""
    figures = {}
    path = os.path.join(folder, "signoff", name, "report.json")
    report = json.loads(read(path))
    numbers = report["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "setup_slack_ns", "hold_slack_ns", "clock_slew_ps"):
        if key not in numbers:
            sys.exit(f"release_table: figure {key} is not in {path}")
    figures["verdict"] = report["verdict"]
    figures["logic"] = numbers["power_mw"] - numbers["macro_power_mw"]
    figures["clock"] = numbers["clock_power_mw"]
    figures["sequential"] = numbers["sequential_power_mw"]
    figures["combinational"] = numbers["combinational_power_mw"]
    figures["setup"] = numbers["setup_slack_ns"] * 1000
    figures["hold"] = numbers["hold_slack_ns"] * 1000
    figures["clock_slew"] = numbers["clock_slew_ps"]
    skew = item(report, "clocks", "port_skew/func/SS/clk", path)
    figures["port_skew"] = float(find(r"^([0-9.]+) ns", skew, path).group(1)) * 1000
    for rail in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{rail}", path)
        match = find(r"^([0-9.]+) % .*?, ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text, path)
        figures[f"ir_{rail}"] = "%s%% (%s mV) at %s (%s, %s)" % (
            match.group(1), match.group(2), match.group(3), match.group(4), match.group(5))

    path = os.path.join(folder, name, "power_breakdown.txt")
    text = read(path)
    match = find(r"^logic \(all but the fakeram macros\)\s+\d+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)$", text, path)
    figures["leakage"] = float(match.group(1))
    if abs(float(match.group(2)) - figures["logic"]) > 0.1:
        sys.exit(f"release_table: {path} gives {match.group(2)} mW of logic, report.json {figures['logic']:.3f}")
    match = find(r"^dummy clock loads\s+(\d+)\s", text, path)
    figures["dummy_loads"] = int(match.group(1))

    path = os.path.join(folder, name, "hold_census.txt")
    text = read(path)
    match = find(r"^(\d+) hold buffers in (\d+) chains", text, path)
    figures["hold_buffers"] = int(match.group(1))
    figures["hold_chains"] = int(match.group(2))
    masters = re.findall(r"^  (\S+_ASAP7_75t_\S+)\s+(\d+)$", text, re.M)
    if not masters:
        sys.exit(f"release_table: no cell lines in {path}")
    figures["hold_cells"] = ", ".join(f"{int(count):,} {master.split('_')[0]}" for master, count in masters)
    classes = {}
    for chain_class in ("data", "scan_in", "logic+scan_in"):
        match = re.search(r"^%s\s+(\d+)\s+(\d+)$" % re.escape(chain_class), text, re.M)
        classes[chain_class] = (int(match.group(1)), int(match.group(2))) if match else (0, 0)
    figures["hold_classes"] = classes

    path = os.path.join(folder, name, "vt_shares.txt")
    text = read(path)
    match = find(r"VT shares: (\d+) standard cells: LVT (\d+) \(([0-9.]+)%\) SLVT (\d+) \(([0-9.]+)%\) RVT (\d+) \(([0-9.]+)%\)", text, path)
    figures["cells"] = int(match.group(1))
    figures["vt"] = "%s / %s / %s%%" % (match.group(3), match.group(5), match.group(7))

    for corner in ("SS", "FF"):
        path = os.path.join(folder, name, f"clock_skew_{corner}.txt")
        text = read(path)
        match = find(r"^clk\s+registers\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)$", text, path)
        figures[f"skew_{corner}"] = "%.1f (%.1f to %.1f)" % (float(match.group(3)), float(match.group(1)), float(match.group(2)))

    path = os.path.join(folder, name, "port_margin_base.txt" if name == "csm" else "port_margin_eco.txt")
    text = read(path)
    frame = find(r"^frame_inputs\s+([-0-9.]+)\s", text, path).group(1)
    through = find(r"^pass_through_outputs\s+([-0-9.]+)\s", text, path).group(1)
    budgets = find(r"frame input (\d+) ps, pass-through output (\d+) ps", text, path)
    figures["ports"] = f"{frame} / {through} at {budgets.group(1)} / {budgets.group(2)}"

    if name == "csm_eco":
        path = os.path.join(folder, name, "change_count.txt")
        text = read(path)
        changed = find(r"^changed\s+(\d+)\s+([0-9.]+)% of the base", text, path)
        nets = find(r"^nets routed again (\d+)", text, path)
        kinds = {}
        for kind in ("added", "removed", "resized", "moved"):
            kinds[kind] = int(find(r"^%s\s+(\d+)" % kind, text, path).group(1))
        figures["changes"] = "%s (%s%%): %d added, %d resized, %d moved, %d removed; %s nets routed again" % (
            changed.group(1), changed.group(2), kinds["added"], kinds["resized"], kinds["moved"],
            kinds["removed"], nets.group(1))
    return figures


def main():
    releases = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            sys.exit(__doc__)
        label, folder = argument.split("=", 1)
        releases.append((label, {name: level(folder, name) for name in ("csm", "csm_eco")}))
    if len(releases) < 1:
        sys.exit(__doc__)

    rows = [
        ("verdict", "sign-off verdict", lambda f: f["verdict"]),
        ("logic", "logic power, mW", lambda f: "%.3f" % f["logic"]),
        ("clock", "  clock (sign-off's group)", lambda f: "%.3f" % f["clock"]),
        ("sequential", "  sequential", lambda f: "%.3f" % f["sequential"]),
        ("combinational", "  combinational", lambda f: "%.3f" % f["combinational"]),
        ("leakage", "  leakage (breakdown)", lambda f: "%.3f" % f["leakage"]),
        ("hold_buffers", "hold buffers (census)", lambda f: "%d in %d chains" % (f["hold_buffers"], f["hold_chains"])),
        ("hold_cells", "  by cell", lambda f: f["hold_cells"]),
        ("data", "  chains on data", lambda f: "%d chains, %d cells" % f["hold_classes"]["data"]),
        ("scan_in", "  chains on scan inputs", lambda f: "%d chains, %d cells" % f["hold_classes"]["scan_in"]),
        ("both", "  chains on both", lambda f: "%d chains, %d cells" % f["hold_classes"]["logic+scan_in"]),
        ("dummy_loads", "dummy clock loads", lambda f: "%d" % f["dummy_loads"]),
        ("cells", "standard cells", lambda f: "{:,}".format(f["cells"])),
        ("vt", "LVT / SLVT / RVT share", lambda f: f["vt"]),
        ("setup", "setup WNS, ps (worst corner)", lambda f: "%+.1f" % f["setup"]),
        ("hold", "hold WNS, ps (worst corner)", lambda f: "%+.1f" % f["hold"]),
        ("skew_SS", "register skew at SS, ps", lambda f: f["skew_SS"]),
        ("skew_FF", "register skew at FF, ps", lambda f: f["skew_FF"]),
        ("clock_slew", "clock slew at TT, ps", lambda f: "%.1f" % f["clock_slew"]),
        ("port_skew", "port skew at SS, ps", lambda f: "%.1f" % f["port_skew"]),
        ("ir_VDD", "IR drop VDD", lambda f: f["ir_VDD"]),
        ("ir_VSS", "IR drop VSS", lambda f: f["ir_VSS"]),
        ("ports", "port margins, ps (frame in / pass-through out at budgets)", lambda f: f["ports"]),
        ("changes", "revision's changes", lambda f: f.get("changes", "")),
    ]
    columns = [(f"{label} {name}", figures[name]) for label, figures in releases for name in ("csm", "csm_eco")]
    table = [["Figure"] + [title for title, _ in columns]]
    for _, title, value in rows:
        table.append([title] + [value(figures) for _, figures in columns])
    widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    print("Made by scripts/release_table.py " + " ".join(sys.argv[1:]))
    print()
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
