#!/usr/bin/env python3
"""Planted-fault check"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE_HEADER = ["id", "file", "line", "operator", "original", "faulty", "check", "state"]

# file patterns eligible for a draw and the make target that must catch a fault there
SCOPES = [
    (re.compile(r"^rtl/channel/.*\.sv$"), "test-channel"),
    (re.compile(r"^rtl/histogram/.*\.sv$"), "test-histogram"),
    (re.compile(r"^constraints/ballast\.lpf$"), "test-pincheck"),
]

# fixed list of operators: name, applies-to, pattern, replacement
OPERATORS = [
    ("relational", "sv", re.compile(r"(?<![<>=!])>=(?!=)"), ">"),
    ("relational", "sv", re.compile(r"(?<![<>=!-])>(?![>=])"), ">="),
    ("equality", "sv", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("equality", "sv", re.compile(r"!=(?!=)"), "=="),
    ("arithmetic", "sv", re.compile(r"(?<=[\w)\]] )\+(?= [\w(])"), "-"),
    ("arithmetic", "sv", re.compile(r"(?<=[\w)\]] )-(?= [\w(])"), "+"),
    ("logical", "sv", re.compile(r"&&"), "||"),
    ("logical", "sv", re.compile(r"\|\|"), "&&"),
    ("constant", "sv", re.compile(r"(?<![\w'.\[:])(\d+)(?![\w'.:\]])"), None),
    ("lpf_site", "lpf", re.compile(r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+\d+)(")'), None),
    ("lpf_frequency", "lpf", re.compile(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)( MHZ)"), None),
    ("lpf_iotype", "lpf", re.compile(r"IO_TYPE=LVDS"), "IO_TYPE=LVCMOS25"),
]


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "id":
            continue
        if len(fields) != len(TABLE_HEADER):
            raise SystemExit(f"faults: {path}:{number}: expected {len(TABLE_HEADER)} fields")
        rows.append(dict(zip(TABLE_HEADER, fields)))
    return rows


def write_table(path, rows):
    with open(path, "w") as f:
        f.write("# Planted faults, drawn by scripts/faults.py draw; rows are only added\n")
        f.write("\t".join(TABLE_HEADER) + "\n")
        for row in rows:
            f.write("\t".join(row[key] for key in TABLE_HEADER) + "\n")


def tracked_files():
    output = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout
    return output.split()


def is_code_line(text, kind):
    stripped = text.strip()
    if kind == "lpf":
        return bool(stripped) and not stripped.startswith("#")
    if not stripped or stripped.startswith("//") or stripped.startswith("`"):
        return False
    return not re.match(r"^(module|input|output|inout|parameter|localparam|logic|import|end|begin)\b", stripped)


def mutate(text, operator, rng):
    name, _, pattern, replacement = operator
    matches = list(pattern.finditer(text))
    if not matches:
        return None
    match = rng.choice(matches)
    if name == "constant":
        value = int(match.group(1))
        new = str(value + 1)
        return text[:match.start()] + new + text[match.end():]
    if name == "lpf_site":
        ball = match.group(2)
        row, col = re.match(r"([A-Z]+)(\d+)", ball).groups()
        new_ball = f"{row}{int(col) + 1}"
        return text[:match.start(2)] + new_ball + text[match.end(2):]
    if name == "lpf_frequency":
        value = float(match.group(2))
        new = f"{value * 0.7:.3f}".rstrip("0").rstrip(".")
        return text[:match.start(2)] + new + text[match.end(2):]
    return text[:match.start()] + replacement + text[match.end():]


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    candidates = []
    for path in tracked_files():
        for pattern, check in SCOPES:
            if pattern.match(path):
                kind = "lpf" if path.endswith(".lpf") else "sv"
                lines = open(path).read().split("\n")
                for number, text in enumerate(lines, 1):
                    if is_code_line(text, kind):
                        candidates.append((path, number, text, kind, check))
    if not candidates:
        raise SystemExit("faults: no eligible lines to draw from")
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows], default=0) + 1
    added = 0
    want_lpf = args.lpf
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        if want_lpf > 0:
            pool = [c for c in candidates if c[3] == "lpf"]
        elif args.rtl_only:
            pool = [c for c in candidates if c[3] == "sv"]
        else:
            pool = candidates
        path, number, text, kind, check = rng.choice(pool)
        if (path, str(number)) in taken:
            continue
        operators = [op for op in OPERATORS if op[1] == kind and op[2].search(text)]
        if not operators:
            continue
        operator = rng.choice(operators)
        faulty = mutate(text, operator, rng)
        if faulty is None or faulty == text:
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": operator[0],
                     "original": text.strip(), "faulty": faulty.strip(), "check": check, "state": "drawn"})
        taken.add((path, str(number)))
        print(f"faults: drew {next_id}: {path}:{number} {operator[0]}")
        next_id += 1
        added += 1
        want_lpf -= 1
    write_table(args.table, rows)
    return 0


def apply_fault(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return "line gone"
    lines = open(path).read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        return "line gone"
    indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + row["faulty"]
    open(path, "w").write("\n".join(lines))
    return None


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        print(f"faults: only {len(rows)} faults in {args.table}, at least 3 are required")
        print("0 passed, 1 failed")
        return 1
    lpf_rows = [row for row in rows if row["file"].endswith(".lpf")]
    if not lpf_rows:
        print("faults: no fault in constraints or flow settings")
        print("0 passed, 1 failed")
        return 1
    work = os.path.abspath(args.work)
    passed = failed = 0
    for row in rows:
        if row["state"] == "equivalent":
            # an equivalent fault must keep its proof
            proof = os.path.join(os.path.dirname(args.table), f"equiv_{row['id']}.sh")
            if not os.path.exists(proof):
                print(f"faults: {row['id']} FAILED, listed as equivalent without {proof}")
                failed += 1
                continue
            result = subprocess.run(["bash", proof, os.path.join(work, f"equiv{row['id']}")],
                                    capture_output=True, text=True)
            if result.returncode == 0:
                print(f"faults: {row['id']} is equivalent, shown by {proof}")
            else:
                print(f"faults: {row['id']} FAILED, {proof} did not show equivalence")
                print(result.stdout + result.stderr)
                failed += 1
            continue
        copy = os.path.join(work, f"fault{row['id']}")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for path in tracked_files():
            target = os.path.join(copy, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)
        os.makedirs(os.path.join(copy, "build"), exist_ok=True)
        problem = apply_fault(copy, row)
        if problem:
            print(f"faults: {row['id']} {row['file']}:{row['line']} FAILED ({problem}; remove the row)")
            failed += 1
            continue
        print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']} -> make {row['check']}")
        start = time.time()
        try:
            result = subprocess.run(["make", "-s", "-C", copy, row["check"]], capture_output=True,
                                    text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"faults: {row['id']} FAILED, {row['check']} timed out after {args.timeout} s")
            failed += 1
            continue
        elapsed = time.time() - start
        if result.returncode != 0:
            print(f"faults: {row['id']} caught by {row['check']} ({elapsed:.0f} s)")
            passed += 1
        else:
            print(f"faults: {row['id']} NOT caught by {row['check']} ({elapsed:.0f} s)")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--table", default="tests/faults/faults.tsv")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--lpf", type=int, default=1, help="how many of the draws come from constraints")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl-only", action="store_true", help="draw the remaining lines from the RTL")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", default="tests/faults/faults.tsv")
    run_parser.add_argument("--work", default="build/faults")
    run_parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
