#!/usr/bin/env python3
# ==============================================================================
# spef_compare.py         Wire capacitance and resistance of two SPEF files
# ==============================================================================
# python3 scripts/spef_compare.py ESTIMATE.spef EXTRACTED.spef
#
# Compares, net by net, the global route's estimate (written by
# estimate_parasitics -global_routing -spef_file) with the detailed route's
# extraction, binned by the estimate's wire capacitance. Each file's own
# units are read from its header. A net is compared when both files hold
# it and its estimated capacitance is at least 0.5 fF.
import argparse
import collections
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names, caps, res = {}, {}, {}
    cap_unit = res_unit = None
    net = section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                res_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{path}: unreadable line: {line.strip()}")
                net, section = fields[1], None
                caps[net] = float(fields[2])
                res[net] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3])
    if cap_unit is None or res_unit is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    if not caps:
        sys.exit(f"{path}: no *D_NET record")
    caps = {names.get(k, k): v * cap_unit * 1e15 for k, v in caps.items()}
    res = {names.get(k, k): v * res_unit for k, v in res.items()}
    return caps, res


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    args = parser.parse_args()
    est_cap, est_res = read_spef(args.estimate)
    ext_cap, ext_res = read_spef(args.extracted)
    bins = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for net, cap in est_cap.items():
        if net not in ext_cap or cap < 0.5 or est_res[net] <= 0.0:
            continue
        row = bins[min(int(cap // 5), 6) * 5]
        row[0] += 1
        row[1] += cap
        row[2] += ext_cap[net]
        row[3] += est_res[net]
        row[4] += ext_res[net]
    if not bins:
        sys.exit("no net in common")
    print(f"{'estimate':>10}  {'nets':>6}  {'capacitance':>11}  {'resistance':>10}")
    for low in sorted(bins):
        count, cap, cap2, res, res2 = bins[low]
        label = f">= {low} fF" if low < 30 else ">= 30 fF"
        print(f"{label:>10}  {count:6d}  {cap2 / cap:11.3f}  {res2 / res:10.3f}")


if __name__ == "__main__":
    main()
