#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# forwarded_arcs.py
# Forwarded clock outputs of a partition timing view as inverting arcs
# ---------------------------------------------------------------------------
#
# write_timing_model gives each forwarded clock output (tx_fclk_<L>, tx_clk
# inverted inside the partition) two edge arcs from tx_clk, as if a register
# launched it. The falling-edge arc's cell_fall is then counted from the
# falling edge and comes out negative (-478 ps at SS), and a top that
# traces its generated clock through the view takes that arc: the capture
# edge came 660 ps early and every p*_tx_data port failed setup by about
# 628 ps.
#
# The clock leaves through an inverter, so each output rises after tx_clk
# falls and falls after tx_clk rises. This script replaces the two arcs of
# every matching pin by one combinational negative_unate arc: cell_rise and
# rise_transition from the falling-edge arc, cell_fall and fall_transition
# from the rising-edge arc. It stops with an error if a matching pin does not
# hold exactly those two arcs, or if no pin matches.
#
# Usage: forwarded_arcs.py VIEW.lib [PIN_REGEX]   (rewrites VIEW.lib in place)

import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def tables(group):
    """The four tables of a timing group, by name."""
    found = {}
    for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        match = re.search(r"\b%s\s*\(" % name, group)
        if not match:
            raise ValueError("no %s table" % name)
        found[name] = group[match.start():block_end(group, match.start())]
    return found


def rewrite_pin(name, body):
    arcs = []
    position = 0
    while True:
        match = re.search(r"\btiming\s*\(\s*\)\s*\{", body[position:])
        if not match:
            break
        start = position + match.start()
        end = block_end(body, start)
        arcs.append((start, end, body[start:end]))
        position = end
    kinds = {}
    related = set()
    for _, _, group in arcs:
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        pin = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        if not kind or not pin:
            raise ValueError("%s: an arc without timing_type or related_pin" % name)
        kinds[kind.group(1)] = group
        related.add(pin.group(1))
    if sorted(kinds) != ["falling_edge", "rising_edge"] or len(arcs) != 2 or len(related) != 1:
        raise ValueError("%s: expected one rising_edge and one falling_edge arc from one clock, "
                         "found %s" % (name, ", ".join(sorted(kinds)) or "none"))
    rise = tables(kinds["falling_edge"])
    fall = tables(kinds["rising_edge"])
    indent = re.match(r"[ \t]*", body[body.rfind("\n", 0, arcs[0][0]) + 1:]).group(0)
    arc = (
        "timing() {\n"
        f'{indent}  related_pin : "{related.pop()}";\n'
        f"{indent}  timing_type : combinational;\n"
        f"{indent}  timing_sense : negative_unate;\n"
        f"{indent}  {rise['cell_rise']}\n"
        f"{indent}  {rise['rise_transition']}\n"
        f"{indent}  {fall['cell_fall']}\n"
        f"{indent}  {fall['fall_transition']}\n"
        f"{indent}}}"
    )
    first, last = arcs[0][0], arcs[-1][1]
    return body[:first] + arc + body[last:]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__ or "usage: forwarded_arcs.py VIEW.lib [PIN_REGEX]")
    path = sys.argv[1]
    pattern = re.compile(sys.argv[2] if len(sys.argv) == 3 else r"tx_fclk_\d+")
    text = open(path).read()
    out = []
    position = 0
    count = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        if match.start() < position or not pattern.fullmatch(match.group(1)):
            continue
        end = block_end(text, match.start())
        try:
            out.append(text[position:match.start()])
            out.append(rewrite_pin(match.group(1), text[match.start():end]))
        except ValueError as error:
            sys.exit("forwarded_arcs: %s: %s" % (path, error))
        position = end
        count += 1
    if count == 0:
        sys.exit("forwarded_arcs: %s: no pin matches %s" % (path, pattern.pattern))
    out.append(text[position:])
    with open(path, "w") as stream:
        stream.write("".join(out))
    print("forwarded_arcs: %s: %d pins rewritten as inverting arcs" % (path, count))


if __name__ == "__main__":
    main()
