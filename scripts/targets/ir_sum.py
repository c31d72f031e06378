#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# The drops of the partition and of the top add, and the specification's
# limit holds for their sum on each rail.
IR_MAX_PCT = 3.0
LEVELS = ("rx_port", "bremen_rx")


def record(folder, key, value, limit, ok):
    os.makedirs(folder, exist_ok=True)
    verdict = "PASS" if ok else "FAIL"
    with open(os.path.join(folder, f"{key}.txt"), "w") as handle:
        handle.write(f"{key} {value} {limit} {verdict}\n")
    print(f"{verdict} {key} {value} (limit {limit})")
    return ok


# READ
# Each level's sign-off report gives one item a supply net, drop/NET, whose
# text starts with the drop as a share of the supply, and the figure
# ir_drop_pct, the worst of them.
def level_drops(level, path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no sign-off report for {level} at {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not {level}")
    if report.get("early"):
        raise ValueError(f"{path} is from an early run, which measures no drop")
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        raise ValueError(f"{path} has no ir check; it was not run")
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"the ir check in {path} is {check.get('status')!r}, so it gave no drop")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        if item.get("status") == "error":
            raise ValueError(f"{path}: {name} could not be measured: {item.get('text')}")
        match = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unread item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    if not drops:
        raise ValueError(f"{path} has no drop/NET item")
    # The items are printed to five digits, the figure in full.
    if abs(max(drops.values()) - figure) > 1e-4 * max(1.0, figure):
        raise ValueError(f"{path}: ir_drop_pct {figure} is not the worst of its items {drops}")
    return drops, figure, check.get("status")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top added, per rail.")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's sign-off report (default build/signoff/LEVEL/report.json)")
    parser.add_argument("--out", default=os.path.join("build", "targets", "bremen_rx"),
                        help="folder for the record (default build/targets/bremen_rx)")
    args = parser.parse_args()
    key = "ir_sum_pct"
    paths = {level: os.path.join("build", "signoff", level, "report.json") for level in LEVELS}
    try:
        for given in args.report:
            level, _, path = given.partition("=")
            if level not in LEVELS or not path:
                raise ValueError(f"--report {given}: give LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
            paths[level] = path

        drops = {}
        figures = {}
        for level in LEVELS:
            drops[level], figures[level], status = level_drops(level, paths[level])
            print(f"{level}: {paths[level]}, ir {status}, ir_drop_pct {figures[level]:.4g}%, "
                  + ", ".join(f"{net} {value:.4g}%" for net, value in sorted(drops[level].items())))

        rails = sorted(set(drops["rx_port"]) | set(drops["bremen_rx"]))
        missing = [f"{net} at {level}" for net in rails for level in LEVELS if net not in drops[level]]
        if missing:
            raise ValueError(f"no drop for {', '.join(missing)}")
        print(f"{'rail':<6} {'rx_port':>8} {'bremen_rx':>10} {'sum':>7}")
        sums = {}
        for net in rails:
            sums[net] = drops["rx_port"][net] + drops["bremen_rx"][net]
            print(f"{net:<6} {drops['rx_port'][net]:>7.3f}% {drops['bremen_rx'][net]:>9.3f}% {sums[net]:>6.3f}%")
        print(f"ir_drop_pct of both levels added: {figures['rx_port'] + figures['bremen_rx']:.3f}%")
        worst = max(sums.values())
        ok = record(args.out, key, f"{worst:.3f}", f"<={IR_MAX_PCT:g}", worst <= IR_MAX_PCT)
    except Exception as error:
        print(f"the script stopped: {type(error).__name__}: {error}")
        record(args.out, key, "none", "-", False)
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
