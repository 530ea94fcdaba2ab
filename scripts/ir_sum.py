#!/usr/bin/env python3
"""Add the static IR drop of the tile and the cluster, rail by rail, from their sign-off reports."""

import argparse
import json
import os
import re
import sys
import tomllib

LEVELS = ("tile", "cluster")


def share_limit(path):
    with open(path, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def drops(path):
    """{rail: percent} from the ir check's items, or a reason why there is none."""
    if not os.path.exists(path):
        return None, f"{path} is missing"
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, "the report has no ir check"
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if name.startswith("drop/") and match:
            found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        return None, f"no drop figure (ir is {check.get('status')}: {texts or 'no items'})"
    worst = report.get("figures", {}).get("ir_drop_pct")
    # the items print four decimals, the figure carries the full value
    if worst is None or abs(worst - max(found.values())) > 1e-3:
        return None, f"the rails' drops {found} disagree with ir_drop_pct {worst}"
    return found, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", default="build/signoff/tile/report.json")
    parser.add_argument("--cluster-report", default="build/signoff/cluster/report.json")
    parser.add_argument("--tile-limits", default="signoff/tile.limits.toml")
    parser.add_argument("--cluster-limits", default="signoff/cluster.limits.toml")
    parser.add_argument("--total", type=float, default=3.0, help="flat limit per rail, percent of the supply")
    args = parser.parse_args()

    shares = {"tile": share_limit(args.tile_limits), "cluster": share_limit(args.cluster_limits)}
    found = {}
    failures = []
    for level, path in (("tile", args.tile_report), ("cluster", args.cluster_report)):
        found[level], reason = drops(path)
        if reason:
            failures.append(f"{level}: {reason}")

    print(f"{'rail':<6} {'tile %':>8} {'cluster %':>10} {'sum %':>8} {'limit %':>8}  result")
    rails = sorted(set().union(*(drop.keys() for drop in found.values() if drop)))
    if shares["tile"] + shares["cluster"] > args.total:
        failures.append(f"the shares {shares['tile']} + {shares['cluster']} exceed {args.total}")
    for rail in rails:
        values = {level: (found[level] or {}).get(rail) for level in LEVELS}
        for level in LEVELS:
            if values[level] is None:
                failures.append(f"{level}: no drop for {rail}")
            elif values[level] > shares[level]:
                failures.append(f"{level}: {rail} drops {values[level]:.3f}%, over its share of {shares[level]}%")
        total = None if None in values.values() else values["tile"] + values["cluster"]
        passed = total is not None and total <= args.total
        if total is not None and not passed:
            failures.append(f"{rail}: {total:.3f}% over {args.total}%")
        shown = {level: "-" if value is None else f"{value:.3f}" for level, value in values.items()}
        print(f"{rail:<6} {shown['tile']:>8} {shown['cluster']:>10} {'-' if total is None else f'{total:.3f}':>8} {args.total:>8.2f}  "
              f"{'pass' if passed and not any(rail in failure for failure in failures) else 'FAIL'}")
    print(f"shares: tile {shares['tile']}%, cluster {shares['cluster']}%")
    for failure in failures:
        print(f"  {failure}")
    if failures or not rails:
        print("IR SUM FAIL")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
