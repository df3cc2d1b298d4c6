#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# icarus_copy.py
# RTL copies rewritten for constructs Icarus 13 mishandles
# ---------------------------------------------------------------------------
"""Usage: icarus_copy.py FOLDER FILE...

Writes a copy of every file that needs a rewrite into FOLDER, reports each
rewrite on stderr and prints the files to compile, copies in place of their
sources."""

import pathlib
import re
import sys

STRUCT = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
FIELD = re.compile(r"^\s*([\w:]+(?:\s*\[[^\]]*\])*)\s+(\w+)\s*;", re.M)
PATTERN = re.compile(r"'\{(\s*\w+\s*:[^{}]*)\}")
LOOP = re.compile(r"for\s*\(\s*int\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\d+)\s*;\s*\1\+\+\s*\)\s*begin\s*\n"
                  r"(\s*)([^;\n]*\w\.\w+\[\1\][^;\n]*;)\s*\n\s*end")
DIVIDED = re.compile(r"for\s*\(\s*int\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\d+)\s*;\s*\1\+\+\s*\)\s*begin\s*\n"
                     r"(\s*)([^;\n]*\[[^\]\n]*\b\1\s*[/%][^\]\n]*\][^;\n]*;)\s*\n\s*end")


def fail(text):
    sys.stderr.write(f"icarus_copy: {text}\n")
    sys.exit(1)


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        depth += character in "([{"
        depth -= character in ")]}"
        if character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    return parts + [text[start:]]


# Struct types of every file
texts = {path: pathlib.Path(path).read_text() for path in sys.argv[2:]}
structs = {}
for text in texts.values():
    for body, name in STRUCT.findall(text):
        structs[name] = [(" ".join(kind.split()), field) for kind, field in FIELD.findall(body)]



def width(kind):
    """Bits of a field type, or None where a parameter or enum sets it."""
    if kind in structs:
        total = 0
        for field_kind, _ in structs[kind]:
            bits = width(field_kind)
            if bits is None:
                return None
            total += bits
        return total
    ranges = re.findall(r"\[(\d+):(\d+)\]", kind)
    if kind.split("[")[0].strip() not in ("logic", "bit") or len(ranges) != kind.count("["):
        return None
    bits = 1
    for high, low in ranges:
        bits *= int(high) - int(low) + 1
    return bits


def field_range(struct_name, field):
    """(high, low) of a field within its packed struct, fields listed from the top bit."""
    low = width(struct_name)
    for kind, name in structs[struct_name]:
        bits = width(kind)
        low -= bits
        if name == field:
            return low + bits - 1, low
    fail(f"{struct_name} has no field {field}")


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
listing = []

for path, text in texts.items():
    name = pathlib.Path(path).name
    new = text

    # Named assignment patterns, which Icarus does not parse, become
    # concatenations when the names are a struct's fields in order
    def positional(match):
        pairs = [part.split(":", 1) for part in split_top(match.group(1))]
        keys = [key.strip() for key, _ in pairs]
        if not any([field for _, field in fields] == keys for fields in structs.values()):
            fail(f"{name}: pattern {match.group(0)!r} names no struct's fields in order")
        sys.stderr.write(f"{name}: named pattern of {', '.join(keys)} made positional\n")
        return "{" + ", ".join(value.strip() for _, value in pairs) + "}"

    new = PATTERN.sub(positional, new)

    # Loops that index a struct member by the loop variable, on which Icarus
    # stops, are unrolled
    def unrolled(match):
        index, count, indent, statement = match.groups()
        sys.stderr.write(f"{name}: loop of '{statement.strip()}' unrolled\n")
        return f"\n{indent}".join(re.sub(rf"\b{index}\b", str(value), statement) for value in range(int(count)))

    new = LOOP.sub(unrolled, new)

    # So are loops that index a packed array by a quotient or remainder of
    # the loop variable, which Icarus takes for a variable in a constant
    # expression
    new = DIVIDED.sub(unrolled, new)

    # Icarus reads s.m[hi:lo] as the low bits of m when m is a struct, so
    # the member is read through a plain vector
    for struct_name, fields in structs.items():
        for kind, field in fields:
            if kind not in structs:
                continue
            for declared in re.finditer(rf"^(\s*){struct_name}\s+(\w+)\s*;[^\n]*\n", new, re.M):
                variable = declared.group(2)
                if not re.search(rf"\b{variable}\.{field}\s*\[", new):
                    continue
                vector = f"{variable}_{field}_bits"
                sys.stderr.write(f"{name}: selects of {variable}.{field} read through {vector}\n")
                new = re.sub(rf"\b{variable}\.{field}\s*\[", f"{vector}[", new)
                new = new.replace(declared.group(0), declared.group(0) +
                                  f"{declared.group(1)}logic [$bits({kind})-1:0] {vector};\n"
                                  f"{declared.group(1)}assign {vector} = {variable}.{field};\n", 1)

    # Icarus aborts on a[i].m for an unpacked array of packed structs, so
    # the field becomes a bit range of the element
    for declared in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\[[^\]]+\]\s*;", new, re.M):
        struct_name, array = declared.groups()
        if struct_name not in structs or not re.search(rf"\b{array}\[[^\]]+\]\.\w+", new):
            continue
        if width(struct_name) is None:
            fail(f"{name}: the width of {struct_name} is not a constant")

        def ranged(match):
            high, low = field_range(struct_name, match.group(2))
            return f"{array}[{match.group(1)}][{high}:{low}]"

        sys.stderr.write(f"{name}: fields of {array}[] read as bit ranges\n")
        new = re.sub(rf"\b{array}\[([^\]]+)\]\.(\w+)", ranged, new)

    if new != text:
        copy = folder / name
        copy.write_text(new)
        listing.append(str(copy))
    else:
        listing.append(path)

print(" ".join(listing))
