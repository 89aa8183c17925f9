#!/usr/bin/env python3
"""Power views of the SRAM macros"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram_256x64", "fakeram7_256x32"]
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def fail(message):
    print(f"macro_power: FAIL {message}")
    sys.exit(1)


def read(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def closing_brace(text, opening):
    """Index just past the brace that closes the one at opening, skipping comments and strings."""
    depth = 0
    index = opening
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1) + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def groups(text, name):
    """Spans of every group of this name, from its first character to its closing brace."""
    spans = []
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{", text):
        spans.append((match.start(), closing_brace(text, match.end() - 1)))
    return spans


def whole_lines(text, start, end):
    """Widen a span to whole lines when only white space lies beside it."""
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() == "" and text[end:line_end].strip() == "":
        return line_start, line_end
    return start, end


def strip_power(text):
    spans = [span for name in POWER_GROUPS for span in groups(text, name)]
    for name in POWER_ATTRIBUTES:
        spans += [match.span() for match in re.finditer(rf"\b{name}\s*:[^;]*;", text)]
    spans = sorted(whole_lines(text, start, end) for start, end in spans)
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if start < end:
            fail("nested power groups")
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), len(spans)


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM macros' Liberty views without internal and leakage power.")
    parser.add_argument("output", help="folder for the views")
    arguments = parser.parse_args()
    source_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        source = source_folder / f"{macro}.lib"
        print(f"macro_power: reading {source}")
        if not source.exists():
            fail(f"{source} does not exist")
        text = read(source)

        # Remove the power groups and attributes
        stripped, removed = strip_power(text)
        if removed == 0:
            fail(f"{source} holds no internal or leakage power")
        left = [name for name in POWER_GROUPS + POWER_ATTRIBUTES if re.search(rf"(?<![\w]){name}\b", stripped)]
        if left:
            fail(f"{', '.join(left)} still in the view of {macro}")

        # Compare every timing group with the source, byte for byte
        before = [text[start:end] for start, end in groups(text, "timing")]
        after = [stripped[start:end] for start, end in groups(stripped, "timing")]
        if not before:
            fail(f"{source} holds no timing group")
        if before != after:
            changed = sum(1 for old, new in zip(before, after) if old != new) + abs(len(before) - len(after))
            fail(f"{changed} of {len(before)} timing groups of {macro} differ from the source")
        closing_brace(stripped, stripped.index("{"))

        # Write the view
        view = output / f"{macro}.lib"
        view.write_text(f"/* Written by flow/macro_power.py from {source}: internal and leakage power removed, "
                        f"timing unchanged */\n" + stripped)
        print(f"macro_power: {view}: {removed} power groups and attributes removed, "
              f"{len(before)} timing groups equal to the source")
    print("macro_power: PASS")


if __name__ == "__main__":
    main()
