#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path

# GDSII RECORDS
HEADER = 0x00
ENDLIB = 0x04
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
INT16 = 0x02
DATE_BYTES = 24  # twelve 2-byte fields, modification then access time

# SPEF HEADER
SPEF_HEADER_KEYWORDS = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION",
                        b"*DESIGN_FLOW", b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER",
                        b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT"}


class DigestError(Exception):
    pass


def gds_digest(path):
    data = bytearray(path.read_bytes())
    if len(data) < 4 or data[2] != HEADER:
        raise DigestError("does not begin with a GDSII HEADER record")

    offset = 0
    while True:
        if offset + 4 > len(data):
            raise DigestError(f"ends at byte {offset} without an ENDLIB record")
        length = int.from_bytes(data[offset:offset + 2], "big")
        record = data[offset + 2]
        if length < 4 or length % 2:
            raise DigestError(f"record at byte {offset} has a bad length {length}")
        if offset + length > len(data):
            raise DigestError(f"record at byte {offset} runs past the end of the file")
        if record in DATED_RECORDS:
            if data[offset + 3] != INT16 or length != 4 + DATE_BYTES:
                raise DigestError(f"{DATED_RECORDS[record]} record at byte {offset} is not 12 dates of 2 bytes")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
        offset += length
        if record == ENDLIB:
            break

    # Bytes after ENDLIB are block padding and are hashed as they are.
    return hashlib.sha256(data).hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    in_header = True
    dated = False
    with open(path, "rb") as stream:
        first = stream.readline()
        if not first.startswith(b"*SPEF"):
            raise DigestError("does not begin with a *SPEF line")
        digest.update(first)
        for line in stream:
            if in_header:
                keyword = line.split(maxsplit=1)[0] if line.strip() else b""
                if keyword == b"*DATE" and not dated:
                    dated = True
                    continue
                if keyword and keyword not in SPEF_HEADER_KEYWORDS and not keyword.startswith(b"//"):
                    in_header = False
            digest.update(line)
    if not dated:
        raise DigestError("has no *DATE line in its header")
    return digest.hexdigest()


DIGESTS = {".gds": gds_digest, ".gds2": gds_digest, ".spef": spef_digest}


def main():
    if len(sys.argv) < 2:
        print("usage: dateless_digest.py FILE...", file=sys.stderr)
        return 2
    failed = 0
    for name in sys.argv[1:]:
        path = Path(name)
        digest = DIGESTS.get(path.suffix.lower())
        try:
            if digest is None:
                raise DigestError("is neither GDS (.gds) nor SPEF (.spef), so it is refused")
            if not path.is_file():
                raise DigestError("is missing")
            print(f"{digest(path)}  {name}")
        except DigestError as error:
            print(f"dateless_digest: {name} {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
