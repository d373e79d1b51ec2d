#!/usr/bin/env python3
"""Pass rule of a timed gate-level run in Poppy, from its log and its timing-check report.

A run passes when every item below holds; a bad twin passes when exactly the items it names fail.
  exit     the simulator exited 0 and no $error line was printed beside the bench's own
  sdf      each [sdf] line: every cell matched, every IOPATH, INTERCONNECT and TIMINGCHECK applied, nothing
           clamped, skipped or unparsed, no negative limit loosened, and no coverage clause, which the simulator
           adds only where an annotatable instance is not fully annotated
  window   the bench stated one start window
  report   the report parses, holds as many rows as the [tchk] line counts, and notifiers were on
  checks   no report row at or after the window's end
  bench    the bench printed BENCH PASS once and no BENCH FAIL
  arc      the annotated arc was seen rising and falling at its SDF values
  limit    the negative SRAM limit was seen as read
  dout     every SRAM's DOUT check reported and no bit moved outside the Liberty's clock-to-DOUT range
A twin may also name the only checks it expects after the window (--late-only CHECK:REGEX on the instance);
any other check there fails as stray, and each --expect REGEX=COUNT line must be found COUNT times.
"""

import argparse
import re
import sys

ITEMS = ["exit", "sdf", "window", "report", "checks", "bench", "arc", "limit", "dout", "stray", "expect"]
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"

SDF_CLAUSES = [
    (r"\[sdf\] (\S+) \((Max|Min), scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
     lambda g: g[3] == g[4] and g[5] == g[6] == "0"),
    (r"IOPATH (\d+) \((\d+) applied\)", lambda g: g[0] == g[1]),
    (r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)", lambda g: g[0] == g[1] and g[2] == "0"),
    (r"TIMINGCHECK (\d+) \((\d+) applied\)", lambda g: g[0] == g[1]),
    (r"empty selected delval components (\d+)", None),
    (r"negative delays clamped (\d+)", lambda g: g[0] == "0"),
    (r"skipped constructs (\d+)", lambda g: g[0] == "0"),
    (r"parse errors (\d+)", lambda g: g[0] == "0"),
    (r"NTC \(31\.9\) (\d+) delayed nets shifted on (\d+) instances \(max (\d+) ticks\), (\d+) check offsets "
     r"\((\d+) looser than their own limit from sharing\), (\d+) infeasible", lambda g: g[4] == "0"),
    (r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, "
     r"(\d+) path rows at default\)", lambda g: g[0] == g[1] and g[2] == g[3] == g[4] == "0"),
]

# Lines of the design's probes, which the bench's own errors are told apart from
PROBE_ERRORS = {"arc": r"ARC NOT (ANNOTATED|SEEN):", "limit": r"LIMIT NOT (AS WRITTEN|SEEN):", "dout": r"DOUT (EARLY|LATE):"}


def judge_sdf(lines, expected, notes):
    """Each [sdf] line, clause by clause; an unknown clause fails."""
    sdf_lines = [line for line in lines if line.startswith("[sdf] ")]
    bad = []
    if len(sdf_lines) != expected:
        bad.append(f"{len(sdf_lines)} [sdf] lines, {expected} expected")
    for line in sdf_lines:
        clauses = line.split("; ")
        seen = set()
        for clause in clauses:
            for number, (pattern, rule) in enumerate(SDF_CLAUSES):
                match = re.fullmatch(pattern, clause)
                if match:
                    seen.add(number)
                    if rule and not rule(match.groups()):
                        bad.append(f"{clause}")
                    if number == 8:
                        notes.append(f"negative limits: {clause}")
                    break
            else:
                bad.append(f"unparsed clause '{clause}'")
        # The coverage clause is printed only where an instance is left partly or wholly unannotated
        missing = [SDF_CLAUSES[number][0].split(" ")[0] for number in range(len(SDF_CLAUSES) - 1) if number not in seen]
        if missing:
            bad.append(f"clauses missing: {', '.join(missing)}")
    return bad


