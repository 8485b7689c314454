#!/usr/bin/env python3
# Stage log check

import re
import sys

# A constraint whose object list came back empty, or any error
PATTERNS = [
    (re.compile(r"\[WARNING STA-\d+\] .* not found\."), "constraint names nothing"),
    (re.compile(r"\[WARNING STA-\d+\] no valid objects specified"), "constraint applies to nothing"),
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "tool error"),
]


def main():
    if len(sys.argv) < 2:
        print("usage: check_logs.py LOG...", file=sys.stderr)
        return 2
    failures = 0
    for path in sys.argv[1:]:
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"check_logs: FAIL {path}: {error}")
            failures += 1
            continue
        if not lines:
            print(f"check_logs: FAIL {path} is empty")
            failures += 1
            continue
        found = 0
        for number, line in enumerate(lines, 1):
            for pattern, meaning in PATTERNS:
                if pattern.search(line):
                    print(f"check_logs: FAIL {path}:{number}: {meaning}: {line.strip()}")
                    found += 1
        failures += found
        print(f"check_logs: {path}: {len(lines)} lines, {found} problems")
    print(f"check_logs: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
