#!/usr/bin/env python3
import json
import os
import sys

# Sign-off reports that hold only what the IR sum reads: the ir check's items
# drop/NET and its ir_drop_pct figure. The good pair lies near the physical
# plan's estimates (0.2% in the partition, 1.7% at the top). In the high pair
# the top's VDD drop is over its share, and the sum over 3%.
CASES = {
    "good": {"rx_port": {"VDD": 0.21, "VSS": 0.19}, "bremen_rx": {"VDD": 1.72, "VSS": 1.65}},
    "high": {"rx_port": {"VDD": 0.34, "VSS": 0.19}, "bremen_rx": {"VDD": 2.81, "VSS": 1.65}},
}
LIMITS = {"rx_port": 0.5, "bremen_rx": 2.5}


def report(level, drops):
    items = []
    for net, share in sorted(drops.items()):
        millivolts = share * 7.0
        items.append({"name": f"drop/{net}", "status": "pass" if share <= LIMITS[level] else "fail",
                      "text": f"{share:.5g} % (at most {LIMITS[level]:.5g}), {millivolts:.3g} mV at _00001_ (10, 10)"})
    status = "pass" if all(item["status"] == "pass" for item in items) else "fail"
    figure = max(drops.values())
    return {
        "name": level, "top": level, "verdict": "FAIL", "not_run": [],
        "figures": {"ir_drop_pct": figure},
        "checks": {"ir": {"status": status, "seconds": 0.0, "items": items,
                          "figures": {"ir_drop_pct": {"value": figure, "recorded": False, "scale": None}},
                          "notes": []}},
    }


def main():
    folder = sys.argv[1]
    for case, levels in CASES.items():
        os.makedirs(os.path.join(folder, case), exist_ok=True)
        for level, drops in levels.items():
            with open(os.path.join(folder, case, f"{level}.json"), "w") as handle:
                json.dump(report(level, drops), handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
