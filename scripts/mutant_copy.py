#!/usr/bin/env python3
"""Copy of one RTL module with one line changed, for a mutant proof."""

import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: mutant_copy.py SOURCE LINE OLD NEW MODULE OUTPUT")
    source, line_text, old, new, module, output = sys.argv[1:]
    line_number = int(line_text)
    with open(source) as handle:
        lines = handle.readlines()
    if line_number < 1 or line_number > len(lines):
        sys.exit(f"{source} has no line {line_number}")
    line = lines[line_number - 1]

    # A line that has moved or changed stops the proof instead of proving
    # something else.
    if line.count(old) != 1:
        sys.exit(f"{source}:{line_number} does not hold '{old}' exactly once: {line.strip()}")
    lines[line_number - 1] = line.replace(old, new)

    text = "".join(lines)
    text, renamed = re.subn(r"^module\s+\w+", f"module {module}", text, count=1, flags=re.MULTILINE)
    if renamed != 1:
        sys.exit(f"{source} declares no module")
    with open(output, "w") as handle:
        handle.write(f"// {source} with line {line_number} changed by scripts/mutant_copy.py, do not edit\n")
        handle.write(text)


if __name__ == "__main__":
    main()
