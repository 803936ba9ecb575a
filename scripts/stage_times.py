#!/usr/bin/env python3
"""Stage times of a flow variant, from its log folder.

Prints each stage log in the order in which it was last written, with the elapsed time that the
flow's own timer printed at its end and the time at which the log was last written. Logs of
stages that the flow does not time (our own RUN_SCRIPT stages) show only the time between the
previous log's end and their own. Fails on an empty folder or an elapsed line it cannot read.
"""
import datetime
import pathlib
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.")


def seconds(match):
    hours, minutes, secs = match.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)


def main(folder):
    logs = sorted(pathlib.Path(folder).glob("*.log"), key=lambda path: path.stat().st_mtime)
    if not logs:
        raise SystemExit(f"stage_times: no logs in {folder}")
    previous = None
    total = 0.0
    print(f"{'stage':32} {'timed':>9} {'since last':>10}  written")
    for log in logs:
        timed = None
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("Elapsed time:"):
                match = ELAPSED.match(line)
                if not match:
                    raise SystemExit(f"stage_times: {log.name}: unread line: {line}")
                timed = seconds(match)
        written = log.stat().st_mtime
        gap = "" if previous is None else f"{(written - previous) / 60:9.1f}m"
        shown = "" if timed is None else f"{timed / 60:8.1f}m"
        if timed is not None:
            total += timed
        stamp = datetime.datetime.fromtimestamp(written, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
        print(f"{log.stem:32} {shown:>9} {gap:>10}  {stamp}")
        previous = written
    span = (logs[-1].stat().st_mtime - logs[0].stat().st_mtime) / 60
    print(f"timed stages {total / 60:.1f} min; first to last log {span:.1f} min")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: stage_times.py LOG_FOLDER")
    main(sys.argv[1])
