# -----------------------------------------------------------------------------
# gds_compare.py : two GDS files equal but for their dates
# -----------------------------------------------------------------------------
import hashlib
import struct
import sys

# The writer stamps each library and structure with the time of the run, so
# those two record types are compared without their data.
DATED = {0x01, 0x05}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"{path}: record cut short at byte {at}")
        size, kind = struct.unpack(">HB", data[at:at + 3])
        if size < 4 or at + size > len(data):
            sys.exit(f"{path}: bad record length {size} at byte {at}")
        record = data[at:at + size]
        if kind in DATED:
            record = record[:4] + bytes(size - 4)
        sha.update(record)
        at += size
    return sha.hexdigest()


first, second = sys.argv[1:3]
if digest(first) != digest(second):
    sys.exit(f"{first} and {second} differ beyond their dates")
print(f"{first} and {second} are equal but for their dates")
