#!/usr/bin/env python3
"""Clear the time stamps of a GDS stream in place.

The stream writer stamps the library and every structure with the time of
writing, so two runs that draw the same layout give different files. The
dates are set to zero, as the layout viewer writes them when asked for no
time stamps. Every other byte stays as it is.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def clear_dates(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    offset = 0
    cleared = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, record, _ = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} does not fit the stream")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            cleared += 1
        offset += length
        if record == ENDLIB:
            ended = True
            break

    if not ended:
        raise ValueError("no ENDLIB record")
    if not cleared:
        raise ValueError("no library or structure record")
    if any(data[offset:]):
        raise ValueError(f"{len(data) - offset} bytes after ENDLIB are not padding")

    with open(path, "wb") as stream:
        stream.write(data)
    return cleared


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_time.py FILE.gds...")
    for path in sys.argv[1:]:
        try:
            cleared = clear_dates(path)
        except (OSError, ValueError) as error:
            sys.exit(f"gds_time: {path}: {error}")
        print(f"gds_time: {path}: {cleared} time stamps cleared")


if __name__ == "__main__":
    main()
