#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py    Placement picture coloured by unit
# ==============================================================================

import os
import re
import shutil
import struct
import sys
import zlib

# The database is read through OpenROAD's own Python
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        sys.exit("layout_picture: openroad is not installed")
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init",
                           os.path.abspath(__file__)] + sys.argv[1:])

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DATABASE.odb PICTURE.png")

# ------------------------------------------------------------------------------
# Colours by unit
# ------------------------------------------------------------------------------

UNITS = [
    (r"^gen_subchannel\[\d\]\.u_detector", (230, 159, 0)),
    (r"^gen_subchannel\[\d\]\.u_sample_port", (120, 120, 120)),
    (r"^gen_lane\[\d\]", (0, 114, 178)),
    (r"^u_combiner", (0, 158, 115)),
    (r"^u_deinterleaver", (204, 121, 167)),
    (r"^u_viterbi", (213, 94, 0)),
    (r"^u_(sig_check|classifier)", (86, 180, 233)),
    (r"^u_(cascade|config|ring_node|ingest|fft_sched)", (240, 228, 66)),
]
OTHER = (200, 200, 200)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
WIDTH = 600


def colour(name):
    name = name.replace("\\", "")
    for pattern, rgb in UNITS:
        if re.match(pattern, name):
            return rgb
    return OTHER


# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
pixels = [bytearray(bytes(BACKGROUND) * WIDTH) for _ in range(height)]


def fill(box, rgb, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        if outline and y not in (y0, y1):
            for x in (x0, x1):
                row[3 * x:3 * x + 3] = bytes(rgb)
            continue
        row[3 * x0:3 * (x1 + 1)] = bytes(rgb) * (x1 - x0 + 1)


for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
    elif master.getType() not in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"):
        fill(inst.getBBox(), colour(inst.getName()))

fill(die, (0, 0, 0), outline=True)

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"layout_picture: {sys.argv[2]} ({WIDTH} x {height})")
