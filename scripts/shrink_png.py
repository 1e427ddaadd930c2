#!/usr/bin/env python3
import struct
import sys
import zlib


def chunks(data):
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    return a if pa <= pb and pa <= pc else (b if pb <= pc else c)


def decode(path):
    with open(path, "rb") as source:
        data = source.read()
    header = None
    packed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            packed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit("shrink_png: only 8-bit RGB or RGBA without interlace")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(packed)
    stride = width * step
    rows = []
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                line[i] = (line[i] + paeth(left, up, corner)) & 255
        rows.append(line)
        previous = line
    return width, height, step, rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: shrink_png.py INPUT FACTOR OUTPUT")
    width, height, step, rows = decode(sys.argv[1])
    factor = int(sys.argv[2])
    out_width, out_height = width // factor, height // factor
    packed = bytearray()
    for y in range(out_height):
        packed.append(0)
        for x in range(out_width):
            total = [0, 0, 0]
            for row in rows[y * factor:(y + 1) * factor]:
                for column in range(x * factor, (x + 1) * factor):
                    for channel in range(3):
                        total[channel] += row[column * step + channel]
            red, green, blue = (value // (factor * factor) for value in total)
            packed.append((red >> 5) << 5 | (green >> 5) << 2 | blue >> 6)
    palette = bytearray()
    for index in range(256):
        palette += bytes(((index >> 5) * 255 // 7, ((index >> 2) & 7) * 255 // 7, (index & 3) * 255 // 3))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(sys.argv[3], "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", out_width, out_height, 8, 3, 0, 0, 0)))
        target.write(chunk(b"PLTE", bytes(palette)))
        target.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        target.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
