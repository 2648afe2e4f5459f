"""Hold a routed level to the CI bars: no router violation and no negative
setup or hold slack, unless signoff/pending lists the miss.

Usage: flow_check.py LEVEL TIMING_REPORT DRC_REPORT [PENDING]
"""
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    level, timing_path, drc_path = sys.argv[1:4]
    pending = pending_keys(sys.argv[4]) if len(sys.argv) == 5 else set()

    with open(timing_path) as report:
        text = report.read()
    figures = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^{check} WNS (\S+) TNS (\S+)$", text, re.M)
        if not match:
            sys.exit(f"flow_check: no '{check} WNS' line in {timing_path}")
        figures[check] = float(match.group(1))

    with open(drc_path) as report:
        figures["router_violations"] = report.read().count("violation type:")

    failed = 0
    for name, value in figures.items():
        miss = value > 0 if name == "router_violations" else value < 0
        key = f"flow/{level}/{name}"
        status = "pass"
        if miss:
            status = "pending" if key in pending else "FAIL"
            failed += status == "FAIL"
        print(f"{status} {key} {value:g}")
    sys.exit(1 if failed else 0)


main()
