import os
import struct
import sys

import klayout.db as db


# the time stamps of the library record (BGNLIB), all zero once written without them
def library_stamps(path):
    with open(path, "rb") as stream:
        header = stream.read(6)
        length, kind = struct.unpack(">HH", stream.read(4))
        if header[2:4] != b"\x00\x02" or kind != 0x0102 or length != 28:
            sys.exit(f"{path}: not a GDS library")
        return any(struct.unpack(">12H", stream.read(24)))


# KLayout's GDS writer stores the time of writing in the library and in every structure, so
# that two builds of one layout differ. The GDS is read and written again with those time
# stamps off, which leaves every shape as it was. A file without them is left alone, since
# each rewrite orders the records anew and would change the digest.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_stamps.py GDS")
    path = sys.argv[1]
    if not library_stamps(path):
        print(f"{path}: has no time stamps")
        return

    layout = db.Layout()
    layout.read(path)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname

    temporary = path + ".stamps"
    layout.write(temporary, options)
    os.replace(temporary, path)
    print(f"{path}: written without time stamps, {layout.cells()} cells")


if __name__ == "__main__":
    main()
