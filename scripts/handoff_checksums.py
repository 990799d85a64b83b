import argparse
import hashlib
import os
import re
import struct
import sys

# header fields that a format requires and that hold the time of writing,
# whose whole line the content checksum leaves out
HEADER_FIELDS = {
    ".spef": ("*DATE", re.compile(rb'^\*DATE "[^"\r\n]*"\r?\n?$')),
}
SPEF_BODY = (b"*NAME_MAP", b"*POWER_NETS", b"*GROUND_NETS", b"*PORTS", b"*D_NET")
COLUMNS = ["file", "sha256", "content_sha256", "without"]

GDS_HEADER = 0x00
GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05


class ChecksumError(Exception):
    pass


def plain_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_checksums(path):
    name, pattern = HEADER_FIELDS[".spef"]
    plain = hashlib.sha256()
    content = hashlib.sha256()
    found = 0
    in_header = True
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            plain.update(line)
            if number == 1 and not line.startswith(b"*SPEF"):
                raise ChecksumError(f"{path} does not begin with *SPEF")
            if in_header and line.startswith(SPEF_BODY):
                in_header = False
            if in_header and line.startswith(name.encode() + b" "):
                if not pattern.match(line):
                    raise ChecksumError(f"{path} line {number}: unparsed {name} line: {line.decode(errors='replace').rstrip()}")
                found += 1
                continue
            content.update(line)
    if found != 1:
        what = f"no {name} line" if not found else f"{found} {name} lines"
        raise ChecksumError(f"{path} has {what} in its header, where one is required")
    return plain.hexdigest(), content.hexdigest(), name


# the library and every structure header hold two dates of six 16-bit
# fields, which the hand-off stream writes as zeros
def gds_checksum(path):
    plain = hashlib.sha256()
    stamped = 0
    records = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                raise ChecksumError(f"{path} ends without ENDLIB after {records} records")
            if len(head) < 4:
                raise ChecksumError(f"{path} ends inside a record header after {records} records")
            length, record_type = struct.unpack(">HB", head[:3])
            if length < 4 or length % 2:
                raise ChecksumError(f"{path} record {records + 1} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ChecksumError(f"{path} ends inside record {records + 1}")
            plain.update(head)
            plain.update(body)
            if records == 0 and record_type != GDS_HEADER:
                raise ChecksumError(f"{path} does not begin with a GDS HEADER record")
            records += 1
            if record_type in (GDS_BGNLIB, GDS_BGNSTR):
                if len(body) != 24:
                    raise ChecksumError(f"{path} record {records} has a date of {len(body)} bytes")
                if any(body):
                    stamped += 1
            if record_type == GDS_ENDLIB:
                break
        for block in iter(lambda: stream.read(1 << 20), b""):
            plain.update(block)
    if stamped:
        raise ChecksumError(f"{path} carries write time stamps in {stamped} library or structure headers")
    return plain.hexdigest()


def checksum_row(path):
    if not os.path.isfile(path):
        raise ChecksumError(f"{path} is missing")
    suffix = os.path.splitext(path)[1]
    name = os.path.basename(path)
    if suffix == ".spef":
        plain, content, field = spef_checksums(path)
        return [name, plain, content, field]
    if suffix == ".gds":
        return [name, gds_checksum(path), "-", "-"]
    return [name, plain_sha256(path), "-", "-"]


def write_list(paths, out):
    if os.path.exists(out):
        os.remove(out)
    names = [os.path.basename(path) for path in paths]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise ChecksumError(f"file names listed twice: {' '.join(repeated)}")
    rows = [checksum_row(path) for path in paths]
    text = "".join(" ".join(row) + "\n" for row in [COLUMNS] + rows)
    with open(out + ".new", "w") as stream:
        stream.write(text)
    os.replace(out + ".new", out)
    sys.stdout.write(text)
    print(f"handoff-checksums: {len(rows)} files listed in {out}")


def read_list(path):
    if not os.path.isfile(path):
        raise ChecksumError(f"no checksum list {path}")
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise ChecksumError(f"{path} does not begin with the line '{' '.join(COLUMNS)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]) \
                or not re.fullmatch(r"[0-9a-f]{64}|-", fields[2]) or (fields[2] == "-") != (fields[3] == "-"):
            raise ChecksumError(f"{path} line {number}: unparsed: {line}")
        if fields[0] in rows:
            raise ChecksumError(f"{path} lists {fields[0]} twice")
        rows[fields[0]] = fields[1:]
    if not rows:
        raise ChecksumError(f"{path} lists no file")
    return rows


# files compare on their content checksum where the list has one, and on
# the plain checksum otherwise
def compare_lists(first, second):
    before = read_list(first)
    after = read_list(second)
    differing = 0
    for name in sorted(set(before) | set(after)):
        if name not in after or name not in before:
            print(f"{name}: listed only in {first if name in before else second}")
            differing += 1
            continue
        plain, content, field = before[name]
        new_plain, new_content, new_field = after[name]
        if field != new_field:
            print(f"{name}: content checksum without {field} against without {new_field}")
            differing += 1
        elif plain == new_plain:
            print(f"{name}: same")
        elif content != "-" and content == new_content:
            print(f"{name}: same content, differs only in its {field} line")
        else:
            print(f"{name}: differs")
            differing += 1
    verdict = "FAIL" if differing else "PASS"
    print(f"handoff-checksums: {len(set(before) | set(after))} files compared, {differing} differ: {verdict}")
    return differing == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="list of the files' checksums to write")
    parser.add_argument("--compare", nargs=2, metavar=("FIRST", "SECOND"), help="two lists to compare file by file")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    try:
        if args.compare:
            if args.out or args.files:
                raise ChecksumError("--compare takes two lists and nothing else")
            sys.exit(0 if compare_lists(*args.compare) else 1)
        if not args.out or not args.files:
            raise ChecksumError("give --out and the files to list, or --compare FIRST SECOND")
        write_list(args.files, args.out)
    except (ChecksumError, OSError) as error:
        print(f"handoff-checksums: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
