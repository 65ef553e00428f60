#!/usr/bin/env python3
"""The sign-off's crossing entry for scan_out names the top's chain ends
exactly: every register of the chain-ends file, and besides them only the
partitions' chain ends and the clamps' enables, with no pattern that could
take another register of the top.

    check_chain_entry.py CONFIG.toml CHAIN_ENDS.txt

Prints one line per finding and exits 1 on any.
"""

import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim", "scan"))
from chains import ChainError, read_ends  # noqa: E402

# The other sources on scan_out, which are not registers of the top's chains
OTHERS = {"u_part*.scan_out", "u_seq.clamp_en"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config_path, ends_path = sys.argv[1:]
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        ends = read_ends(ends_path)
    except (OSError, ChainError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_chain_entry.py: {error}")
    entries = [entry for entry in config.get("crossing", []) if entry.get("to") == ["scan_out"]]
    if len(entries) != 1:
        sys.exit(f"check_chain_entry.py: {len(entries)} crossing entries with to = [\"scan_out\"], not one")
    names = entries[0].get("from", [])
    findings = []
    for name in names:
        if name in OTHERS or name in ends.values():
            continue
        findings.append(f"the entry names {name!r}, which is no chain end of {ends_path}")
    for chain, register in sorted(ends.items()):
        if register not in names:
            findings.append(f"the entry leaves out chain {chain}'s end {register}")
    for finding in findings:
        print(f"check_chain_entry.py: FAIL {finding}")
    if findings:
        sys.exit(1)
    print(f"check_chain_entry.py: PASS, the entry names the {len(ends)} chain ends "
          f"({', '.join(ends[chain] for chain in sorted(ends))}) and {len(names) - len(ends)} other sources")


if __name__ == "__main__":
    main()
