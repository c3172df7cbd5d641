import sys
import time
from pathlib import Path

import klayout.db as db

source, folder = sys.argv[1], Path(sys.argv[2])

# GDS WITH AND WITHOUT DATES
# klayout writes the current time into every BGNLIB and BGNSTR record, or zeros when the
# time stamps are turned off, so the two copies differ in their dates alone.
layout = db.Layout()
layout.read(source)
top = layout.top_cell().name
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = True
layout.write(str(folder / "dated.gds"), options)
options.gds2_write_timestamps = False
layout.write(str(folder / "undated.gds"), options)

# GDS WITH ONE BYTE CHANGED
# The last letter of the top cell's name in its STRNAME record, which keeps the stream valid.
data = bytearray((folder / "dated.gds").read_bytes())
name = top.encode()
padded = name + bytes(len(name) % 2)
record = (4 + len(padded)).to_bytes(2, "big") + b"\x06\x06" + padded
offset = data.find(record)
if offset < 0 or data.find(record, offset + 1) >= 0:
    sys.exit(f"copies: no single STRNAME record for {top} in {folder / 'dated.gds'}")
position = offset + 4 + len(name) - 1
data[position] = ord("X") if data[position] != ord("X") else ord("Y")
(folder / "edited.gds").write_bytes(data)
(folder / "truncated.gds").write_bytes(data[:len(data) // 2])
print(f"copies: {top} from {source}, byte {position} changed in edited.gds")

# SPEF
header = """*SPEF "ieee 1481-1999"
*DESIGN "{top}"
{date}*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET net_a {cap}
*CONN
*I u1:A I
*CAP
1 net_a {cap}
*END
"""
now = time.time()
for copy, seconds, cap in (("dated", now, "0.0012"), ("redated", now - 86400, "0.0012"),
                           ("edited", now, "0.0013"), ("undated", None, "0.0012")):
    date = "" if seconds is None else time.strftime('*DATE "%H:%M:%S %A %B %d, %Y"\n', time.localtime(seconds))
    (folder / f"{copy}.spef").write_text(header.format(top=top, date=date, cap=cap))
(folder / "other.lef").write_text("VERSION 5.8 ;\n")
