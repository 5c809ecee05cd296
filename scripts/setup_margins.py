#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

STAGES = [
    ("placement", "3_placed_endpoints.txt", "PLACE_SETUP_MARGIN"),
    ("clock tree", "4_cts_endpoints.txt", "SETUP_SLACK_MARGIN"),
    ("global route", "5_1_grt_endpoints.txt", "SETUP_SLACK_MARGIN"),
]
WORST = 500


def fail(message):
    print(f"FAIL setup margins: {message}")
    raise SystemExit(1)


# endpoint slack in ps from a stage's report of its worst endpoints
def stage_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)", line)
        if not found:
            found = re.match(r"^(\S+)\s+\(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if found and found[1] not in slacks:
            slacks[found[1]] = float(found[4])
    return slacks


# every endpoint's setup slack in ps from the sign-off run's slow-corner functional timing
def signoff_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max":
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    return slacks


# margins as the flow sets them: make settings, else the default in the stage's hook
def flow_margins(settings, hooks):
    margins = {}
    for path in hooks:
        for value in re.findall(r"set\s+placement_margin\s+(-?[\d.]+)", Path(path).read_text()):
            margins["PLACE_SETUP_MARGIN"] = float(value)
    for path in settings:
        for name, value in re.findall(r"(\w+_MARGIN)\s*[:?]?=\s*(-?[\d.]+)", Path(path).read_text()):
            margins[name] = float(value)
    return margins


# the margin table of the implementation document: stage and level to setup margin in ps
def written_margins(path, level):
    text = Path(path).read_text()
    section = text[text.index("Setup margins"):]
    section = section[:section.index("Open items")] if "Open items" in section else section
    written = {}
    for row in re.findall(r"\*\s+-\s+(.+?)\n\s+-\s+(.+?)\n", section):
        stage, margin = row
        name = stage.strip()
        value = re.match(r"(-?[\d.]+)\s*ps", margin.strip())
        covers_level = ("both levels" in name) or (level == "top" and "top" in name) or (level == "partition" and "partition" in name)
        if not covers_level:
            continue
        for key, _, _ in STAGES:
            if key in name:
                written[key] = float(value[1]) if value else 0.0
    return written


def main():
    parser = argparse.ArgumentParser(description="slack lost after each stage on its worst endpoints, against the stage's written margin and the slack that its repair reached")
    parser.add_argument("reports", help="the level's flow reports folder")
    parser.add_argument("signoff", help="the sign-off run's slow-corner functional timing table (sta.tsv)")
    parser.add_argument("--settings", nargs="*", default=[], help="the level's flow settings")
    parser.add_argument("--hooks", nargs="*", default=[], help="hooks that set a default margin")
    parser.add_argument("--document", help="the implementation document with the margin table")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    arguments = parser.parse_args()

    if not Path(arguments.signoff).is_file():
        fail(f"missing sign-off timing {arguments.signoff}")
    final = signoff_slacks(arguments.signoff)
    if not final:
        fail(f"no setup slack in {arguments.signoff}")
    margins = flow_margins(arguments.settings, arguments.hooks)
    written = written_margins(arguments.document, arguments.level) if arguments.document else {}

    failed = 0
    print(f"{'stage':<13} {'endpoints':>9} {'worst loss':>10} {'90th pct':>8} {'margin':>6} {'reached':>8}  written")
    for stage, report, variable in STAGES:
        path = Path(arguments.reports) / report
        if not path.is_file():
            print(f"FAIL setup margins: {stage}: missing {path}")
            failed += 1
            continue
        slacks = stage_slacks(path)
        if not slacks:
            print(f"FAIL setup margins: {stage}: no endpoint slack in {path}")
            failed += 1
            continue
        worst = sorted(slacks, key=slacks.get)[:WORST]
        matched = [name for name in worst if name in final]
        if len(matched) < 0.9 * len(worst) or not matched:
            print(f"FAIL setup margins: {stage}: only {len(matched)} of {len(worst)} endpoints are in the sign-off timing")
            failed += 1
            continue
        losses = sorted(slacks[name] - final[name] for name in matched)
        loss, ninetieth = losses[-1], losses[int(0.9 * (len(losses) - 1))]
        target = margins.get(variable, 0.0)
        # a stage holds its margin only where its repair reaches it
        reached = slacks[worst[0]]
        note = f"{written[stage]:g} ps" if stage in written else "none"
        print(f"{stage:<13} {len(matched):>9} {loss:>8.1f} ps {ninetieth:>5.1f} ps {target:>3g} ps {reached:>5.1f} ps  {note}")
        worst_endpoint = sorted(matched, key=lambda name: final[name] - slacks[name])[0]
        if loss > target:
            print(f"FAIL setup margins: {stage}: {loss:.1f} ps lost on the worst endpoint ({worst_endpoint}), margin {target:g} ps")
            failed += 1
        if loss > reached:
            print(f"FAIL setup margins: {stage}: {loss:.1f} ps lost on the worst endpoint ({worst_endpoint}), repair reached {reached:.1f} ps")
            failed += 1
        if stage in written and written[stage] != target:
            print(f"FAIL setup margins: {stage}: the document gives {written[stage]:g} ps, the flow sets {target:g} ps")
            failed += 1
    if failed:
        raise SystemExit(1)
    print("PASS setup margins")


if __name__ == "__main__":
    main()
