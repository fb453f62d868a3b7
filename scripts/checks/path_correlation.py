#!/usr/bin/env python3
# ==============================================================================
# path_correlation.py : worst-path table of estimates against sign-off
# ==============================================================================
"""Write the path correlation document from the router's timing sessions.

The sign-off session lists the worst setup and hold endpoints and their
slack on sign-off's parasitics, and each estimate session their slack on the
placement and global-route estimates of one RC file. A missing file, an
unreadable line, a missing endpoint or a sign-off session that does not
reproduce sign-off's own figures stops the script before anything is
written.
"""

import argparse
import json
import math
import pathlib
import re
import sys
import textwrap

LABELS = {
    "platform": "platform",
    "fitted": "fitted",
    "split": "fitted slow, platform fast",
}
STAGES = {"route": "global route", "place": "placement"}
CHECKS = ("setup", "hold")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FIGURE_TOLERANCE_NS = 0.005


class CorrelationFault(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CorrelationFault(f"missing input {path}")
    return path.read_text().splitlines()


def read_session(path, expected_source=None):
    """Endpoints, per-endpoint slacks and worst slacks of one session."""
    session = {"endpoints": {check: [] for check in CHECKS}, "slack": {}, "worst": {}, "rc": None}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "endpoint" and len(fields) == 5 and fields[1] in CHECKS:
                rank = int(fields[2])
                if rank != len(session["endpoints"][fields[1]]) + 1:
                    raise ValueError("ranks out of order")
                session["endpoints"][fields[1]].append((fields[3], fields[4]))
            elif kind == "slack" and len(fields) == 9 and fields[1] in CHECKS:
                values = [float(value) for value in fields[4:]]
                session["slack"][(fields[1], fields[2], fields[3])] = dict(
                    zip(("worst", "same", "delay", "net_delay", "load"), values))
            elif kind == "worst" and len(fields) == 4 and fields[1] in CHECKS:
                session["worst"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "rc" and len(fields) == 3:
                session["rc"] = (fields[1], fields[2])
            else:
                raise ValueError("unknown record")
        except ValueError as fault:
            raise CorrelationFault(f"{path}:{number}: cannot read '{line}' ({fault})")
    if expected_source and session["rc"] is None:
        raise CorrelationFault(f"{path}: no rc line")
    return session


def read_rc_file(path):
    """Layer, via and placement values in ohm/um, fF/um and ohm per cut."""
    values = {"layer": {}, "via": {}, "wire": {}}
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        options = {}
        flags = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("-signal", "-clock"):
                flags.append(word[1:])
                index += 1
            elif word.startswith("-") and index + 1 < len(words):
                options[word[1:]] = words[index + 1]
                index += 2
            else:
                raise CorrelationFault(f"{path}:{number}: cannot read '{text}'")
        try:
            resistance = float(options.get("resistance", "nan")) * 1000.0
            capacitance = float(options.get("capacitance", "nan")) * 1000.0
        except ValueError:
            raise CorrelationFault(f"{path}:{number}: cannot read '{text}'")
        if "corner" in options:
            raise CorrelationFault(f"{path}:{number}: per-corner values are not tabulated")
        if words[0] == "set_layer_rc" and "layer" in options:
            values["layer"][options["layer"]] = (resistance, capacitance)
        elif words[0] == "set_layer_rc" and "via" in options:
            values["via"][options["via"]] = resistance
        elif words[0] == "set_wire_rc" and len(flags) == 1:
            values["wire"][flags[0]] = (resistance, capacitance)
        else:
            raise CorrelationFault(f"{path}:{number}: cannot read '{text}'")
    if not values["layer"]:
        raise CorrelationFault(f"{path}: no layer values")
    return values


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def errors(signoff, estimate, source, check, count):
    found = []
    for endpoint, _ in signoff["endpoints"][check][:count]:
        key = (check, source, endpoint)
        if key not in estimate["slack"]:
            raise CorrelationFault(f"{source}: no {check} slack for {endpoint}")
        found.append(estimate["slack"][key]["worst"] - signoff["slack"][(check, "signoff", endpoint)]["worst"])
    return found


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def statistics(values):
    return {
        "mean": sum(values) / len(values),
        "absolute": sum(abs(value) for value in values) / len(values),
        "high": max(values),
        "low": min(values),
    }


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def table(header, rows):
    """A simple reStructuredText table, every column as wide as its widest cell."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(number, title):
    heading = f"{number}  {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def ns(value):
    return f"{value:+.3f}"


def slack(value):
    return f"{value:.3f}"


def write_document(arguments, signoff, estimates, rc_values, figures):
    names = list(estimates)
    rows = arguments.rows
    paths = len(signoff["endpoints"]["setup"])
    out = []
    out.append(".. " + "=" * 76)
    out.append(".. path_correlation.rst : generated by scripts/checks/path_correlation.py and top_correlation.py")
    out.append(".. " + "=" * 76)
    out.append("")
    out.append("###########################")
    out.append("Nagara-SRC Path Correlation")
    out.append("###########################")
    out.append("")
    out.append(
        "The slice's layout sizes cells down on paths whose estimated setup slack exceeds "
        "``recover_setup_margin`` (``flow/nagara_slice/setup.tcl``), once after the clock tree on "
        "placement wires and again on global-route wires. Hold is repaired on the same estimates. "
        "This document compares both estimates with sign-off's extraction on the worst endpoints "
        f"of the slice, read from {arguments.source}. Slacks and errors are in ns. An error is the "
        "estimate's slack less sign-off's, so a positive error is optimistic.")
    out.append("")

    # Sessions
    out.append(section(1, "Timing Sessions"))
    out.append(
        "Every session reads the final slice database with the libraries and SDC of the layout "
        "stages, behind the clock tree and with clocks propagated. The first reads sign-off's "
        "slow and fast parasitics and picks the worst setup endpoints of the slow corner and the "
        "worst hold endpoints of the fast corner, leaving out the recovery and removal checks on "
        "the reset pins. Each estimate session drops the layout's wires and routes its nets "
        "again globally, on the route stage's layers and adjustments, with one RC file in force "
        "as the stages read it. It then times the same endpoints on global-route and on "
        "placement estimates. Every estimate runs in a session of its own, because the global "
        "route is timing-driven and would otherwise see the parasitics of the run before it.")
    out.append("")
    out.append("The sign-off session reproduces sign-off's own figures, as the following table shows.")
    out.append("")
    out.append(table(["Check", "Sign-off report", "This session"],
                     [[check, slack(figures[check]), slack(signoff["worst"][(check, "signoff")])]
                      for check in CHECKS]))
    out.append("")

    # Values
    platform, fitted = rc_values["platform"], rc_values["fitted"]
    out.append(section(2, "Wire Values"))
    out.append(
        f"The fitted values stand in ``{arguments.fitted_name}``. "
        "Resistance is the extraction rules' own at minimum width, and each cut takes sign-off's "
        "cut resistance. Capacitance was fitted per layer, by least squares, to the slow "
        "extraction of every signal net against the net's global-route length on each layer, "
        "and raised by a common factor until the global-route estimate of the "
        f"{rows} worst setup paths read sign-off's slack on average. Placement wires take one "
        "value for signal nets, fitted to the same paths. The values of both files are given "
        "in the following table.")
    out.append("")
    value_rows = []
    layers = sorted(fitted["layer"], key=lambda name: LAYER_ORDER.index(name) if name in LAYER_ORDER else 99)
    for layer in layers:
        old = platform["layer"].get(layer, (float("nan"), float("nan")))
        new = fitted["layer"][layer]
        value_rows.append([layer, f"{old[0]:.3f}", f"{new[0]:.3f}", f"{old[1]:.4f}", f"{new[1]:.4f}"])
    for via in sorted(fitted["via"]):
        old = platform["via"].get(via, float("nan"))
        value_rows.append([f"{via} (per cut)", f"{old:.1f}", f"{fitted['via'][via]:.1f}", ".", "."])
    for kind in ("signal", "clock"):
        if kind in fitted["wire"]:
            old = platform["wire"].get(kind, (float("nan"), float("nan")))
            new = fitted["wire"][kind]
            value_rows.append([f"placement, {kind}", f"{old[0]:.3f}", f"{new[0]:.3f}",
                               f"{old[1]:.4f}", f"{new[1]:.4f}"])
    out.append(table(["Wire", "R platform, Ω/µm", "R fitted, Ω/µm", "C platform, fF/µm", "C fitted, fF/µm"],
                     value_rows))
    out.append("")
    bare = [layer for layer in layers if platform["layer"].get(layer, (0.0, 1.0))[1] < 0.001]
    if bare:
        out.append(
            f"The platform gives {' and '.join(bare)} no capacitance. The timing-driven global route "
            "then runs long nets of weak drivers there, where the estimate sees no load, and the "
            "detailed route moves them to other layers.")
        out.append("")

    # Summary
    count_text = f"{rows} and the {paths} worst"
    out.append(section(3, "Setup at the Slow Corner"))
    out.append(
        f"The errors of each estimate on the {count_text} setup endpoints are given in the "
        "following table. Mean abs. is the mean of the errors' magnitudes, Max the most optimistic "
        "error and Min the most pessimistic.")
    out.append("")
    out.append(summary_table(signoff, estimates, names, "setup", rows, paths))
    out.append("")
    out.append("The worst slack of each session over every endpoint is given in the following table.")
    out.append("")
    worst_rows = [["sign-off extraction", slack(signoff["worst"][("setup", "signoff")]),
                   slack(signoff["worst"][("hold", "signoff")])]]
    for stage in STAGES:
        for name in names:
            source = f"{stage}:{name}"
            worst_rows.append([f"{STAGES[stage]}, {LABELS[name]}",
                               slack(estimates[name]["worst"][("setup", source)]),
                               slack(estimates[name]["worst"][("hold", source)])])
    out.append(table(["Parasitics", "Setup, slow", "Hold, fast"], worst_rows))
    out.append("")

    # Worst paths
    out.append(section(4, f"The {rows} Worst Setup Paths"))
    out.append(
        f"The slack of the {rows} worst setup endpoints on each kind of wire is given in the "
        "following table, with the startpoint of sign-off's worst path to each.")
    out.append("")
    path_rows = []
    detail_rows = []
    for rank, (endpoint, startpoint) in enumerate(signoff["endpoints"]["setup"][:rows], 1):
        reference = signoff["slack"][("setup", "signoff", endpoint)]
        found = {(stage, name): estimates[name]["slack"][("setup", f"{stage}:{name}", endpoint)]
                 for stage in STAGES for name in ("platform", "fitted")}
        path_rows.append([rank, f"``{endpoint}``", f"``{startpoint}``", slack(reference["worst"])]
                         + [slack(found[(stage, name)]["worst"])
                            for stage in STAGES for name in ("platform", "fitted")])
        detail_rows.append([rank]
                           + [ns(found[(stage, name)]["worst"] - reference["worst"])
                              for stage in STAGES for name in ("platform", "fitted")]
                           + [f"{measure['delay']:.2f}" for measure in
                              (reference, found[("route", "platform")], found[("route", "fitted")])]
                           + [f"{100.0 * measure['net_delay'] / measure['delay']:.1f}%" for measure in
                              (reference, found[("route", "fitted")])]
                           + [f"{measure['load']:.3f}" for measure in
                              (reference, found[("route", "platform")], found[("route", "fitted")])])
    out.append(table(["Rank", "Endpoint", "Startpoint", "Sign-off", "Route, platform", "Route, fitted",
                      "Place, platform", "Place, fitted"], path_rows))
    out.append("")
    out.append(
        "The errors of the same endpoints are given in the following table, with the delay of "
        "sign-off's path from its startpoint pin, the share of that delay spent in nets, and the "
        "total capacitance of the nets that the path drives, in pF. A path's wires cost it "
        "mostly through the load on its weak gates, not through their own delay.")
    out.append("")
    out.append(table(["Rank", "Route, platform", "Route, fitted", "Place, platform", "Place, fitted",
                      "Delay, sign-off", "Delay, route platform", "Delay, route fitted",
                      "Nets, sign-off", "Nets, route fitted",
                      "Load, sign-off", "Load, route platform", "Load, route fitted"], detail_rows))
    out.append("")

    # Hold
    out.append(section(5, "Hold at the Fast Corner"))
    out.append(
        f"The errors of each estimate on the {count_text} hold endpoints are given in the "
        "following table. The worst of them are SRAM data and address pins, whose hold time moves "
        "with the slew that the estimate gives.")
    out.append("")
    out.append(summary_table(signoff, estimates, names, "hold", rows, paths))
    out.append("")

    # Corners
    section_number = 6
    if "split" in estimates:
        split = statistics(errors(signoff, estimates["split"], "route:split", "setup", rows))
        same = statistics(errors(signoff, estimates["fitted"], "route:fitted", "setup", rows))
        split_hold = statistics(errors(signoff, estimates["split"], "route:split", "hold", rows))
        same_hold = statistics(errors(signoff, estimates["fitted"], "route:fitted", "hold", rows))
        out.append(section(section_number, "Values by Corner"))
        out.append(
            "The fast corner takes the fitted values too. With the fitted values at the slow corner "
            "alone and the platform's at the fast corner, the router estimates global-route wires "
            f"differently, and the mean setup error on the {rows} worst endpoints moves from "
            f"{ns(same['mean'])} to {ns(split['mean'])} ns. The hold estimate gains nothing by it: "
            f"its mean error on the {rows} worst hold endpoints moves from {ns(same_hold['mean'])} "
            f"to {ns(split_hold['mean'])} ns. Both are in the tables above, under "
            f"\"{LABELS['split']}\".")
        out.append("")
        section_number += 1

    # Margin
    out.append(section(section_number, "Residual Error and the Recovery Margin"))
    out.append(
        "A path that recovery sizes down keeps the margin on the estimate, so sign-off finds the "
        "margin less the estimate's error. The optimistic tail of the fitted estimates' errors on "
        f"the {paths} worst setup endpoints is given in the following table.")
    out.append("")
    tail_rows = []
    largest = 0.0
    for stage in STAGES:
        values = errors(signoff, estimates["fitted"], f"{stage}:fitted", "setup", paths)
        spread = math.sqrt(sum((value - sum(values) / len(values)) ** 2 for value in values) / len(values))
        largest = max(largest, max(values))
        tail_rows.append([STAGES[stage], f"{spread:.3f}", ns(percentile(values, 0.95)),
                          ns(percentile(values, 0.99)), ns(max(values))])
    out.append(table(["Estimate", "Standard deviation", "95th percentile", "99th percentile", "Max"],
                     tail_rows))
    out.append("")
    out.append(
        "Recovery runs on both estimates, so ``recover_setup_margin`` must be at least the larger "
        f"of the two maxima, {largest:.3f} ns. The error of a single path cannot be fitted away "
        "by values per layer: the global route and the detailed route differ net by net, and on "
        "gates whose output slew reaches 1 to 2 ns a few fF move a stage by 0.1 ns.")
    out.append("")
    return "\n".join(wrap(block) for block in out)


def wrap(block):
    """Prose lines are wrapped, tables, titles and comments left alone."""
    if "\n" in block or block.startswith((".. ", "#", "=")) or len(block) <= 78:
        return block
    return textwrap.fill(block, width=78, break_long_words=False, break_on_hyphens=False)


def summary_table(signoff, estimates, names, check, rows, paths):
    body = []
    for stage in STAGES:
        for name in names:
            source = f"{stage}:{name}"
            figures = []
            for count in (rows, paths):
                result = statistics(errors(signoff, estimates[name], source, check, count))
                figures += [ns(result["mean"]), f"{result['absolute']:.3f}", ns(result["high"]), ns(result["low"])]
            body.append([STAGES[stage], LABELS[name]] + figures)
    header = ["Estimate", "Values"]
    for count in (rows, paths):
        header += [f"Mean, {count}", f"Mean abs., {count}", f"Max, {count}", f"Min, {count}"]
    return table(header, body)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def pairs(values, option):
    found = {}
    for value in values:
        if "=" not in value:
            raise CorrelationFault(f"{option} takes NAME=VALUE, not '{value}'")
        name, _, path = value.partition("=")
        found[name] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off session's table")
    parser.add_argument("--estimate", action="append", default=[], help="NAME=TABLE of an estimate session")
    parser.add_argument("--rc", action="append", default=[], help="NAME=FILE of the platform and fitted values")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--figure", action="append", default=[], help="CHECK=NAME of sign-off's figure")
    parser.add_argument("--rows", type=int, default=20, help="worst endpoints listed one by one")
    parser.add_argument("--source", required=True, help="the layout that was read, in words")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        estimate_files = pairs(arguments.estimate, "--estimate")
        rc_files = pairs(arguments.rc, "--rc")
        figure_names = pairs(arguments.figure, "--figure")
        for required, found, option in ((("platform", "fitted"), estimate_files, "--estimate"),
                                        (("platform", "fitted"), rc_files, "--rc"),
                                        (CHECKS, figure_names, "--figure")):
            for name in required:
                if name not in found:
                    raise CorrelationFault(f"{option} {name}=... is missing")
        for name in estimate_files:
            if name not in LABELS:
                raise CorrelationFault(f"unknown estimate {name}")

        signoff = read_session(arguments.signoff)
        for check in CHECKS:
            if len(signoff["endpoints"][check]) < arguments.rows:
                raise CorrelationFault(f"fewer than {arguments.rows} {check} endpoints in {arguments.signoff}")
            for endpoint, _ in signoff["endpoints"][check]:
                if (check, "signoff", endpoint) not in signoff["slack"]:
                    raise CorrelationFault(f"no sign-off {check} slack for {endpoint}")
        estimates = {name: read_session(path, name) for name, path in estimate_files.items()}
        for name, session in estimates.items():
            if session["rc"][0] != name:
                raise CorrelationFault(f"{estimate_files[name]} holds estimate {session['rc'][0]}, not {name}")
            for stage in STAGES:
                for check in CHECKS:
                    errors(signoff, session, f"{stage}:{name}", check, len(signoff["endpoints"][check]))
        rc_values = {name: read_rc_file(path) for name, path in rc_files.items()}
        arguments.fitted_name = rc_files["fitted"]

        report = json.loads(pathlib.Path(arguments.report).read_text()) if pathlib.Path(arguments.report).is_file() \
            else None
        if report is None:
            raise CorrelationFault(f"missing input {arguments.report}")
        figures = {}
        for check, name in figure_names.items():
            if name not in report.get("figures", {}):
                raise CorrelationFault(f"{arguments.report} has no figure {name}")
            figures[check] = float(report["figures"][name])
            found = signoff["worst"].get((check, "signoff"))
            if found is None or abs(found - figures[check]) > FIGURE_TOLERANCE_NS:
                raise CorrelationFault(f"the sign-off session reads {check} slack {found}, "
                                       f"sign-off reported {figures[check]:.4f}")

        text = write_document(arguments, signoff, estimates, rc_values, figures)
    except CorrelationFault as fault:
        print(f"FAIL: {fault}", file=sys.stderr)
        return 1

    # The chip top's section comes from its own script and stays.
    output = pathlib.Path(arguments.output)
    if output.is_file():
        found = re.search(r"^\d+  Chip Top\n=+\n", output.read_text(), re.MULTILINE)
        if found:
            text = text.rstrip("\n") + "\n\n" + output.read_text()[found.start():]
    partial = output.with_name(output.name + ".partial")
    partial.write_text(text)
    partial.replace(output)
    print(f"path correlation: {len(signoff['endpoints']['setup'])} setup and "
          f"{len(signoff['endpoints']['hold'])} hold endpoints, {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
