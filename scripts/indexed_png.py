import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="write a PNG again with 64 colours, four levels a channel")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

SIGNATURE = b"\x89PNG\r\n\x1a\n"
LEVELS = (0, 85, 170, 255)


def fail(text):
    sys.exit(f"indexed_png: {text}")


try:
    data = open(args.input, "rb").read()
except OSError as error:
    fail(f"cannot read the picture: {error}")
if not data.startswith(SIGNATURE):
    fail(f"{args.input} is not a PNG")

# chunks
position = len(SIGNATURE)
compressed = b""
header = None
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    position += length + 12
    if kind == b"IHDR":
        header = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed += body
if header is None:
    fail(f"{args.input} has no header")
width, height, depth, colour_type, _, _, interlace = header
if depth != 8 or colour_type not in (2, 6) or interlace:
    fail(f"{args.input} is not 8-bit RGB or RGBA without interlace")
step = 3 if colour_type == 2 else 4
stride = width * step
raw = zlib.decompress(compressed)


def paeth(left, up, corner):
    guess = left + up - corner
    if abs(guess - left) <= abs(guess - up) and abs(guess - left) <= abs(guess - corner):
        return left
    return up if abs(guess - up) <= abs(guess - corner) else corner


# undo the row filters, then take each channel to the nearest level
indexed = bytearray()
previous = bytearray(stride)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = bytearray(raw[start + 1:start + 1 + stride])
    for index in range(stride):
        left = line[index - step] if index >= step else 0
        corner = previous[index - step] if index >= step else 0
        if kind == 1:
            line[index] = (line[index] + left) & 255
        elif kind == 2:
            line[index] = (line[index] + previous[index]) & 255
        elif kind == 3:
            line[index] = (line[index] + (left + previous[index]) // 2) & 255
        elif kind == 4:
            line[index] = (line[index] + paeth(left, previous[index], corner)) & 255
    indexed.append(0)
    for index in range(0, stride, step):
        red, green, blue = ((value + 42) // 85 for value in line[index:index + 3])
        indexed.append(16 * red + 4 * green + blue)
    previous = line


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


palette = bytes(LEVELS[level] for colour in range(64) for level in (colour // 16, colour // 4 % 4, colour % 4))
with open(args.output, "wb") as stream:
    stream.write(SIGNATURE)
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    stream.write(chunk(b"PLTE", palette))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(indexed), 9)))
    stream.write(chunk(b"IEND", b""))
