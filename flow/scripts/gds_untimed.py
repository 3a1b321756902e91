"""Rewrite a GDS file in place without its time stamps, so that equal layouts give equal files."""
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
