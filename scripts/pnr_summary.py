#!/usr/bin/env python3
"""Place and route summary over seeds"""
import argparse
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def read_seed(folder):
    log_path = os.path.join(folder, "pnr.log")
    if not os.path.exists(log_path):
        return {"folder": folder, "error": "no pnr.log"}
    text = open(log_path, errors="replace").read()
    clocks = {}
    # the last report in the log is the post-route one
    for name, achieved, verdict, target in FMAX.findall(text):
        clocks[name] = (float(achieved), verdict, float(target))
    if not clocks:
        return {"folder": folder, "error": "no Fmax line"}
    holds = [int(n) for n in HOLD.findall(text)]
    status_path = os.path.join(folder, "exit_status")
    status = int(open(status_path).read()) if os.path.exists(status_path) else None
    routed = "Routing complete" in text or "Router2 time" in text
    utilisation = {}
    for line in text.splitlines():
        match = UTIL.match(line)
        if match:
            utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return {"folder": folder, "clocks": clocks, "hold": holds[-1] if holds else 0,
            "hold_reported": bool(holds), "status": status, "routed": routed,
            "utilisation": utilisation}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--committed", type=int, default=1)
    args = parser.parse_args()

    results = [read_seed(folder) for folder in args.folders]
    met_seeds = []
    for result in results:
        seed = re.search(r"(\d+)/?$", result["folder"]).group(1)
        if "error" in result:
            print(f"seed {seed}: FAILED to report ({result['error']})")
            continue
        all_met = all(v[1] == "PASS" for v in result["clocks"].values()) and result["hold"] == 0 \
            and result["status"] == 0
        if all_met:
            met_seeds.append(int(seed))
        print(f"seed {seed}: exit {result['status']}, routed {result['routed']}, "
              f"hold violations {result['hold']}, {'all clocks met' if all_met else 'NOT met'}")
        for name, (achieved, verdict, target) in sorted(result["clocks"].items()):
            print(f"    {name:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    committed_met = args.committed in met_seeds
    others = [s for s in met_seeds if s != args.committed]
    print(f"committed seed {args.committed}: {'met' if committed_met else 'not met'}; "
          f"other seeds met: {others if others else 'none'}")
    passed = 1 if committed_met and others else 0
    print(f"{passed} passed, {1 - passed} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
