#!/usr/bin/env python3
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "mutants" / "table.txt"
COLUMNS = ["id", "file", "line", "original", "mutated", "operator", "check", "status"]
LPF = "constraints/fh_top.lpf"
MAKEFILE = "Makefile"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# CHECK OF EACH RTL FILE
# Units with a fast testbench are checked by it. The control unit has none, so its rows
# rebuild the top-level testbench and run the cases that reach the registers and monitors.
CONTROL_CASES = "top:basic_traffic,clock_stop,reset_core"
CHECKS = {
    "unit:arbiter": ["arbiter", "arbiter_port", "deframer", "snapshot_requester"],
    "unit:publisher": ["publisher", "publisher_stale_map", "publisher_record_store",
                       "publisher_pending_fifo", "publisher_frame_word"],
    "unit:merge": ["merge", "merge_op_queue", "symbol_table", "scaler"],
    "unit:lane": ["parse_lane", "number_conv", "lane_scanner", "lane_tokenizer", "lane_key_match", "key_table",
                  "lane_structure", "lane_fields", "lane_symbol", "lane_output"],
    "unit:feed": ["sync_bit", "reset_sync"],
    "unit:feed/tb_gray_fifo": ["gray_fifo"],
    "unit:feed/tb_feed_port": ["rgmii_rx", "eth_rx_mac", "feed_filter", "port_buffer", "feed_port"],
    "unit:feed/tb_tx_path": ["frame_fifo", "eth_tx_mac", "rgmii_tx", "tx_regs"],
    "unit:book_smoke": ["book_side", "book_slice", "secded72"],
    CONTROL_CASES: ["fh_ctrl", "ctrl_regs", "clock_monitor", "spi_target", "reg_bridge", "reg_hub"],
}
CHECK_OF = {f"rtl/{module}.sv": check for check, modules in CHECKS.items() for module in modules}

# Simulation messages, assertions and preprocessor lines are never drawn.
SKIPPED = re.compile(r"\$(display|write|error|fatal|warning|info)|\bassert\b|\bcover\b|`")


# TABLE
def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"{TABLE}: first line must name the columns {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{TABLE}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["line"] = int(row["line"])
        rows.append(row)
    return rows


def write_table(rows):
    text = "\t".join(COLUMNS) + "\n"
    for row in rows:
        text += "\t".join(str(row[c]) for c in COLUMNS) + "\n"
    TABLE.write_text(text)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows]
    return f"m{max(numbers, default=0) + 1:03d}"


# RTL OPERATORS
def code_mask(line):
    """Positions that hold code, outside comments and string literals."""
    mask = [False] * len(line)
    i, quoted = 0, False
    while i < len(line):
        if quoted:
            if line[i] == "\\":
                i += 1
            elif line[i] == '"':
                quoted = False
        elif line[i] == '"':
            quoted = True
        elif line.startswith("//", i):
            break
        elif line.startswith("/*", i):
            end = line.find("*/", i + 2)
            if end < 0:
                break
            i = end + 2
            continue
        else:
            mask[i] = True
        i += 1
    return mask


def replace(line, start, end, text):
    return line[:start] + text + line[end:]


def ternary_swaps(line, mask):
    marks = [i for i, c in enumerate(line) if c == "?" and mask[i]]
    # A wildcard digit of a casez label (4'b1?0) is not a ternary.
    if len(marks) != 1 or "'" in line[max(0, marks[0] - 3):marks[0]]:
        return []
    mark = marks[0]
    depth, colon, end = 0, None, None
    for i in range(mark + 1, len(line)):
        if not mask[i]:
            break
        c = line[i]
        if c in "([{":
            depth += 1
        elif c in ")]}":
            if depth == 0:
                end = i
                break
            depth -= 1
        elif depth == 0 and colon is None and c == ":" and line[i - 1] != ":" and line[i + 1:i + 2] != ":":
            colon = i
        elif depth == 0 and colon is not None and c in ";,":
            end = i
            break
    # An arm that goes on to the next line cannot be swapped here.
    if colon is None or end is None:
        return []
    first, second = line[mark + 1:colon], line[colon + 1:end]
    if not first.strip() or not second.strip():
        return []

    def swap(slot, body):
        lead = slot[:len(slot) - len(slot.lstrip())]
        trail = slot[len(slot.rstrip()):]
        return lead + body + trail

    swapped = swap(first, second.strip()) + ":" + swap(second, first.strip())
    return [("ternary_swap", replace(line, mark + 1, end, swapped))]


