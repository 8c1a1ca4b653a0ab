#!/usr/bin/env python3
"""Shrink a layout picture for the run records: box-filter an 8-bit RGB or RGBA PNG to a given width"""

import argparse
import struct
import sys
import zlib


class PictureError(Exception):
    pass


def chunks(data):
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise PictureError("not a PNG file")
    at = 8
    while at < len(data):
        if at + 8 > len(data):
            raise PictureError("cut-off chunk header")
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        if len(body) != length:
            raise PictureError(f"cut-off {kind!r} chunk")
        yield kind, body
        at += 12 + length


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = None
    packed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            packed += body
    if header is None:
        raise PictureError("no IHDR chunk")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace != 0:
        raise PictureError(f"only 8-bit RGB or RGBA without interlace is read (depth {depth}, colour {colour})")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(packed)
    stride = width * channels
    if len(raw) != height * (stride + 1):
        raise PictureError("pixel data does not match the header")
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                pa, pb, pc = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
            elif kind != 0:
                raise PictureError(f"unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def shrink(width, height, channels, rows, new_width):
    new_height = max(1, round(height * new_width / width))
    out = []
    for ny in range(new_height):
        y0, y1 = ny * height // new_height, max(ny * height // new_height + 1, (ny + 1) * height // new_height)
        line = bytearray()
        for nx in range(new_width):
            x0, x1 = nx * width // new_width, max(nx * width // new_width + 1, (nx + 1) * width // new_width)
            total = [0, 0, 0]
            count = 0
            for y in range(y0, y1):
                row = rows[y]
                for x in range(x0, x1):
                    at = x * channels
                    for c in range(3):
                        total[c] += row[at + c]
                    count += 1
            line.extend(t // count for t in total)
        out.append(line)
    return new_height, out


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()
    try:
        width, height, channels, rows = read_png(args.source)
    except (OSError, PictureError, zlib.error) as error:
        print(f"shrink_png: {args.source}: {error}", file=sys.stderr)
        return 1
    if args.width <= 0 or args.width > width:
        print(f"shrink_png: width {args.width} must lie between 1 and {width}", file=sys.stderr)
        return 1
    new_height, out = shrink(width, height, channels, rows, args.width)
    write_png(args.target, args.width, new_height, out)
    print(f"shrink_png: {args.source} {width}x{height} -> {args.target} {args.width}x{new_height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