def judge_report(path, window, fired, notes):
    """Rows of the timing-check report: inside the window, after it, and anything that does not parse."""
    bad_report, late = [], []
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"], late
    if not rows or rows[0] != HEADER:
        return [f"{path}: header '{rows[0] if rows else ''}'"], late
    inside = 0
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 8 or not all(re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7)):
            bad_report.append(f"{path}:{number}: unparsed row '{row}'")
            continue
        if window is not None and int(fields[0]) < window:
            inside += 1
        else:
            late.append(row)
    if fired is not None and len(rows) - 1 != fired:
        bad_report.append(f"{len(rows) - 1} report rows, the simulator counted {fired}")
    notes.append(f"checks inside the start window {inside}, after it {len(late)}")
    return bad_report, late


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--sdf-lines", type=int, default=1)
    parser.add_argument("--macros", type=int, required=True, help="SRAM macros whose DOUT check must report")
    parser.add_argument("--expect-fail", default="", help="items that must fail, for a bad twin")
    parser.add_argument("--late-only", default="", help="CHECK:REGEX, the only checks a twin expects after the window")
    parser.add_argument("--expect", action="append", default=[],
                        help="REGEX=COUNT: lines of the log the twin must print, COUNT times (REGEX>=COUNT: at least)")
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"{args.name}: FAIL, cannot read {args.log}: {error}")

    failed = {}
    notes = []

    def miss(item, text):
        failed.setdefault(item, []).append(text)

    probe_errors = {item: [line for line in lines if re.search(marker, line)] for item, marker in PROBE_ERRORS.items()}
    other_errors = [line for line in lines if line.startswith("ERROR")
                    and not any(re.search(marker, line) for marker in PROBE_ERRORS.values())]
    if args.status != 0:
        miss("exit", f"the simulator exited {args.status}")

    for text in judge_sdf(lines, args.sdf_lines, notes):
        miss("sdf", text)

    windows = [re.fullmatch(r"start window: 0 ps to (\d+) ps", line) for line in lines if line.startswith("start window")]
    window = int(windows[0].group(1)) if len(windows) == 1 and windows[0] else None
    if window is None:
        miss("window", f"{len(windows)} start window lines, one of the form 'start window: 0 ps to N ps' expected")

    counts = [re.fullmatch(r"\[tchk\] timing checks \(notifier x-injection ON, unit 1ps\): (\d+) violation\(s\) "
                           r"on (\d+) instance\(s\)", line) for line in lines if line.startswith("[tchk]")]
    fired = int(counts[0].group(1)) if len(counts) == 1 and counts[0] else None
    if fired is None:
        miss("report", "no single [tchk] line with notifier x-injection on")
    bad_report, late = judge_report(args.report, window, fired, notes)
    for text in bad_report:
        miss("report", text)
    if late:
        miss("checks", f"{len(late)} checks at or after the window, the first: {late[0]}")
    if args.late_only:
        check, _, pattern = args.late_only.partition(":")
        stray = [row for row in late if row.split("\t")[3] != check or not re.search(pattern, row.split("\t")[1])]
        if stray:
            miss("stray", f"{len(stray)} checks after the window other than {check} at {pattern}, the first: {stray[0]}")
        instances = sorted(set(row.split("\t")[1] for row in late) - set(row.split("\t")[1] for row in stray))
        notes.append(f"expected checks after the window: {len(late) - len(stray)} on {len(instances)} instances")

    passes = sum(1 for line in lines if line == "BENCH PASS")
    if any("BENCH FAIL" in line for line in lines) or passes != 1 or other_errors:
        first = next((line for line in lines if "BENCH FAIL" in line), other_errors[0] if other_errors else
                     f"{passes} BENCH PASS lines")
        miss("bench", first)

    arcs = [line for line in lines if line.startswith("annotated arc: ")]
    if len(arcs) != 2 or probe_errors["arc"]:
        miss("arc", probe_errors["arc"][0] if probe_errors["arc"] else f"{len(arcs)} annotated arc lines, 2 expected")
    limits = [line for line in lines if line.startswith("negative limit: ")]
    if len(limits) != 4 or probe_errors["limit"]:
        miss("limit", probe_errors["limit"][0] if probe_errors["limit"] else f"{len(limits)} negative limit lines, 4 expected")
    douts = [line for line in lines if line.startswith("dout check ")]
    if len(douts) != args.macros or probe_errors["dout"]:
        miss("dout", probe_errors["dout"][0] if probe_errors["dout"] else
             f"{len(douts)} DOUT checks reported, {args.macros} expected")

    expected = set(item for item in args.expect_fail.split(",") if item)
    unknown = expected - set(ITEMS)
    if unknown:
        sys.exit(f"{args.name}: FAIL, unknown items {sorted(unknown)}")
    for rule in args.expect:
        pattern, _, count = rule.rpartition("=")
        at_least = pattern.endswith(">")
        if at_least:
            pattern = pattern[:-1]
        found = sum(1 for line in lines if re.search(pattern, line))
        if found < int(count) if at_least else found != int(count):
            miss("expect", f"{found} lines match '{pattern}', {'at least ' if at_least else ''}{count} expected")

    for line in notes:
        print(f"  {line}")
    for line in arcs + limits[2:]:
        print(f"  {line}")
    if not expected:
        if failed:
            print(f"{args.name}: FAIL after {args.seconds} s on {', '.join(sorted(failed))}, see {args.log}")
            for item in sorted(failed):
                for text in failed[item][:5]:
                    print(f"  {item}: {text}")
            return 1
        print(f"{args.name}: pass in {args.seconds} s")
        return 0

    if set(failed) == expected:
        print(f"{args.name}: fails as it must in {args.seconds} s, on {', '.join(sorted(expected))} alone")
        for item in sorted(failed):
            for text in failed[item][:3]:
                print(f"  {item}: {text}")
        return 0
    print(f"{args.name}: did not fail as it must: failed on {', '.join(sorted(failed)) or 'nothing'}, "
          f"expected {', '.join(sorted(expected))} alone, see {args.log}")
    for item in sorted(failed):
        for text in failed[item][:3]:
            print(f"  {item}: {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