def rtl_mutations(line, rng):
    if not line.strip() or SKIPPED.search(line):
        return []
    mask = code_mask(line)

    def found(pattern):
        return [m for m in re.finditer(pattern, line) if all(mask[m.start():m.end()])]

    options = []
    for m in found(r"(?<![=!<>])==(?!=)"):
        options.append(("eq_to_ne", replace(line, m.start(), m.end(), "!=")))
    for m in found(r"(?<![<=])<(?![<=])"):
        options.append(("lt_to_le", replace(line, m.start(), m.end(), "<=")))
    for m in found(r"(?<!&)&&(?!&)"):
        options.append(("and_to_or", replace(line, m.start(), m.end(), "||")))
    for m in found(r"\+\s*(1|(\d+)'[bdh]0*1)(?![\w'.])"):
        if rng.random() < 0.5:
            two = "2" if m[2] is None else f"{max(2, int(m[2]))}'d2"
            options.append(("plus_one_to_two", replace(line, m.start(1), m.end(1), two)))
        else:
            options.append(("plus_one_to_minus_one", replace(line, m.start(), m.start() + 1, "-")))
    for m in found(r"(?<![\w'])1'b([01])(?!\w)"):
        flipped = "1'b1" if m[1] == "0" else "1'b0"
        options.append(("bit_flip", replace(line, m.start(), m.end(), flipped)))
    options += ternary_swaps(line, mask)
    return options


# CONSTRAINT OPERATORS
def package_sites():
    database = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    return {site: meta[(p["row"], p["col"], p["pio"])] for site, p in database["packages"][PACKAGE].items()}


def lpf_mutations(line, rng, sites, used):
    code = line.split("#", 1)[0]
    options = []
    if m := re.search(r'SITE "([A-Z]+\d+)"', code):
        bank = sites[m[1]]
        free = sorted(s for s, b in sites.items() if b != bank and s not in used)
        options.append(("site_bank", replace(line, m.start(1), m.end(1), rng.choice(free))))
    if m := re.search(r"IO_TYPE=LVCMOS(25|33)\b", code):
        other = "33" if m[1] == "25" else "25"
        options.append(("io_type", replace(line, m.start(1), m.end(1), other)))
    if m := re.search(r'FREQUENCY PORT "[^"]+" ([\d.]+) MHZ', code):
        factor = rng.choice([0.8, 1.25])
        options.append(("frequency", replace(line, m.start(1), m.end(1), f"{float(m[1]) * factor:g}")))
    return options


# FLOW SETTING OPERATORS
# A smaller device than the card's must stop the packing check.
def flow_mutations(line, rng):
    options = []
    if line.startswith("DEVICE") and (m := re.search(r"--(\d+)k\b", line)):
        smaller = [size for size in ("12", "25", "45") if int(size) < int(m[1])]
        if smaller:
            options.append(("device", replace(line, m.start(1), m.end(1), rng.choice(smaller))))
    return options


CHECK_OF_FLOW = {MAKEFILE: "pack"}


# PLANTING
def apply(row, directory):
    path = Path(directory) / row["file"]
    lines = path.read_text().split("\n")
    index = row["line"] - 1
    if index >= len(lines) or lines[index] != row["original"]:
        elsewhere = [i + 1 for i, text in enumerate(lines) if text == row["original"]]
        where = f"now at line {elsewhere[0]}" if len(elsewhere) == 1 else "no longer in the file"
        raise LookupError(f"{row['file']}:{row['line']} does not hold the recorded text ({where})")
    lines[index] = row["mutated"]
    path.write_text("\n".join(lines))


# ELABORATION
def lint(directory, row):
    """Lint the mutated file inside directory/rtl; None when it elaborates."""
    copy = Path(directory) / "rtl"
    models = [str(p) for p in sorted((ROOT / "sim").glob("*.sv"))]
    packages = [str(copy / "fh_pkg.sv")] + [str(p) for p in sorted(copy.glob("*_pkg.sv")) if p.name != "fh_pkg.sv"]
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ps/1ps",
               "-y", str(copy), f"-I{copy}", *packages, *models, str(copy / Path(row["file"]).name),
               "--top-module", Path(row["file"]).stem]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return "elaboration did not finish in 120 s"
    if result.returncode == 0:
        return None
    errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
    return (errors[0] if errors else f"verilator exit {result.returncode}").replace("\t", " ")[:160]


def elaboration_problem(row):
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(ROOT / "rtl", Path(scratch) / "rtl")
        apply(row, scratch)
        return lint(scratch, row)


