import argparse
import csv
import re
import struct
import zlib

UNITS = {
    "u_req_buffer": (230, 120, 40),
    "u_wbuf": (60, 150, 230),
    "u_hdm_decode": (120, 200, 80),
    "u_cfg_regs": (200, 90, 200),
    "u_flit_rx": (240, 210, 60),
    "u_slot_unpack": (90, 210, 200),
    "clock": (255, 255, 255),
    "hold": (255, 60, 60),
}
MACROS = {"hdm_channel": (70, 70, 80), "fakeram_256x128": (30, 40, 110)}
OTHER = (150, 150, 150)
OUTLINE = (170, 170, 180)


class Canvas:
    def __init__(self, die_x, die_y, width, background):
        self.scale = width / die_x
        self.width = width
        self.height = round(die_y * self.scale)
        self.pixels = bytearray(bytes(background) * self.width * self.height)

    # a box in um, at least one pixel wide and tall
    def fill(self, x0, y0, x1, y1, rgb):
        left = max(0, round(x0 * self.scale))
        right = min(self.width, max(round(x1 * self.scale), left + 1))
        bottom = min(self.height, self.height - round(y0 * self.scale))
        top = max(0, min(self.height - round(y1 * self.scale), bottom - 1))
        for y in range(top, bottom):
            self.pixels[(y * self.width + left) * 3:(y * self.width + right) * 3] = bytes(rgb) * (right - left)

    def outline(self, x0, y0, x1, y1, rgb):
        line = 1 / self.scale
        self.fill(x0, y0, x1, y0 + line, rgb)
        self.fill(x0, y1 - line, x1, y1, rgb)
        self.fill(x0, y0, x0 + line, y1, rgb)
        self.fill(x1 - line, y0, x1, y1, rgb)

    def write(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            stream.write(chunk(b"IEND", b""))


def read_boxes(path):
    with open(path) as stream:
        return [(row[0], *map(float, row[1:5])) for row in csv.reader(stream) if row]


# placed cells by unit, clock and hold buffers on top, over the macros
def cell_picture(args):
    rows = read_boxes(args.cells)
    _, _, _, die_x, die_y = rows[0]
    canvas = Canvas(die_x, die_y, args.width, (24, 24, 28))
    for kind, *box in rows[1:]:
        if kind in MACROS:
            canvas.fill(*box, MACROS[kind])
            canvas.outline(*box, OUTLINE)
    for buffers in (False, True):
        for kind, *box in rows[1:]:
            if kind not in MACROS and (kind in ("clock", "hold")) == buffers:
                canvas.fill(*box, UNITS.get(kind, OTHER))
    canvas.write(args.output)


# usage in percent: blue below half, through green and yellow to red at 100, magenta above
def colour(value):
    if value > 100:
        return (200, 0, 200)
    stops = [(0, (20, 30, 120)), (50, (40, 160, 60)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def heat_map_picture(args):
    with open(args.tiles) as stream:
        reader = csv.reader(stream)
        next(reader)
        tiles = [tuple(float(field) for field in row[:5]) for row in reader if row]
    macros = read_boxes(args.macros)
    die_x = max(max(tile[2] for tile in tiles), max(macro[3] for macro in macros))
    die_y = max(max(tile[3] for tile in tiles), max(macro[4] for macro in macros))
    canvas = Canvas(die_x, die_y, args.width, (0, 0, 0))
    for x0, y0, x1, y1, value in tiles:
        canvas.fill(x0, y0, x1, y1, colour(value))
    for _, *box in macros:
        canvas.outline(*box, (255, 255, 255))
    canvas.write(args.output)


# detailed-routing markers of a router report, counted by 10 um tile; 1,000 a tile is drawn at 100
def marker_picture(args):
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")
    counts = {}
    with open(args.report) as stream:
        for line in stream:
            match = pattern.search(line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups())
                tile = (int((x0 + x1) / 2 // 10), int((y0 + y1) / 2 // 10))
                counts[tile] = counts.get(tile, 0) + 1
    if not counts:
        raise SystemExit(f"no marker with a box in {args.report}")
    macros = read_boxes(args.macros)
    die_x = max(max(macro[3] for macro in macros), max(x for x, _ in counts) * 10 + 10)
    die_y = max(max(macro[4] for macro in macros), max(y for _, y in counts) * 10 + 10)
    canvas = Canvas(die_x, die_y, args.width, (0, 0, 0))
    for (x, y), count in counts.items():
        canvas.fill(x * 10, y * 10, x * 10 + 10, y * 10 + 10, colour(count / 10))
    for _, *box in macros:
        canvas.outline(*box, (255, 255, 255))
    canvas.write(args.output)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
cells = commands.add_parser("cells")
cells.add_argument("cells")
cells.add_argument("output")
cells.add_argument("--width", type=int, default=1000)
cells.set_defaults(draw=cell_picture)
heat_map = commands.add_parser("heat-map")
heat_map.add_argument("tiles")
heat_map.add_argument("macros")
heat_map.add_argument("output")
heat_map.add_argument("--width", type=int, default=1000)
heat_map.set_defaults(draw=heat_map_picture)
markers = commands.add_parser("markers")
markers.add_argument("report")
markers.add_argument("macros")
markers.add_argument("output")
markers.add_argument("--width", type=int, default=1000)
markers.set_defaults(draw=marker_picture)
arguments = parser.parse_args()
arguments.draw(arguments)
