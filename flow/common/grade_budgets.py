#!/usr/bin/env python3
"""Checks that the 120 MHz grade leaves the partition at least the time inside that the 140 MHz grade does.

The layouts are built and repaired for 140 MHz and signed off at both grades, so every budget counted outside
the partition must leave it, at 120 MHz, no less of the period (less the setup uncertainty) than at 140 MHz.
The budgets are read by sourcing the grade file in tclsh for each grade, so a file that does not run fails.
"""
import argparse
import subprocess
import sys

BUDGETS = ("registered_budget", "reset_budget", "group_output_budget")
KEYS = ("core_period", "core_setup_uncertainty") + BUDGETS


def values(grade_file, grade):
    script = f"source {{{grade_file}}}\n" + "".join(f'puts "{key} ${key}"\n' for key in KEYS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={"CORE_GRADE": grade, "PATH": "/usr/bin:/bin"})
    if result.returncode != 0:
        sys.exit(f"{grade_file} at grade {grade}: {result.stderr.strip()}")
    found = {}
    for line in result.stdout.splitlines():
        key, value = line.split()
        found[key] = float(value)
    missing = [key for key in KEYS if key not in found]
    if missing:
        sys.exit(f"{grade_file} at grade {grade}: no {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("grade_file", nargs="?", default="constraints/core_grade.sdc")
    args = parser.parse_args()
    fast, slow = values(args.grade_file, "140"), values(args.grade_file, "120")
    failures = 0
    for budget in BUDGETS:
        inside = {}
        for name, grade in (("140", fast), ("120", slow)):
            inside[name] = grade["core_period"] - grade[budget] - grade["core_setup_uncertainty"]
        verdict = "ok" if inside["120"] >= inside["140"] - 1e-9 else "MISS"
        failures += verdict == "MISS"
        print(f"{budget:20} inside the partition: 140 MHz {inside['140']:.3f} ns, 120 MHz {inside['120']:.3f} ns  {verdict}")
    if failures:
        print(f"GRADE BUDGETS FAILED: {failures} budgets leave less time at 120 MHz")
        sys.exit(1)
    print("GRADE BUDGETS PASSED")


if __name__ == "__main__":
    main()