# COMMANDS
def candidates(files, mutate):
    pool = []
    for name in files:
        for number, text in enumerate((ROOT / name).read_text().split("\n"), 1):
            if "\t" not in text and mutate(text, random.Random(0)):
                pool.append((name, number, text))
    return pool


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"], row["mutated"]) for row in rows}
    rng = random.Random(args.seed)
    if args.unit and args.unit not in CHECKS:
        raise SystemExit(f"no unit check {args.unit}; known: {', '.join(CHECKS)}")
    rtl_files = sorted(name for name, check in CHECK_OF.items()
                       if (ROOT / name).exists() and args.unit in (None, check))
    sites = package_sites() if args.constraints else {}
    used = set(re.findall(r'SITE "([A-Z]+\d+)"', (ROOT / LPF).read_text()))

    def lpf_mutate(text, choice):
        return lpf_mutations(text, choice, sites, used)

    kinds = ((args.rtl, rtl_files, rtl_mutations), (args.constraints, [LPF], lpf_mutate),
             (args.flow, [MAKEFILE], flow_mutations))
    for count, files, mutate in kinds:
        pool = candidates(files, mutate) if count else []
        added, attempts = 0, 0
        while added < count:
            attempts += 1
            if attempts > 1000 or not pool:
                raise SystemExit(f"no new mutant found in {files}")
            name, number, text = rng.choice(pool)
            operator, mutated = rng.choice(mutate(text, rng))
            if (name, number, mutated) in taken:
                continue
            check = CHECK_OF.get(name) or CHECK_OF_FLOW.get(name, "pins")
            row = {"id": next_id(rows), "file": name, "line": number, "original": text, "mutated": mutated,
                   "operator": operator, "check": check, "status": "open"}
            if name in CHECK_OF and (problem := elaboration_problem(row)):
                row["status"] = f"does-not-build: {problem}"
            else:
                added += 1
            rows.append(row)
            taken.add((name, number, mutated))
            print(f"{row['id']} {name}:{number} {operator} {row['check']} {row['status']}")
    write_table(rows)


def mark(args):
    rows = read_table()
    row = next((r for r in rows if r["id"] == args.id), None)
    if row is None:
        raise SystemExit(f"no row {args.id}")
    reason = " ".join(args.reason).replace("\t", " ")
    row["status"] = f"{args.status}: {reason}"
    write_table(rows)


def prune(args):
    """Drop rows that do not build or whose line is gone, and renumber lines that only moved."""
    kept = []
    for row in read_table():
        if row["status"].startswith("does-not-build"):
            print(f"{row['id']}: removed, {row['status']}")
            continue
        lines = (ROOT / row["file"]).read_text().split("\n") if (ROOT / row["file"]).exists() else []
        if row["line"] <= len(lines) and lines[row["line"] - 1] == row["original"]:
            kept.append(row)
            continue
        elsewhere = [i + 1 for i, text in enumerate(lines) if text == row["original"]]
        if len(elsewhere) == 1:
            print(f"{row['id']}: line {row['line']} moved to {elsewhere[0]}")
            row["line"] = elsewhere[0]
            kept.append(row)
        else:
            print(f"{row['id']}: removed, line {row['line']} of {row['file']} is gone")
    write_table(kept)


def live(args):
    for row in read_table():
        if row["status"] == "open":
            print(f"{row['id']}\t{row['file']}\t{row['check']}")


def plant(args):
    row = next((r for r in read_table() if r["id"] == args.id), None)
    if row is None:
        raise SystemExit(f"no row {args.id}")
    try:
        apply(row, args.directory)
    except LookupError as error:
        print(error)
        return 1
    if row["file"] in CHECK_OF and (problem := lint(args.directory, row)):
        print(f"does not build: {problem}")
        return 2
    return 0


def main():
    global TABLE
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=TABLE, help="another table, for trials")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw", help="append new rows")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--rtl", type=int, default=0, help="live RTL rows to add")
    command.add_argument("--constraints", type=int, default=0, help="constraint rows to add")
    command.add_argument("--flow", type=int, default=0, help="flow setting rows to add")
    command.add_argument("--unit", help="draw the RTL rows from the files of this check only")
    command.set_defaults(run=draw)
    command = commands.add_parser("mark", help="set the status of a row")
    command.add_argument("id")
    command.add_argument("status", choices=["equivalent", "does-not-build"])
    command.add_argument("reason", nargs="+")
    command.set_defaults(run=mark)
    command = commands.add_parser("prune", help="drop rows that do not build or whose line is gone")
    command.set_defaults(run=prune)
    command = commands.add_parser("live", help="list the open rows")
    command.set_defaults(run=live)
    command = commands.add_parser("plant", help="apply one row to a copy and lint it")
    command.add_argument("id")
    command.add_argument("directory", help="holds the copied rtl/ and constraints/")
    command.set_defaults(run=plant)
    args = parser.parse_args()
    TABLE = args.table
    return args.run(args) or 0


if __name__ == "__main__":
    sys.exit(main())
