"""Set the time records of a GDS stream to one fixed time, in place.

The BGNLIB and BGNSTR records each carry the time of last modification and
of last access, six 2-byte integers each, and the stream writer puts the
time of writing there, so two streams of one layout differ. This script
sets them all to 2000-01-01 00:00:00 and leaves every other byte as it is,
so that a stream's checksum depends on the layout alone.

Usage: gds_fixed_time.py FILE
"""

import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(data):
    """Return the stream with fixed times and the number of records set."""
    out = bytearray(data)
    pos = 0
    count = 0
    while pos < len(out):
        if pos + 4 > len(out):
            raise ValueError(f"record header cut off at byte {pos}")
        length, rectype = struct.unpack_from(">HB", out, pos)
        if length < 4 or pos + length > len(out):
            raise ValueError(f"bad record length {length} at byte {pos}")
        if rectype in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                raise ValueError(f"time record of {length} bytes at byte {pos}")
            out[pos + 4:pos + length] = FIXED
            count += 1
        pos += length
        if rectype == 0x04:  # ENDLIB; what follows is padding
            break
    if not count:
        raise ValueError("no BGNLIB or BGNSTR record found")
    return bytes(out), count


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = handle.read()
    fixed, count = fix(data)
    temp = path + ".tmp"
    with open(temp, "wb") as handle:
        handle.write(fixed)
    os.replace(temp, path)
    print(f"gds time: {count} time records of {path} set to 2000-01-01 00:00:00")


if __name__ == "__main__":
    main()
