#!/usr/bin/env python3
"""Writes a copy of the grade file whose 120 MHz grade gives the reset its old 4.2 ns budget, which leaves the
partition less time inside than the 140 MHz grade: the grade budget check must refuse it."""
import sys

text = open(sys.argv[1]).read()
grade = text.index("120 {")
line = text.index("set reset_budget 2.0", grade)
with open(sys.argv[2], "w") as out:
    out.write(text[:line] + "set reset_budget 4.2" + text[line + len("set reset_budget 2.0"):])
