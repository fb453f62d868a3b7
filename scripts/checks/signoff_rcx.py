#!/usr/bin/env python3
# ==============================================================================
# signoff_rcx.py : sign-off extraction at both ends of the fill's range
# ==============================================================================
"""Fail unless each corner of every sign-off run extracts with its own rules.

A corner given by --rules must extract with that project file. A corner given
by --kit is at the lower end of the fill's range and must extract with the
kit's rules, its SPEF scaled by the corner's capacitance factor.
"""

import argparse
import hashlib
import pathlib
import re
import sys

RULES_SETTING = re.compile(r'^set ::so::rules "([^"]*)"', re.MULTILINE)
CAPACITANCE_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+PF\s*$")


def pairs(items, convert):
    wanted = {}
    for pair in items:
        corner, _, value = pair.partition("=")
        wanted[corner] = convert(value)
    return wanted


def named_rules(script):
    """The one rules file that an extraction script names, or a fault."""
    named = RULES_SETTING.findall(script.read_text())
    if len(named) != 1:
        return None, f"{script}: names {len(named)} rules files"
    return pathlib.Path(named[0]).resolve(), None


def spef_digest(spef):
    """Capacitance unit of a SPEF and a digest of the rest of it."""
    unit = None
    sha = hashlib.sha256()
    with spef.open("rb") as handle:
        for line in handle:
            match = CAPACITANCE_UNIT.match(line.decode("ascii", "replace"))
            if match and unit is None:
                unit = float(match[1])
            else:
                sha.update(line)
    return unit, sha.hexdigest()


def check_fill(run, corner, rules, passed, failures):
    script = run / "parasitics" / f"{corner}.tcl"
    if not script.is_file():
        failures.append(f"{script}: missing")
        return
    named, fault = named_rules(script)
    if fault:
        failures.append(fault)
    elif named != rules:
        failures.append(f"{script}: extracts with {named}")
    else:
        passed.append(f"{script}")


def check_kit(run, kit, kit_rules, passed, failures):
    """Lower-end corners: kit rules, scaled SPEF.

    Sign-off may extract once for all its max and min RC corners and write
    each SPEF with its own C_UNIT, leaving a script for one corner only. A
    corner without a script must then carry that extraction's SPEF, equal to
    it but for the unit.
    """
    folder = run / "parasitics"
    spefs = {}
    for corner, scale in kit.items():
        spef = folder / f"{corner}.spef"
        if not spef.is_file():
            failures.append(f"{spef}: missing")
            continue
        unit, body = spef_digest(spef)
        spefs[corner] = body
        if unit is None:
            failures.append(f"{spef}: no *C_UNIT line")
        elif abs(unit - scale) > 1e-6:
            failures.append(f"{spef}: capacitance unit {unit:g} PF, not the kit's {scale:g}")

    scripts = {}
    for corner in kit:
        script = folder / f"{corner}.tcl"
        if not script.is_file():
            continue
        named, fault = named_rules(script)
        if fault:
            failures.append(fault)
        elif named != kit_rules:
            failures.append(f"{script}: extracts with {named}, not the kit's rules")
        else:
            scripts[corner] = script

    for corner in kit:
        spef = folder / f"{corner}.spef"
        if corner in scripts:
            if corner in spefs:
                passed.append(f"{scripts[corner]}")
            continue
        if (folder / f"{corner}.tcl").is_file() or corner not in spefs:
            continue
        shared = [other for other in scripts if spefs.get(other) == spefs[corner]]
        if shared:
            passed.append(f"{spef}: the extraction of {scripts[shared[0]].name}, rescaled")
        else:
            failures.append(f"{spef}: no script of its own, and no kit extraction of this run gives it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", action="append", required=True, metavar="CORNER=FILE",
                        help="a corner at the upper end and the project's rules that it must read")
    parser.add_argument("--kit", action="append", default=[], metavar="CORNER=SCALE",
                        help="a corner at the lower end and the capacitance factor of its SPEF")
    parser.add_argument("--kit-rules", type=pathlib.Path, help="the kit's own extraction rules")
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="sign-off output folders")
    arguments = parser.parse_args()
    if arguments.kit and not arguments.kit_rules:
        parser.error("--kit needs --kit-rules")

    wanted = pairs(arguments.rules, lambda path: pathlib.Path(path).resolve())
    kit = pairs(arguments.kit, float)

    passed = []
    failures = []
    for run in arguments.runs:
        for corner, rules in wanted.items():
            check_fill(run, corner, rules, passed, failures)
        if kit:
            check_kit(run, kit, arguments.kit_rules.resolve(), passed, failures)

    for item in passed:
        print(f"ok   {item}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
