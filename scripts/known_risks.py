#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SECTIONS = ["issue", "address", "read", "mux", "fanout", "write"]
LOOPS = ["loop", "loop_entry"]
CHECKS = {"max": "setup", "min": "hold"}
TREES = ["clk_core", "clk_dma_tree"]

PATH_FIELDS = ["section", "bank", "check", "slack", "start", "end", "start_x", "start_y",
               "end_x", "end_y", "wire", "span", "cells", "buffers", "legs", "turns"]
CLOCK_FIELDS = ["tree", "clock", "flops", "macro_pins", "flop_earliest", "flop_latest", "skew",
                "macro_earliest", "macro_latest", "insertion", "earliest_early"]
ROOT_FIELDS = ["tree", "clock", "mux", "mux_x", "mux_y", "leg", "mux_arrival", "switch_cells",
               "switch_farthest"]
BANK_FIELDS = ["bank", "macro_x", "macro_y", "leg"]
ROW_FIELDS = {"path": PATH_FIELDS, "clock": CLOCK_FIELDS, "root": ROOT_FIELDS, "bank": BANK_FIELDS}

SECTION_TITLES = {
    "issue": "input register to bank read-address register",
    "address": "read-address register to macro read pins",
    "read": "macro read data to bank data register",
    "mux": "bank data register through the bank read mux to the select register",
    "fanout": "loop register to bank write register",
    "write": "bank write register to macro write pins",
    "loop": "accumulate loop, any loop register",
    "loop_entry": "accumulate loop, entry to entry",
}


class RunError(Exception):
    pass


def read_run(path, mode, corner, banks):
    if not path.is_file():
        raise RunError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["mode", mode, corner]:
        raise RunError(f"{path}: first line is not 'mode {mode} {corner}'")

    paths, clocks, roots, macros = {}, {}, {}, {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        names = ROW_FIELDS.get(fields[0])
        if names is None or len(fields) != len(names) + 1:
            raise RunError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(names, fields[1:]))
        if fields[0] == "path":
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise RunError(f"{path}:{number}: unparsed slack: {line}") from None
            paths[(row["section"], row["bank"], row["check"])] = row
        elif fields[0] == "clock":
            clocks[row["tree"]] = row
        elif fields[0] == "root":
            roots[row["tree"]] = row
        else:
            macros[row["bank"]] = row

    wanted = [(section, str(bank), check) for section in SECTIONS for bank in range(banks) for check in CHECKS]
    wanted += [(section, "-", check) for section in LOOPS for check in CHECKS]
    missing = [" ".join(key) for key in wanted if key not in paths]
    missing += [f"clock {tree}" for tree in TREES if tree not in clocks]
    missing += [f"root {tree}" for tree in TREES if tree not in roots]
    missing += [f"bank {bank}" for bank in range(banks) if str(bank) not in macros]
    if missing:
        raise RunError(f"{path}: no " + ", ".join(missing))
    return {"paths": paths, "clocks": clocks, "roots": roots, "macros": macros}


