#!/usr/bin/env python3
"""usage: merge_views.py FUNC.lib SHIFT.lib OUT.lib

The functional view, with the shift view's scan_clk pin and its arcs related to scan_clk added."""

import re
import sys

SCAN_CLOCK = "scan_clk"
RELATED = re.compile(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;')


def groups(text, low, high):
    """Groups directly inside text[low:high], as (kind, name, start, open, close)."""
    found = []
    depth = 0
    statement = low
    index = low
    while index < high:
        char = text[index]
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == "{":
            if depth == 0:
                opening = index
                header = text[statement:index]
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brace at offset {index}")
            if depth == 0:
                bare = re.sub(r"/\*.*?\*/", "", header, flags=re.S)
                match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$', bare, re.S)
                if not match:
                    raise ValueError(f"unparsed group header {header.strip()!r}")
                start = statement + len(header) - len(header.lstrip())
                found.append((match.group(1), match.group(2), start, opening, index))
                statement = index + 1
        elif char == ";" and depth == 0:
            statement = index + 1
        index += 1
    if depth != 0:
        raise ValueError("unbalanced braces at the end")
    return found


def only(text, low, high, kind):
    matches = [group for group in groups(text, low, high) if group[0] == kind]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} {kind} groups where one was expected")
    return matches[0]


def pins(text):
    """Every pin group of the view's one cell, by name, with its bounds."""
    library = only(text, 0, len(text), "library")
    cell = only(text, library[3] + 1, library[4], "cell")
    found = {}
    for kind, name, start, opening, close in groups(text, cell[3] + 1, cell[4]):
        if kind == "pin":
            found[name] = (start, opening, close)
        elif kind == "bus":
            for inner in groups(text, opening + 1, close):
                if inner[0] == "pin":
                    found[inner[1]] = inner[2:]
    return library, found


def templates(text, library):
    """Library-level groups other than the cell, by kind and name, with their text."""
    return {(kind, name): text[start:close + 1]
            for kind, name, start, opening, close in groups(text, library[3] + 1, library[4])
            if kind != "cell"}


def main(func_path, shift_path, out_path):
    with open(func_path) as stream:
        func = stream.read()
    with open(shift_path) as stream:
        shift = stream.read()
    func_library, func_pins = pins(func)
    shift_library, shift_pins = pins(shift)

    if SCAN_CLOCK not in func_pins or SCAN_CLOCK not in shift_pins:
        raise ValueError(f"pin {SCAN_CLOCK} is missing from a view")
    start, opening, close = shift_pins[SCAN_CLOCK]
    scan_pin = shift[start:close + 1]
    if not re.search(r"\bclock\s*:\s*true\s*;", scan_pin):
        raise ValueError(f"the shift view's {SCAN_CLOCK} is no clock pin")

    # edits at offsets into the functional view, applied from the end back
    edits = []
    start, opening, close = func_pins[SCAN_CLOCK]
    edits.append((start, close + 1, scan_pin))
    arcs = 0
    for name, (start, opening, close) in shift_pins.items():
        if name == SCAN_CLOCK:
            continue
        added = [shift[inner[2]:inner[4] + 1] for inner in groups(shift, opening + 1, close)
                 if inner[0] == "timing" and RELATED.findall(shift[inner[3]:inner[4]]) == [SCAN_CLOCK]]
        if not added:
            continue
        if name not in func_pins:
            raise ValueError(f"pin {name} of the shift view is missing from the functional view")
        position = func_pins[name][2]
        edits.append((position, position, "".join(f"  {arc}\n" for arc in added)))
        arcs += len(added)
    if arcs == 0:
        raise ValueError(f"the shift view has no arc related to {SCAN_CLOCK}")

    # table templates that only the shift view defines
    known = templates(func, func_library)
    missing = []
    for key, group in templates(shift, shift_library).items():
        if key not in known:
            missing.append(group)
        elif known[key] != group and key[0] != "library":
            raise ValueError(f"{key[0]} {key[1]} differs between the views")
    if missing:
        cell = only(func, func_library[3] + 1, func_library[4], "cell")
        edits.append((cell[2], cell[2], "".join(f"{group}\n  " for group in missing)))

    merged = func
    for low, high, text in sorted(edits, key=lambda edit: edit[0], reverse=True):
        merged = merged[:low] + text + merged[high:]
    pins(merged)
    with open(out_path, "w") as stream:
        stream.write(merged)
    print(f"{out_path}: {SCAN_CLOCK} pin and {arcs} shift arcs added to {func_path}"
          f"{f', with {len(missing)} templates' if missing else ''}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError) as error:
        sys.exit(f"merge_views.py: {error}")
