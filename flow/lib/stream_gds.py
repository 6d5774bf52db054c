import argparse
import os
import struct
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.",
                                 fromfile_prefix_chars="@")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
parser.add_argument("--abstract", action="append", default=[], help="cells without a layout in the kit, left empty")
parser.add_argument("--output", required=True)
parser.add_argument("--date", type=int, required=True,
                    help="seconds since 1970 (UTC) for the library and structure headers")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to a DEF in the flow's own
# folders, which would drop every via here without an error. The LEFs are
# given by absolute path instead.
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# each standard cell takes its layout from the cell library, in place of
# the LEF outline that the DEF reader made
replaced = set()
for library_file in arguments.gds:
    library = db.Layout()
    library.read(library_file)
    for library_cell in library.each_cell():
        if not layout.has_cell(library_cell.name) or library_cell.name in replaced:
            continue
        cell = layout.cell(library_cell.name)
        cell.clear()
        cell.copy_tree(library_cell)
        replaced.add(library_cell.name)

# every cell placed in the design needs a layout, or must be a named abstract
via_prefix = options.lefdef_config.via_cellname_prefix
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in replaced and name not in arguments.abstract and not name.startswith(via_prefix):
        missing.add(name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# The writer would stamp the headers with the time of the run, so that two
# streams of one layout differ. They get the given date instead.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(arguments.output, save)

moment = time.gmtime(arguments.date)
fields = [moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec]
stamp = struct.pack(">12h", *(fields * 2))
with open(arguments.output, "rb") as stream:
    data = bytearray(stream.read())
position = 0
headers = 0
while True:
    if position + 4 > len(data):
        sys.exit(f"{arguments.output}: no end of library record")
    length, record = struct.unpack_from(">HB", data, position)
    if length < 4:
        sys.exit(f"{arguments.output}: record of {length} bytes at byte {position}")
    if record in (0x01, 0x05):
        if length != 28:
            sys.exit(f"{arguments.output}: header record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = stamp
        headers += 1
    if record == 0x04:
        break
    position += length
with open(arguments.output, "wb") as stream:
    stream.write(data)
print(f"wrote {arguments.output}: {len(replaced)} cells from the libraries, abstracts: {' '.join(arguments.abstract)}")
print(f"dated {time.strftime('%Y-%m-%d %H:%M:%S', moment)} UTC in {headers} library and structure headers")
