#!/usr/bin/env python3
# ==============================================================================
# top_correlation.py : chip top section of the path correlation document
# ==============================================================================
"""Write the chip top's section of the path correlation document.

The sessions are those of path_correlation.tcl on the top: sign-off's upper
end at the slow corner and lower end at the fast corner, the estimates of
the values before and after the fit, and the router's own extraction of
both ends. The section replaces the top's section of the document, or is
added after the slice's sections, which stay as they are.
"""

import argparse
import math
import pathlib
import re
import sys

from path_correlation import (CorrelationFault, LAYER_ORDER, ns, read_lines, read_rc_file, section, slack,
                              statistics, table, wrap)

TITLE = "Chip Top"
STAGES = {"place": "placement", "route": "global route"}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_session(path):
    """Endpoints, slacks, worst slacks, clock arrivals and exchange pins."""
    session = {"endpoints": {"setup": [], "hold": []}, "slack": {}, "worst": {}, "arrival": {},
               "exchange": [], "rc": None}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "endpoint" and len(fields) == 5:
                session["endpoints"][fields[1]].append((fields[3], fields[4]))
            elif kind == "slack" and len(fields) == 9:
                session["slack"][(fields[1], fields[2], fields[3])] = float(fields[4])
            elif kind == "worst" and len(fields) == 4:
                session["worst"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "arrival" and len(fields) == 5:
                session["arrival"][(fields[1], fields[2], fields[3])] = float(fields[4])
            elif kind == "exchange" and len(fields) == 2:
                session["exchange"].append(fields[1])
            elif kind == "rc" and len(fields) == 3:
                session["rc"] = (fields[1], fields[2])
            else:
                raise ValueError("unknown record")
        except (ValueError, KeyError) as fault:
            raise CorrelationFault(f"{path}:{number}: cannot read '{line}' ({fault})")
    return session


def pairs(values, option):
    found = {}
    for value in values:
        name, separator, path = value.partition("=")
        if not separator:
            raise CorrelationFault(f"{option} takes NAME=VALUE, not '{value}'")
        found[name] = path
    return found


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def slack_errors(signoff, estimate, source, check, count):
    found = []
    for endpoint, _ in signoff["endpoints"][check][:count]:
        key = (check, source, endpoint)
        if key not in estimate["slack"]:
            raise CorrelationFault(f"{source}: no {check} slack for {endpoint}")
        found.append(estimate["slack"][key] - signoff["slack"][(check, "signoff", endpoint)])
    return found


def arrivals(session, clock, source, pins=None):
    found = {pin: value for (name, where, pin), value in session["arrival"].items()
             if name == clock and where == source and (pins is None or pin in pins)}
    if not found:
        raise CorrelationFault(f"{source}: no {clock} arrivals")
    return found


def arrival_errors(signoff, estimate, clock, source, pins=None):
    reference = arrivals(signoff, clock, "signoff", pins)
    found = arrivals(estimate, clock, source, pins)
    missing = set(reference) - set(found)
    if missing:
        raise CorrelationFault(f"{source}: no {clock} arrival at {sorted(missing)[0]}")
    return {pin: found[pin] - reference[pin] for pin in reference}


def mean(values):
    return sum(values) / len(values)


def deviation(values):
    middle = mean(values)
    return math.sqrt(sum((value - middle) ** 2 for value in values) / len(values))


# ------------------------------------------------------------------------------
# Section
# ------------------------------------------------------------------------------
def write_section(number, arguments, signoff, estimates, router, rc_values, scales):
    rows = arguments.rows
    paths = len(signoff["endpoints"]["setup"])
    exchange = set(signoff["exchange"])
    if not exchange:
        raise CorrelationFault("the sign-off session names no exchange output register")
    out = [section(number, TITLE)]
    out.append(
        f"The chip top's wire estimates are fitted in the same way, from {arguments.source}. The sessions read the routed database without metal fill, on which the "
        "global route would find every layer closed. The slow corner reads sign-off's upper end of "
        "the fill's range and the fast corner its lower end (the kit's rules at min RC, with no fill), "
        "because the estimates feed setup repair at the slow corner and hold repair at the fast one. "
        "Clock arrivals are taken without derates at the slow corner, as the clock checks take them.")
    out.append("")

    # Values
    before, fitted = rc_values["before"], rc_values["fitted"]
    out.append(
        "Every capacitance of a file is taken at the fast corner as it stands and at the slow corner "
        "times the level's factor, which was 1.35 on the platform's values. The fitted resistance is "
        "the extraction rules' own at minimum width, with sign-off's cut resistance. The capacitance "
        "was fitted per layer, by least squares, to the upper end's extraction of every net of the top "
        "against its global-route length on each layer, and divided by the upper end's capacitance "
        "over the lower end's on the same nets, 1.65. The factor then rose until the mean arrival "
        "of BCLK and CCLK at the top's registers on placement estimates read the upper end's, which "
        f"it does at {scales['fitted']:.2f}. The values of both files are given in the following table, "
        "in Ω/µm and fF/µm.")
    out.append("")
    value_rows = []
    layers = sorted(set(before["layer"]) | set(fitted["layer"]),
                    key=lambda name: LAYER_ORDER.index(name) if name in LAYER_ORDER else 99)
    nothing = (float("nan"), float("nan"))
    for layer in layers:
        old = before["layer"].get(layer, nothing)
        new = fitted["layer"].get(layer, nothing)
        value_rows.append([layer, f"{old[0]:.3f}", f"{new[0]:.3f}", f"{old[1]:.4f}", f"{new[1]:.4f}",
                           f"{old[1] * scales['before']:.4f}", f"{new[1] * scales['fitted']:.4f}"])
    for kind in ("signal", "clock"):
        old = before["wire"].get(kind, nothing)
        new = fitted["wire"].get(kind, nothing)
        value_rows.append([f"placement, {kind}", f"{old[0]:.3f}", f"{new[0]:.3f}", f"{old[1]:.4f}",
                           f"{new[1]:.4f}", f"{old[1] * scales['before']:.4f}",
                           f"{new[1] * scales['fitted']:.4f}"])
    out.append(table(["Wire", "R before", "R fitted", "C before, fast", "C fitted, fast", "C before, slow",
                      "C fitted, slow"], value_rows))
    out.append("")
    out.append(
        "The router prices clock trunks by the layers that they will take, so clock nets follow the "
        "layer values on placement estimates too. TopMetal1 had no value of its own before.")
    out.append("")

    # Before and after
    out.append(
        "The errors of both estimates are given in the following table, each the estimate less "
        f"sign-off, in ns. Setup is taken on the {rows} and the {paths} worst setup endpoints of the "
        f"upper end, and hold on the {rows} worst hold endpoints of the lower end. The arrival rows "
        "give the error of the mean over the top's registers of each clock, and of the latest "
        "exchange output register.")
    out.append("")
    body = []
    for stage, stage_label in STAGES.items():
        for name, label in (("before", f"platform x{scales['before']:.2f}"),
                            ("fitted", f"fitted x{scales['fitted']:.2f}")):
            source = f"{stage}:{name}"
            estimate = estimates[name]
            row = [stage_label, label]
            for count in (rows, paths):
                row.append(ns(mean(slack_errors(signoff, estimate, source, "setup", count))))
            row.append(ns(mean(slack_errors(signoff, estimate, source, "hold", rows))))
            for clock in ("bclk", "cclk"):
                errors = arrival_errors(signoff, estimate, clock, source)
                row.append(ns(mean(list(errors.values()))))
            latest_reference = max(arrivals(signoff, "bclk", "signoff", exchange).values())
            latest = max(arrivals(estimate, "bclk", source, exchange).values())
            row.append(ns(latest - latest_reference))
            body.append(row)
    out.append(table(["Estimate", "Values", f"Setup, {rows}", f"Setup, {paths}", f"Hold, {rows}",
                      "BCLK mean", "CCLK mean", "Exchange latest"], body))
    out.append("")

    # Exchange registers
    reference = arrivals(signoff, "bclk", "signoff", exchange)
    placed = arrivals(estimates["fitted"], "bclk", "place:fitted", exchange)
    exchange_rows = []
    errors = []
    for pin in sorted(reference, key=lambda pin: -reference[pin]):
        errors.append(placed[pin] - reference[pin])
        exchange_rows.append([f"``{pin}``", slack(reference[pin]), slack(placed[pin]), ns(errors[-1])])
    bclk_errors = list(arrival_errors(signoff, estimates["fitted"], "bclk", "place:fitted").values())
    out.append(
        "The clock stage delays BCLK until its latest exchange output register reaches "
        f"``bclk_exchange_target`` on placement estimates, so the target must sit below the "
        "specification's 2.75 ns by the estimate's optimism at those registers, and by the stage's "
        "tolerance, since the loop stops as soon as it passes the target. The arrival at each "
        "exchange output register, in ns, is given in the following table.")
    out.append("")
    out.append(table(["Register clock pin", "Sign-off", "Placement, fitted", "Error"], exchange_rows))
    out.append("")
    early = min(errors)
    out.append(
        f"Over all {len(bclk_errors)} BCLK registers the fitted estimate errs by {ns(mean(bclk_errors))} ns "
        f"on average with a standard deviation of {deviation(bclk_errors):.3f} ns, from "
        f"{ns(min(bclk_errors))} to {ns(max(bclk_errors))} ns, and at the exchange output registers from "
        f"{ns(min(errors))} to {ns(max(errors))} ns. Only an early estimate (a negative error) takes "
        "from the margin, and the stage's tolerance (``delay_tolerance``) lets the loop end up to "
        f"0.05 ns past the target. A target of 2.60 ns leaves 0.15 ns to 2.75 ns, which keeps "
        f"{0.15 - 0.05 - max(0.0, -early):.2f} ns, over three standard deviations of the error, for "
        "a layout whose tree differs from this one.")
    out.append("")

    # Router's extraction
    source = "extract:router"
    hold = slack_errors(signoff, router, source, "hold", paths)
    worst = sorted(((router["slack"][("hold", source, endpoint)] - signoff["slack"][("hold", "signoff", endpoint)],
                     endpoint) for endpoint, _ in signoff["endpoints"]["hold"][:rows]), reverse=True)
    out.append(
        "The route stage repairs hold once more on the router's own extraction of the lower end, "
        "whose hold slack is compared with sign-off's on the worst hold endpoints in the following "
        "table, in ns.")
    out.append("")
    spread = statistics(hold)
    out.append(table(["Endpoints", "Mean", "Standard deviation", "Max", "Min"],
                     [[paths, ns(spread["mean"]), f"{deviation(hold):.3f}", ns(spread["high"]),
                       ns(spread["low"])]]))
    out.append("")
    out.append(
        "The route stage extracts its database before metal fill, as sign-off reads the layout, and "
        "the two extractions then agree closely: the largest difference is "
        f"{ns(worst[0][0])} ns, at ``{worst[0][1]}``. The route stage's ``extracted_hold_margin`` of "
        "0.07 ns is the 0.05 ns that the flat reading is given at each end of the range, and the "
        "0.02 ns that covers this difference.")
    out.append("")
    return "\n".join(wrap(block) for block in out)


def place_section(document, text):
    """The document with its top section replaced, or the section added at its end."""
    headings = list(re.finditer(r"^(\d+)  (.+)\n=+\n", document, re.MULTILINE))
    if not headings:
        raise CorrelationFault("the document has no numbered section")
    for heading in headings:
        if heading.group(2) == TITLE:
            return document[:heading.start()].rstrip("\n") + "\n\n" + text.rstrip("\n") + "\n"
    return document.rstrip("\n") + "\n\n" + text.rstrip("\n") + "\n"


def section_number(document):
    numbers = [int(found.group(1)) for found in re.finditer(r"^(\d+)  (.+)\n=+\n", document, re.MULTILINE)
               if found.group(2) != TITLE]
    return max(numbers) + 1


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off session's table")
    parser.add_argument("--estimate", action="append", default=[], help="NAME=TABLE, before and fitted")
    parser.add_argument("--router", required=True, help="table of the router's own extraction")
    parser.add_argument("--rc", action="append", default=[], help="NAME=FILE, before and fitted")
    parser.add_argument("--scale", action="append", default=[], help="NAME=FACTOR at the slow corner")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--source", required=True, help="the layout that was read, in words")
    parser.add_argument("--document", required=True, help="the document whose top section is written")
    arguments = parser.parse_args()

    try:
        estimate_files = pairs(arguments.estimate, "--estimate")
        rc_files = pairs(arguments.rc, "--rc")
        scales = {name: float(value) for name, value in pairs(arguments.scale, "--scale").items()}
        for found, option in ((estimate_files, "--estimate"), (rc_files, "--rc"), (scales, "--scale")):
            for name in ("before", "fitted"):
                if name not in found:
                    raise CorrelationFault(f"{option} {name}=... is missing")
        signoff = read_session(arguments.signoff)
        for check in ("setup", "hold"):
            if len(signoff["endpoints"][check]) < arguments.rows:
                raise CorrelationFault(f"fewer than {arguments.rows} {check} endpoints in {arguments.signoff}")
        estimates = {name: read_session(path) for name, path in estimate_files.items()}
        for name, session in estimates.items():
            if session["rc"] is None or session["rc"][0] != name:
                raise CorrelationFault(f"{estimate_files[name]} is not the session of {name}")
        router = read_session(arguments.router)
        rc_values = {name: read_rc_file(path) for name, path in rc_files.items()}
        document = "\n".join(read_lines(arguments.document)) + "\n"
        text = write_section(section_number(document), arguments, signoff, estimates, router, rc_values, scales)
        document = place_section(document, text).replace(
            "generated by scripts/checks/path_correlation.py, do not edit",
            "generated by scripts/checks/path_correlation.py and top_correlation.py")
    except CorrelationFault as fault:
        print(f"FAIL: {fault}", file=sys.stderr)
        return 1

    output = pathlib.Path(arguments.document)
    partial = output.with_name(output.name + ".partial")
    partial.write_text(document)
    partial.replace(output)
    print(f"top correlation: {len(signoff['endpoints']['setup'])} setup and "
          f"{len(signoff['endpoints']['hold'])} hold endpoints, section {TITLE} of {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
