"""Zero the dates in a GDSII stream, so that a level written again from the
same database gives the same bytes.

GDSII keeps a library's and every structure's creation and modification
time (the BGNLIB and BGNSTR records, twelve 2-byte integers each), and the
stream writer puts the time of writing there. Every other byte stays as it
is. The file is rewritten in place; a stream that does not parse as GDSII
records to its ENDLIB fails, and is left unchanged.

Usage: gds_dates.py FILE.gds
"""

import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def zero_dates(data):
    """The stream with BGNLIB and BGNSTR dates zeroed, and their count."""
    out = bytearray(data)
    offset = 0
    count = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"record header cut short at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            if ended and length == 0:
                # Padding after ENDLIB up to a block boundary
                offset += 2
                continue
            raise ValueError(f"record of length {length} at byte {offset}")
        if ended:
            raise ValueError(f"record 0x{record:02x} after ENDLIB at byte {offset}")
        if offset + length > len(data):
            raise ValueError(f"record 0x{record:02x} at byte {offset} runs past the end")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record 0x{record:02x} of length {length} at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
            count += 1
        elif record == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return bytes(out), count


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = stream.read()
    try:
        zeroed, count = zero_dates(data)
    except ValueError as error:
        sys.exit(f"gds_dates: {path}: {error}")
    if count == 0:
        sys.exit(f"gds_dates: {path}: no BGNLIB or BGNSTR record")
    temporary = path + ".dates"
    with open(temporary, "wb") as stream:
        stream.write(zeroed)
    os.replace(temporary, path)
    print(f"gds_dates: {path}: {count} dates zeroed")


if __name__ == "__main__":
    main()
