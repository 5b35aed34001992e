#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds.py   Two GDS streams compared record by record, dates left out
# ----------------------------------------------------------------------------
# A GDS stream carries the time at which it was written in the header of the
# library (BGNLIB) and of every structure (BGNSTR), so a layout streamed
# again gives another sha256 digest. This compares every record of the two
# streams, type and content, except those two records' dates, and exits 1 at
# the first difference or a stream that cannot be read.

import argparse
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR: twelve 2-byte date fields and nothing else
ENDLIB = 0x04


def records(path):
    """Offset, record type and content of each record, up to ENDLIB."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: a record header is cut at byte %d" % (path, offset))
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: record of length %d at byte %d" % (path, length, offset))
        if kind in DATED and length != 28:
            raise ValueError("%s: dated record of length %d at byte %d" % (path, length, offset))
        yield offset, kind, b"" if kind in DATED else data[offset + 4:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError("%s: no ENDLIB record" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    count = 0
    try:
        first = records(args.first)
        second = records(args.second)
        for one, other in zip(first, second):
            count += 1
            if one[1:] != other[1:]:
                print("compare_gds: FAIL record %d differs (byte %d, type 0x%02x, against byte %d, type 0x%02x)"
                      % (count, one[0], one[1], other[0], other[1]))
                return 1
        if next(first, None) is not None or next(second, None) is not None:
            print("compare_gds: FAIL the streams hold different numbers of records")
            return 1
    except (OSError, ValueError) as fault:
        print("compare_gds: FAIL %s" % fault)
        return 1
    print("compare_gds: PASS %d records equal, the dates of the library and structure headers left out" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
