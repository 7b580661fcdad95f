#!/usr/bin/env python3
"""Port arcs of the block's timing models, as the table in doc/integration.rst.

Reads the SS and FF Liberty views that `make views` writes and prints, for each
group of ports, the range of setup and hold constraints (the worse of rise and
fall) and of clock to output at a 5 fF load (interpolated in the model's load
table, the worse of rise and fall), in ps, as an RST simple table.

    python3 scripts/port_arcs.py build/views/base/brownbul_pse_base_SS.lib \
        build/views/base/brownbul_pse_base_FF.lib

A pin that the groups do not name, a group without arcs, or a timing group
that cannot be read stops the script with an error.
"""
import re
import sys

LOAD_FF = 5.0

# (label, port pattern, arc kinds)
GROUPS = [
    ("header in", r"hdr_(?!credit$).*", ("setup", "hold")),
    ("``hdr_credit``", r"hdr_credit", ("clock to out",)),
    ("verdict out", r"verdict_(?!ready$).*", ("clock to out",)),
    ("``verdict_ready``", r"verdict_ready", ("setup", "hold")),
    ("punt out", r"punt_(?!ready$).*", ("clock to out",)),
    ("``punt_ready``", r"punt_ready", ("setup", "hold")),
]
# Ports outside the table: clocks, resets and scan, which the integration
# notes treat in their own sections.
OTHER = r"(core_clk|tref_clk|core_rst_n|tref_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])"


def blocks(text, keyword):
    """Yield (argument, body) of each `keyword(arg) { ... }` group."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        i = match.end()
        while depth:
            if i >= len(text):
                raise SystemExit("unbalanced braces after %s(%s)" % (keyword, match.group(1)))
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        yield match.group(1), text[match.end():i - 1]


def numbers(body, table):
    found = re.search(r"\b%s\s*\([^)]*\)\s*\{(.*?)\}" % table, body, re.S)
    if not found:
        return None
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", found.group(1))
    values = re.search(r"values\s*\(\s*\"([^\"]*)\"", found.group(1))
    if not values:
        raise SystemExit("table %s without values" % table)
    vals = [float(v) for v in values.group(1).split(",")]
    idx = [float(v) for v in index.group(1).split(",")] if index else None
    return idx, vals


def at_load(idx, vals, load):
    if idx is None:
        return vals[0]
    if len(idx) != len(vals):
        raise SystemExit("load table with %d indices and %d values" % (len(idx), len(vals)))
    for k in range(len(idx) - 1):
        if idx[k] <= load <= idx[k + 1]:
            t = (load - idx[k]) / (idx[k + 1] - idx[k])
            return vals[k] + t * (vals[k + 1] - vals[k])
    raise SystemExit("load %.2f fF outside the table %s" % (load, idx))


def arcs(path):
    text = open(path).read()
    result = {}
    pins = list(blocks(text, "pin"))
    if not pins:
        raise SystemExit("%s: no pin groups" % path)
    for name, body in pins:
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if kind in ("setup_rising", "hold_rising"):
                figures = [numbers(timing, t) for t in ("rise_constraint", "fall_constraint")]
                figures = [f[1][0] for f in figures if f]
                label = "setup" if kind == "setup_rising" else "hold"
            elif kind == "rising_edge":
                figures = [numbers(timing, t) for t in ("cell_rise", "cell_fall")]
                figures = [at_load(f[0], f[1], LOAD_FF) for f in figures if f]
                label = "clock to out"
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise SystemExit("%s: pin %s has a timing group of type %s" % (path, name, kind))
            if not figures:
                raise SystemExit("%s: pin %s, %s arc without a table" % (path, name, label))
            result.setdefault(name, {}).setdefault(label, []).append(max(figures))
    return result


def ranges(found):
    rows = {}
    for name, kinds in found.items():
        group = [g for g in GROUPS if re.fullmatch(g[1], name)]
        if not group:
            if re.fullmatch(OTHER, name):
                continue
            raise SystemExit("pin %s is in no group" % name)
        label, _, wanted = group[0]
        for kind, values in kinds.items():
            if kind not in wanted:
                raise SystemExit("pin %s has an arc of kind %s, which its group does not take" % (name, kind))
            rows.setdefault((label, kind), []).extend(values)
    return rows


def cell(values):
    low, high = min(values), max(values)
    if abs(high - low) < 0.05:
        return "%.1f ps" % low
    return "%.1f to %.1f ps" % (low, high)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: port_arcs.py SS.lib FF.lib")
    slow, fast = (ranges(arcs(p)) for p in sys.argv[1:])
    lines = []
    for label, _, kinds in GROUPS:
        for kind in kinds:
            key = (label, kind)
            if key not in slow or key not in fast:
                raise SystemExit("no %s arcs for %s" % (kind, label))
            lines.append((label, cell(slow[key]), cell(fast[key]), kind))
    widths = [max(len(r[i]) for r in lines + [("ports", "SS", "FF", "arc")]) for i in range(4)]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(("ports", "SS", "FF", "arc"), widths)).rstrip())
    print(rule)
    for row in lines:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
