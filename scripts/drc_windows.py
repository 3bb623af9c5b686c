import collections
import glob
import hashlib
import os
import struct
import sys

# Distinct windows judged by sign-off's DRC over several runs, one run's drc folder an argument. A window's
# clip is the same GDS in every run but for the dates in its library and cell headers, which are zeroed
# before the clip is hashed. Windows whose clips are equal (empty ones, say) count as often as they appear
# in one run.
DATE_RECORDS = (0x0102, 0x0502)

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py DRC_FOLDER...")


def clip_hash(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: a record is cut short")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: a record of {length} bytes at {position}")
        if record in DATE_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(data).hexdigest()


seen = collections.Counter()
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"{folder}: no window clips")
    windows = collections.Counter(clip_hash(path) for path in clips)
    new = sum(max(0, count - seen[key]) for key, count in windows.items())
    seen |= windows
    print(f"{folder}: {len(clips)} windows, {new} new, {sum(seen.values())} distinct so far")

print(f"distinct windows: {sum(seen.values())}")
