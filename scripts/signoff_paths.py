#!/usr/bin/env python3
"""Worst paths of a sign-off run, per mode and corner, as a short text excerpt.

Reads the timing folders that `signoff run` leaves (sta.tsv and setup.rpt/hold.rpt) and prints,
for each mode and corner, the ten worst setup and hold endpoints with their startpoints, and the
stages of the worst reported setup path with a delay of at least 0.2 ns.
"""
import pathlib
import re
import sys

COUNT = 10
STAGE_DELAY = 0.2


def endpoints(tsv, check):
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] in (check, f"output {check}"):
            rows.append((float(fields[4]), fields[6] if len(fields) > 6 else "", fields[5]))
    if not rows:
        raise SystemExit(f"{tsv}: no {check} slack rows")
    return sorted(rows)[:COUNT]


def worst_stages(report):
    text = report.read_text()
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        raise SystemExit(f"{report}: no path")
    worst = None
    for path in paths:
        match = re.search(r"(-?\d+\.\d+)\s+slack", path)
        if match is None:
            raise SystemExit(f"{report}: a path without slack")
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, path)
    stages = []
    for line in worst[1].splitlines():
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) [v^] (\S+) \((\S+)\)", line)
        if match and float(match.group(4)) >= STAGE_DELAY:
            fanout, cap, slew, delay, time, pin, cell = match.groups()
            stages.append(f"    {pin} ({cell}) fanout {fanout}, {cap} fF, slew {slew}, delay {delay}, at {time}")
    start = worst[1].splitlines()[0].strip()
    return worst[0], start, stages


def main(run):
    timing = pathlib.Path(run) / "timing"
    folders = sorted(timing.glob("*/*"))
    if not folders:
        raise SystemExit(f"{timing}: no mode and corner folders")
    for folder in folders:
        mode, corner = folder.parent.name, folder.name
        tsv = folder / "sta.tsv"
        if not tsv.exists():
            raise SystemExit(f"{tsv}: missing")
        for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            print(f"{mode} {corner} {check}: ten worst endpoints (slack ns, start -> end)")
            for slack, start, end in endpoints(tsv, check):
                print(f"  {slack:8.3f}  {start} -> {end}")
        slack, start, stages = worst_stages(folder / "setup.rpt")
        print(f"{mode} {corner} setup: stages of at least {STAGE_DELAY} ns on the worst reported path"
              f" ({slack:.3f} ns from {start})")
        print("\n".join(stages) if stages else "    none")
        print()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: signoff_paths.py SIGNOFF_OUT_FOLDER")
    main(sys.argv[1])
