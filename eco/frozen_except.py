#!/usr/bin/env python3
"""Write the [frozen] except list of the ECO's sign-off configuration from
the take-over's report of removed gates (one "NAME MASTER" line each).

The list stands between the configuration's two marker comments and is
replaced whole; everything else in the file is kept. Whether the list is
right is for the sign-off's frozen check, which fails on a removed gate that
is not listed and on a listed name that matches no change.

    eco/frozen_except.py REMOVED_REPORT CONFIG
"""
import sys

BEGIN = "# except: begin (written by eco/frozen_except.py from the take-over's removed gates)"
END = "# except: end"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, config = sys.argv[1:]
    names = []
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"frozen_except: {report}:{number}: not NAME MASTER: {line.rstrip()}")
            names.append(fields[0])
    if not names:
        sys.exit(f"frozen_except: {report} lists no removed gate")
    names.sort(key=lambda name: (len(name), name))
    block = [BEGIN, "except = ["]
    for start in range(0, len(names), 6):
        block.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    block += ["]", END]

    with open(config) as handle:
        lines = handle.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"frozen_except: {config} needs each marker line once:\n{BEGIN}\n{END}")
    first, last = lines.index(BEGIN), lines.index(END)
    if last < first:
        sys.exit(f"frozen_except: the end marker comes before the begin marker in {config}")
    lines[first:last + 1] = block
    with open(config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen_except: {len(names)} removed gates written to {config}")


if __name__ == "__main__":
    main()
