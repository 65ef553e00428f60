#!/usr/bin/env python3
"""Sets every library and structure date of a GDSII file to zero, in place.

KLayout's writer stamps the time of the run into each BGNLIB and BGNSTR
record, so two runs of the same layout would write two files. With the dates
at zero, as KLayout writes them when told to leave time stamps out, a
layout's GDS depends only on the layout. Prints the number of records set.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24  # modification and access time, six 2-byte integers each


def zero_dates(data):
    """Zeroes the dates in a bytearray of a GDSII stream; returns the count"""
    offset = 0
    count = 0
    ended = False
    while offset < len(data):
        if ended:
            # KLayout pads the stream after ENDLIB with zeros
            if any(data[offset:]):
                raise ValueError(f"data after ENDLIB at byte {offset}")
            break
        if offset + 4 > len(data):
            raise ValueError(f"truncated record header at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"bad record length {length} at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + DATES] = bytes(DATES)
            count += 1
        elif record == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    try:
        count = zero_dates(data)
    except ValueError as error:
        sys.exit(f"gds_dates.py: {path}: {error}")
    if count == 0:
        sys.exit(f"gds_dates.py: {path}: no BGNLIB or BGNSTR record")
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"gds_dates.py: {path}: {count} dates set to zero")


if __name__ == "__main__":
    main()
