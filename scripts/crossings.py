#!/usr/bin/env python3
"""Clock crossing delays against their bounds"""
import argparse
import re
import sys

HEADER = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
TOTAL = re.compile(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing")


def clock_name(text):
    if text == "<async>":
        return text
    name = re.sub(r"^(posedge|negedge)\s+", "", text)
    name = name.replace("$glbnet$", "")
    return re.sub(r"^clk_", "", name)


def read_table(path):
    bounds = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise SystemExit(f"crossings: {path}:{number}: expected 4 tab-separated fields")
        bounds[(fields[0], fields[1])] = float(fields[2])
    return bounds


def read_log(path):
    lines = open(path, errors="replace").read().splitlines()
    # keep the last report of each pair, which is the post-route one
    paths = {}
    for index, line in enumerate(lines):
        match = HEADER.search(line)
        if not match:
            continue
        for follow in lines[index + 1:index + 400]:
            total = TOTAL.search(follow)
            if total:
                paths[(clock_name(match.group(1)), clock_name(match.group(2)))] = \
                    float(total.group(1)) + float(total.group(2))
                break
            if HEADER.search(follow):
                raise SystemExit(f"crossings: no total for {match.group(1)} -> {match.group(2)}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--table", default="constraints/crossings.tsv")
    parser.add_argument("--require-all", action="store_true", help="every listed pair must be reported")
    args = parser.parse_args()

    bounds = read_table(args.table)
    paths = read_log(args.log)
    if not paths:
        print(f"crossings: no cross-domain path in {args.log}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for (source, target), delay in sorted(paths.items()):
        if "<async>" in (source, target):
            print(f"  {source:9s} -> {target:9s} {delay:6.2f} ns  asynchronous, bounded by the external budget")
            continue
        bound = bounds.get((source, target))
        if bound is None:
            print(f"  {source:9s} -> {target:9s} {delay:6.2f} ns  FAIL, crossing not listed")
            failed += 1
        elif delay > bound:
            print(f"  {source:9s} -> {target:9s} {delay:6.2f} ns  FAIL, bound {bound:.2f} ns")
            failed += 1
        else:
            print(f"  {source:9s} -> {target:9s} {delay:6.2f} ns  ok, bound {bound:.2f} ns")
            passed += 1
    for pair in sorted(set(bounds) - set(paths)):
        if args.require_all:
            print(f"  {pair[0]:9s} -> {pair[1]:9s}   FAIL, listed but not reported")
            failed += 1
        else:
            print(f"  {pair[0]:9s} -> {pair[1]:9s}   not in this design")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
