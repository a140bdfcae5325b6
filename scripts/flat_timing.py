#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

CORNER_TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def read_session(path):
    totals, levels = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "total":
            _, _, _, check, wns, tns, endpoint = fields
            totals[check] = (float(wns), float(tns), endpoint)
        elif fields[0] == "level":
            _, _, _, check, level, slack, failing, endpoint = fields
            levels[check, level] = (float(slack) if slack else None, int(failing), endpoint)
    if set(totals) != {"setup", "hold"}:
        raise ValueError(f"{path} lacks a setup or hold summary")
    return totals, levels


def level_figure(report, check, mode, corner):
    figures = report.get("figures", {})
    for key in (f"{check}_slack_{mode}_{CORNER_TAGS[corner]}_ns", f"{check}_slack_ns"):
        if key in figures:
            return figures[key] * 1000.0, key
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--report", action="append", default=[], type=pathlib.Path)
    args = parser.parse_args()

    sessions, missing = {}, []
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = args.out / f"flat_timing_{mode}.{corner}.tsv"
            try:
                sessions[mode, corner] = read_session(path)
            except (OSError, ValueError) as error:
                missing.append(f"{mode} {corner}: {error}")

    # reports by level: the top's own figures stand for its own endpoints, the slice's for every copy
    reports = {}
    for path in args.report:
        report = json.loads(path.read_text())
        reports["top" if report.get("name") == "kiamara_dmm" else "slice"] = (report, path)

    print("mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  worst setup endpoint / worst hold endpoint")
    failed = []
    for (mode, corner), (totals, _) in sessions.items():
        setup, hold = totals["setup"], totals["hold"]
        print(f"{mode:6} {corner:7} {setup[0]:14.1f} {setup[1]:15.1f} {hold[0]:14.1f} {hold[1]:14.1f}  {setup[2]} / {hold[2]}")
        for check, entry in totals.items():
            if entry[0] < 0:
                failed.append(f"{check} {mode} {corner} {entry[0]:.1f} ps at {entry[2]}")

    print("\nlevel     mode   corner  check  flat worst (ps)  failing  own figure (ps)  flat - own (ps)  endpoint")
    for (mode, corner), (_, levels) in sessions.items():
        for (check, level), (slack, failing, endpoint) in sorted(levels.items()):
            own, key = None, None
            source = "top" if level == "top" else "slice"
            if source in reports:
                own, key = level_figure(reports[source][0], check, mode, corner)
            flat_text = "-" if slack is None else f"{slack:.1f}"
            own_text = "-" if own is None else f"{own:.1f}"
            delta = "-" if own is None or slack is None else f"{slack - own:+.1f}"
            print(f"{level:9} {mode:6} {corner:7} {check:6} {flat_text:>15}  {failing:7}  {own_text:>15}  {delta:>15}  {endpoint}")

    for source, (report, path) in reports.items():
        print(f"\n{source} figures from {path} (verdict {report.get('verdict')})")
    if not reports:
        print("\nno level report given, so the flat slacks are not compared")

    for text in missing:
        print(f"FAIL no result for {text}")
    for text in failed:
        print(f"FAIL {text}")
    if missing or failed:
        return 1
    print("PASS flat timing: no negative setup or hold slack in any mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
