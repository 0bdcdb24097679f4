#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("ulrx_lane", "ulrx_merge", "ulrx_top")
PARTITIONS = ("ulrx_lane", "ulrx_merge")
SHARES = {"ulrx_lane": 1.0, "ulrx_merge": 1.0, "ulrx_top": 2.0}
TOTAL_PCT = 3.0

# Lines of the IR report that the tool keeps for each net (ir/NET.log)
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)
WORST = re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", re.M)


class Unreadable(Exception):
    pass


def one_figure(pattern, text, what, where):
    found = pattern.findall(text)
    if len(found) != 1:
        raise Unreadable(f"{where}: {len(found)} '{what}' lines, expected one")
    try:
        return float(found[0])
    except ValueError:
        raise Unreadable(f"{where}: '{what}' is {found[0]}")


def read_level(folder):
    """{rail: (worst drop in mV, supply in V or None)} from one sign-off output folder."""
    report = folder / "report.json"
    if not report.is_file():
        raise Unreadable(f"no IR report: {report} is missing")
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{report}: {error}")
    check = data.get("checks", {}).get("ir")
    if check is None or "ir" in data.get("not_run", []) or check.get("status") in (None, "n/a"):
        raise Unreadable(f"no IR report: {report} has no ir check that ran")

    rails = sorted(path.name[: -len(".voltage.csv")] for path in (folder / "ir").glob("*.voltage.csv"))
    if not rails:
        raise Unreadable(f"no IR report: {folder / 'ir'} has no NET.voltage.csv")
    drops = {}
    for rail in rails:
        log = folder / "ir" / f"{rail}.log"
        if not log.is_file():
            raise Unreadable(f"no IR report: {log} is missing")
        text = log.read_text(errors="replace")
        supply = one_figure(SUPPLY, text, "Supply voltage", log)
        worst = one_figure(WORST, text, "Worstcase IR drop", log)
        if supply < 0 or worst < 0:
            raise Unreadable(f"{log}: supply {supply} V, worst drop {worst} V")
        # A ground net reports a supply of 0 V
        drops[rail] = (1000.0 * worst, supply or None)
    return drops


def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of each rail, top and worst partition added, against 3% of the supply")
    parser.add_argument("--root", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="read one level from another folder")
    arguments = parser.parse_args()

    folders = {level: Path(arguments.root) / level for level in LEVELS}
    for entry in arguments.level:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--level {entry}: expected one of {', '.join(LEVELS)}=FOLDER")
        folders[level] = Path(folder)

    failures = 0
    levels = {}
    for level in LEVELS:
        try:
            levels[level] = read_level(folders[level])
        except Unreadable as error:
            print(f"FAIL {level}: {error}")
            failures += 1
    if failures:
        print(f"check_ir_share: {failures} failures")
        return 1

    # The drops add only if every level ran at one supply
    supplies = {supply for drops in levels.values() for _, supply in drops.values() if supply}
    if len(supplies) != 1:
        print(f"FAIL the levels' IR runs give {len(supplies)} supplies ({sorted(supplies)} V), expected one")
        return 1
    supply = supplies.pop()

    for level, drops in levels.items():
        figures = ", ".join(f"{rail} {mv:.2f} mV ({100 * mv / supply / 1000:.2f}%)" for rail, (mv, _) in drops.items())
        print(f"     {level}: {figures}, share {SHARES[level]:.1f}%")

    rails = sorted({rail for drops in levels.values() for rail in drops})
    for rail in rails:
        missing = [level for level in LEVELS if rail not in levels[level]]
        if missing:
            print(f"FAIL {rail}: no figure in {', '.join(missing)}")
            failures += 1
            continue
        worst = max(PARTITIONS, key=lambda level: levels[level][rail][0])
        total = levels["ulrx_top"][rail][0] + levels[worst][rail][0]
        percent = 100.0 * total / supply / 1000
        line = (f"{rail}: top {levels['ulrx_top'][rail][0]:.2f} mV + {worst} {levels[worst][rail][0]:.2f} mV"
                f" = {total:.2f} mV, {percent:.2f}% of {supply:.2f} V, at most {TOTAL_PCT:.1f}%")
        if percent > TOTAL_PCT:
            print(f"FAIL {line}")
            failures += 1
        else:
            print(f"PASS {line}")

    if failures:
        print(f"check_ir_share: {failures} failures")
        return 1
    print("check_ir_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
