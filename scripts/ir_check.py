import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL_ROW = re.compile(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$", re.M)
IR_BLOCK = re.compile(r"^#+ IR report #+$(.*?)^#+$", re.M | re.S)


def fail(message):
    print(f"ir_check: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    if not path.is_file():
        fail(f"no {what} {path}")
    return path.read_text(errors="replace")


def total_power(report, min_annotated):
    text = read_text(report, "power report")
    totals = TOTAL_ROW.findall(text)
    if len(totals) != 1:
        fail(f"{report}: expected one Total row in the power table, found {len(totals)}")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        fail(f"{report}: no activity annotation summary")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if not pins or int(annotated.group(1)) / pins < min_annotated:
        fail(f"{report}: activity on {annotated.group(1)} of {pins} pins, "
             f"below {100 * min_annotated:.0f}%, so the activity is not of this layout")
    return float(totals[0])


# Worst drop of each rail in volts, from the analysis log.
def rail_drops(log):
    text = read_text(log, "analysis log")
    drops = {}
    for block in IR_BLOCK.findall(text):
        net = re.search(r"^Net\s*:\s*(\S+)$", block, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V$", block, re.M)
        if not net or not worst:
            fail(f"{log}: unreadable IR report:\n{block.strip()}")
        if net.group(1) in drops:
            fail(f"{log}: two IR reports of {net.group(1)}")
        drops[net.group(1)] = float(worst.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{log}: no IR report of {', '.join(missing)}")
    return drops


# PARTITION LOADS FOR THE TOP
def loads(args):
    pairs = []
    for item in args.parts:
        name, _, report = item.partition("=")
        pairs.append(f"{name} {total_power(Path(report), args.min_annotated):.6e}")
    print(" ".join(pairs))


# VERDICT
def judge(args):
    supply_mv = 1000.0 * args.supply
    verdicts = []

    def percent(volts):
        return 100.0 * volts / args.supply

    print(f"{'Level':<10}{'Rail':<6}{'drop mV':>9}{'drop %':>9}{'limit %':>9}  run")
    worst_part = {rail: (0.0, "") for rail in RAILS}
    for item in args.parts:
        name, _, pair = item.partition("=")
        log, _, report = pair.partition(",")
        total_power(Path(report), args.min_annotated)
        drops = rail_drops(Path(log))
        for rail in RAILS:
            share = percent(drops[rail])
            verdicts.append(share <= args.part_limit)
            print(f"{name:<10}{rail:<6}{1000 * drops[rail]:>9.2f}{share:>9.3f}{args.part_limit:>9.1f}  {log}")
            if drops[rail] > worst_part[rail][0]:
                worst_part[rail] = (drops[rail], name)

    if args.top_log is None:
        print("top: top not routed yet")
        verdicts.append(False)
    else:
        total_power(args.top_report, args.min_annotated)
        drops = rail_drops(args.top_log)
        for rail in RAILS:
            share = percent(drops[rail])
            verdicts.append(share <= args.top_limit)
            print(f"{'top':<10}{rail:<6}{1000 * drops[rail]:>9.2f}{share:>9.3f}{args.top_limit:>9.1f}  {args.top_log}")
        for rail in RAILS:
            volts = drops[rail] + worst_part[rail][0]
            share = percent(volts)
            verdicts.append(share <= args.total_limit)
            print(f"{'sum':<10}{rail:<6}{1000 * volts:>9.2f}{share:>9.3f}{args.total_limit:>9.1f}  "
                  f"top and {worst_part[rail][1]}")

    print(f"supply {supply_mv:.0f} mV")
    verdict = "PASS" if all(verdicts) else "FAIL"
    print(f"static IR drop: {verdict}")
    if verdict != "PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("loads")
    command.add_argument("parts", nargs="+", help="INSTANCE=POWER_REPORT")
    command.set_defaults(run=loads)

    command = commands.add_parser("judge")
    command.add_argument("--part", dest="parts", action="append", required=True,
                         help="INSTANCE=ANALYSIS_LOG,POWER_REPORT")
    command.add_argument("--top-log", type=Path)
    command.add_argument("--top-report", type=Path)
    command.add_argument("--supply", type=float, required=True)
    command.add_argument("--part-limit", type=float, required=True)
    command.add_argument("--top-limit", type=float, required=True)
    command.add_argument("--total-limit", type=float, required=True)
    command.set_defaults(run=judge)

    for command in commands.choices.values():
        command.add_argument("--min-annotated", type=float, default=0.95)
    args = parser.parse_args()
    if args.command == "judge" and (args.top_log is None) != (args.top_report is None):
        fail("--top-log and --top-report go together")
    args.run(args)


if __name__ == "__main__":
    main()
