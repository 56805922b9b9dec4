#!/usr/bin/env python3
"""Place and route summary over seeds"""
import argparse
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"^hold: worst slack (-?[\d.]+) ns, (\d+) violations in (\d+) endpoints$")
SKEW = re.compile(r"^hold: met up to a primary clock skew of (-?[\d.]+) ns")
COUNTS = re.compile(r"^(\d+) passed, (\d+) failed$")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def read_hold(folder):
    """Hold result of scripts/hold_check.py for this seed, or the reason there is none."""
    report_path = os.path.join(folder, "hold.txt")
    sdf_path = os.path.join(folder, "routed.sdf")
    if not os.path.exists(report_path):
        return {"reason": "no hold.txt"}
    if not os.path.exists(sdf_path):
        return {"reason": "no routed.sdf"}
    # a report older than the SDF belongs to an earlier routing
    if os.path.getmtime(report_path) < os.path.getmtime(sdf_path):
        return {"reason": "hold.txt is older than routed.sdf"}
    lines = [line.strip() for line in open(report_path, errors="replace") if line.strip()]
    summary = [HOLD.match(line) for line in lines]
    summary = [match for match in summary if match]
    counts = COUNTS.match(lines[-1]) if lines else None
    if "hold: not analysed" in lines:
        return {"reason": "hold_check could not analyse it"}
    if len(summary) != 1 or counts is None:
        return {"reason": "hold.txt has no summary line"}
    skews = [SKEW.match(line) for line in lines]
    skews = [float(match.group(1)) for match in skews if match]
    return {"slack": float(summary[0].group(1)), "violations": int(summary[0].group(2)),
            "endpoints": int(summary[0].group(3)), "failed": int(counts.group(2)),
            "skew": skews[0] if skews else None}


# Checks that each seed must pass besides its clocks and hold, by the file each writes
CHECKS = (("crossings.txt", "crossings"), ("clocks.txt", "clock rule"), ("spread.txt", "receive spread"))


def read_check(folder, name):
    """Pass count of one check's output, or the reason it cannot be counted."""
    path = os.path.join(folder, name)
    sdf_path = os.path.join(folder, "routed.sdf")
    if not os.path.exists(path):
        return f"no {name}"
    if os.path.exists(sdf_path) and os.path.getmtime(path) < os.path.getmtime(sdf_path):
        return f"{name} is older than routed.sdf"
    lines = [line.strip() for line in open(path, errors="replace") if line.strip()]
    counts = COUNTS.match(lines[-1]) if lines else None
    if counts is None:
        return f"{name} has no summary line"
    if int(counts.group(2)) != 0:
        return f"{counts.group(2)} failed"
    return None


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
    status_path = os.path.join(folder, "exit_status")
    status = int(open(status_path).read()) if os.path.exists(status_path) else None
    routed = "Routing complete" in text or "Router2 time" in text
    utilisation = {}
    for line in text.splitlines():
        match = UTIL.match(line)
        if match:
            utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return {"folder": folder, "clocks": clocks, "hold": read_hold(folder),
            "status": status, "routed": routed, "utilisation": utilisation}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--committed", type=int, default=1)
    parser.add_argument("--others", type=int, default=1, help="other seeds that must meet everything but the margin")
    parser.add_argument("--margin", type=float, default=0.0, help="percent above target on every clock of the committed seed")
    parser.add_argument("--all-routed", action="store_true", help="every seed given must have routed in its time")
    args = parser.parse_args()

    results = [read_seed(folder) for folder in args.folders]
    met_seeds = []
    unrouted = []
    margins = {}
    for result in results:
        seed = re.search(r"(\d+)/?$", result["folder"]).group(1)
        if "error" in result:
            print(f"seed {seed}: FAILED to report ({result['error']})")
            unrouted.append(int(seed))
            continue
        if not result["routed"] or result["status"] not in (0, 1):
            unrouted.append(int(seed))
        hold = result["hold"]
        if "reason" in hold:
            hold_met = False
            hold_text = f"hold not analysed ({hold['reason']})"
        else:
            hold_met = hold["violations"] == 0 and hold["failed"] == 0 and hold["slack"] >= 0
            hold_text = (f"hold worst slack {hold['slack']:.3f} ns, {hold['violations']} violations"
                         + (f", met up to {hold['skew']:.3f} ns of skew" if hold["skew"] is not None else "")
                         + (", hold_check failed" if hold["failed"] else ""))
        check_texts = []
        for name, label in CHECKS:
            reason = read_check(result["folder"], name)
            check_texts.append(f"{label} {'passed' if reason is None else 'NOT passed (' + reason + ')'}")
        checks_met = all(text.endswith("passed") for text in check_texts)
        all_met = all(v[1] == "PASS" for v in result["clocks"].values()) and hold_met \
            and checks_met and result["status"] == 0
        if all_met:
            met_seeds.append(int(seed))
        margins[int(seed)] = min(100 * (achieved / target - 1) for achieved, _, target in result["clocks"].values())
        print(f"seed {seed}: exit {result['status']}, routed {result['routed']}, "
              f"{hold_text}, {', '.join(check_texts)}, {'all clocks met' if all_met else 'NOT met'}")
        for name, (achieved, verdict, target) in sorted(result["clocks"].items()):
            print(f"    {name:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    committed_met = args.committed in met_seeds
    others = [s for s in met_seeds if s != args.committed]
    margin = margins.get(args.committed)
    margin_met = margin is not None and margin >= args.margin
    print(f"committed seed {args.committed}: {'met' if committed_met else 'not met'}, "
          f"least clock margin {'-' if margin is None else f'{margin:.1f}%'} against {args.margin:.1f}%; "
          f"other seeds met: {others if others else 'none'}, {args.others} needed")
    if args.all_routed:
        print(f"seeds not routed in their time: {unrouted if unrouted else 'none'}")
    passed = committed_met and margin_met and len(others) >= args.others and not (args.all_routed and unrouted)
    passed = 1 if passed else 0
    print(f"{passed} passed, {1 - passed} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