def read_signoff(path):
    if not path.is_file():
        raise RunError(f"{path}: missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in CHECKS:
            raise RunError(f"{path}:{number}: unparsed line: {line}")
        try:
            slacks[(fields[1], fields[5])] = (float(fields[4]) * 1000.0, fields[6])
        except ValueError:
            raise RunError(f"{path}:{number}: unparsed slack: {line}") from None
    if not slacks:
        raise RunError(f"{path}: no endpoint slacks")
    return slacks


# Where both name the same start, the two slacks must agree within the tolerance. Where
# sign-off's worst path at the endpoint starts elsewhere, its slack can only be lower.
def compare(runs, signoff, tolerance):
    rows, faults = [], []
    for (mode, corner), run in runs.items():
        slacks = signoff[(mode, corner)]
        for key, row in sorted(run["paths"].items()):
            check = row["check"]
            found = slacks.get((check, row["end"]))
            where = f"{mode} {corner} {row['section']} bank {row['bank']} {CHECKS[check]}"
            if found is None:
                faults.append(f"{where}: sign-off has no slack at {row['end']}")
                continue
            signoff_slack, signoff_start = found
            same = signoff_start == row["start"]
            difference = row["slack"] - signoff_slack
            rows.append((mode, corner, row, signoff_slack, same, difference, signoff_start))
            if same and abs(difference) > tolerance:
                faults.append(f"{where}: {row['slack']:.1f} ps here, {signoff_slack:.1f} ps at sign-off")
            elif not same and difference < -tolerance:
                faults.append(f"{where}: {row['slack']:.1f} ps here, sign-off's worst path at the endpoint "
                              f"has {signoff_slack:.1f} ps")
    return rows, faults


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def worst(run, section, check, banks):
    keys = [(section, str(bank), check) for bank in range(banks)] if section in SECTIONS else [(section, "-", check)]
    return min((run["paths"][key] for key in keys), key=lambda row: row["slack"])


def short(name):
    return name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace("$_SDFF_PP0_", "")


def summary_tables(runs, modes, corners, banks):
    columns = [(mode, corner) for mode in modes for corner in corners]
    header = ["path"] + [f"{mode} {corner}" for mode, corner in columns]
    text = []
    for check, name in CHECKS.items():
        rows = []
        for section in SECTIONS + LOOPS:
            cells = []
            for mode, corner in columns:
                row = worst(runs[(mode, corner)], section, check, banks)
                bank = "" if row["bank"] == "-" else f" (b{row['bank']})"
                cells.append(f"{row['slack']:.1f}{bank}")
            rows.append([section] + cells)
        text.append(f"Worst {name} slack in ps, with the bank\n\n" + table(header, rows))
    return text


def bank_table(run, check, banks):
    header = ["bank", "macro centre (um)", "leg"] + SECTIONS
    rows = []
    for bank in range(banks):
        macro = run["macros"][str(bank)]
        rows.append([bank, f"{macro['macro_x']}, {macro['macro_y']}", macro["leg"]]
                    + [f"{run['paths'][(section, str(bank), check)]['slack']:.1f}" for section in SECTIONS])
    return table(header, rows)


def geometry_table(run, sections, check, banks):
    header = ["bank", "path", "slack", "start", "end", "start (um)", "end (um)", "wire", "span", "cells",
              "buffers", "legs", "turns"]
    rows = []
    for bank in range(banks):
        for section in sections:
            row = run["paths"][(section, str(bank), check)]
            rows.append([bank, section, f"{row['slack']:.1f}", short(row["start"]), short(row["end"]),
                         f"{row['start_x']}, {row['start_y']}", f"{row['end_x']}, {row['end_y']}",
                         row["wire"], row["span"], row["cells"], row["buffers"], row["legs"], row["turns"]])
    return table(header, rows)


def loop_table(runs, modes, corners):
    header = ["mode", "path"] + [f"{corner} {name}" for corner in corners for name in CHECKS.values()]
    rows = []
    for mode in modes:
        for section in LOOPS:
            cells = []
            for corner in corners:
                for check in CHECKS:
                    cells.append(f"{runs[(mode, corner)]['paths'][(section, '-', check)]['slack']:.1f}")
            rows.append([mode, section] + cells)
    return table(header, rows)


def clock_table(runs, modes, corners):
    header = ["tree", "mode", "corner", "flops", "macro pins", "flop earliest", "flop latest", "skew",
              "macro earliest", "macro latest", "insertion", "earliest early"]
    rows = []
    for tree in TREES:
        for mode in modes:
            for corner in corners:
                row = runs[(mode, corner)]["clocks"][tree]
                rows.append([tree, mode, corner] + [row[name] for name in CLOCK_FIELDS[2:]])
    return table(header, rows)


def root_table(runs, modes, corners):
    header = ["tree", "mode", "corner", "mux", "at (um)", "leg", "mux output (ps)", "switch cells",
              "farthest (um)"]
    rows = []
    for tree in TREES:
        for mode in modes:
            for corner in corners:
                row = runs[(mode, corner)]["roots"][tree]
                rows.append([tree, mode, corner, row["mux"], f"{row['mux_x']}, {row['mux_y']}", row["leg"],
                             row["mux_arrival"], row["switch_cells"], row["switch_farthest"]])
    return table(header, rows)


def comparison_table(rows, modes, corners):
    header = ["mode", "corner", "check", "paths", "same start", "largest difference (ps)", "at"]
    lines = []
    for mode in modes:
        for corner in corners:
            for check, name in CHECKS.items():
                chosen = [row for row in rows if row[0] == mode and row[1] == corner and row[2]["check"] == check]
                same = [row for row in chosen if row[4]]
                if same:
                    largest = max(same, key=lambda row: abs(row[5]))
                    at = largest[2]["section"]
                    if largest[2]["bank"] != "-":
                        at += f" b{largest[2]['bank']}"
                    figure = f"{largest[5]:+.1f}"
                else:
                    at, figure = "", "-"
                lines.append([mode, corner, name, len(chosen), len(same), figure, at])
    return table(header, lines)


def main():
    parser = argparse.ArgumentParser(description="Collects the known-risk timing runs into one report.")
    parser.add_argument("--runs", type=Path, required=True, help="folder of MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func_high", "func_low"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--layout", required=True, help="named in the report")
    parser.add_argument("--spef-dir", required=True, help="named in the report")
    parser.add_argument("--signoff", type=Path, help="sign-off timing folder to compare with")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--tables", type=Path, required=True)
    args = parser.parse_args()

    try:
        runs = {(mode, corner): read_run(args.runs / f"{mode}_{corner}.tsv", mode, corner, args.banks)
                for mode in args.modes for corner in args.corners}
        compared, faults = [], []
        if args.signoff:
            signoff = {(mode, corner): read_signoff(args.signoff / mode / corner / "sta.tsv")
                       for mode in args.modes for corner in args.corners}
            compared, faults = compare(runs, signoff, args.tolerance)
    except RunError as error:
        print(f"known_risks: {error}", file=sys.stderr)
        return 1

    # TABLES FOR THE RUN RECORD
    tables = summary_tables(runs, args.modes, args.corners, args.banks)
    slow = (args.modes[0], args.corners[0])
    tables.append(f"Setup slack in ps per bank, {slow[0]} at {slow[1]}\n\n" + bank_table(runs[slow], "max", args.banks))
    tables.append(f"Hold slack in ps per bank, {slow[0]} at {slow[1]}\n\n" + bank_table(runs[slow], "min", args.banks))
    tables.append(f"Where the worst setup paths of the mux and the fanout run, {slow[0]} at {slow[1]}\n\n"
                  + geometry_table(runs[slow], ["mux", "fanout"], "max", args.banks))
    tables.append("Accumulate loop slack in ps\n\n" + loop_table(runs, args.modes, args.corners))
    tables.append("Clock arrivals in ps from the clock port\n\n" + clock_table(runs, args.modes, args.corners))
    tables.append("Clock roots\n\n" + root_table(runs, args.modes, args.corners))
    if args.signoff:
        tables.append(f"Against sign-off's endpoint slacks in {args.signoff}\n\n"
                      + comparison_table(compared, args.modes, args.corners))
    args.tables.write_text("\n\n".join(tables) + "\n")

    # FULL REPORT
    lines = [f"Known-risk timing of {args.layout}", f"Extraction: {args.spef_dir}", ""]
    for section in SECTIONS + LOOPS:
        lines.append(f"{section}: {SECTION_TITLES[section]}")
    lines.append("")
    lines += tables
    for mode in args.modes:
        for corner in args.corners:
            for check, name in CHECKS.items():
                lines.append("")
                lines.append(f"Worst {name} path of each bank, {mode} at {corner}")
                lines.append("")
                lines.append(geometry_table(runs[(mode, corner)], SECTIONS, check, args.banks))
    if args.signoff:
        lines.append("")
        lines.append(f"Paths against sign-off (tolerance {args.tolerance:.1f} ps)")
        lines.append("")
        header = ["mode", "corner", "path", "bank", "check", "here", "sign-off", "difference", "sign-off start"]
        lines.append(table(header, [[mode, corner, row["section"], row["bank"], CHECKS[row["check"]],
                                     f"{row['slack']:.1f}", f"{signoff_slack:.1f}", f"{difference:+.1f}",
                                     "same" if same else short(signoff_start)]
                                    for mode, corner, row, signoff_slack, same, difference, signoff_start
                                    in compared]))
    args.report.write_text("\n".join(lines) + "\n")
    print("\n\n".join(tables))

    if faults:
        for fault in faults:
            print(f"known_risks: {fault}", file=sys.stderr)
        print(f"known_risks: {len(faults)} paths differ from sign-off by more than {args.tolerance:.1f} ps",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
